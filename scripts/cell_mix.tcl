#!/usr/bin/env tclsh
# Cells per unit and threshold-voltage mix of a netlist or DEF; exits 1 when SLVT exceeds its share
# usage: tclsh scripts/cell_mix.tcl NETLIST.v|LAYOUT.def [MAX_SLVT_PCT]

lassign $argv netlist max_slvt
if {$netlist eq ""} {
    puts stderr "usage: cell_mix.tcl NETLIST.v|LAYOUT.def \[MAX_SLVT_PCT\]"
    exit 2
}
if {$max_slvt eq ""} { set max_slvt 32 }

set flavors {L LVT SL SLVT R RVT SRAM SRAM}
set total 0
set macros 0
set units {}
set by_flavor {}

# Instances as {cell name}, from Verilog or from the DEF's COMPONENTS
set instances {}
set file [open $netlist]
if {[string match *.def $netlist]} {
    set inside 0
    while {[gets $file line] >= 0} {
        if {[regexp {^COMPONENTS } $line]} { set inside 1; continue }
        if {[regexp {^END COMPONENTS} $line]} break
        if {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name cell]} {
            lappend instances [list $cell [string map {\\ {}} $name]]
        }
    }
} else {
    while {[gets $file line] >= 0} {
        if {![regexp {^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> cell name]} continue
        if {$cell eq "module"} continue
        lappend instances [list $cell [string trimleft $name \\]]
    }
}
close $file

foreach instance $instances {
    lassign $instance cell name
    # Taps, fill and decap are no logic
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    set unit [lindex [split $name /] 0]
    if {$unit eq $name} { set unit (top) }
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $cell -> tag]} {
        incr macros
        dict incr units "$unit macros"
        continue
    }
    if {![dict exists $flavors $tag]} {
        puts stderr "cell_mix: unknown flavor in $cell"
        exit 2
    }
    set flavor [dict get $flavors $tag]
    incr total
    dict incr units $unit
    dict incr by_flavor $flavor
}

if {$total == 0} {
    puts stderr "cell_mix: no standard cells in $netlist"
    exit 2
}

# Per unit
puts [format "%-28s %8s %8s" unit cells share]
foreach unit [lsort [dict keys $units]] {
    set count [dict get $units $unit]
    if {[string match "* macros" $unit]} {
        puts [format "%-28s %8d" $unit $count]
    } else {
        puts [format "%-28s %8d %7.1f%%" $unit $count [expr {100.0 * $count / $total}]]
    }
}
puts [format "%-28s %8d" "standard cells" $total]
puts [format "%-28s %8d" "macros" $macros]

# Threshold voltage mix
puts ""
foreach flavor {LVT SLVT RVT SRAM} {
    set count [expr {[dict exists $by_flavor $flavor] ? [dict get $by_flavor $flavor] : 0}]
    puts [format "%-28s %8d %7.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
set slvt [expr {[dict exists $by_flavor SLVT] ? [dict get $by_flavor SLVT] : 0}]
set share [expr {100.0 * $slvt / $total}]
if {$share > $max_slvt} {
    puts [format "FAIL: SLVT share %.1f%% is over %s%%" $share $max_slvt]
    exit 1
}
puts [format "PASS: SLVT share %.1f%% is within %s%%" $share $max_slvt]
