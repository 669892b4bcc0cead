# Metal-only fix on the routed 1.4 layout: spares wired in, no cell added or moved

source [file dirname [info script]]/platform.tcl
set_thread_count $::env(THREADS)
set start_time [clock seconds]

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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS)
file mkdir $results
set report [open $results/metal.rpt w]

set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Lookups by the routed netlist's names
proc inst_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: the layout has no instance $name"
  }
  return $inst
}

proc pin_net {pin} {
  set slash [string last / $pin]
  set iterm [[inst_named [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "metal: $pin has no net"
  }
  return [$iterm getNet]
}

proc sta_pin {pin} {
  set slash [string last / $pin]
  return [get_pins "[[inst_named [string range $pin 0 [expr {$slash - 1}]]] getName]/[string range $pin [expr {$slash + 1}] end]"]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# A spare is free while every input (for a flop, D) is on its island's tie net and a gate's output is open
proc spare_is_free {inst island} {
  set tie "spare_${island}_TIELOx1_0"
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {![string match SDFH* [[$inst getMaster] getName]] && $net ne "NULL"} {
        return 0
      }
      continue
    }
    if {![$iterm isInputSignal] || ([string match SDFH* [[$inst getMaster] getName]] && $pin ne "D")} {
      continue
    }
    if {$net eq "NULL"} {
      return 0
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getName]
      }
    }
    if {$driver ne $tie} {
      return 0
    }
  }
  return 1
}

# Nearest free spare of a cell (and clock domain, for a flop) to a placed instance
set taken {}
proc nearest_spare {cell domain anchor} {
  lassign [centre_of $anchor] anchor_x anchor_y
  set suffix [expr {$domain eq "" ? "" : "_$domain"}]
  set best ""
  set best_distance 1e9
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_(.+)_${cell}${suffix}_\[0-9\]+\$" $name -> island]} {
      continue
    }
    if {$name in $::taken || ![spare_is_free $inst $island]} {
      continue
    }
    lassign [centre_of $inst] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal: no free $cell$suffix spare left"
  }
  lappend ::taken [$best getName]
  return [list $best $best_distance]
}

# The fix, from doc/specification.rst, section "Metal-only fix of release 1.5"
# Nets it reads, by their driver pins in 1.4's routed netlist
set taps [dict create \
  write_back_1 u_store/_15277_/Y \
  write_back_2 u_store/_17735_/Y \
  write_back_3 u_store/_19973_/Y \
  add_step_n {u_store/u_merge/add_step$_DFF_P_/QN} \
  write_init rebuffer2570/Y \
  merge_valid_n {u_store/valid_q[15]$_SDFF_PP0_/QN} \
  handshake_rst_n u_ctrl/_1046_/Y \
  cfg_load_n u_ctrl/_0915_/Y \
  status_read_n u_apb/_1262_/Y \
  read_load_n u_apb/_1274_/Y \
  prdata_3_term u_apb/_1295_/Y]

# Spares, each placed nearest to its anchor: name, cell, clock domain, anchor, inputs.
# An input is a tap, the output of another spare (its name), or a flop's QN (name/QN).
set spares {
  no_step        OR2x2   {}   {u_store/u_merge/add_step$_DFF_P_}  {A add_step_n B write_init}
  no_merge_step  OR2x2   {}   {u_store/valid_q[15]$_SDFF_PP0_}    {A no_step B merge_valid_n}
  clamp_1        NOR2x2  {}   u_store/_15277_                     {A write_back_1 B no_merge_step}
  clamp_2        NOR2x2  {}   u_store/_17735_                     {A write_back_2 B no_merge_step}
  clamp_3        NOR2x2  {}   u_store/_19973_                     {A write_back_3 B no_merge_step}
  k_clamped_1    SDFHx1  clk  u_store/_15277_                     {D clamp_1}
  k_clamped_2    SDFHx1  clk  u_store/_17735_                     {D clamp_2}
  k_clamped_3    SDFHx1  clk  u_store/_19973_                     {D clamp_3}
  clamped_23     NAND2x2 {}   =k_clamped_2                        {A k_clamped_2/QN B k_clamped_3/QN}
  k_sat_keep     AND2x2  {}   u_ctrl/_1046_                       {A handshake_rst_n B cfg_load_n}
  k_sat          SDFHx1  clk  u_ctrl/_1046_                       {D k_sat_next}
  k_sat_set      NAND2x2 {}   =k_sat                              {A k_sat/QN B k_clamped_1/QN}
  k_sat_next     OA21x2  {}   =k_sat                              {A1 k_sat_set A2 clamped_23 B k_sat_keep}
  k_sat_out      INVx2   {}   =k_sat                              {A k_sat/QN}
  sync_first     SDFHx1  pclk =k_sat                              {D k_sat_out}
  sync_link      INVx2   {}   =sync_first                         {A sync_first/QN}
  sync_second    SDFHx1  pclk =sync_first                         {D sync_link}
  status_term    OR2x2   {}   u_apb/_1296_                        {A status_read_n B read_load_n}
  prdata_3_next  OA21x2  {}   u_apb/_1296_                        {A1 status_term A2 sync_second/QN B prdata_3_term}
}
# The load whose input moves to a spare's output: pin, spare
set moved_loads {u_apb/_1296_/B prdata_3_next}

# Registers of the 1.5 RTL that the spare flops hold
set registers {
  k_clamped_1 {u_store/u_merge/k_clamped[0]}
  k_clamped_2 {u_store/u_merge/k_clamped[1]}
  k_clamped_3 {u_store/u_merge/k_clamped[2]}
  k_sat       u_ctrl/k_sat
  sync_first  u_apb/u_k_sat_sync/sync_first
  sync_second u_apb/u_k_sat_sync/sync_second
}

# Timing of the start layout on sign-off's parasitics
proc slack_line {label} {
  set line [format "%-6s" $label]
  foreach {corner side} {slow max fast min} {
    set scene [sta::find_scene $corner]
    append line [format "  %s %s WNS %7.1f TNS %8.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
  }
  return $line
}
read_spef -corner slow $::env(SIGNOFF_PARASITICS)/SS.spef
read_spef -corner fast $::env(SIGNOFF_PARASITICS)/FF.spef
puts $report [slack_line start]
foreach tap {write_back_1 write_back_2 write_back_3} {
  set pin [sta_pin [dict get $taps $tap]]
  puts $report [format "start  %-16s %-22s setup %6.1f ps" $tap [dict get $taps $tap] [get_property $pin slack_max]]
}

# Spares by query
set chosen [dict create]
foreach {name cell domain anchor inputs} $spares {
  if {[string index $anchor 0] eq "="} {
    set anchor_inst [dict get $chosen [string range $anchor 1 end]]
  } else {
    set anchor_inst [inst_named $anchor]
  }
  lassign [nearest_spare $cell $domain $anchor_inst] inst distance
  dict set chosen $name $inst
  puts $report [format "spare  %-14s %-40s %5.1f um from %s" $name [$inst getName] $distance [$anchor_inst getName]]
}

# Start wiring and placement, to show that only the fix's nets change
set start_place [dict create]
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  dict set start_wires [$net getName] [expr {$wire eq "NULL" ? "" : [$wire getLength]}]
}

# Routes stay; the fix's nets get theirs at the end, on M2 to M4 only.
# Guides of the whole design are made on those layers, because routing layers set after
# the first global route let the fix's nets climb to M6. M4 is the lowest top layer that
# global routing accepts here, since the macros' pins lie on M4.
set_routing_layers -signal M2-M4 -clock M4-M7
global_route -allow_congestion
global_route -start_incremental

# Spares and tie nets are dont-touch against repair; the fix lifts that for its edits only
set held {}
foreach inst [dict values $chosen] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
}

# New nets for the spares' outputs
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}
set outputs [dict create]
foreach {name cell domain anchor inputs} $spares {
  set inst [dict get $chosen $name]
  if {[string match SDFH* $cell]} {
    dict set outputs $name/QN [[$inst findITerm QN] getNet]
    continue
  }
  set net [odb::dbNet_create $block metal_$name]
  [$inst findITerm Y] connect $net
  dict set outputs $name $net
  touch $net
}

proc input_net {source} {
  if {[dict exists $::outputs $source]} {
    return [dict get $::outputs $source]
  }
  if {[dict exists $::taps $source]} {
    return [pin_net [dict get $::taps $source]]
  }
  error "metal: unknown source $source"
}

# Spare inputs leave their tie nets for the fix's nets
foreach {name cell domain anchor inputs} $spares {
  set inst [dict get $chosen $name]
  foreach {pin source} $inputs {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    set net [input_net $source]
    $iterm disconnect
    $iterm connect $net
    touch $tie
    touch $net
  }
}
foreach {pin source} $moved_loads {
  set slash [string last / $pin]
  set iterm [[inst_named [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [input_net $source]
}
global_route -end_incremental
foreach object $held {
  $object setDoNotTouch 1
}

# Touched nets are routed anew
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $results/metal_drc.rpt -verbose 1
set drc_file [open $results/metal_drc.rpt]
set markers [regexp -all {violation type} [read $drc_file]]
close $drc_file

# Nothing placed, moved or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_place $name] ||
      [dict get $start_place $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_place]} {
  error "metal: $changed cells added, moved or resized"
}

# Nets whose wiring the router changed besides the touched ones
set disturbed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name]} {
    continue
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? "" : [$wire getLength]}]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $length} {
    lappend disturbed $name
  }
}

# Used spares, for the spare check and the equivalence proofs
set used [open $results/used_spares.txt w]
foreach {name cell domain anchor inputs} $spares {
  puts $used "[[dict get $chosen $name] getName] $name [expr {[dict exists $registers $name] ? [dict get $registers $name] : "-"}]"
}
close $used
file copy -force $::env(CHAINS_IN) $results/scan_chains.txt

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
set stem [file rootname $::env(DB_OUT)]
write_verilog -remove_cells {FILLER* TAPCELL*} $stem.v
set lef_files [concat $tech_lef $cell_lefs $macro_lefs]
set cell_gds [glob $platform/gds/asap7sc7p5t_28_{L,SL,R}_220121a.gds]
exec klayout -zz -r [file dirname [info script]]/gds_merge.py \
  -rd def_file=$::env(DEF_OUT) -rd gds_file=$::env(GDS_OUT) \
  -rd tech=$platform/KLayout/asap7.lyt -rd lef_files=$lef_files \
  -rd cell_gds=$cell_gds -rd allow_empty=fakeregfile_.* >@ stdout 2>@ stderr

# Timing on the fix's own extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.spef
read_spef $stem.spef
puts $report [slack_line metal]
foreach tap {write_back_1 write_back_2 write_back_3} {
  set pin [sta_pin [dict get $taps $tap]]
  puts $report [format "metal  %-16s %-22s setup %6.1f ps" $tap [dict get $taps $tap] [get_property $pin slack_max]]
}
foreach {name cell domain anchor inputs} $spares {
  if {[string match SDFH* $cell]} {
    set pin [get_pins "[[dict get $chosen $name] getName]/D"]
    puts $report [format "metal  %-16s %-40s setup %6.1f  hold %6.1f ps" $name [get_full_name $pin] \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
puts $report "nets rerouted [dict size $touched]"
puts $report "nets disturbed [llength $disturbed]"
foreach name [lsort $disturbed] {
  puts $report "  disturbed $name"
}
puts $report "router markers $markers"
puts $report "run time [expr {[clock seconds] - $start_time}] s"
close $report
