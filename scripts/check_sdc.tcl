# Delivered SDC of one mode at one corner, read with the hand-off netlist and SPEF only,
# against every path that sign-off reported from or to a port

source [file dirname [info script]]/../flow/platform.tcl
set views $::env(VIEWS)
set mode $::env(MODE)
set corner $::env(CORNER)
set tolerance 3.0

foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $views/npa.v
link_design npa
read_spef $views/npa.spef
read_sdc $views/npa_$mode.sdc

# Sign-off's endpoint table: slack, max or min, check, flag, slack in ns, endpoint, startpoint
# Instance names hold the hierarchy's slashes, escaped in the netlist.
proc pin_of {name} {
  set split [string last / $name]
  set instance [string map {/ \\/} [string range $name 0 [expr {$split - 1}]]]
  get_pins -quiet "$instance/[string range $name [expr {$split + 1}] end]"
}

set table [open $::env(SIGNOFF_TSV)]
set compared 0
set worst_gap 0.0
set failures {}
array set worst {}
array set ports {}
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} {
    continue
  }
  lassign $fields - delay check - slack endpoint startpoint
  set to_port [expr {[string first / $endpoint] < 0}]
  set from_port [expr {[string first / $startpoint] < 0}]
  if {!$to_port && !$from_port} {
    continue
  }
  if {$to_port} {
    set port $endpoint
    set paths [find_timing_paths -to [get_ports $endpoint] -path_delay $delay -group_path_count 1]
  } else {
    set port $startpoint
    set target [pin_of $endpoint]
    if {[llength $target] != 1} {
      lappend failures "endpoint $endpoint is not in the netlist"
      continue
    }
    set paths [find_timing_paths -from [get_ports $startpoint] -to $target -path_delay $delay -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    lappend failures "$check from $startpoint to $endpoint is not timed"
    continue
  }
  set reported [expr {1000.0 * $slack}]
  set measured [get_property [lindex $paths 0] slack]
  set gap [expr {abs($measured - $reported)}]
  if {$gap > $worst_gap} {
    set worst_gap $gap
  }
  if {$gap > $tolerance} {
    lappend failures [format "%s %s to %s: %.1f ps, sign-off %.1f ps" $check $startpoint $endpoint $measured $reported]
  }
  set ports($port) 1
  set key "$delay $port"
  if {![info exists worst($key)] || $measured < $worst($key)} {
    set worst($key) $measured
  }
  incr compared
}
close $table

# Worst port slack in each direction
foreach delay {max min} {
  set least ""
  foreach key [array names worst "$delay *"] {
    if {$least eq "" || $worst($key) < [lindex $least 1]} {
      set least [list [lindex $key 1] $worst($key)]
    }
  }
  if {$least ne ""} {
    puts [format "check_sdc: %s %s %s least port slack %.1f ps at %s" $mode $corner \
      [expr {$delay eq "max" ? "setup" : "hold"}] [lindex $least 1] [lindex $least 0]]
  }
}

if {$compared == 0} {
  lappend failures "no port path in $::env(SIGNOFF_TSV)"
}
puts [format "check_sdc: %s %s %d port paths of %d ports compared, largest difference %.1f ps" \
  $mode $corner $compared [array size ports] $worst_gap]
if {[llength $failures] > 0} {
  foreach message [lrange $failures 0 19] {
    puts "check_sdc: FAIL $message"
  }
  puts "check_sdc: [llength $failures] failures"
  exit 1
}
puts "check_sdc: $mode $corner PASS"
