# Clock delay cells in front of chosen registers

# Midway between the early and late arrival of the rising clock at a pin, at the slow corner
proc slow_clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Splits the registers whose names match off their clock nets, each net's share behind its own chain of cells,
# and returns the new cells. Patterns write a name's brackets as parentheses. A net's share whose latest
# register would then come more than the limit after the mean arrival at the slow corner keeps its clock.
proc delay_register_clocks {patterns cells limit delay} {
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
  set mean [mean_clock_arrival clk slow]
  set added {}
  set kept 0
  dict for {net pins} $groups {
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {slow_clock_arrival [get_pins $pin]}]]
    if {$latest + $delay - $mean > $limit} {
      puts [format "clock delay: %s kept, its latest register %.1f ps after the mean" $net [expr {$latest - $mean}]]
      incr kept
      continue
    }
    foreach cell $cells {
      lappend added [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -buffer_name skew]
    }
  }
  puts "clock delay: [llength $added] cells on [expr {[dict size $groups] - $kept}] of [dict size $groups] clock nets"
  return $added
}
