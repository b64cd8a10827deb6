proc fail {message} {
  puts "FAIL port budgets: $message"
  exit 1
}

proc row {args} {
  puts $::summary [join $args \t]
}

proc names {objects} {
  lmap object $objects { get_full_name $object }
}

proc number {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

# INPUTS
foreach name {CORNER LIB_FILES TOP_NETLIST BANK_NETLIST TOP_SPEF BANK_SPEF SDC_FILE SUMMARY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS (setup) nor FF (hold)"
}
foreach file [concat $::env(LIB_FILES) $::env(TOP_NETLIST) $::env(BANK_NETLIST) $::env(TOP_SPEF) $::env(BANK_SPEF) \
  $::env(SDC_FILE)] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# The timer keeps no uncertainty on a path end, so the split takes it from the constraints.
set file [open $::env(SDC_FILE)]
set constraints [read $file]
close $file
foreach check {setup hold} {
  if {![regexp -line "^set_clock_uncertainty -$check (\[0-9.\]+) " $constraints -> uncertainty($check)]} {
    fail "no $check uncertainty in $::env(SDC_FILE)"
  }
}

# DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design espoo_tex
set banks [names [get_cells * -filter "ref_name == l1_bank"]]
if {[llength $banks] != 4} {
  fail "expected 4 l1_bank instances, found [llength $banks]"
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(BANK_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set delay [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$delay eq "min" ? "hold" : "setup"}]
set period [get_property [get_clocks clk] period]

# SUMMARY
set summary [open $::env(SUMMARY) w]
row meta corner $corner
row meta check $check
row meta top_spef $::env(TOP_SPEF)
row meta bank_spef $::env(BANK_SPEF)
row meta constraints $::env(SDC_FILE)
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "parasitic annotation report not understood"
}
row meta unannotated $unannotated
foreach clock {clk hclk} {
  row meta period_$clock [number [get_property [get_clocks $clock] period]]
  row meta mean_$clock [number [mean_clock_arrival $clock]]
}
row meta uncertainty $uncertainty($check)
set mean [mean_clock_arrival clk]

# BANK PORT GROUPS
# Pins of one bank, by the spine bus that carries them, with the direction seen from the bank.
set bank_groups {
  dispatch        input  request {dsp_valid dsp_tag* dsp_set* dsp_sector* dsp_half dsp_rob* dsp_install dsp_entry*}
  grant           input  request {dsp_grant}
  release         input  request {rel_*}
  invalidate      input  request {inv_valid}
  fill            input  fill    {fill_*}
  miss_credit     input  fill    {mreq_credit}
  reset           input  reset   {rst_n}
  scan_in         input  scan    {scan_in*}
  scan_enable     input  scan    {scan_en}
  clock           input  clock   {clk}
  return          output return  {rsp_valid rsp_data* rsp_rob* rsp_half rsp_install rsp_entry* rsp_way*}
  want            output status  {rsp_want}
  dispatch_credit output status  {dsp_credit}
  count           output status  {cnt_hit cnt_miss}
  miss            output miss    {mreq_valid mreq_tag* mreq_set* mreq_way*}
  scan_out        output scan    {scan_out*}
}

# Every pin of the bank must fall in exactly one group.
set bank [lindex $banks 0]
set grouped {}
foreach {group direction bus patterns} $bank_groups {
  foreach pin [names [get_pins [lmap pattern $patterns { string cat $bank/ $pattern }]]] {
    if {[dict exists $grouped $pin]} {
      fail "bank pin $pin is in groups [dict get $grouped $pin] and $group"
    }
    dict set grouped $pin $group
  }
}
foreach pin [names [get_pins $bank/*]] {
  if {![dict exists $grouped $pin]} {
    fail "bank pin $pin is in no group"
  }
}

# The arrival where the path crosses the bank boundary. The timer has no point at a hierarchical pin, so the net
# that crosses it is counted with the top: an input is taken at the first pin inside the bank, an output at the
# last one.
proc boundary_arrival {end bank direction} {
  set previous ""
  foreach point [get_property $end points] {
    set inside [string match "$bank/*" [get_full_name [get_property $point pin]]]
    set arrival [get_property $point arrival]
    if {$direction eq "input" && $inside} {
      return $arrival
    }
    if {$direction eq "output" && !$inside && $previous ne ""} {
      return $previous
    }
    set previous [expr {$inside ? $arrival : ""}]
  }
  return ""
}

# A path that starts or ends at a port of the top is named by the port.
proc register_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port $name"
  }
  get_full_name [get_cells -of_objects $pin]
}

# Setup: each side's share of the period against the mean clk arrival, so that the shares of a path add up to the
# period less its slack. The bank's side holds the setup uncertainty, as its own constraints do, and the capture
# register's setup time. Hold: each side's margin against the minimum delay of 0, adding up to the slack, with
# the hold uncertainty on the bank's side.
proc split {end bank direction} {
  set arrival [boundary_arrival $end $bank $direction]
  if {$arrival eq ""} {
    return ""
  }
  set slack [get_property $end slack]
  set pin [expr {$arrival - $::mean}]
  if {$::check eq "setup"} {
    if {$direction eq "input"} {
      return [list $pin [expr {$::period - $slack - $pin}]]
    }
    set inside [expr {$pin + $::uncertainty(setup)}]
    return [list [expr {$::period - $slack - $inside}] $inside]
  }
  if {$direction eq "input"} {
    return [list $pin [expr {$slack - $pin}]]
  }
  set inside [expr {$pin - $::uncertainty(hold)}]
  return [list [expr {$slack - $inside}] $inside]
}

# Setup keeps the largest share of each side, hold the smallest margin.
proc worse {value than} {
  if {$than eq ""} {
    return 1
  }
  expr {$::check eq "setup" ? $value > $than : $value < $than}
}

row columns bank instance group direction bus width paths slack start end top_side top_start top_end bank_side bank_start \
  bank_end
foreach bank $banks {
  foreach {group direction bus patterns} $bank_groups {
    set pins [get_pins [lmap pattern $patterns { string cat $bank/ $pattern }]]
    set width [llength $pins]
    if {$bus eq "clock"} {
      row bank $bank $group $direction $bus $width 0 - - - - - - - - -
      continue
    }
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count [expr {4 * $width + 8}] \
      -endpoint_path_count 1 -sort_by_slack]
    set worst {slack "" start - end - top "" top_start - top_end - bank "" bank_start - bank_end -}
    set count 0
    foreach end $ends {
      if {[$end is_path_delay]} continue
      incr count
      set start [register_of [get_property $end startpoint]]
      set finish [register_of [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {[dict get $worst slack] eq "" || $slack < [dict get $worst slack]} {
        dict set worst slack $slack
        dict set worst start $start
        dict set worst end $finish
      }
      set shares [split $end $bank $direction]
      if {$shares eq ""} continue
      lassign $shares top inside
      if {[worse $top [dict get $worst top]]} {
        dict set worst top $top
        dict set worst top_start $start
        dict set worst top_end $finish
      }
      if {[worse $inside [dict get $worst bank]]} {
        dict set worst bank $inside
        dict set worst bank_start $start
        dict set worst bank_end $finish
      }
    }
    row bank $bank $group $direction $bus $width $count [number [dict get $worst slack]] [dict get $worst start] \
      [dict get $worst end] [number [dict get $worst top]] [dict get $worst top_start] [dict get $worst top_end] \
      [number [dict get $worst bank]] [dict get $worst bank_start] [dict get $worst bank_end]
  }
}

# TOP PORT GROUPS
# Ports by bus and direction, each with its clock and the constraint that sets its budget: the variable of the
# port list in the constraints, or the port of a set_max_delay bound.
set top_groups {
  request       input  clk   west_inputs      {req_valid req_line* req_quad* req_tag*}
  request_ready output clk   west_outputs     {req_ready}
  return        output clk   west_outputs     {ret_valid ret_data* ret_tag*}
  return_ready  input  clk   west_inputs      {ret_ready}
  miss          output clk   east_outputs     {miss_valid miss_line* miss_id*}
  miss_ready    input  clk   east_inputs      {miss_ready}
  fill          input  clk   east_inputs      {fill_valid fill_data* fill_id*}
  fill_ready    output clk   east_outputs     {fill_ready}
  ahb           input  hclk  ahb_inputs       {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
  ahb_response  output hclk  ahb_outputs      {ahb_hreadyout ahb_hresp ahb_hrdata*}
  fabric_reset  input  hclk  ahb_inputs       {hresetn}
  scan_in       input  clk   clk_scan_inputs  {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6]
                                               scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}
  scan_out      output clk   clk_scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6]
                                               scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}
  scan_in_hclk  input  hclk  hclk_scan_input  {scan_in[3]}
  scan_out_hclk output hclk  hclk_scan_output {scan_out[3]}
  core_reset    input  bound rst_n            {rst_n}
  fabric_reset_to_clk input bound hresetn     {hresetn}
  scan_enable   input  case  scan_en          {scan_en}
  clocks        input  clock -                {clk hclk}
}

set grouped {}
foreach {group direction clock key patterns} $top_groups {
  foreach port [names [get_ports $patterns]] {
    if {[dict exists $grouped $port] && $clock ne "bound"} {
      fail "port $port is in groups [dict get $grouped $port] and $group"
    }
    dict set grouped $port $group
  }
}
foreach port [names [get_ports *]] {
  if {![dict exists $grouped $port]} {
    fail "port $port is in no group"
  }
}

# A clocked group is timed against its delay, so the set_max_delay bounds of the clock crossings are left out of
# it. A bound group keeps those alone.
row columns top group direction clock key width paths slack register
foreach {group direction clock key patterns} $top_groups {
  set ports [get_ports $patterns]
  set width [llength $ports]
  if {$clock in {case clock}} {
    row top $group $direction $clock $key $width 0 - -
    continue
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $side $ports -path_delay $delay -group_path_count [expr {4 * $width + 8}] \
    -endpoint_path_count 1 -sort_by_slack]
  set count 0
  set slack ""
  set register -
  foreach end $ends {
    if {[$end is_path_delay] != ($clock eq "bound")} continue
    if {$clock eq "bound" && $key eq "hresetn" && [get_name [get_property $end endpoint_clock]] ne "clk"} continue
    incr count
    if {$slack eq "" || [get_property $end slack] < $slack} {
      set slack [get_property $end slack]
      set pin [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
      set register [register_of $pin]
    }
  }
  row top $group $direction $clock $key $width $count [number $slack] $register
}

row end
close $summary
puts "port budgets of espoo_tex at $corner ($check) written to $::env(SUMMARY)"
exit 0
