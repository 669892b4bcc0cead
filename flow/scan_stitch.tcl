# Scan stitching by location, sourced by the placement after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock source of a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {A CLK} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock
set domains [dict create clk {} pclk {}]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock'"
  }
  dict lappend domains $clock $inst
  incr flop_count
}

# Chain units
# A synchronizer's first stage is always followed by its own second stage, so
# that no chain ends on it and its output reaches no other register in shift.
# This covers the handshake synchronizers and, once they are plain flops,
# the reset synchronizers.
proc chain_units {flops} {
  set seconds [dict create]
  foreach inst $flops {
    if {[regexp {^(.*)sync_second} [$inst getName] -> stem]} {
      dict set seconds $stem $inst
    }
  }
  set units {}
  set paired {}
  foreach inst $flops {
    set name [$inst getName]
    if {[regexp {^(.*)sync_first} $name -> stem]} {
      if {![dict exists $seconds $stem]} {
        error "scan_stitch: no second stage in the chain's domain for $name"
      }
      set second [dict get $seconds $stem]
      lappend units [list $inst $second]
      lappend paired $second
    }
  }
  foreach inst $flops {
    if {[string first sync_first [$inst getName]] < 0 && $inst ni $paired} {
      lappend units [list $inst]
    }
  }
  return $units
}

# Order of one chain
# Units are cut into a west and an east half. The west half is walked
# northwards and the east half southwards, in bands four rows high that are
# walked alternately east and west, so that both chain ends lie at the south.
set band [expr {round(1.08 * $dbu)}]
proc walk {units band northwards} {
  set rows [dict create]
  foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    dict lappend rows [expr {int($y / $band)}] [list $x $unit]
  }
  set row_keys [lsort -integer [dict keys $rows]]
  if {!$northwards} {
    set row_keys [lreverse $row_keys]
  }
  set order {}
  set eastwards 1
  foreach key $row_keys {
    set row [lsort -real -index 0 [dict get $rows $key]]
    if {!$eastwards} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend order [lindex $item 1]
    }
    set eastwards [expr {!$eastwards}]
  }
  return $order
}

proc units_by_x {units} {
  set keyed {}
  foreach unit $units {
    lappend keyed [list [lindex [centre [lindex $unit 0]] 0] $unit]
  }
  set sorted {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

proc order_chain {units band} {
  set sorted [units_by_x $units]
  set half [expr {[llength $sorted] / 2}]
  set west [walk [lrange $sorted 0 [expr {$half - 1}]] $band 1]
  set east [walk [lrange $sorted $half end] $band 0]
  set flops {}
  foreach unit [concat $west $east] {
    lappend flops {*}$unit
  }
  return $flops
}

# Chains
# The clk flops are cut into seven strips west to east of nearly equal
# length, chains 0 to 6. Chain 7 holds every pclk flop.
set chains {}
set units [units_by_x [chain_units [dict get $domains clk]]]
set clk_flops [llength [dict get $domains clk]]
set strip {}
set strip_flops 0
set done_flops 0
set clk_chains 7
foreach unit $units {
  lappend strip $unit
  incr strip_flops [llength $unit]
  set target [expr {round(double($clk_flops) * ([llength $chains] + 1) / $clk_chains)}]
  if {$done_flops + $strip_flops >= $target && [llength $chains] < $clk_chains - 1} {
    lappend chains [list clk [order_chain $strip $band]]
    incr done_flops $strip_flops
    set strip {}
    set strip_flops 0
  }
}
lappend chains [list clk [order_chain $strip $band]]
lappend chains [list pclk [order_chain [chain_units [dict get $domains pclk]] $band]]

# Port nets
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return [$bterm getNet]
}

proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Stitch
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach chain $chains {
  lassign $chain clock flops
  if {[llength $flops] == 0} {
    error "scan_stitch: chain $index is empty"
  }

  # Input buffer beside the port
  set in_net [port_net "scan_in\[$index\]"]
  if {[llength [$in_net getITerms]] > 0} {
    error "scan_stitch: scan_in\[$index\] already has loads"
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set net [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $net
  lassign [port_location "scan_in\[$index\]"] x y
  $buffer setLocation $x [expr {$y + 2 * $dbu}]
  $buffer setPlacementStatus PLACED

  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # Output: the port's own buffer takes the last flop, and its tie cell goes
  set out_net [port_net "scan_out\[$index\]"]
  set driver [driver_of $out_net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_stitch: scan_out\[$index\] is not driven by a buffer"
  }
  set out_input [[$driver getInst] findITerm A]
  set tie_net [$out_input getNet]
  $out_input disconnect
  $out_input connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  incr index
}

# Scan enable tree
# Every SE pin of the scan flops and clock gates is moved onto a tree of
# buffers clustered by location, at most 24 pins a buffer. Buffers that
# placement may have put on the old net are removed.
set scan_en_net [port_net scan_en]
set sinks {}
set old_buffers {}
set pending [list $scan_en_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
proc split_cluster {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_cluster [lrange $sorted $half end] $limit]]
}

proc pin_item {iterm} {
  lassign [centre [$iterm getInst]] x y
  return [list $iterm $x $y]
}

set leaf_master [$db findMaster BUFx4f_ASAP7_75t_L]
set trunk_master [$db findMaster BUFx8_ASAP7_75t_L]
set fanout_limit 24
set items {}
foreach iterm $sinks {
  lappend items [pin_item $iterm]
}
set level 0
set tree_buffers 0
while {1} {
  set master [expr {$level == 0 ? $leaf_master : $trunk_master}]
  if {[llength $items] <= $fanout_limit} {
    set clusters [list $items]
    set root 1
  } else {
    set clusters [split_cluster $items $fanout_limit]
    set root 0
  }
  set next {}
  set number 0
  foreach cluster $clusters {
    set name "scan_en_tree_${level}_$number"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach item $cluster {
      lassign $item iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    if {$root} {
      lassign [port_location scan_en] x y
      set y [expr {$y + 2 * $dbu}]
    } else {
      set x [expr {$sum_x / [llength $cluster]}]
      set y [expr {$sum_y / [llength $cluster]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr number
    incr tree_buffers
  }
  if {$root} {
    [$buffer findITerm A] connect $scan_en_net
    break
  }
  set items $next
  incr level
}
foreach inst [lreverse $old_buffers] {
  set out [[$inst findITerm Y] getNet]
  if {$out ne "NULL" && [llength [$out getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  } elseif {$out eq "NULL"} {
    odb::dbInst_destroy $inst
  }
}

# Chain report
# One line a flop in shift order, scan_in side first. Names are the
# netlist's instance names without the Verilog escape. Every SDFH flop
# shifts its QN, so a chain of n flops inverts n times.
set report [open $::env(RESULTS)/scan_chains.txt w]
puts $report "# chain clock scan_in scan_out length"
puts $report "# flop chain position instance"
set index 0
foreach chain $chains {
  lassign $chain clock flops
  puts $report "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $flops]"
  set position 0
  foreach flop $flops {
    puts $report "flop $index $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
  incr index
}
close $report

set lengths {}
foreach chain $chains {
  lappend lengths [llength [lindex $chain 1]]
}
puts "scan_stitch: $flop_count flops in [llength $chains] chains of $lengths, scan_en tree of $tree_buffers buffers for [llength $sinks] pins"
