# Placed-design checks run in CI: constraints of one mode, macro placement, supply pins
# Each finding prints a line starting with check_placed; any finding fails the run.

set failures 0
proc finding {text} {
    global failures
    puts "check_placed: FAIL $text"
    incr failures
}

source [file dirname [info script]]/../flow/platform.tcl
read_views SS
read_db $env(DB_IN)
set block [ord::get_db_block]

# Constraints of the mode that SDC gives
read_sdc $env(SDC)
with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
# An endpoint that only a set_max_delay times (the reset synchronizers' first
# stages behind the raw reset pins) has no clock, so check_setup lists it. It is
# accepted only when the timer finds a bounded path to it.
set lines {}
foreach line [split $report \n] {
    if {[regexp {^\s*$} $line] || [regexp {unconstrained endpoints\.$} $line]} continue
    set pin [string trim $line]
    if {[llength [get_pins -quiet $pin]] == 1} {
        with_output_to_variable path { report_checks -to [get_pins $pin] -format end }
        if {[regexp {max_delay/setup} $path] && [regexp {\(MET\)|\(VIOLATED\)} $path]} {
            puts "check_placed: $pin is bounded by set_max_delay alone"
            continue
        }
    }
    lappend lines $line
}
if {[llength $lines]} {
    finding "[file tail $env(SDC)]: check_setup reports [llength $lines] lines"
    puts [join $lines \n]
} else {
    puts "check_placed: [file tail $env(SDC)] check_setup clean"
}

# Macros: fixed, inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    if {![$inst isFixed]} { finding "macro $name is not fixed" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        finding "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { finding "macro $name is off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            finding "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "check_placed: [llength $macros] macros checked"

# Supplies: every power and ground pin on a net, and each supply net in one grid
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        if {[$iterm getNet] eq "NULL"} {
            if {$open < 10} { finding "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
            incr open
        }
    }
}
if {$open} { finding "$open supply pins are unconnected" }
# Before legalization cell rails do not meet the grid, so the grid alone is checked then
set legal [expr {![catch {check_placement} message]}]
set grid_options [expr {$legal ? {} : {-floorplanning}}]
if {!$legal} { puts "check_placed: cells are not legalized yet, so the grid is checked without their rails" }
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName] {*}$grid_options} message]} {
        finding "supply net [$net getName]: $message"
    } else {
        puts "check_placed: supply net [$net getName] connected"
    }
}

if {$failures} {
    puts "check_placed: $failures findings"
    exit 1
}
puts "check_placed: PASS"
