# Clock delay cells in front of chosen registers

# Splits the registers whose names match off their clock nets, each net's share behind its own chain of cells,
# and returns the new cells. Patterns write a name's brackets as parentheses.
proc delay_register_clocks {patterns cells} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set plain [string map {\\ {} [ ( ] )} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        set iterm [$inst findITerm CLK]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          dict lappend groups [[$iterm getNet] getName] "[$inst getName]/CLK"
        }
        break
      }
    }
  }
  set added {}
  dict for {net pins} $groups {
    foreach cell $cells {
      lappend added [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -buffer_name skew]
    }
  }
  puts "clock delay: [llength $added] cells on [dict size $groups] clock nets"
  return $added
}
