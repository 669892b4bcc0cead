# Clock insertion delay and skew of the final layout at the slow corner

source [file dirname [info script]]/../flow/platform.tcl
read_views SS
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Limits (ps)
# Port budgets count from the mean clk arrival, and port registers must stay near
# it (5% of the period or 30 ps on this kit). We hold the spread over every clk
# register to 30 ps, so that any register, also one that an ECO later puts on a
# port path, is within 30 ps of the mean.
set skew_limit 30.0
# A port path shares no clock buffer inside the block with the neighbour's
# registers, so the 5% derates cost it a tenth of the insertion delay, in setup
# and in hold alike. We keep that cost to 30 ps, which bounds insertion at 300 ps.
set insertion_limit 300.0
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT)
}
if {[info exists ::env(CLOCK_INSERTION_LIMIT)]} {
  set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
}

set failures {}

# Macro clock pins
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set macro_pins {}
foreach master $macro_masters {
  foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == $master"]] {
    if {[get_property [get_property $pin liberty_port] is_clock]} {
      lappend macro_pins $pin
    }
  }
}
if {[llength $macro_pins] == 0} {
  lappend failures "no macro clock pins found"
}

# Late arrival of each sink
# Arrivals are the late ones at the slow corner, so the derate scales the whole
# tree alike and the spread is that of the tree itself.
proc late_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend ::failures "[get_full_name $pin] has no clock arrival"
      continue
    }
    lappend arrivals $arrival
  }
  return $arrivals
}

set macro_names [lmap pin $macro_pins {get_full_name [$pin instance]}]
set clocked 0
set rows {}
foreach clock {clk pclk} {
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name [$pin instance]] ni $macro_names} {
      lappend registers $pin
    }
  }
  set macro_sinks {}
  foreach pin $macro_pins {
    if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
      lappend macro_sinks $pin
    }
  }
  incr clocked [llength $registers]
  foreach {group pins} [list registers $registers macros $macro_sinks] {
    if {[llength $pins] == 0} {
      lappend rows [format "%-5s %-10s %6d %8s %8s %8s" $clock $group 0 - - -]
      if {$group eq "registers"} {
        lappend failures "$clock reaches no registers"
      }
      continue
    }
    set arrivals [late_arrivals $pins]
    if {[llength $arrivals] == 0} {
      continue
    }
    set least [tcl::mathfunc::min {*}$arrivals]
    set most [tcl::mathfunc::max {*}$arrivals]
    set skew [expr {$most - $least}]
    lappend rows [format "%-5s %-10s %6d %8.1f %8.1f %8.1f" $clock $group [llength $pins] $least $most $skew]
    if {$clock eq "clk" && $group eq "registers" && $skew > $skew_limit} {
      lappend failures [format "clk skew at the registers %.1f ps is over %.1f ps" $skew $skew_limit]
    }
    if {$clock eq "clk" && $most > $insertion_limit} {
      lappend failures [format "clk insertion delay at the %s %.1f ps is over %.1f ps" $group $most $insertion_limit]
    }
  }
}

# Registers that no clock reaches
set all_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_full_name [$pin instance]] ni $macro_names} {
    incr all_flops
  }
}
if {$all_flops != $clocked} {
  lappend failures "[expr {$all_flops - $clocked}] registers have neither clk nor pclk"
}

puts [format "check_clock: %-5s %-10s %6s %8s %8s %8s" clock sinks pins "min ps" "max ps" "skew ps"]
foreach row $rows {
  puts "check_clock: $row"
}
puts [format "check_clock: limits clk skew at the registers %.1f ps, clk insertion %.1f ps" $skew_limit $insertion_limit]
if {[llength $failures] > 0} {
  foreach line [lrange $failures 0 19] {
    puts "check_clock: FAIL $line"
  }
  puts "check_clock: [llength $failures] failures"
  exit 1
}
puts "check_clock: PASS"
exit 0
