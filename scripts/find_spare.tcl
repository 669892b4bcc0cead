# Free spares of one cell, nearest to a point first

read_db $env(DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell $env(CELL)
lassign $env(AT) at_x at_y
set domain [expr {[info exists env(DOMAIN)] ? $env(DOMAIN) : ""}]

if {[string match SDFH* $cell] && $domain ni {clk pclk}} {
  puts "find_spare: a flop needs DOMAIN=clk or DOMAIN=pclk"
  exit 1
}
set suffix [expr {$domain eq "" ? "" : "_$domain"}]

proc tie_driven {net island} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {[string map {\\ {}} [[$iterm getInst] getName]] eq "spare_${island}_TIELOx1_0"}]
    }
  }
  return 0
}

# A gate is free with every input on its island's tie net and its output open; a flop with D on the tie net
set found {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp "^spare_(.+)_${cell}${suffix}_\[0-9\]+\$" $name -> island]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $cell]} {
      if {$pin eq "D" && ![tie_driven [$iterm getNet] $island]} {
        set free 0
      }
    } elseif {[$iterm isInputSignal] && ![tie_driven [$iterm getNet] $island]} {
      set free 0
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {!$free} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend found [list [expr {abs($x - $at_x) + abs($y - $at_y)}] $name $island $x $y]
}

if {![llength $found]} {
  puts "find_spare: no free $cell$suffix spare"
  exit 1
}
puts "find_spare: [llength $found] free $cell$suffix spares, nearest to ($at_x, $at_y) first"
foreach item [lrange [lsort -real -index 0 $found] 0 9] {
  lassign $item d name island x y
  puts [format "find_spare: %-40s island %-20s at (%7.2f, %6.2f) um, %5.1f um away" $name $island $x $y $d]
}
