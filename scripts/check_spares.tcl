# Spare cells of a placed or final layout: mix, ties, open outputs and the distance rule
# Each finding prints a line starting with check_spares; any finding fails the run.

set failures 0
proc finding {text} {
  global failures
  puts "check_spares: FAIL $text"
  incr failures
}

source [file dirname [info script]]/../flow/platform.tcl
read_views SS
read_db $env(DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The specification's mix and rule
set gate_mix {NAND2x2 2 NOR2x2 2 AND2x2 1 OR2x2 1 AO21x2 1 OA21x2 1 AO22x2 2 XOR2x2 1 INVx2 4 BUFx4f 1}
set flops_per_domain 3
set band_reach 30.0
set channel_reach 45.0
set pclk_reach 30.0
set island_spread 5.0
set least_islands 20
set most_islands 40
set least_share 1.0
set most_share 3.0

# Spares that a metal-only fix has wired in, from the fix's list; every other spare stays free
set used [dict create]
if {[info exists env(USED_SPARES)]} {
  set list_file [open $env(USED_SPARES)]
  foreach line [split [read $list_file] \n] {
    if {[llength $line]} {
      dict set used [lindex $line 0] 0
    }
  }
  close $list_file
  if {![dict size $used]} {
    finding "$env(USED_SPARES) names no spare"
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Port behind a pin, back through buffers, inverters and clock gates
proc source_port {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set out [driver $net]
    if {$out eq ""} {
      return ""
    }
    set inst [$out getInst]
    set iterm ""
    foreach pin {A CLK} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set iterm [$inst findITerm $pin]
        break
      }
    }
    if {$iterm eq "" || ![regexp {^(BUF|INV|ICG|CKINV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
  }
  return ""
}

# Loads of a net forward through buffers and inverters: SI pins and scan_out ports only
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$current getBTerms] {
      lappend loads port:[$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } else {
        lappend loads [[$iterm getMTerm] getName]
      }
    }
  }
  return $loads
}

# Macro and channel keep-outs
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [box_um [$inst getBBox]]
  }
}
set channel_boxes {}
foreach blockage [$block getBlockages] {
  lappend channel_boxes [box_um [$blockage getBBox]]
}

# Spares by island
set islands [dict create]
set placed 0
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr placed
  set name [plain_name $inst]
  lappend cells [list $name [centre $inst]]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_(.+)_([A-Z][A-Za-z0-9]+?)(?:_(clk|pclk))?_([0-9]+)$} $name -> island cell domain number]} {
    finding "$name does not follow spare_ISLAND_CELL_N"
    continue
  }
  set kind [expr {$domain eq "" ? $cell : "${cell}_$domain"}]
  dict lappend islands $island [list $inst $kind]
}

set spare_count 0
set centres [dict create]
set pclk_islands {}
dict for {island members} $islands {
  set kinds [dict create]
  set tie_net ""
  foreach member $members {
    lassign $member inst kind
    dict incr kinds $kind
    if {$kind eq "TIELOx1"} {
      set tie_net [[$inst findITerm L] getNet]
    }
  }
  incr spare_count [llength $members]

  # Mix
  set expected [dict create TIELOx1 1 TIEHIx1 1 SDFHx1_clk $flops_per_domain]
  foreach {cell count} $gate_mix {
    dict set expected $cell $count
  }
  if {[dict exists $kinds SDFHx1_pclk]} {
    dict set expected SDFHx1_pclk $flops_per_domain
    lappend pclk_islands $island
  }
  foreach kind [lsort -unique [concat [dict keys $kinds] [dict keys $expected]]] {
    set have [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    set want [expr {[dict exists $expected $kind] ? [dict get $expected $kind] : 0}]
    if {$have != $want} {
      finding "island $island holds $have $kind, $want expected"
    }
  }
  if {$tie_net eq "" || $tie_net eq "NULL"} {
    finding "island $island has no tie net"
    continue
  }

  # Ties and open outputs
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member inst kind
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set box [box_um [$inst getBBox]]
    foreach keepout [concat $keepouts $channel_boxes] {
      if {[overlaps $box $keepout]} {
        finding "$name lies in a macro or channel keep-out"
      }
    }
    switch -glob $kind {
      TIELOx1 {
        foreach iterm [$tie_net getITerms] {
          if {[$iterm isInputSignal] && ![string match spare_${island}_* [plain_name [$iterm getInst]]]} {
            finding "tie net of island $island reaches [plain_name [$iterm getInst]]"
          }
        }
        if {[llength [$tie_net getBTerms]]} {
          finding "tie net of island $island reaches a port"
        }
      }
      TIEHIx1 {
        set net [[$inst findITerm H] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
          finding "$name drives a net"
        }
      }
      SDFHx1_* {
        set domain [lindex [split $kind _] 1]
        if {![string match SDFH* $master]} {
          finding "$name is a $master"
        }
        if {[dict exists $used $name]} {
          dict set used $name 1
          if {[[$inst findITerm D] getNet] eq $tie_net} {
            finding "$name is listed as used but has D on its island's tie net"
          }
        } elseif {[[$inst findITerm D] getNet] ne $tie_net} {
          finding "$name has D off its island's tie net"
        }
        if {[source_port [$inst findITerm CLK]] ne $domain} {
          finding "$name is not clocked from $domain"
        }
        if {[source_port [$inst findITerm SE]] ne "scan_en"} {
          finding "$name has SE off the scan enable tree"
        }
        set qn [[$inst findITerm QN] getNet]
        set loads [expr {$qn eq "NULL" ? {} : [scan_loads $qn]}]
        if {[dict exists $used $name]} {
          if {"SI" ni $loads && ![llength [lsearch -all -inline $loads port:scan_out*]]} {
            finding "$name has left its scan chain"
          }
        } elseif {[llength $loads] != 1 || ([lindex $loads 0] ne "SI" && ![string match port:scan_out* [lindex $loads 0]])} {
          finding "$name drives [expr {[llength $loads] ? [join $loads ,] : {nothing}}], one SI or scan_out expected"
        }
        if {[[$inst findITerm SI] getNet] eq "NULL"} {
          finding "$name has no scan input"
        }
      }
      default {
        if {$master ne "${kind}_ASAP7_75t_L"} {
          finding "$name is a $master"
        }
        if {[dict exists $used $name]} {
          dict set used $name 1
          set wired 0
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
              set wired 1
            }
          }
          if {!$wired} {
            finding "$name is listed as used but every input is on its island's tie net"
          }
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
            finding "$name/[[$iterm getMTerm] getName] is off its island's tie net"
          }
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            finding "$name/[[$iterm getMTerm] getName] drives a net"
          }
        }
      }
    }
  }
  set island_centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  dict set centres $island $island_centre
  foreach member $members {
    set spread [distance [centre [lindex $member 0]] $island_centre]
    if {$spread > $island_spread} {
      finding "[plain_name [lindex $member 0]] lies [format %.2f $spread] um from its island's centre"
    }
  }
}

# Counts
set island_count [dict size $islands]
set share [expr {$placed ? 100.0 * $spare_count / $placed : 0.0}]
puts "check_spares: $spare_count spares in $island_count islands ([llength $pclk_islands] with pclk flops), [format %.2f $share]% of $placed placed cells"
if {$island_count < $least_islands || $island_count > $most_islands} {
  finding "$island_count islands, $least_islands to $most_islands expected"
}
if {$share < $least_share || $share > $most_share} {
  finding "spares are [format %.2f $share]% of the placed cells, $least_share to $most_share% expected"
}

# Distance rule
proc in_channel {point} {
  lassign $point x y
  foreach box $::channel_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

proc nearest {point islands} {
  set best 1e9
  foreach island $islands {
    set best [expr {min($best, [distance $point [dict get $::centres $island]])}]
  }
  return $best
}

set all_islands [dict keys $centres]
set worst_band 0.0
set worst_channel 0.0
set misses 0
foreach cell $cells {
  lassign $cell name place
  set reach [expr {[in_channel $place] ? $channel_reach : $band_reach}]
  set d [nearest $place $all_islands]
  if {$reach == $channel_reach} {
    set worst_channel [expr {max($worst_channel, $d)}]
  } else {
    set worst_band [expr {max($worst_band, $d)}]
  }
  if {$d > $reach} {
    if {$misses < 10} {
      finding "$name at [format "%.1f %.1f" {*}$place] lies [format %.1f $d] um from every island, $reach allowed"
    }
    incr misses
  }
}
if {$misses > 10} {
  finding "[expr {$misses - 10}] more cells beyond the distance rule"
}
puts "check_spares: farthest cell [format %.1f $worst_band] um from an island in the band and corners (limit $band_reach), [format %.1f $worst_channel] um in the channels (limit $channel_reach)"

set worst_apb 0.0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![string match u_apb/* $name] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set d [nearest [centre $inst] $pclk_islands]
  set worst_apb [expr {max($worst_apb, $d)}]
  if {$d > $pclk_reach} {
    finding "APB register $name lies [format %.1f $d] um from every island with pclk flops"
  }
}
puts "check_spares: farthest APB register [format %.1f $worst_apb] um from an island with pclk flops (limit $pclk_reach)"

dict for {name seen} $used {
  if {!$seen} {
    finding "used spare $name is not in the layout"
  }
}
if {[dict size $used]} {
  puts "check_spares: [dict size $used] spares used by the fix, the rest free"
}

if {$failures} {
  puts "check_spares: $failures findings"
  exit 1
}
puts "check_spares: PASS"
