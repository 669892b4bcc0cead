# Functional ECO on the routed layout

source [file dirname [info script]]/platform.tcl
set_thread_count $::env(THREADS)
set start_time [clock seconds]

# Views
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach {corner kit_corner} {slow SS fast FF} {
  foreach lib [corner_libs $kit_corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DB_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(RESULTS)
file mkdir $results
set report [open $results/eco.rpt w]

# Constraints behind the tree, with the chains' hold timed
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(CONES)

proc slack_line {label} {
  set line [format "%-7s" $label]
  foreach {corner side} {slow max fast min} {
    set scene [sta::find_scene $corner]
    append line [format "  %s %s WNS %7.1f TNS %8.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
  }
  return $line
}

# Worst setup and hold slack at these pins of the ECO's registers
proc endpoint_lines {label pins} {
  foreach pin $pins {
    set sta_pin [get_pins $pin]
    puts $::report [format "%-7s %-45s setup %7.1f  hold %6.1f ps" $label [string map {\\ {}} $pin] \
      [get_property $sta_pin slack_max] [get_property $sta_pin slack_min]]
  }
}

# Names of the start layout, without the escapes of the database
set insts [dict create]
set flops [dict create]
set start_place [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict set insts $name $inst
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set flops [regsub {\$.*} $name {}] $inst
  }
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set start_place $name [list {*}[$inst getLocation] [$inst getOrient]]
  }
}

proc start_inst {name} {
  if {![dict exists $::insts $name]} {
    error "eco: the routed design has no $name"
  }
  return [dict get $::insts $name]
}

proc start_flop {name} {
  if {![dict exists $::flops $name]} {
    error "eco: the routed design has no flop $name"
  }
  return [dict get $::flops $name]
}

# Start layout on sign-off's parasitics
read_spef -corner slow $::env(SIGNOFF_PARASITICS)/SS.spef
read_spef -corner fast $::env(SIGNOFF_PARASITICS)/FF.spef
puts $report [slack_line start]
set register_pins {}
foreach entry $eco_registers {
  lappend register_pins "[[start_flop [lindex $entry 0]] getName]/D"
}
endpoint_lines start $register_pins

# New names keep the unit's prefix
proc eco_name {name kind} {
  if {[regexp {^(.*/)?_(\d+)_$} $name -> unit number]} {
    return "${unit}eco_$kind$number"
  }
  return "eco_$kind[regsub -all {[^A-Za-z0-9]} $name _]"
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Routes stay as they are; the edits below get theirs at the end of the session
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion
global_route -start_incremental
remove_fillers

# Nets of the new cones
set touched [dict create]
set nets [dict create]
foreach entry $eco_boundary {
  lassign $entry net kind name pin
  switch $kind {
    port {
      # Logic meets a port only through the port's buffer
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      set buffered ""
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set buffered [[[$iterm getInst] findITerm Y] getNet]
          break
        }
      }
      if {$buffered eq ""} {
        error "eco: port $name has no buffer"
      }
      dict set nets $net $buffered
    }
    flop {
      dict set nets $net [[[start_flop $name] findITerm $pin] getNet]
    }
    cell {
      dict set nets $net [[[start_inst $name] findITerm $pin] getNet]
    }
    added {
      continue
    }
    default {
      error "eco: unknown kind $kind of $net"
    }
  }
  if {[dict get $nets $net] eq "NULL"} {
    error "eco: $name/$pin has no net"
  }
}
proc eco_net {net} {
  if {![dict exists $::nets $net]} {
    dict set ::nets $net [odb::dbNet_create $::block [escaped [eco_name $net n]]]
  }
  set dbnet [dict get $::nets $net]
  dict set ::touched [$dbnet getName] $dbnet
  return $dbnet
}

# Cells of the new cones and the added flops, the flops as their scan twins
set new_insts {}
proc add_cell {name master_name pins} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "eco: cannot make $name"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lappend ::new_insts $inst
  return $inst
}
foreach entry $eco_cells {
  lassign $entry name master pins
  add_cell [escaped [eco_name $name c]] $master $pins
}
set added_flops {}
foreach entry $eco_added {
  lassign $entry name master pins
  if {![regsub {^DFFHQN} $master SDFH twin]} {
    error "eco: added flop $name is a $master, which has no scan twin"
  }
  set functional {}
  foreach {pin net} $pins {
    if {$pin ne "CLK"} {
      lappend functional $pin $net
    }
  }
  lappend added_flops [add_cell [escaped $name] $twin $functional]
}

# Changed registers take their new data input; what drove the old one goes if nothing else reads it
set released {}
foreach entry $eco_registers {
  lassign $entry name net
  set data [[start_flop $name] findITerm D]
  set old [$data getNet]
  $data disconnect
  $data connect [eco_net $net]
  lappend released $old
}

set removed {}
set destroyed [dict create]
while {[llength $released]} {
  set net [lindex $released 0]
  set released [lrange $released 1 end]
  if {[dict exists $destroyed $net] || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    dict set touched [$net getName] $net
    continue
  }
  dict unset touched [$net getName]
  if {$driver ne "" && [[$driver getMaster] isSequential] == 0 && ![[$driver getMaster] isBlock]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend released [$iterm getNet]
      }
    }
    lappend removed [string map {\\ {}} [$driver getName]]
    odb::dbInst_destroy $driver
  }
  dict set destroyed $net 1
  odb::dbNet_destroy $net
}

# Added flops: clock, scan enable and chain from the nearest flop of the pclk chain
set chain_file [open $::env(CHAINS_IN)]
set chains [dict create]
set chain_heads {}
while {[gets $chain_file line] >= 0} {
  switch [lindex $line 0] {
    chain {
      dict set chain_heads [lindex $line 1] [lrange $line 2 4]
    }
    flop {
      dict lappend chains [lindex $line 1] [lindex $line 3]
    }
  }
}
close $chain_file
set pclk_chain ""
dict for {index head} $chain_heads {
  if {[lindex $head 0] eq "pclk"} {
    set pclk_chain $index
  }
}
if {$pclk_chain eq ""} {
  error "eco: no pclk chain in $::env(CHAINS_IN)"
}

# Each new cell starts where its connected start pins are, on average
proc place_at_neighbours {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$other getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return 0
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  return 1
}

set pending $new_insts
for {set round 0} {$round < 10 && [llength $pending]} {incr round} {
  set left {}
  foreach inst $pending {
    if {![place_at_neighbours $inst]} {
      lappend left $inst
    }
  }
  set pending $left
}
if {[llength $pending]} {
  error "eco: [llength $pending] new cells have no placed neighbour"
}

set chain_flops [dict get $chains $pclk_chain]
set scan_nets {}
foreach flop $added_flops {
  set location [$flop getLocation]
  set nearest ""
  set best 1e18
  foreach name $chain_flops {
    if {[dict exists $flops [regsub {\$.*} $name {}]]} {
      set other [dict get $flops [regsub {\$.*} $name {}]]
    } else {
      set other [dict get $insts $name]
    }
    set other_location [$other getLocation]
    set distance [expr {abs([lindex $other_location 0] - [lindex $location 0]) + abs([lindex $other_location 1] - [lindex $location 1])}]
    if {$distance < $best} {
      set best $distance
      set nearest $name
    }
  }
  set neighbour [dict get $insts $nearest]
  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }

  # Into the chain after that flop: what fed the next flop's SI now feeds this one
  set position [lsearch -exact $chain_flops $nearest]
  set next [lindex $chain_flops [expr {$position + 1}]]
  if {$next eq ""} {
    error "eco: $nearest ends the pclk chain; no flop is added after the last one"
  }
  set next_inst [dict get $insts $next]
  set next_si [$next_inst findITerm SI]
  set feed [$next_si getNet]
  $next_si disconnect
  [$flop findITerm SI] connect $feed
  $next_si connect [[$flop findITerm QN] getNet]
  dict set touched [$feed getName] $feed
  set flop_name [string map {\\ {}} [$flop getName]]
  set chain_flops [linsert $chain_flops [expr {$position + 1}] $flop_name]
  dict set insts $flop_name $flop
}
dict set chains $pclk_chain $chain_flops

# Legal places for the new cells, every start cell held where it is
set held {}
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new $inst 1
}
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement -max_displacement {20 5}
global_route -end_incremental

# Hold on the new paths only: the start layout's cells and untouched nets stay as they are
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts $inst 1
}
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin 8 -skip_cell_moves
detailed_placement -max_displacement {20 5}
global_route -end_incremental
set hold_buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $start_insts $inst]} {
    lappend new_insts $inst
    incr hold_buffers
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach inst $held {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# No start cell moved
set moved 0
foreach inst $held {
  set name [string map {\\ {}} [$inst getName]]
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_place $name]} {
    incr moved
  }
}
if {$moved} {
  error "eco: $moved start cells moved"
}

# Touched nets are routed anew
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $results/eco_drc.rpt -verbose 1
set drc_file [open $results/eco_drc.rpt]
set markers [regexp -all {violation type} [read $drc_file]]
close $drc_file

# Fill and supplies
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Scan chains, written anew and traced from port to port
set chain_report [open $results/scan_chains.txt w]
puts $chain_report "# chain clock scan_in scan_out length"
puts $chain_report "# flop chain position instance"
dict for {index flop_names} $chains {
  lassign [dict get $chain_heads $index] clock scan_in scan_out
  puts $chain_report "chain $index $clock $scan_in $scan_out [llength $flop_names]"
}
dict for {index flop_names} $chains {
  set position 0
  foreach name $flop_names {
    puts $chain_report "flop $index $position $name"
    incr position
  }
}
close $chain_report

dict for {index flop_names} $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set traced {}
  while {1} {
    set loads {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
      lassign [lindex $pending 0] current inverted
      set pending [lrange $pending 1 end]
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend loads [list port [$bterm getName] "" $inverted]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend pending [list [[$inst findITerm Y] getNet] $inverted]
        } elseif {[string match INV* $master]} {
          lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          lappend loads [list flop [string map {\\ {}} [$inst getName]] $inst $inverted]
        }
      }
    }
    if {[llength $loads] != 1 || [lindex $loads 0 3]} {
      error "eco: chain $index forks, ends or inverts after [llength $traced] flops"
    }
    lassign [lindex $loads 0] kind name inst
    if {$kind eq "port"} {
      break
    }
    lappend traced $name
    set net [[$inst findITerm QN] getNet]
  }
  if {$traced ne $flop_names} {
    error "eco: chain $index differs from the chain file"
  }
}

# Database, DEF, netlist and GDS
write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
set stem [file rootname $::env(DB_OUT)]
write_verilog -remove_cells {FILLER* TAPCELL*} $stem.v
set lef_files [concat $tech_lef $cell_lefs $macro_lefs]
set cell_gds [glob $platform/gds/asap7sc7p5t_28_{L,SL,R}_220121a.gds]
exec klayout -zz -r [file dirname [info script]]/gds_merge.py \
  -rd def_file=$::env(DEF_OUT) -rd gds_file=$::env(GDS_OUT) \
  -rd tech=$platform/KLayout/asap7.lyt -rd lef_files=$lef_files \
  -rd cell_gds=$cell_gds -rd allow_empty=fakeregfile_.* >@ stdout 2>@ stderr

# Parasitics and timing of the ECO layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.spef
read_spef $stem.spef
puts $report [slack_line eco]
set scan_pins {}
foreach flop $added_flops {
  lappend register_pins "[$flop getName]/D"
  lappend scan_pins "[$flop getName]/SI"
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend scan_pins "[[$iterm getInst] getName]/SI"
    }
  }
}
endpoint_lines eco [concat $register_pins [lsort -unique $scan_pins]]

puts $report "cells added [llength $new_insts] (cones [llength $eco_cells], flops [llength $added_flops], hold buffers $hold_buffers)"
puts $report "cells removed [llength $removed]"
foreach name [lsort $removed] {
  puts $report "  removed $name"
}
puts $report "cells moved $moved"
puts $report "nets rerouted [dict size $touched]"
puts $report "router markers $markers"
puts $report "run time [expr {[clock seconds] - $start_time}] s"
foreach flop $added_flops {
  set name [string map {\\ {}} [$flop getName]]
  puts $report "added flop $name at [$flop getLocation], chain $pclk_chain position [lsearch -exact [dict get $chains $pclk_chain] $name]"
}
close $report
