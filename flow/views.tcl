# Hand-off views of the final layout, and their checks

source [file dirname [info script]]/platform.tcl
set views $::env(VIEWS)
set view $::env(VIEW)

# Abstract
if {$view eq "lef"} {
  read_views SS
  read_db $::env(DB_IN)
  set file $views/npa.lef
  write_abstract_lef -bloat_occupied_layers $file

  # The block may be mirrored about either axis, but not turned
  set channel [open $file]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts -nonewline $channel [regsub {(\n\s*CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n"]
  close $channel
  exit 0
}

# Parasitics of the final layout
# The router's own extraction left net capacitance a few percent above the
# extraction that sign-off runs, and the database holds no via resistance. The
# delivered SPEF is therefore extracted from the DEF in OpenROAD, with the kit's
# via resistances (given in kilohms for the placement estimates).
if {$view eq "spef"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(DEF_IN)
  set channel [open $platform/setRC.tcl]
  set text [read $channel]
  close $channel
  foreach {- via kilohms} [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {1000.0 * $kilohms}]
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/npa.spef
  exit 0
}

# Timing model of one corner
# Each corner is written in a session of its own, because with several corners
# loaded every model takes the slow clock-to-output. The SDC is a copy without
# set_driving_cell, whose delay would otherwise enter every arc of the model, and
# without the derates, which the top applies to the model's arcs itself.
# The functional models are npa_CORNER, those of scan shift npa_shift_CORNER.
if {$view in {SS TT FF}} {
  set library npa_$view
  set functional 1
  if {[info exists ::env(MODE)] && $::env(MODE) eq "shift"} {
    set library npa_shift_$view
    set functional 0
  }
  read_views $view
  read_db $::env(DB_IN)
  set ::clock_tree_built 1
  read_sdc $::env(MODEL_SDC)
  # The synchronizers take rst_n and presetn at any time in functional mode, and the
  # model writer drops the set_max_delay on their wires, so the functional models get
  # no check on the two pins and the top bounds those wires itself. In shift mode the
  # resets reach the flops directly, so their setup arcs stay.
  if {$functional} {
    set_false_path -from [get_ports {rst_n presetn}]
  }
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  write_timing_model -library_name $library -cell_name npa $views/$library.lib
  exit 0
}

# Plain SDC of one mode
# The port delays count from the register clock pin nearest the mean clock
# arrival at both corners, which needs the tree and its parasitics, so the file is
# written from the final layout with that pin named in place of the procedure.
if {$view eq "sdc"} {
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
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set file $views/npa_$::env(MODE).sdc
  write_sdc -no_timestamp -digits 3 $file

  # Reasons of the exceptions, from the project's constraints, as a header
  set header [list "# npa $::env(MODE) mode, written from the final layout (ps, fF)" \
    "# Case analysis and exceptions below, with their reasons:"]
  foreach source [list $::env(SDC) $::env(SDC_COMMON)] {
    set channel [open $source]
    set comments {}
    foreach line [split [read $channel] \n] {
      if {[string match "#*" $line]} {
        lappend comments $line
      } elseif {[regexp {^(set_case_analysis|set_max_delay|set_false_path|set_multicycle_path)} $line]} {
        foreach name {reset_budget core_period} {
          if {[info exists ::$name]} {
            set line [string map [list "\$$name" [set ::$name]] $line]
          }
        }
        lappend header "#" {*}$comments "#   $line"
        set comments {}
      } else {
        set comments {}
      }
    }
    close $channel
  }

  # The driving cell is named without its library, so that the file serves every corner
  set channel [open $file]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts $channel [join $header \n]
  puts -nonewline $channel [regsub -all -- {-library \S+ } $text {}]
  close $channel
  exit 0
}

if {$view ne "check"} {
  puts "views: FAIL unknown view $view"
  exit 1
}

# Reference layouts
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[catch {read_lef $views/npa.lef} message]} {
  puts "views: FAIL npa.lef cannot be read: $message"
  exit 1
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

set floorplan_db [odb::dbDatabase_create]
odb::read_lef $floorplan_db $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  odb::read_lef $floorplan_db $lef
}
set floorplan_block [[odb::read_def [$floorplan_db getTech] $::env(FLOORPLAN_DEF)] getBlock]

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# Edge of a pin shape and its place along that edge, from the lower left corner
proc edge_of {box width height} {
  lassign $box x1 y1 x2 y2
  if {$x1 <= 0} {
    return [list west [expr {($y1 + $y2) / 2}]]
  } elseif {$x2 >= $width} {
    return [list east [expr {($y1 + $y2) / 2}]]
  } elseif {$y1 <= 0} {
    return [list south [expr {($x1 + $x2) / 2}]]
  } elseif {$y2 >= $height} {
    return [list north [expr {($x1 + $x2) / 2}]]
  }
  return [list inside 0]
}

# Signal pins of a block as {name layer edge place}
proc block_pins {block} {
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set shape [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
          [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        lappend pins [list [$bterm getName] [[$box getTechLayer] getName] \
          {*}[edge_of $shape [$die dx] [$die dy]]]
      }
    }
  }
  return $pins
}

# Names along each edge, in order
proc edge_order {pins} {
  set order [dict create west {} east {} north {} south {}]
  foreach pin [lsort -integer -index 3 $pins] {
    lassign $pin name layer edge
    dict lappend order $edge $name
  }
  return $order
}

# Abstract against the layout
set master [[ord::get_db] findMaster npa]
if {$master eq "NULL"} {
  puts "views: FAIL npa.lef holds no macro npa"
  exit 1
}
if {[$master getType] ne "BLOCK"} {
  fail "lef: class [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "lef: size [expr {double([$master getWidth]) / $dbu}] x [expr {double([$master getHeight]) / $dbu}] um differs from the die"
}

set lef_pins {}
set supply_shapes [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "lef: pin $name is no port of the layout"
    continue
  }
  if {[$mterm getSigType] ne [$bterm getSigType]} {
    fail "lef: pin $name is [$mterm getSigType], the port is [$bterm getSigType]"
  }
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      incr shapes
      if {$supply} {
        dict incr supply_shapes $name
        if {[$layer getName] ne "M9"} {
          fail "lef: supply pin $name on [$layer getName], not M9"
        }
        continue
      }
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend lef_pins [list $name [$layer getName] {*}[edge_of $shape [$master getWidth] [$master getHeight]]]
    }
  }
  if {$shapes == 0} {
    fail "lef: pin $name has no shape"
  }
}
foreach bterm [$block getBTerms] {
  if {[$master findMTerm [$bterm getName]] eq "NULL"} {
    fail "lef: port [$bterm getName] is missing"
  }
}

set layout_pins [block_pins $block]
if {[lsort $lef_pins] ne [lsort $layout_pins]} {
  foreach pin [lsort $lef_pins] {
    if {$pin ni $layout_pins} {
      fail "lef: pin [lindex $pin 0] on [lindex $pin 1] at the [lindex $pin 2] edge, [lindex $pin 3] differs from the layout"
    }
  }
  fail "lef: signal pin shapes differ from the layout"
}
foreach pin $lef_pins {
  if {[lindex $pin 2] eq "inside"} {
    fail "lef: pin [lindex $pin 0] is not on the boundary"
  }
}

# Pin order along each edge, against the floorplan
set lef_order [edge_order $lef_pins]
set floorplan_order [edge_order [block_pins $floorplan_block]]
set counts {}
set order "in floorplan order"
foreach edge {west north east south} {
  if {[dict get $lef_order $edge] ne [dict get $floorplan_order $edge]} {
    fail "lef: pin order along the $edge edge differs from the floorplan"
    set order "out of floorplan order"
  }
  lappend counts "[llength [dict get $lef_order $edge]] $edge"
}
if {$order eq "in floorplan order"} {
  set order "in floorplan and interface order"
}
# Pin order along each edge, against the interface's port table (bus bits LSB first)
set channel [open $::env(INTERFACE)]
set interface_order [dict create west {} east {} north {} south {}]
foreach line [split [read $channel] \n] {
  if {[regexp {^``(\w+)``\s+(?:in|out)\s+(\d+)\s+(west|east|north|south)\s} $line -> name width edge]} {
    if {$width == 1} {
      dict lappend interface_order $edge $name
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        dict lappend interface_order $edge "$name\[$bit\]"
      }
    }
  }
}
close $channel
foreach edge {west north east south} {
  if {[dict get $lef_order $edge] ne [dict get $interface_order $edge]} {
    fail "lef: pin order along the $edge edge differs from the interface's port table"
    set order "out of interface order"
  }
}

set supplies [lmap {name count} $supply_shapes {format "%s %d" $name $count}]
puts "views: npa.lef supply shapes [join $supplies {, }]"
puts "views: npa.lef [expr {double([$master getWidth]) / $dbu}] x [expr {double([$master getHeight]) / $dbu}] um, pins [join $counts {, }] $order"

# Clock-to-output of a Liberty file as {{pin clock} picoseconds}, taken from the
# first entry (least slew and load) of the cell_rise table of each rising_edge arc
proc clock_to_output {file} {
  set channel [open $file]
  set arcs [dict create]
  set pin ""
  set related ""
  set type ""
  set table 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\s*\("?([^")]+)"?\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\s*\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*cell_rise\s*\(} $line]} {
      set table 1
    } elseif {$table && [regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> value]} {
      set table 0
      if {$type eq "rising_edge"} {
        set key "$pin $related"
        if {![dict exists $arcs $key] || $value < [dict get $arcs $key]} {
          dict set arcs $key $value
        }
      }
    }
  }
  close $channel
  return $arcs
}

# Timing groups of the given input pins in a Liberty file as {pin related type}
proc pin_checks {file pins} {
  set channel [open $file]
  set checks {}
  set pin ""
  set related ""
  set type ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\s*\("?([^")]+)"?\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*(bus|bundle|cell)\s*\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*timing\s*\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*"?(\w+)} $line -> name]} {
      set type $name
    }
    if {$pin in $pins && $related ne "" && $type ne ""} {
      lappend checks [list $pin $related $type]
      set related ""
      set type ""
    }
  }
  close $channel
  return $checks
}

# Timing models
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
foreach {corner library} {SS npa_SS TT npa_TT FF npa_FF
    shift_SS npa_shift_SS shift_TT npa_shift_TT shift_FF npa_shift_FF} {
  if {[catch {read_liberty $views/$library.lib} message]} {
    fail "lib: $library.lib cannot be read: $message"
    continue
  }
  if {[llength [get_lib_cells -quiet $library/npa]] != 1} {
    fail "lib: $library.lib holds no cell npa"
    continue
  }
  set missing 0
  foreach port $ports {
    if {[llength [get_lib_pins -quiet $library/npa/$port]] != 1} {
      fail "lib: port $port is missing from $library.lib"
      incr missing
    }
  }

  # The functional models hold no check on the raw resets, and the shift models
  # hold the setup arcs of both resets against both clocks
  set resets {rst_n presetn}
  set checks [pin_checks $views/$library.lib $resets]
  if {[string match shift_* $corner]} {
    foreach reset $resets {
      foreach clock {clk pclk} {
        if {[lsearch -exact $checks [list $reset $clock setup_rising]] < 0} {
          fail "lib: $library.lib has no setup arc of $reset against $clock, which test mode checks"
        }
      }
    }
  } else {
    foreach check $checks {
      lassign $check reset clock type
      fail "lib: $library.lib has a $type arc of $reset against $clock, which the synchronizers take at any time"
    }
  }
  set reset_summary "no check on [join $resets { or }]"
  if {[llength $checks] > 0} {
    set clocks [lsort -unique [lmap check $checks {lindex $check 1}]]
    set types [lsort -unique [lmap check $checks {lindex $check 2}]]
    set reset_summary "[llength $checks] checks on [join $resets { and }] ([join $types {, }] against [join $clocks {, }])"
  }

  set arcs($corner) [clock_to_output $views/$library.lib]
  if {[dict size $arcs($corner)] == 0} {
    fail "lib: $library.lib has no clock-to-output arc"
    continue
  }
  set slowest {}
  dict for {key value} $arcs($corner) {
    lassign $key pin clock
    if {![dict exists $slowest $clock] || $value > [dict get $slowest $clock]} {
      dict set slowest $clock $value
    }
  }
  set summary [lmap {clock value} $slowest {format "%s %.1f ps" $clock $value}]
  puts "views: $library.lib [expr {[llength $ports] - $missing}] of [llength $ports] ports, largest clock-to-output [join $summary {, }], $reset_summary"
}

# Models written with the corners mixed would share their arcs, so every arc
# must be faster at TT than at SS, and faster at FF than at TT, in each mode.
foreach {mode prefix} {func "" shift shift_} {
  if {![info exists arcs(${prefix}SS)] || ![info exists arcs(${prefix}TT)] || ![info exists arcs(${prefix}FF)]} {
    continue
  }
  if {[lsort [dict keys $arcs(${prefix}SS)]] ne [lsort [dict keys $arcs(${prefix}FF)]]} {
    fail "lib: the $mode SS and FF models have different clock-to-output arcs"
  }
  dict for {key slow} $arcs(${prefix}SS) {
    if {![dict exists $arcs(${prefix}TT) $key] || ![dict exists $arcs(${prefix}FF) $key]} {
      continue
    }
    set typical [dict get $arcs(${prefix}TT) $key]
    set fast [dict get $arcs(${prefix}FF) $key]
    if {!($fast < $typical && $typical < $slow)} {
      fail "lib: $mode clock-to-output of [lindex $key 0] from [lindex $key 1] is $slow, $typical and $fast ps at SS, TT and FF"
    }
  }
}

if {[llength $failures] > 0} {
  foreach line [lrange $failures 0 29] {
    puts "views: FAIL $line"
  }
  puts "views: [llength $failures] failures"
  exit 1
}
puts "views: PASS"
exit 0
