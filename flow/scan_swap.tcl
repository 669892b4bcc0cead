# Scan flop swap

source [file dirname [info script]]/platform.tcl
set_thread_count $::env(THREADS)
read_views SS
read_db $::env(DB_IN)
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(RESULTS)
file mkdir $results

# Scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan_swap: no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# Swap DFFHQN for SDFH
# The instance keeps its name, place and nets. SE takes scan_en and SI takes
# the flop's own QN, so in functional mode (scan_en low) nothing changes and
# in shift mode the flop holds. Stitching replaces SI later.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> drive flavor]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_$flavor]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    error "scan_swap: $name has no QN net"
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  dict incr swapped "$master_name -> [$twin getName]"
}

# Flops left out
# Only the reset synchronizers may stay: they are asynchronous flops (no scan
# twin without a reset mux) and test_mode bypasses them. They are known by an
# asynchronous pin driven straight from a reset port.
set reset_ports {rst_n presetn}
set kept {}
set stray {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {[string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} {
    continue
  }
  set from_reset 0
  foreach pin {RESETN SETN} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[$bterm getName] in $reset_ports} {
        set from_reset 1
      }
    }
  }
  if {$from_reset} {
    lappend kept "[$inst getName] [$master getName]"
  } else {
    lappend stray "[$inst getName] [$master getName]"
  }
}

# Chain plan
# Eight chains, none crossing domains: seven for clk and one for pclk,
# stitched by location after the first global placement.
set report [open $results/scan_swap.rpt w]
dict for {kind count} $swapped {
  puts $report "swapped  $count  $kind"
}
foreach line $kept {
  puts $report "kept     $line (reset synchronizer)"
}
foreach line $stray {
  puts $report "stray    $line"
}
foreach {clock chains} {clk 7 pclk 1} {
  set flops 0
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match SDFH* [get_property [get_lib_cells -of_objects $cell] name]]} {
      incr flops
    }
  }
  puts $report "chains   $clock $chains x [expr {($flops + $chains - 1) / $chains}] flops at most ($flops flops)"
}
close $report

if {[llength $stray] > 0} {
  error "scan_swap: [llength $stray] flops left without scan, see $results/scan_swap.rpt"
}

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
