# Clock tree and timing repair at both corners

source [file dirname [info script]]/platform.tcl
set_thread_count $::env(THREADS)

# Views
# The macro has one view, which both corners read.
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
read_sdc $::env(SDC)
set results $::env(RESULTS)
file mkdir $results

# Shift paths
# The functional constraints hold scan_en low, which would leave the chains'
# hold untimed here. Freeing it lets hold repair see every QN to SI path at
# the core period, which is stricter than shift.
unset_case_analysis [get_ports scan_en]

source $platform/setRC.tcl
set_wire_rc -signal -layers {M3 M4}
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN*}

# Clock tree
# A 45 ps slew aim at SS keeps every clock pin well inside the 60 ps limit at
# the typical corner.
estimate_parasitics -placement
clock_tree_synthesis -max_skew 25 -max_slew 45
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] scan_reorder.tcl]

# Port budgets
# The port delays count from the mean register arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report $results/cts.rpt
report_clock_skew > $report
report_clock_latency >> $report

# Repair
# The macros' 50 ps hold needs no useful-skew buffers at the copy registers.
# The tree clocks each macro clock gate early to make up its own delay, which
# leaves the macro clock pins 20 to 40 ps ahead of the copy registers, so only
# a few macro inputs take hold buffers.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement

# Reports
report_clock_skew >> $report
report_clock_skew -hold >> $report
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
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded >> $report

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
