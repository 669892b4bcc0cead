# Gate netlist of a layout database, without physical-only cells, for the equivalence proof

source [file dirname [info script]]/../flow/platform.tcl
read_views SS
read_db $env(DB_IN)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $env(NETLIST_OUT)
