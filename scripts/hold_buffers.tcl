# Hold buffers of the final layout, and how many of them lie on scan shift paths

read_db $::env(DB_IN)
set block [ord::get_db_block]

# A hold buffer serves scan when its output reaches a scan input, directly or through
# further hold buffers
proc reaches_scan_input {net depth} {
  if {$depth > 32} {
    puts "hold_buffers: FAIL chain of hold buffers deeper than 32 at [$net getName]"
    exit 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
    set inst [$iterm getInst]
    if {![string match "hold*" [$inst getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"
          && [reaches_scan_input [$output getNet] [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set total 0
set scan 0
foreach inst [$block getInsts] {
  if {![string match "hold*" [$inst getName]]} continue
  incr total
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"
        && [reaches_scan_input [$output getNet] 0]} {
      incr scan
    }
  }
}
puts [format "hold_buffers: %d in all, %d toward a scan input (%.0f%%), %d on functional paths" \
  $total $scan [expr {100.0 * $scan / max($total, 1)}] [expr {$total - $scan}]]
