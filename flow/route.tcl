# Routing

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
file mkdir $results

# Constraints behind the tree, with the chains' hold timed
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set_wire_rc -signal -layers {M3 M4}
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN*}

# Global route
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $results/route_congestion.rpt -verbose

# Repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -end_incremental

# Detailed route
detailed_route -output_drc $results/route_drc.rpt -verbose 1

# Hold on extracted wires
# Global routes read the hold at the macro inputs a few ps better than the
# extracted wires do, so hold is repaired again on these with 8 ps in hand.
# Sign-off reads the worst macro input about 1.5 ps below this stage, and the
# macros' hold rests on a typical view only, so their clock pins take 4 ps more
# hold uncertainty for this repair alone. A 12 ps margin everywhere cost a
# thousand buffers, half of them on scan paths.
set macro_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *]] {
  if {[string match */wclk [get_full_name $pin]] || [string match */rclk [get_full_name $pin]]} {
    lappend macro_clock_pins $pin
  }
}
if {[llength $macro_clock_pins] != 48} {
  puts "route: FAIL [llength $macro_clock_pins] macro clock pins found, 48 expected"
  exit 1
}
set_clock_uncertainty -hold 12 $macro_clock_pins
repair_routed_timing -hold_margin 8 -extract_args "-ext_model_file $platform/rcx_patterns.rules" \
  -route_args "-output_drc $results/route_drc.rpt"
unset_clock_uncertainty -hold $macro_clock_pins

set antenna_violations [check_antennas -report_file $results/antenna.rpt]

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set report $results/route.rpt
report_clock_skew > $report
report_clock_latency >> $report
set drc_report [open $results/route_drc.rpt]
set markers [regexp -all {violation type} [read $drc_report]]
close $drc_report
set channel [open $report a]
puts $channel "router markers $markers, antenna violations $antenna_violations"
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
