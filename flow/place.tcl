# Placement

source [file dirname [info script]]/platform.tcl
set_thread_count $::env(THREADS)
read_views SS
read_db $::env(DB_IN)
read_sdc $::env(SDC)
set results $::env(RESULTS)
file mkdir $results

# Estimates
# Signal wires are estimated on M3/M4, where most of the band's wiring runs.
# Clock wires are estimated on M5, whose resistance is well under the
# platform's clock figure.
source $platform/setRC.tcl
set_wire_rc -signal -layers {M3 M4}
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN*}

# Port buffers
buffer_ports -inputs -outputs

# Tie cells
# The write masks of all 24 macros hang on one tie net. A tie cell for each
# pin keeps that net from growing a buffer tree in repair.
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L

# Global placement
# The cells fill about 52% of the free rows once the channels are blocked,
# so a target of 0.70 lets timing pull each stage together without packing
# the macro edges.
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.70}]
global_placement -timing_driven -routability_driven -density $density

# Scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement

# Reports
estimate_parasitics -placement
set report $results/place.rpt
report_worst_slack -max > $report
report_tns >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Supplies of the port, tie, scan and repair cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)

# Congestion
global_route -congestion_report_file $results/congestion.rpt -allow_congestion -verbose
