# Final layout: fill, views and GDS

source [file dirname [info script]]/platform.tcl
set_thread_count $::env(THREADS)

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
set results $::env(RESULTS)
set block [ord::get_db_block]
set stem [file rootname $::env(DB_OUT)]

# Fill and supplies
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Every row is full
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {abs($cell_area - $row_area) > 1e-6 * $row_area} {
  error "final: cells cover [format %.4f [expr {100 * $cell_area / $row_area}]]% of the rows"
}

# Scan chains
# Each chain of the placement's report is traced again from its scan_in port
# to its scan_out port, through the buffers and inverter pairs that repair
# has added, and must pass an even number of inverters between two flops.
proc shift_loads {net} {
  set loads {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName] "" $inverted]
      }
    }
    foreach iterm [$net getITerms] {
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
  return $loads
}

set chain_report [open $results/scan_chains.txt]
set expected [dict create]
while {[gets $chain_report line] >= 0} {
  if {[lindex $line 0] eq "flop"} {
    dict lappend expected [lindex $line 1] [lindex $line 3]
  }
}
close $chain_report
dict for {index flops} $expected {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set traced {}
  while {1} {
    set steps [shift_loads $net]
    if {[llength $steps] != 1 || [lindex $steps 0 3]} {
      error "final: chain $index forks, ends or inverts after [llength $traced] flops"
    }
    lassign [lindex $steps 0] kind name inst
    if {$kind eq "port"} {
      break
    }
    lappend traced $name
    set net [[$inst findITerm QN] getNet]
  }
  if {$traced ne $flops || $name ne "scan_out\[$index\]"} {
    error "final: chain $index differs from scan_chains.txt"
  }
}
puts "final: [dict size $expected] scan chains traced as reported"

# Database, DEF and netlist
write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells {FILLER* TAPCELL*} $stem.v

# GDS
# The macro has no drawn view and stays an empty cell, a black box.
set lef_files [concat $tech_lef $cell_lefs $macro_lefs]
set cell_gds [glob $platform/gds/asap7sc7p5t_28_{L,SL,R}_220121a.gds]
exec klayout -zz -r [file dirname [info script]]/gds_merge.py \
  -rd def_file=$::env(DEF_OUT) -rd gds_file=$::env(GDS_OUT) \
  -rd tech=$platform/KLayout/asap7.lyt -rd lef_files=$lef_files \
  -rd cell_gds=$cell_gds -rd allow_empty=fakeregfile_.* >@ stdout 2>@ stderr

# Parasitics and timing
# The kit has one set of extraction rules, so one SPEF serves both corners.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.spef
read_spef $stem.spef

set report $results/final.rpt
report_clock_skew > $report
report_clock_latency >> $report
set channel [open $report a]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $channel [format "%-5s setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %9.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
close $channel
report_design_area >> $report
report_cell_usage >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Reset fan-out
# Each synchronizer's output reaches its registers through their data pins, so these
# paths carry no exception and are timed like any other.
set report $results/reset_paths.rpt
file delete $report
foreach sync {u_core_reset u_core_reset_pclk u_apb_reset u_apb_reset_clk} {
  set source [get_cells $sync/sync_second*]
  if {[llength $source] != 1} {
    puts "final: FAIL $sync has [llength $source] second synchronizer stages"
    exit 1
  }
  report_checks -from $source -path_delay min_max -format end >> $report
}
