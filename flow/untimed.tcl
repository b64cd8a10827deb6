# UNTIMED PATHS
# The report of check_setup without the clock pins of the spare flops, which are tied low until a metal change
# uses them. A finding that lists only spare pins is dropped; any other stays whole.
proc untimed_paths {} {
  with_output_to_variable report {
    check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks
  }
  set kept {}
  set findings {}
  set current ""
  foreach line [split $report "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[string match " *" $line] && $current ne ""} {
      dict lappend findings $current [string trim $line]
    } else {
      set current $line
      dict set findings $current {}
    }
  }
  dict for {finding pins} $findings {
    set other [lsearch -all -inline -not -glob $pins spare_*]
    if {[llength $pins] == 0 || [llength $other] > 0} {
      lappend kept $finding {*}[lmap pin $pins {string cat "  " $pin}]
    }
  }
  return [join $kept "\n"]
}
