# A damaged copy of a layout with spares, for the spare checks to fail on

read_db $env(DB_IN)
set block [ord::get_db_block]

proc spares_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

switch $env(FAULT) {
  input_on_logic {
    # One spare gate's input moves onto the net of a functional register's output
    set gate [lindex [spares_of spare_*_NAND2x2_0] 0]
    set register ""
    foreach inst [$block getInsts] {
      if {[string match u_store/u_merge/merge_word* [string map {\\ {}} [$inst getName]]]} {
        set register $inst
        break
      }
    }
    set input [$gate findITerm A]
    $gate setDoNotTouch 0
    [$input getNet] setDoNotTouch 0
    $input disconnect
    $input connect [[$register findITerm QN] getNet]
    puts "spare_fault: [$gate getName]/A on [[[$register findITerm QN] getNet] getName]"
  }
  island_removed {
    # Every cell of one island goes; its flops' chain neighbours get their scan input back
    set island hazard
    if {[info exists env(FAULT_ISLAND)] && $env(FAULT_ISLAND) ne ""} {
      set island $env(FAULT_ISLAND)
    }
    set island_cells [spares_of spare_${island}_*]
    if {![llength $island_cells]} {
      puts "spare_fault: no island named $island"
      exit 1
    }
    foreach inst $island_cells {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set feed [[$inst findITerm SI] getNet]
        set link [[$inst findITerm QN] getNet]
        foreach iterm [$link getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $feed
          }
        }
      }
    }
    foreach inst $island_cells {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
    }
    foreach inst $island_cells {
      odb::dbInst_destroy $inst
    }
    puts "spare_fault: [llength $island_cells] cells of island $island removed"
  }
  default {
    puts "spare_fault: unknown fault $env(FAULT)"
    exit 1
  }
}

write_db $env(DB_OUT)
