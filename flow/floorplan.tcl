# Floorplan

source [file dirname [info script]]/platform.tcl
set_thread_count $::env(THREADS)
read_views SS
read_verilog $::env(NETLIST)
link_design npa

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS)
file mkdir $results

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Cell and macro area
# Flops count at the area of their scan twin, because the swap follows this
# stage and the outline must hold the scan netlist at the starting utilization.
proc area_of {insts} {
  global db
  set cells 0.0
  set blocks 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavor]} {
      set master [$db findMaster SDFHx${drive}_$flavor]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set blocks [expr {$blocks + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $blocks]
}

lassign [area_of [$block getInsts]] cell_area macro_area
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Macros by stage and bank
set banks [dict create]
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    error "floorplan: unexpected block $name ([[$inst getMaster] getName])"
  }
  if {![regexp {^u_store[./]g_stage\[(\d+)\]\.g_bank\[(\d+)\][./]u_ram[./]u_macro$} $name -> stage bank]} {
    error "floorplan: cannot read stage and bank from macro $name"
  }
  if {[dict exists $banks $stage $bank]} {
    error "floorplan: two macros for stage $stage bank $bank"
  }
  dict set banks $stage $bank $inst
}
foreach stage {0 1 2} {
  if {![dict exists $banks $stage] || [dict size [dict get $banks $stage]] != 8} {
    error "floorplan: stage $stage does not have eight macros"
  }
}
if {[llength $macros] != 24} {
  error "floorplan: [llength $macros] macros, expected 24"
}

set macro_master [$db findMaster fakeregfile_128x64]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]

# Core size
# The south row holds banks 1 and 3 as eight back-to-back pairs with a
# channel beside every pin edge. The outline is the wider of that row and
# a 2:1 rectangle at the starting utilization. A channel is planned at 10.5 um
# because aligning the pin edges to M5 tracks below can take up to 0.49 um of it.
set utilization 0.54
set least_channel 10.5
set south_macros 16
set south_channels [expr {$south_macros / 2 + 1}]
set row_width [expr {$south_macros * $macro_width + $south_channels * $least_channel}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set area_width [expr {sqrt(2.0 * $core_area)}]

set site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  # A speed grade keeps the outline of 1.0, given as core width and height in um
  lassign $::env(CORE_SIZE) core_width core_height
  set binding "outline given"
  if {$core_width < $row_width - 1e-6 || abs($core_width - [snap_up $core_width $site_width]) > 1e-6
      || abs($core_height - [snap_up $core_height $row_height]) > 1e-6} {
    error "floorplan: core $core_width x $core_height um is off the site grid or narrower than the south row"
  }
} elseif {$row_width >= $area_width} {
  set binding "south macro row"
  set core_width [snap_up $row_width $site_width]
  set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
} else {
  set binding "area at [expr {$utilization * 100}]% and 2:1"
  set core_width [snap_up $area_width $site_width]
  set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
}
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

set halo_x 1.08
set halo_y 0.54
set band_height [expr {$core_height - 2 * $macro_height - 2 * $halo_y}]
if {$band_height < 20.0} {
  error "floorplan: central band only [format %.1f $band_height] um high"
}

# Outline
# A margin of 2.16 um keeps the core origin on the row, site and M4 track grids.
set margin 2.16
set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $core_width}]
set core_ury [expr {$margin + $core_height}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [expr {$core_urx + $margin}] [expr {$core_ury + $margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl

# Macro placement
# Each macro is placed on the site and row grid, and is then moved down by
# whole rows until its first M4 pin sits on an M4 track.
set m4_offset 0.012
set m4_pitch 0.048

proc place_ram {inst x y orient} {
  global dbu core_lly row_height m4_offset m4_pitch
  for {set step 0} {$step < 16} {incr step} {
    set y_try [expr {$y - $step * $row_height}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y_try * $dbu)}]
    set pin [[$inst findITerm {raddr_in[0]}] getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    set offset [expr {fmod($pin_y - $m4_offset + 1000 * $m4_pitch, $m4_pitch)}]
    if {$offset < 1e-6 || $m4_pitch - $offset < 1e-6} {
      $inst setPlacementStatus FIRM
      return
    }
    if {$y_try <= $core_lly + 1e-6} {
      break
    }
  }
  error "floorplan: no track-aligned row for [$inst getName]"
}

# The south row may not step down, so the core origin is chosen on track.
# Channels share out whatever width the area rule adds beyond the row.
set channel_width [expr {($core_width - $south_macros * $macro_width) / $south_channels}]

# Pin edges on the M5 grid
# A macro pin is a 24 nm square that ends 24 nm short of a supply bar on M4.
# The router reaches it cleanly only where an M5 track lies within 6 nm
# outside the west pin edge, which also puts one 10 to 16 nm outside the
# east edge of its partner. Each pair therefore moves by up to three sites.
# The partner sits one site further out, because the 10 nm gap that the
# site grid leaves between the two breaks the 18 nm spacing of their M1 to
# M3 obstructions.
set m5_offset 0.012
set m5_pitch 0.048

proc pin_track_gap {edge} {
  global m5_offset m5_pitch
  set distance [expr {$edge - $m5_offset}]
  return [expr {$distance - floor($distance / $m5_pitch + 1e-6) * $m5_pitch}]
}

proc place_pair {stage bank offset y orients} {
  global banks core_llx site_width macro_width
  set left [expr {$core_llx + [snap_down [expr {$offset - $core_llx}] $site_width]}]
  foreach step {0 1 -1 2 -2 3 -3 4} {
    set moved [expr {$left + $step * $site_width}]
    if {[pin_track_gap $moved] <= 0.006 + 1e-6} {
      break
    }
  }
  set left $moved
  set right [expr {$core_llx + [snap_up [expr {$left + $macro_width - $core_llx}] $site_width] + $site_width}]
  place_ram [dict get $banks $stage $bank] $left $y [lindex $orients 0]
  place_ram [dict get $banks $stage [expr {$bank + 1}]] $right $y [lindex $orients 1]
  return [list $left [expr {$right + $macro_width}]]
}

set channels {}
set south_top [expr {$core_lly + $macro_height}]
set edge $core_llx
for {set pair 0} {$pair < 8} {incr pair} {
  set stage [expr {$pair < 4 ? 0 : 2}]
  set offset [expr {$core_llx + ($pair + 1) * $channel_width + 2 * $pair * $macro_width}]
  lassign [place_pair $stage [expr {2 * ($pair % 4)}] $offset $core_lly {R0 MY}] left right
  lappend channels [list $edge $left $core_lly $south_top]
  set edge $right
}
lappend channels [list $edge $core_urx $core_lly $south_top]

set north_width [expr {8 * $macro_width + 5 * $channel_width}]
set north_llx [expr {$core_llx + ($core_width - $north_width) / 2.0}]
set north_y [expr {$core_lly + [snap_down [expr {$core_height - $macro_height}] $row_height]}]
set north_channels {}
set edge $north_llx
for {set pair 0} {$pair < 4} {incr pair} {
  set offset [expr {$north_llx + ($pair + 1) * $channel_width + 2 * $pair * $macro_width}]
  lassign [place_pair 1 [expr {2 * $pair}] $offset $north_y {MX R180}] left right
  lappend north_channels [list $edge $left]
  set edge $right
}
lappend north_channels [list $edge [expr {$edge + $channel_width}]]
set north_bottom [um [[[dict get $banks 1 0] getBBox] yMin]]
foreach channel $north_channels {
  lappend channels [concat $channel $north_bottom $core_ury]
}

# Channel blockages
# Soft, so that global placement leaves the channels to the pin wiring while
# the legalizer can still put bank-side copies and hold buffers there.
foreach channel $channels {
  lassign $channel x1 x2 y1 y2
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

# Rows and taps
# Every row piece beside a macro gets a tap at both ends.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x $halo_x -halo_width_y $halo_y

# Pins
proc place_edge {ports layer edge start pitch} {
  global die_urx die_ury
  set position $start
  foreach port $ports {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_urx $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_ury] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc edge_pitch {span count track} {
  set pitch [snap_down [expr {$span / ($count + 1)}] $track]
  return [expr {min($pitch, 10 * $track)}]
}

set die_urx [expr {$core_urx + $margin}]
set die_ury [expr {$core_ury + $margin}]
set band_low [expr {$core_lly + $macro_height + $halo_y}]
set band_high [expr {$north_bottom - $halo_y}]
set band_mid [expr {($band_low + $band_high) / 2.0}]

set west_ports [concat det_valid [bus det_noise 32] [bus det_nrz 4] [bus det_set 5]]
set east_ports [concat tap_valid [bus tap_data 46]]
set m4_track 0.048
foreach {edge ports} [list west $west_ports east $east_ports] {
  set pitch [edge_pitch [expr {$band_high - $band_low}] [llength $ports] $m4_track]
  set start [expr {$band_mid - $pitch * ([llength $ports] - 1) / 2.0}]
  place_edge $ports M4 $edge $start $pitch
}

set m5_track 0.048
set north_ports [concat apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
  [bus apb_prdata 32] apb_pready apb_pslverr pclk presetn]
set corner [expr {$north_llx - $core_llx}]
set pitch [edge_pitch $corner [llength $north_ports] $m5_track]
set start [expr {$core_llx + ($corner - $pitch * ([llength $north_ports] - 1)) / 2.0}]
place_edge $north_ports M5 north $start $pitch

# The clock enters the middle channel, between banks 1 and 3.
set middle [lindex $channels 4]
set clock_x [expr {([lindex $middle 0] + [lindex $middle 1]) / 2.0}]
set west_of_clock [concat rst_n scan_en test_mode [bus scan_in 8]]
set east_of_clock [bus scan_out 8]
set span [expr {[lindex $middle 1] - [lindex $middle 0] - 2 * $halo_x}]
set pitch [edge_pitch $span [expr {[llength $west_of_clock] + [llength $east_of_clock] + 1}] $m5_track]
place_edge $west_of_clock M5 south [expr {$clock_x - $pitch * [llength $west_of_clock]}] $pitch
place_edge clk M5 south $clock_x $pitch
place_edge $east_of_clock M5 south [expr {$clock_x + $pitch}] $pitch

# Every signal port must have a pin by now.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

# Report
lassign [area_of [$block getInsts]] placed_area
set band [expr {$north_bottom - $south_top}]
set report [open $results/floorplan.rpt w]
puts $report "cell area, scan flops     [format %9.1f $cell_area] um2"
puts $report "macro area                [format %9.1f $macro_area] um2"
puts $report "south row width           [format %9.2f $row_width] um"
puts $report "width at 54% and 2:1      [format %9.2f $area_width] um"
puts $report "binding                   $binding"
puts $report "core                      [format %.3f $core_width] x [format %.3f $core_height] um"
puts $report "channel width             [format %.2f $channel_width] um"
puts $report "starting utilization      [format %.2f $start_utilization] % without taps"
puts $report "with taps                 [format %.2f [expr {100.0 * ($placed_area + $macro_area) / ($core_width * $core_height)}]] %"
puts $report "north row below the edge  [format %.2f [expr {$core_ury - $north_bottom - $macro_height}]] um"
puts $report "central band              [format %.2f $band] um between the rows"
close $report

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
