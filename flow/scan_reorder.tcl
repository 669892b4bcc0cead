# Scan chain order by clock leaf, sourced by the clock tree stage once the tree exists
#
# Placement stitched the chains by location before any clock tree existed, so a
# chain crossed from one leaf buffer's registers to another's every few flops. Each
# such hop whose capture flop is clocked later needs hold buffers. Each chain keeps
# its flops, but they are now visited leaf by leaf.

set block [ord::get_db_block]

proc reorder_fail {message} {
  puts "scan_reorder: FAIL $message"
  exit 1
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    reorder_fail "[$inst getName]/$pin is unconnected"
  }
  return $net
}

# Scan flop whose SI a net reaches, directly or through repair buffers and
# inverter pairs. Repair may hang an SI behind an inverter pair that it put on a
# flop's functional fan-out, so every branch is followed, and the chain must not fork.
proc next_flop {net} {
  set start [$net getName]
  set found {}
  set pending [list [list $net 0 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted depth
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $inst $inverted]
      } elseif {$depth < 6 && [string match BUF* $master]} {
        lappend pending [list [output_net $inst Y] $inverted [expr {$depth + 1}]]
      } elseif {$depth < 6 && [string match INV* $master]} {
        lappend pending [list [output_net $inst Y] [expr {!$inverted}] [expr {$depth + 1}]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list [$bterm getName] $inverted]
      }
    }
  }
  if {[llength $found] > 1} {
    reorder_fail "$start reaches [llength $found] scan inputs"
  }
  if {[llength $found] == 0} {
    return ""
  }
  lassign [lindex $found 0] next inverted
  if {$inverted} {
    if {![string match scan_out* $next]} {
      set next [$next getName]
    }
    reorder_fail "an odd number of inverters leads to $next"
  }
  return $next
}

# Chains as stitched, traced from scan_in to scan_out
set chains {}
set traced_flops 0
for {set index 0} {1} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} break
  set buffer [$block findInst "scan_in_buffer_$index"]
  if {$buffer eq "NULL"} {
    reorder_fail "no scan_in_buffer_$index"
  }
  set flops {}
  set flop [next_flop [output_net $buffer Y]]
  while {$flop ne "" && $flop ne "scan_out\[$index\]"} {
    if {[string match scan_out* $flop]} {
      reorder_fail "chain $index ends at $flop"
    }
    lappend flops $flop
    if {[llength $flops] > 20000} {
      reorder_fail "chain $index does not end"
    }
    set flop [next_flop [output_net $flop QN]]
  }
  if {$flop eq ""} {
    reorder_fail "chain $index ends after [llength $flops] flops, short of scan_out\[$index\]"
  }
  if {[llength $flops] == 0} {
    reorder_fail "chain $index is empty"
  }
  incr traced_flops [llength $flops]
  lappend chains $flops
}

# Every scan flop is on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
if {$traced_flops != $scan_flops} {
  reorder_fail "chains hold $traced_flops flops of $scan_flops"
}

# Units that stay together: a synchronizer's first stage and its second stage
proc chain_units {flops} {
  set units {}
  set skip {}
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set inst [lindex $flops $i]
    if {$inst in $skip} continue
    if {[string first sync_first [$inst getName]] >= 0} {
      set second [lindex $flops [expr {$i + 1}]]
      if {$second eq "" || [string first sync_second [$second getName]] < 0} {
        reorder_fail "[$inst getName] is not followed by its second stage"
      }
      lappend units [list $inst $second]
      lappend skip $second
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Leaf clock net of a unit
proc leaf_net {unit} {
  set net [[[lindex $unit 0] findITerm CLK] getNet]
  if {$net eq "NULL"} {
    reorder_fail "[[lindex $unit 0] getName] has no clock"
  }
  return [$net getName]
}

# Order within one leaf: nearest neighbour from where the chain stands
proc order_leaf {units x y} {
  set order {}
  while {[llength $units]} {
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $units]} {incr i} {
      lassign [inst_centre [lindex [lindex $units $i] 0]] ux uy
      set distance [expr {abs($ux - $x) + abs($uy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    lassign [inst_centre [lindex $unit end]] x y
  }
  return [list $order $x $y]
}

# Leaves of one chain
# Leaves west of the chain's median go northwards and the others southwards, so that
# both ends stay at the south edge beside the ports.
proc order_chain {units start_x start_y} {
  set leaves [dict create]
  set xs {}
  foreach unit $units {
    dict lappend leaves [leaf_net $unit] $unit
    lappend xs [lindex [inst_centre [lindex $unit 0]] 0]
  }
  set xs [lsort -integer $xs]
  set median [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach unit $members {
      lassign [inst_centre [lindex $unit 0]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set item [list [expr {$sum_y / $count}] [expr {$sum_x / $count}] $leaf]
    if {$sum_x / $count < $median} {
      lappend west $item
    } else {
      lappend east $item
    }
  }
  set visit [concat [lsort -integer -index 0 $west] [lsort -integer -decreasing -index 0 $east]]
  set order {}
  set x $start_x
  set y $start_y
  foreach item $visit {
    lassign [order_leaf [dict get $leaves [lindex $item 2]] $x $y] leaf_order x y
    lappend order {*}$leaf_order
  }
  set flops {}
  foreach unit $order {
    lappend flops {*}$unit
  }
  return $flops
}

# Hops between leaves, before and after
proc leaf_hops {flops} {
  set hops 0
  set previous ""
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops
    }
    set previous $leaf
  }
  return $hops
}

# Buffer that drives scan_out of a chain
proc next_scan_out {last_net index} {
  set port [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set driver ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    reorder_fail "scan_out\[$index\] is not driven by a buffer"
  }
  return $driver
}

# A repair buffer or inverter left without loads goes, and so does the one before it
proc remove_if_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      return
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {!([string match BUF* $master] || [string match INV* $master]) || [string match scan_* [$inst getName]]} {
    return
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr ::removed_buffers
  if {$input ne "NULL"} {
    remove_if_unloaded $input
  }
}

# Restitch
set ::removed_buffers 0
# Every SI goes onto its new predecessor's QN net. A repair buffer or inverter that
# fed only an SI is removed with its net.
set new_chains {}
set hops_before 0
set hops_after 0
set index 0
foreach flops $chains {
  set buffer [$block findInst "scan_in_buffer_$index"]
  lassign [inst_centre $buffer] start_x start_y
  set ordered [order_chain [chain_units $flops] $start_x $start_y]
  if {[llength $ordered] != [llength $flops]} {
    reorder_fail "chain $index changed length"
  }
  incr hops_before [leaf_hops $flops]
  incr hops_after [leaf_hops $ordered]

  set last_net [output_net [lindex $flops end] QN]
  set out_buffer [next_scan_out $last_net $index]
  set orphans {}
  foreach flop $ordered {
    set si [$flop findITerm SI]
    set old [$si getNet]
    $si disconnect
    if {$old ne "NULL"} {
      lappend orphans $old
    }
  }
  set out_input [$out_buffer findITerm A]
  lappend orphans [$out_input getNet]
  $out_input disconnect

  set net [output_net $buffer Y]
  foreach flop $ordered {
    [$flop findITerm SI] connect $net
    set net [output_net $flop QN]
  }
  $out_input connect $net

  foreach old $orphans {
    remove_if_unloaded $old
  }
  lappend new_chains $ordered
  incr index
}

# Clock port behind a clock pin, through the tree's buffers and gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        foreach pin {A CLK} {
          set input [[$candidate getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next $input
            break
          }
        }
      }
    }
    if {$next eq ""} {
      reorder_fail "no clock port behind [[$iterm getInst] getName]"
    }
    set iterm $next
  }
  reorder_fail "clock of [[$iterm getInst] getName] is more than 32 cells deep"
}

# Chain report, in the placement's format
set report [open $::env(RESULTS)/scan_chains.txt w]
puts $report "# chain clock scan_in scan_out length"
puts $report "# flop chain position instance"
set index 0
foreach flops $new_chains {
  set clock [clock_port [[lindex $flops 0] findITerm CLK]]
  puts $report "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $flops]"
  set position 0
  foreach flop $flops {
    puts $report "flop $index $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
  incr index
}
close $report
puts "scan_reorder: [llength $new_chains] chains, hops between clock leaves $hops_before before and $hops_after after, $::removed_buffers buffers removed"
