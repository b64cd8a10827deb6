# Rising arrival of a clock at a pin in one scene, midway between early and late as the port budgets count it
proc clock_arrival {pin scene {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin] in $scene: $text"
  }
  expr {($early + $late) / 2}
}

# Clock tree delay inside the bank, from its timing view of the scene's corner: the mean of the shortest and
# longest clock tree path at the given slew at its clock pin
proc bank_latency {scene slew} {
  set corner [dict get {slow SS fast FF} $scene]
  set text [exec cat $::env(L1_BANK_VIEWS)/l1_bank_$corner.lib]
  set clock_pin [string first {pin("clk")} $text]
  set total 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $clock_pin]
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
    set table [string first "lu_table_template($template)" $text]
    regexp -start $table {index_1\("([^"]*)"\)} $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && [lindex $index $i+1] < $slew} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index $i+1]
    set y0 [lindex $values $i]
    set y1 [lindex $values $i+1]
    set total [expr {$total + $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  expr {$total / 2}
}

# Register clock pins below a clock net, through buffers, inverters and clock gates
proc clock_sinks {net_name} {
  set block [ord::get_db_block]
  set sinks {}
  set nets [list [$block findNet $net_name]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend sinks [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
