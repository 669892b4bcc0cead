# Spare cells for metal-only fixes, between placement and the clock tree

source [file dirname [info script]]/platform.tcl
set_thread_count $::env(THREADS)
read_views SS
read_db $::env(DB_IN)
set results $::env(RESULTS)
file mkdir $results

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_fail {message} {
  puts "spares: FAIL $message"
  exit 1
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Distance rule and island contents
set band_reach 30.0
set channel_reach 45.0
set pclk_reach 30.0
set island_spread 5.0
set plan_margin 2.0
set move_reach 8
set drop_distance 15.0
set room_radius 5
set gate_mix {NAND2x2 2 NOR2x2 2 AND2x2 1 OR2x2 1 AO21x2 1 OA21x2 1 AO22x2 2 XOR2x2 1 INVx2 4 BUFx4f 1}
set flops_per_domain 3
set least_islands 20
set most_islands 40
set least_share 1.0
set most_share 3.0

# Keep-outs: macros and channel blockages, with room for an island's spread
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set keep_margin 3.0
set macro_boxes {}
set channel_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend channel_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc inside {point box {margin 0.0}} {
  lassign $point x y
  lassign $box x1 y1 x2 y2
  return [expr {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin}]
}

proc allowed {point} {
  lassign $::core_box x1 y1 x2 y2
  if {![inside $point [list [expr {$x1 + $::keep_margin}] [expr {$y1 + $::keep_margin}] \
      [expr {$x2 - $::keep_margin}] [expr {$y2 - $::keep_margin}]]]} {
    return 0
  }
  foreach box [concat $::macro_boxes $::channel_boxes] {
    if {[inside $point $box $::keep_margin]} {
      return 0
    }
  }
  return 1
}

proc in_channel {point} {
  foreach box $::channel_boxes {
    if {[inside $point $box]} {
      return 1
    }
  }
  return 0
}

# Standard cells and their room
# Cell area is binned by 1 um squares at each cell's centre.
set cells {}
set occupied [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set place [centre $inst]
  lappend cells [list $inst $place [expr {[in_channel $place] ? $channel_reach : $band_reach}]]
  set bin [list [expr {int(floor([lindex $place 0]))}] [expr {int(floor([lindex $place 1]))}]]
  set used [expr {[dict exists $occupied $bin] ? [dict get $occupied $bin] : 0.0}]
  dict set occupied $bin [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Free area within room_radius of a point, over the allowed 1 um bins
set allowed_bins [dict create]
proc allowed_bin {bin} {
  if {![dict exists $::allowed_bins $bin]} {
    lassign $bin bin_x bin_y
    dict set ::allowed_bins $bin [allowed [list [expr {$bin_x + 0.5}] [expr {$bin_y + 0.5}]]]
  }
  return [dict get $::allowed_bins $bin]
}

proc room {point} {
  set bin_x [expr {int(floor([lindex $point 0]))}]
  set bin_y [expr {int(floor([lindex $point 1]))}]
  set free 0.0
  for {set dx -$::room_radius} {$dx <= $::room_radius} {incr dx} {
    set reach [expr {$::room_radius - abs($dx)}]
    for {set dy -$reach} {$dy <= $reach} {incr dy} {
      set bin [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
      if {![allowed_bin $bin]} {
        continue
      }
      set used [expr {[dict exists $::occupied $bin] ? [dict get $::occupied $bin] : 0.0}]
      set free [expr {$free + max(0.0, 1.0 - $used)}]
    }
  }
  return $free
}

proc nearest_allowed {point} {
  if {[allowed $point]} {
    return $point
  }
  lassign $point x y
  for {set ring 1} {$ring < 120} {incr ring} {
    set best ""
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      set reach [expr {$ring - abs($dx)}]
      foreach dy [lsort -unique [list $reach [expr {-$reach}]]] {
        set candidate [list [expr {$x + $dx}] [expr {$y + $dy}]]
        if {[allowed $candidate]} {
          return $candidate
        }
      }
    }
  }
  spare_fail "no allowed point near $point"
}

# The allowed point within move_reach that has the most free room, nearest on a tie.
# A mouth moves along the band's edge only, and a coverage island only as far as its
# cell stays in reach.
proc best_room {point {along_edge 0} {cell_place ""} {cell_reach 0}} {
  set point [nearest_allowed $point]
  lassign $point x y
  set best $point
  set best_room [room $point]
  set y_reach [expr {$along_edge ? 0 : $::move_reach}]
  for {set dx -$::move_reach} {$dx <= $::move_reach} {incr dx} {
    for {set dy -$y_reach} {$dy <= $y_reach} {incr dy} {
      set candidate [list [expr {$x + $dx}] [expr {$y + $dy}]]
      if {![allowed $candidate]} {
        continue
      }
      if {$cell_place ne "" && [distance $candidate $cell_place] > $cell_reach} {
        continue
      }
      set candidate_room [room $candidate]
      if {$candidate_room > $best_room + 1e-9 ||
          (abs($candidate_room - $best_room) < 1e-9 && [distance $candidate $point] < [distance $best $point])} {
        set best $candidate
        set best_room $candidate_room
      }
    }
  }
  return $best
}

# Registers by unit and clock
proc clock_domain {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return ""
  }
  foreach bterm [[$clock_pin getNet] getBTerms] {
    return [$bterm getName]
  }
  return ""
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers [list $inst [plain_name $inst] [centre $inst] [clock_domain $inst]]
  }
}

set units {
  input_selector {u_selector/*}
  stage_1 {u_datapath/u_lattice/* u_datapath/u_gradient_1/* u_datapath/u_recip_1/* u_datapath/*_1\[*}
  stage_2 {u_datapath/u_gradient_2/* u_datapath/u_recip_2/* u_datapath/*_2\[*}
  stage_3 {u_datapath/g_stage_3.*}
  merge {u_store/u_merge/*}
  hazard {u_store/u_hazard/*}
  step_up {u_step_up/*}
  tap_outputs {u_step_up/tap_port*}
  control {u_ctrl/*}
  apb {u_apb/*}
}

# Islands: name and centre
# Mouths go first and are never dropped. A unit's place within drop_distance of an
# island merges with it, and the island takes the unit's name.
set islands {}
set index 0
foreach box $channel_boxes {
  lassign $box x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  if {abs($y1 - [lindex $core_box 1]) < 0.01} {
    set mouth [list $x [expr {$y2 + 2.0}]]
    set side south
  } else {
    set mouth [list $x [expr {$y1 - 2.0}]]
    set side north
  }
  lappend islands [list mouth_${side}_$index [best_room $mouth 1]]
  incr index
}

foreach {unit patterns} $units {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach register $registers {
    lassign $register inst name place
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    spare_fail "no register of unit $unit"
  }
  set place [best_room [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
  set merged 0
  for {set i 0} {$i < [llength $islands]} {incr i} {
    lassign [lindex $islands $i] name island_place
    if {[distance $island_place $place] < $drop_distance} {
      set name [expr {[string match mouth_* $name] ? $unit : "${name}_$unit"}]
      lset islands $i 0 $name
      set merged 1
      break
    }
  }
  if {!$merged} {
    lappend islands [list $unit $place]
  }
}

# Coverage
# Each cell keeps its distance to the nearest island, updated as islands are added.
# Islands are planned plan_margin inside the rule, which leaves room for their spread.
proc cell_excess {cell_index place} {
  lassign [lindex $::cells $cell_index] inst cell_place reach
  return [expr {[distance $cell_place $place] - $reach + $::plan_margin}]
}

set excess {}
for {set i 0} {$i < [llength $cells]} {incr i} {
  set worst 1e9
  foreach island $islands {
    set worst [expr {min($worst, [cell_excess $i [lindex $island 1]])}]
  }
  lappend excess $worst
}
set cover 0
while {1} {
  set worst_index -1
  set worst 0.0
  for {set i 0} {$i < [llength $cells]} {incr i} {
    if {[lindex $excess $i] > $worst} {
      set worst [lindex $excess $i]
      set worst_index $i
    }
  }
  if {$worst_index < 0} {
    break
  }
  lassign [lindex $cells $worst_index] inst cell_place reach
  set place [best_room $cell_place 0 $cell_place [expr {$reach - $plan_margin}]]
  if {[cell_excess $worst_index $place] > 0} {
    spare_fail "[plain_name [lindex $cells $worst_index 0]] at $cell_place cannot be covered"
  }
  lappend islands [list cover_$cover $place]
  incr cover
  for {set i 0} {$i < [llength $cells]} {incr i} {
    lset excess $i [expr {min([lindex $excess $i], [cell_excess $i $place])}]
  }
}

# Islands with pclk flops: the nearest to every APB register out of reach
set pclk_islands [dict create]
foreach register $registers {
  lassign $register inst name place domain
  if {$domain ne "pclk" || ![string match u_apb/* $name]} {
    continue
  }
  set nearest ""
  set nearest_distance 1e9
  set covered 0
  foreach island $islands {
    set d [distance $place [lindex $island 1]]
    if {[dict exists $pclk_islands [lindex $island 0]] && $d <= $pclk_reach} {
      set covered 1
    }
    if {$d < $nearest_distance} {
      set nearest_distance $d
      set nearest [lindex $island 0]
    }
  }
  if {!$covered} {
    if {$nearest_distance > $pclk_reach} {
      spare_fail "APB register $name lies $nearest_distance um from every island"
    }
    dict set pclk_islands $nearest 1
  }
}

set island_count [llength $islands]
if {$island_count < $least_islands || $island_count > $most_islands} {
  spare_fail "$island_count islands, outside $least_islands to $most_islands"
}

# Chain neighbours: scan flops clocked straight from a clock port
# A spare flop goes into the chain just ahead of its neighbour. A synchronizer's second
# stage is no neighbour, since its first stage must stay just ahead of it.
proc chain_neighbour {place domain} {
  set best ""
  set best_distance 1e18
  foreach register $::registers {
    lassign $register inst name register_place register_domain
    if {$register_domain ne $domain || [string match *sync_second* $name]} {
      continue
    }
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} {
      continue
    }
    set d [distance $place $register_place]
    if {$d < $best_distance} {
      set best_distance $d
      set best $inst
    }
  }
  if {$best eq ""} {
    spare_fail "no chain flop on $domain"
  }
  return $best
}

# Spares
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
proc master {cell} {
  set found [$::db findMaster ${cell}_ASAP7_75t_L]
  if {$found eq "NULL"} {
    spare_fail "no master ${cell}_ASAP7_75t_L"
  }
  return $found
}

proc new_inst {cell name} {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  if {$inst eq "NULL"} {
    spare_fail "cannot create $name"
  }
  return $inst
}

set spare_insts {}
set island_insts [dict create]
foreach island $islands {
  lassign $island island_name place
  set members {}

  set tie_low [new_inst TIELOx1 spare_${island_name}_TIELOx1_0]
  set tie_net [odb::dbNet_create $block spare_${island_name}_tie_low]
  [$tie_low findITerm L] connect $tie_net
  lappend members $tie_low [new_inst TIEHIx1 spare_${island_name}_TIEHIx1_0]

  foreach {cell count} $gate_mix {
    for {set n 0} {$n < $count} {incr n} {
      set gate [new_inst $cell spare_${island_name}_${cell}_$n]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend members $gate
    }
  }
  foreach member $members {
    $member setDoNotTouch 1
  }

  set domains clk
  if {[dict exists $pclk_islands $island_name]} {
    lappend domains pclk
  }
  foreach domain $domains {
    for {set n 0} {$n < $flops_per_domain} {incr n} {
      set flop [new_inst SDFHx1 spare_${island_name}_SDFHx1_${domain}_$n]
      set neighbour [chain_neighbour $place $domain]
      [$flop findITerm D] connect $tie_net
      foreach pin {CLK SE} {
        [$flop findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
      }
      set neighbour_si [$neighbour findITerm SI]
      set feed [$neighbour_si getNet]
      $neighbour_si disconnect
      [$flop findITerm SI] connect $feed
      set link [odb::dbNet_create $block spare_${island_name}_scan_${domain}_$n]
      [$flop findITerm QN] connect $link
      $neighbour_si connect $link
      lappend members $flop
    }
  }
  $tie_net setDoNotTouch 1

  # Start in rows of about 4 um around the centre; legalization takes them from there
  lassign $place x y
  set row_width 0.0
  set row 0
  foreach member $members {
    set width [um [[$member getMaster] getWidth]]
    if {$row_width + $width > 4.0} {
      set row_width 0.0
      incr row
    }
    set offset [expr {($row % 2 ? -1 : 1) * (($row + 1) / 2)}]
    set member_x [expr {round(($x - 2.0 + $row_width) / $site_width) * $site_width}]
    set member_y [expr {round(($y + $offset * $row_height) / $row_height) * $row_height}]
    $member setLocation [expr {round($member_x * $dbu)}] [expr {round($member_y * $dbu)}]
    $member setPlacementStatus PLACED
    set row_width [expr {$row_width + $width}]
  }
  dict set island_insts $island_name $members
  lappend spare_insts {*}$members
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Legalize, then hold the spares where they are
detailed_placement
check_placement
foreach inst $spare_insts {
  $inst setPlacementStatus FIRM
}

# Report, and the rule on the legal places
set report [open $results/spares.rpt w]
puts $report [format "%-16s %8s %8s %6s %5s %7s" island x_um y_um cells pclk spread]
set centres [dict create]
set worst_spread 0.0
dict for {island_name members} $island_insts {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign [centre $member] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set island_centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  dict set centres $island_name $island_centre
  set spread 0.0
  foreach member $members {
    set spread [expr {max($spread, [distance [centre $member] $island_centre])}]
  }
  set worst_spread [expr {max($worst_spread, $spread)}]
  puts $report [format "%-16s %8.2f %8.2f %6d %5s %7.2f" $island_name {*}$island_centre [llength $members] \
    [expr {[dict exists $pclk_islands $island_name] ? "yes" : "no"}] $spread]
}

set worst_excess -1e9
set worst_cell ""
foreach cell $cells {
  lassign $cell inst place reach
  set nearest 1e9
  dict for {island_name island_centre} $centres {
    set nearest [expr {min($nearest, [distance $place $island_centre])}]
  }
  if {$nearest - $reach > $worst_excess} {
    set worst_excess [expr {$nearest - $reach}]
    set worst_cell "[plain_name $inst] at [format "%.1f %.1f" {*}$place], [format "%.1f" $nearest] um of $reach"
  }
}
set share [expr {100.0 * [llength $spare_insts] / [llength $cells]}]
puts $report "spares: [llength $spare_insts] cells in $island_count islands, [format "%.2f" $share]% of [llength $cells] placed cells"
puts $report "spares: worst spread [format "%.2f" $worst_spread] um of $island_spread"
puts $report "spares: least margin to the rule [format "%.2f" [expr {-$worst_excess}]] um, $worst_cell"
close $report
puts [exec cat $results/spares.rpt]

if {$worst_spread > $island_spread} {
  spare_fail "an island spreads over [format "%.2f" $worst_spread] um"
}
if {$worst_excess > 0} {
  spare_fail "the distance rule fails at $worst_cell"
}
if {$share < $least_share || $share > $most_share} {
  spare_fail "spares are [format "%.2f" $share]% of the placed cells"
}

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
