# gatesyn script for npa; make passes the inputs in the environment
set out $env(SYNTH_OUT)
set_thread_count $env(THREADS)

# Libraries: standard cells first for the ps/fF units, the SRAM last
read_liberty -dont_use $env(DONT_USE) {*}$env(STD_LIBS)
read_liberty $env(MACRO_LIBS)

# Registers stay by name so that sign-off's rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every SLVT cell costs this share of extra area in the choice of cells
set_layout_estimate -figures [list leak_price $env(LEAK_PRICE)]

# Top-level units stay modules in place, so that cells can be counted per unit
set_flatten_separator /
set_keep_hierarchy -in_place {*}$env(KEEP_MODULES)

read_rtl -top $env(TOP) {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC)

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 -format end > $out/checks_end.txt
report_checks -path_count 5 > $out/checks.txt
write_netlist -flat -paths $out/npa.v
