# Clock arrivals of every register of the top, the hold buffers with the path each one pads, and the worst paths,
# at one corner: the timing views of the banks give the slow clock-to-output to the fast corner too when several
# corners share a session.
foreach name {LEF_FILES LIB_FILES DEF_FILE SDC_FILE CORNER OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL clock survey: $name is not set"
    exit 1
  }
}

# DESIGN
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
# Extracted parasitics of a routed layout, or wires estimated from placement
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} elseif {[info exists ::env(RC_FILE)] && $::env(RC_FILE) ne ""} {
  source $::env(RC_FILE)
  estimate_parasitics -placement
} else {
  puts "FAIL clock survey: neither SPEF_FILE nor RC_FILE is set"
  exit 1
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner $::env(CORNER)
file mkdir $::env(OUT_DIR)

proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Walks up the clock net of a sink to the trunk: the tap it hangs on, the clock gate above it if any, the buffers
# between them and the delay buffers ahead of the tap
proc clock_path {iterm} {
  set gate ""
  set buffers 0
  set delays 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [$net getName] $gate $buffers $delays]
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^clock_tap_(.*)$} $name -> tap]} {
      set above [[$inst findITerm A] getNet]
      while {[regexp {^clock_delay_} [[[$above getFirstOutput] getInst] getName]]} {
        incr delays
        set above [[[[$above getFirstOutput] getInst] findITerm A] getNet]
      }
      return [list $tap $gate $buffers $delays]
    }
    if {[string match ICG* $master]} {
      set gate $name
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      incr buffers
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "driver:$name" $gate $buffers $delays]
    }
  }
  return [list none $gate $buffers $delays]
}

# Clock tree delay inside a hardened block from its timing view: the mean of its shortest and longest clock tree
# path at the given slew on its clock pin
proc block_latency {master slew} {
  foreach lib $::env(LIB_FILES) {
    if {[string match "${master}_*.lib" [file tail $lib]]} {
      set text [exec cat $lib]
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
        lassign [list [lindex $index $i] [lindex $index $i+1] [lindex $values $i] [lindex $values $i+1]] x0 x1 y0 y1
        set total [expr {$total + $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
      }
      return [expr {$total / 2}]
    }
  }
  return 0.0
}

# CLOCK SINKS
# A bank's registers count at the arrival on its clock pin plus the tree inside it.
set stream [open $::env(OUT_DIR)/sinks_$corner.csv w]
puts $stream "pin,master,x,y,tap,gate,buffers,delays,arrival,inside"
foreach clock [all_clocks] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [$inst getLocation] x y
    lassign [clock_path $iterm] tap gate buffers delays
    set inside 0.0
    if {[[$inst getMaster] isBlock]} {
      set inside [block_latency [[$inst getMaster] getName] [get_property $pin slew_max_rise]]
    }
    puts $stream [format "%s,%s,%.3f,%.3f,%s,%s,%d,%d,%.2f,%.2f" [get_full_name $pin] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $tap $gate $buffers $delays [latency $pin] $inside]
  }
}
close $stream

# HOLD BUFFERS
# Each buffer of repair's hold step, with the delay it adds on the early path and the endpoint of its chain: the
# first load that is no hold buffer. The startpoint is that of the endpoint's earliest path.
set stream [open $::env(OUT_DIR)/hold_buffers_$corner.csv w]
puts $stream "buffer,master,x,y,delay,endpoint,startpoint,slack"
set endpoints [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set input [get_pins [$inst getName]/A]
  set output [get_pins [$inst getName]/Y]
  set delay ""
  catch {set delay [format %.2f [expr {min([get_property $output arrival_min_rise] - \
    [get_property $input arrival_min_rise], [get_property $output arrival_min_fall] - \
    [get_property $input arrival_min_fall])}]]}
  set ends {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[regexp {^hold[0-9]+$} [[$load getInst] getName]]} {
        lappend nets [[[$load getInst] findITerm Y] getNet]
      } else {
        lappend ends "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
  }
  set end [lindex $ends 0]
  if {![dict exists $endpoints $end]} {
    set start ""
    set slack ""
    set target [expr {[string first / $end] >= 0 ? [get_pins -quiet $end] : [get_ports -quiet $end]}]
    if {[llength $target]} {
      set paths [find_timing_paths -to $target -path_delay min -group_path_count 1]
      if {[llength $paths]} {
        set path [lindex $paths 0]
        set start [get_full_name [get_property $path startpoint]]
        catch {set slack [format %.2f [get_property $path slack]]}
      }
    }
    dict set endpoints $end [list $start $slack]
  }
  lassign [dict get $endpoints $end] start slack
  lassign [$inst getLocation] x y
  puts $stream [format "%s,%s,%.3f,%.3f,%s,%s,%s,%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $delay [join $ends " "] $start $slack]
}
close $stream

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $::env(OUT_DIR)/setup_$corner.rpt
report_checks -path_delay max -from [get_cells u_fill_station_west.*] -group_path_count 5 -digits 1 \
  > $::env(OUT_DIR)/setup_fill_$corner.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $::env(OUT_DIR)/hold_$corner.rpt
puts "clock survey of [$block getName] at $corner written to $::env(OUT_DIR)"
