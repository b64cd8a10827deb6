source $::env(FLOORPLAN_NUMBERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# A clock buffer of the trunk at a place in microns, driven from one net and driving a new one. The net is named
# clk_ and the buffer clock_ with the same rest, since a netlist may not give a net and a cell one name.
proc trunk_buffer {name master from x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_$name]
  [$buffer findITerm A] connect $from
  set net [odb::dbNet_create $block clk_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [to_dbu $x] [to_dbu $y]
  $buffer setPlacementStatus PLACED
  lappend ::clock_trunk clock_$name
  return $net
}

# ROUTER SETTINGS
# Settings of the router's own, beyond OpenROAD's commands, are kept with the tools. They stay in the database
# for the later stages.
if {[info exists ::env(ROUTER_SETTINGS_TCL)]} {
  source $::env(ROUTER_SETTINGS_TCL)
}

# CLOCK WIRES
# The tree is estimated on M5, where its middle levels run, instead of the platform's clock average.
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# The gates of the ROB SRAMs come off the clock here and join the register tree after it is built, so that the
# builder neither gives the SRAMs a macro tree of their own, clocked well before the registers around them, nor
# builds a tree behind their gates.
source [file join [file dirname [info script]] .. sram_clocks.tcl]
sram_gates_off_clock
set clock_net [[$block findBTerm clk] getNet]

# TRUNK
# clk comes down the pair channel, which has no rows, to a root buffer in the spine. From there the trunk runs
# west and east along the spine to a buffer at each pair's bank clock pins, which drives the taps of that half:
# the two bank pins, the spine segment and the end block.
set spine_y [expr {([lindex $spine 1] + [lindex $spine 3]) / 2}]
set channel_x [expr {([lindex $pair_channel 0] + [lindex $pair_channel 2]) / 2}]
set ::clock_trunk {}
set root [trunk_buffer root BUFx16f_ASAP7_75t_L $clock_net $channel_x $spine_y]

set bank_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "l1_bank"} {
    lappend bank_pins $iterm
  }
}
set halves [dict create]
foreach iterm $bank_pins {
  lassign [$iterm getAvgXY] found x y
  set half [expr {$x < [to_dbu $channel_x] ? "west" : "east"}]
  dict set halves $half [expr {$x / double($dbu)}]
}
foreach half {west east} {
  set trunk($half) [trunk_buffer trunk_$half BUFx16f_ASAP7_75t_L $root [dict get $halves $half] $spine_y]
}

# BANK TAPS
# Each bank clock pin gets a tap buffer of its own in the spine row beside it.
foreach iterm $bank_pins {
  set bank [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found x y
  set half [expr {$x < [to_dbu $channel_x] ? "west" : "east"}]
  set inward [expr {$y > [to_dbu $spine_y] ? -1.3 : 1.3}]
  $iterm disconnect
  set net [trunk_buffer tap_$bank BUFx8_ASAP7_75t_L $trunk($half) [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu) + $inward}]]
  $iterm connect $net
}

# REGION TAPS
# One tap for each region of the top's own registers, at its middle on the spine. Every other sink of clk, the
# clock gates among them, moves to the tap of the region that it stands in.
lassign $west_block west_x0 west_y0 west_x1 west_y1
lassign $east_block east_x0 east_y0 east_x1 east_y1
set regions [dict create \
  west_block [list west [expr {($west_x0 + $west_x1) / 2}]] \
  spine_west [list west [expr {($west_x1 + [lindex $pair_channel 0]) / 2}]] \
  spine_east [list east [expr {([lindex $pair_channel 2] + $east_x0) / 2}]] \
  east_block [list east [expr {($east_x0 + $east_x1) / 2}]]]
dict for {region place} $regions {
  lassign $place half x
  set tap_net($region) [trunk_buffer tap_$region BUFx12f_ASAP7_75t_L $trunk($half) $x $spine_y]
}

set moved [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clock_root"} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  if {$x < $west_x1} {
    set region west_block
  } elseif {$x >= $east_x0} {
    set region east_block
  } elseif {$x < $channel_x} {
    set region spine_west
  } else {
    set region spine_east
  }
  $iterm disconnect
  $iterm connect $tap_net($region)
  dict incr moved $region
}
puts "Sinks of clk moved to the region taps: $moved"

# TRUNK RULE
# The trunk runs at twice the width and spacing of its layers.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net {clk clk_root clk_trunk_west clk_trunk_east} {
  assign_ndr -ndr clock_trunk -net $net
}
detailed_placement

# GATED TREES
# The trees behind the clock gates are built first, on their own, so that the trees of the taps see the delay
# behind each gate and balance the gated branches against the registers on the tap. Unlisted, a gated net would
# get no tree.
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $::sram_gates} {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated

# TAP TREES
# The stage passes CTS_ARGS to the builder after this script, so the region tap nets and hclk, which has no
# trunk, go there. Without the list the trunk would be buffered again.
set nets [lmap region [dict keys $regions] { string cat clk_tap_$region }]
lappend nets [[[$block findBTerm hclk] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $nets]]
