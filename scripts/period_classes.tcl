# Endpoint slacks of one mode and corner on a routed netlist with sign-off's parasitics

source [file dirname [info script]]/../flow/platform.tcl
set corner $::env(CORNER)
set out $::env(OUT)
set stem [file rootname $out]
set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20}]
set window [expr {[info exists ::env(WINDOW)] ? $::env(WINDOW) : 0.0}]

# Views and the routed netlist
# The clock gates' GCLK arcs hold a condition on ENA and SE, under which the timer drops
# them while SE is held at 1 in shift mode, and with them the macros' clocks. As in
# sign-off's timing, copies of the register libraries without that condition are read.
set lib_copies [file dirname $out]/liberty_$corner
file mkdir $lib_copies
foreach lib [corner_libs $corner] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set source [open $lib]
    set text [read $source]
    close $source
    set lib $lib_copies/[file tail $lib]
    set copy [open $lib w]
    puts -nonewline $copy [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
    close $copy
  }
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design npa

# Constraints behind the tree
# The SPEF is read again after the SDC, because the port budgets ask for clock arrivals
# and the nets reduced for that would not see the loads that the SDC sets.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF)
report_parasitic_annotation

# Every endpoint with its worst path in each path group
set table [open $out w]
puts $table "# sdc\t[file tail $::env(SDC)]"
puts $table "# corner\t$corner"
foreach clock [all_clocks] {
  puts $table "# period\t[get_full_name $clock]\t[format %.1f [get_property $clock period]]"
}
foreach {side check} {max setup min hold} {
  puts $table [format "# worst\t%s\t%.2f" $check [worst_slack -$side]]
}
puts $table [join {check role slack_ps endpoint startpoint launch capture} \t]

proc clock_name {clock} {
  expr {$clock in {NULL {}} ? "-" : [get_full_name $clock]}
}

proc register_group {name} {
  regsub {/[^/]+$} $name {} instance
  if {$instance eq $name} {
    return [regsub {(\[\d+\])+$} $name {}]
  }
  regsub {(\[\d+\])*(\$.*)?$} $instance {} base
  return $base
}

# Hold does not move with the period, so only failing hold paths get a full report
foreach {side check limit} [list max setup $window min hold 0.0] {
  set worst_of_pair [dict create]
  set count 0
  set failing 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
                 -sort_by_slack] {
    set end_pin [get_property $end endpoint]
    set start_pin [get_property $end startpoint]
    set endpoint [get_full_name $end_pin]
    set startpoint [get_full_name $start_pin]
    set slack [get_property $end slack]
    puts $table [join [list $check [$end check_role] [format %.2f $slack] $endpoint $startpoint \
      [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]]] \t]
    incr count
    if {$slack < 0} {
      incr failing
    }
    if {$slack >= $limit} {
      continue
    }
    set pair "[register_group $startpoint] [register_group $endpoint]"
    if {![dict exists $worst_of_pair $pair]} {
      dict set worst_of_pair $pair [list $start_pin $end_pin]
    }
  }
  puts "period_classes: $check $count paths, $failing failing, [dict size $worst_of_pair] register pairs under $limit ps"

  # Worst paths, then the worst of each register pair under the limit
  set report $stem.$check.rpt
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
  dict for {pair ends} $worst_of_pair {
    lassign $ends start_pin end_pin
    report_checks -path_delay $side -from $start_pin -to $end_pin -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report
  }
}
puts $table "# end"
close $table
