# Floorplan and scan targets on the placed design

set flow [file normalize [file dirname [info script]]/../flow]
source $flow/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set results {}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc fail {message} {
  lappend ::failures $message
}

proc note {message} {
  lappend ::results $message
}

proc on_grid {value origin grid} {
  set steps [expr {($value - $origin) / $grid}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set die [$block getDieArea]
note "core [format %.3f $core_width] x [format %.3f $core_height] um"

# Starting utilization
# Read from the floorplan database after the scan swap, in a database of its
# own, since placement has added buffers since.
set start_db [odb::dbDatabase_create]
odb::read_lef $start_db $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  odb::read_lef $start_db $lef
}
set start_block [[odb::read_def [$start_db getTech] $::env(FLOORPLAN_DEF)] getBlock]
set start_core [$start_block getCoreArea]
if {[$start_core dx] != [$core dx] || [$start_core dy] != [$core dy]} {
  fail "outline: floorplan core differs from the placed core"
}
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
note "starting utilization [format %.2f $utilization] %"
if {abs($utilization - 54.0) > 1.0} {
  fail "utilization: [format %.2f $utilization] % at the floorplan, target 54 +- 1"
}
set aspect [expr {$core_width / $core_height}]
note "aspect [format %.2f $aspect]"
if {$aspect < 1.8 || $aspect > 2.4} {
  fail "outline: width over height [format %.2f $aspect], target about 2"
}

# Macros
set macro_master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_height [um [$macro_master getHeight]]
set site_width 0.054
set row_height 0.27
set channel_least 9.9
set halo_x 1.0
set halo_y 0.5
set macros {}
set counts [dict create 0 0 1 0 2 0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"
      || ![regexp {^u_store[./]g_stage\[(\d+)\]\.g_bank\[(\d+)\][./]u_ram[./]u_macro$} $name -> stage bank]
      || ![dict exists $counts $stage]} {
    fail "macros: unexpected block $name"
    continue
  }
  dict incr counts $stage
  set box [$inst getBBox]
  lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $stage $name $inst]
}
dict for {stage count} $counts {
  if {$count != 8} {
    fail "macros: stage [expr {$stage + 1}] has $count macros, not eight"
  }
}

# Rows and orientation
# Sorted west to east, each row alternates between its pair orientations.
set core_mid [expr {($core_llx + $core_urx) / 2.0}]
set south_row [lsort -real -index 0 [lsearch -all -inline -not -index 4 $macros 1]]
set north_row [lsort -real -index 0 [lsearch -all -inline -index 4 $macros 1]]
foreach {row orients} [list $south_row {R0 MY} $north_row {MX R180}] {
  foreach macro $row position [lsearch -all $row *] {
    lassign $macro x1 y1 x2 y2 stage name inst
    set wanted [lindex $orients [expr {$position % 2}]]
    if {[$inst getOrient] ne $wanted} {
      fail "macros: $name is [$inst getOrient], its row wants $wanted"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macros: $name is [$inst getPlacementStatus], not fixed"
    }
    if {![on_grid $x1 $core_llx $site_width] || ![on_grid $y1 $core_lly $row_height]} {
      fail "macros: $name at ($x1, $y1) is off the site and row grid"
    }
  }
}
foreach macro $south_row {
  lassign $macro x1 y1 x2 y2 stage name
  if {abs($y1 - $core_lly) > 1e-6} {
    fail "macros: $name is not flush with the south core edge"
  }
  if {($stage == 0 && $x2 > $core_mid) || ($stage == 2 && $x1 < $core_mid)} {
    fail "macros: stage [expr {$stage + 1}] macro $name is in the wrong half"
  }
}
# The north row may sit up to eight rows below the core edge, which is the
# period at which the row grid and the M4 tracks meet.
foreach macro $north_row {
  lassign $macro x1 y1 x2 y2 stage name
  if {$core_ury - $y2 > 8 * $row_height + 1e-6} {
    fail "macros: $name is [format %.2f [expr {$core_ury - $y2}]] um below the north core edge"
  }
}
if {[llength $north_row] > 0} {
  set north_mid [expr {([lindex $north_row 0 0] + [lindex $north_row end 2]) / 2.0}]
  note "north row centre [format %.2f $north_mid] um, core centre [format %.2f $core_mid] um"
  if {abs($north_mid - $core_mid) > 1.0} {
    fail "macros: north row is not centred"
  }
}

# Pin edges, channels and keep-outs
# Each macro's pin edge faces at least a channel's width of free space under
# a soft blockage, its back meets its pair, and its control and clock pins
# face the central band.
foreach macro $macros {
  lassign $macro x1 y1 x2 y2 stage name inst
  set west [expr {[$inst getOrient] in {R0 MX}}]
  set pin_x [expr {$west ? $x1 : $x2}]
  set back_x [expr {$west ? $x2 : $x1}]
  set free [expr {$west ? $pin_x - $core_llx : $core_urx - $pin_x}]
  set partner 0
  foreach other $macros {
    lassign $other o1 - o2 - ostage oname
    if {$oname eq $name || [lindex $other 1] != $y1} {
      continue
    }
    set gap [expr {$west ? $pin_x - $o2 : $o1 - $pin_x}]
    if {$gap >= 0 && $gap < $free} {
      set free $gap
    }
    if {abs(($west ? $o1 : $o2) - $back_x) < 0.1} {
      set partner 1
    }
  }
  if {$free < $channel_least} {
    fail "channels: $name has [format %.2f $free] um before its pin edge"
  }
  if {!$partner} {
    fail "macros: $name has no pair back to back"
  }
  set probe_x [expr {$west ? $pin_x - $channel_least : $pin_x}]
  set probe_y [expr {($y1 + $y2) / 2.0}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [um [$box xMin]] <= $probe_x + 1e-3
        && [um [$box xMax]] >= $probe_x + $channel_least - 1e-3
        && [um [$box yMin]] <= $probe_y && [um [$box yMax]] >= $probe_y} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "channels: no soft blockage before the pin edge of $name"
  }
  set clock [[$inst findITerm wclk] getBBox]
  set clock_y [um [expr {([$clock yMin] + [$clock yMax]) / 2}]]
  if {($stage != 1) != ($clock_y > $probe_y)} {
    fail "macros: clock pins of $name face away from the band"
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set cx1 [um [$box xMin]]
  set cy1 [um [$box yMin]]
  set cx2 [um [$box xMax]]
  set cy2 [um [$box yMax]]
  foreach macro $macros {
    lassign $macro x1 y1 x2 y2 stage name
    if {$cx2 > $x1 - $halo_x && $cx1 < $x2 + $halo_x && $cy2 > $y1 - $halo_y && $cy1 < $y2 + $halo_y} {
      fail "keep-out: [$inst getName] lies within the halo of $name"
    }
  }
}

set south_top [expr {$core_lly + $macro_height}]
set north_bottom [expr {$core_ury - $macro_height - $row_height}]

# Pins
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set expected [dict create \
  west [concat det_valid [bus det_noise 32] [bus det_nrz 4] [bus det_set 5]] \
  east [concat tap_valid [bus tap_data 46]] \
  north [concat apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
    [bus apb_prdata 32] apb_pready apb_pslverr pclk presetn] \
  south [concat rst_n scan_en test_mode [bus scan_in 8] clk [bus scan_out 8]]]
set found [dict create west {} east {} north {} south {}]
set pin_layers [dict create west M4 east M4 north M5 south M5]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne "M9"} {
          fail "pins: supply pin $name on $layer, not M9"
        }
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= [$die xMin]} {
        set side west
        set along $y
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
        set along $y
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
        set along $x
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
        set along $x
      } else {
        fail "pins: $name is not on the die edge"
        continue
      }
      if {$layer ne [dict get $pin_layers $side]} {
        fail "pins: $name on $layer, the $side edge uses [dict get $pin_layers $side]"
      }
      dict lappend found $side [list $along $name]
      if {$side in {west east} && ([um $along] < $south_top || [um $along] > $north_bottom)} {
        fail "pins: $name at y [format %.2f [um $along]] is outside the central band"
      }
      if {$name eq "clk"} {
        set clock_x [um $along]
      }
    }
  }
  if {!$supply && [llength [$bterm getBPins]] == 0} {
    fail "pins: $name has no pin"
  }
}
dict for {side names} $expected {
  set order [lmap entry [lsort -integer -index 0 [dict get $found $side]] {lindex $entry 1}]
  if {$order ne $names} {
    fail "pins: $side edge order differs from the port table"
  }
}
set bank1_east [tcl::mathfunc::max {*}[lmap macro [lsearch -all -inline -index 4 $macros 0] {lindex $macro 2}]]
set bank3_west [tcl::mathfunc::min {*}[lmap macro [lsearch -all -inline -index 4 $macros 2] {lindex $macro 0}]]
if {![info exists clock_x] || $clock_x < $bank1_east || $clock_x > $bank3_west} {
  fail "pins: clk is not in the middle channel between banks 1 and 3"
}

# Routing layers
# No signal wire above M7, in the layout or in the flow's settings.
set top_signal [[$tech findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder decoder_[$net getId]]
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
      fail "layers: signal net [$net getName] has wire on [$layer getName]"
      break
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]] > 0} {
    fail "layers: signal net [$net getName] has special wiring"
  }
}
set settings 0
foreach script [glob $flow/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
      incr settings
      foreach range [regexp -all -inline {M\d-M(\d)} $arguments] {
        if {[string index $range end] > 7} {
          fail "layers: [file tail $script] routes up to M[string index $range end]"
        }
      }
    }
  }
  close $file
}
if {$settings == 0} {
  fail "layers: no set_routing_layers in the flow scripts"
}

# Scan
# A tree of buffers and inverters may stand between the port and the pin.
# Each net is marked 1 when the port reaches it without inversion, -1 when
# inverted and 0 when not at all.
proc from_port {net ports} {
  set path {}
  set state 0
  set start -1
  while {$net ne "NULL" && [llength $path] < 256} {
    set key "$ports [$net getName]"
    if {[info exists ::traced($key)]} {
      set state $::traced($key)
      set start [expr {[llength $path] - 1}]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
    lappend path [list $key [string match INV* $master]]
    set start [expr {[llength $path] - 2}]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $ports} {
        set state 1
      }
    }
    if {$state == 1} {
      break
    }
    if {![regexp {^(BUF|INV)} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$start == [llength $path] - 2} {
    set ::traced([lindex $path end 0]) $state
  }
  for {set index $start} {$index >= 0} {incr index -1} {
    lassign [lindex $path $index] key inverted
    if {$inverted} {
      set state [expr {-$state}]
    }
    set ::traced($key) $state
  }
  if {[llength $path] == 0} {
    return [expr {$state == 1}]
  }
  return [expr {$::traced([lindex $path 0 0]) == 1}]
}

# Every flop is a scan flop but the reset synchronizers, whose asynchronous
# pin comes straight from a reset port.
set scan_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFHQN* $master_name]} {
    fail "scan: [$inst getName] is still $master_name"
  } elseif {[string match SDFH* $master_name]} {
    incr scan_flops
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      fail "scan: SI of [$inst getName] is open"
    }
    if {![from_port [[$inst findITerm SE] getNet] scan_en]} {
      fail "scan: SE of [$inst getName] does not come from scan_en"
    }
  } elseif {[regexp {^DFF|^DHL|^DLL|^SDF} $master_name]} {
    set from_reset 0
    foreach pin {RESETN SETN} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [from_port [$iterm getNet] {rst_n presetn}]} {
        set from_reset 1
      }
    }
    if {!$from_reset} {
      fail "scan: [$inst getName] ($master_name) has no scan and is no reset synchronizer"
    }
  }
}
note "scan flops $scan_flops"
if {$scan_flops == 0} {
  fail "scan: no scan flops"
}

foreach line $results {
  puts "check_floorplan: $line"
}
if {[llength $failures] > 0} {
  set shown [dict create]
  foreach line $failures {
    set kind [lindex [split $line :] 0]
    dict incr shown $kind
    if {[dict get $shown $kind] <= 10} {
      puts "check_floorplan: FAIL $line"
    }
  }
  dict for {kind count} $shown {
    if {$count > 10} {
      puts "check_floorplan: FAIL $kind: [expr {$count - 10}] more"
    }
  }
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
