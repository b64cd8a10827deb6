set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN PATH
# The scan flops are taken in columns 5 um wide from west to east, up one column and down the next, and the path
# is cut in the middle into two chains of equal length. Each chain runs in the direction that brings its ends
# nearer to its scan_in and scan_out pins.
set column [expr {5.0 * $dbu}]
set keyed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set index [expr {int($x / $column)}]
  lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $inst]
}
set path [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
set half [expr {([llength $path] + 1) / 2}]
set chains [list [lrange $path 0 $half-1] [lrange $path $half end]]

proc distance {inst bterm} {
  lassign [$inst getLocation] x y
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  expr {abs($x - $pin_x) + abs($y - $pin_y)}
}

# A chain must not end on the first stage of a synchronizer, which would leave that stage's input on a timed
# shift path into a crossing. Such a flop is moved one place up its chain.
set synchronizer_first_stage {*stage1*}

# The buffer of the first output port that has one
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [[$iterm getInst] getMaster]
    }
  }
  if {[info exists port_buffer]} {
    break
  }
}

set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set forward [expr {[distance [lindex $chain 0] $scan_in] + [distance [lindex $chain end] $scan_out]}]
  set backward [expr {[distance [lindex $chain end] $scan_in] + [distance [lindex $chain 0] $scan_out]}]
  if {$backward < $forward} {
    set chain [lreverse $chain]
  }
  if {[string match $synchronizer_first_stage [[lindex $chain end] getName]]} {
    set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $chain {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }

  # The tie cell that drove the scan output in the RTL goes, and the port gets a buffer like the other outputs.
  set tie [$scan_out getNet]
  $scan_out disconnect
  if {[llength [$tie getBTerms]] == 0} {
    foreach iterm [$tie getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_out${index}_buffer"]
  set port_net [odb::dbNet_create $block "scan_out${index}_port"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  lassign [$scan_out getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Scan chain $index: [llength $chain] flops"
  incr index
}

global_connect
