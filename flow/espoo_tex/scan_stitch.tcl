set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc distance {inst bterm} {
  lassign [$inst getLocation] x y
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  expr {abs($x - $pin_x) + abs($y - $pin_y)}
}

# The scan output port leaves its tie cell and takes the chain's last net, through the port buffer if it has one
# and through a new one if not.
proc end_chain {port net} {
  set block [ord::get_db_block]
  set scan_out [$block findBTerm $port]
  set port_net [$scan_out getNet]
  set driver [driver_of $port_net]
  set tie_net ""
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    # A port without a buffer of its own gets one, so that no flop drives the pin directly.
    set tie_net $port_net
    $scan_out disconnect
    regexp {\[([0-9]+)\]} $port -> bit
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$bit]
    set out [odb::dbNet_create $block scan_out_port_$bit]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $scan_out connect $out
    lassign [$scan_out getFirstPinLocation] found x y
    $buffer setLocation $x [expr {min($y, [[$block getCoreArea] yMax] - 270)}]
    $buffer setPlacementStatus PLACED
  }
  if {$tie_net ne "" && $tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads [lmap iterm [$tie_net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
}

# SCAN FLOPS BY CLOCK
set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    error "scan flop [$inst getName] is clocked from '$root', neither clk nor hclk"
  }
  dict lappend flops $root $inst
}

# Clock gate or clock port that drives a flop's clock pin before the tree is built
proc clock_group {inst} {
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  expr {$driver eq "" ? "port" : [[$driver getInst] getName]}
}

# Flops in columns 5 um wide, taken up and down in turn, east through the north half and back west through the
# south half, so that both ends lie at the west end
proc serpentine {flops middle column} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set index [expr {int($x / $column)}]
    if {$y >= $middle} {
      lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $inst]
    } else {
      lappend keyed [list [expr {1000000 - $index}] [expr {$index % 2 ? $y : -$y}] $inst]
    }
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# TOP CHAINS
# clk's flops are cut by x into three slabs of equal count (scan_in[2:0]), and hclk's form one chain
# (scan_in[3]). Within a slab the chain takes the flops of one clock gate after another, and those on the clock
# itself as one more group, each group in a serpentine of its own. A hop between two flops of one group shares
# their clock path down to the last nets, while a hop between groups has up to 150 ps of tree on either side
# that on-chip variation counts against hold; mixed by place, as in release 1.2, 2,776 hops needed 5,044 hold
# buffers. Groups follow each other by the mean x of their flops. A chain must not end on the first stage of a
# synchronizer, whose input would then reach a scan output across a crossing, so such a flop changes place with
# the one before it.
set column [expr {5.0 * $dbu}]
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set chains {}
foreach {clock count first} {clk 3 0 hclk 1 3} {
  set by_x [lsort -integer -index 0 [lmap inst [dict get $flops $clock] {
    list [lindex [$inst getLocation] 0] $inst
  }]]
  set length [expr {([llength $by_x] + $count - 1) / $count}]
  for {set slab 0} {$slab < $count} {incr slab} {
    set groups [dict create]
    foreach entry [lrange $by_x [expr {$slab * $length}] [expr {($slab + 1) * $length - 1}]] {
      dict lappend groups [clock_group [lindex $entry 1]] [lindex $entry 1]
    }
    set order {}
    dict for {group members} $groups {
      set total 0
      foreach inst $members {
        incr total [lindex [$inst getLocation] 0]
      }
      lappend order [list [expr {$total / [llength $members]}] $group]
    }
    set chain {}
    foreach entry [lsort -integer -index 0 $order] {
      lappend chain {*}[serpentine [dict get $groups [lindex $entry 1]] $middle $column]
    }
    lappend chains [expr {$first + $slab}] $clock $chain
  }
}

foreach {index clock chain} $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set forward [expr {[distance [lindex $chain 0] $scan_in] + [distance [lindex $chain end] $scan_out]}]
  set backward [expr {[distance [lindex $chain end] $scan_in] + [distance [lindex $chain 0] $scan_out]}]
  if {$backward < $forward} {
    set chain [lreverse $chain]
  }
  while {[string match *sync*stage1* [[lindex $chain end] getName]]} {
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
    set net [[$flop findITerm QN] getNet]
  }
  end_chain "scan_out\[$index\]" $net
  puts "Scan chain $index: [llength $chain] flops, $clock"
}

# BANK CHAINS
# Bank b's chains run from scan_in[4+2b] and scan_in[5+2b], already on its pins, to scan_out of the same bits.
for {set bank 0} {$bank < 4} {incr bank} {
  set inst [$block findInst u_bank$bank]
  for {set chain 0} {$chain < 2} {incr chain} {
    set index [expr {4 + 2 * $bank + $chain}]
    set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "u_bank${bank}_scan_out$chain"]
      [$inst findITerm "scan_out\[$chain\]"] connect $net
    }
    end_chain "scan_out\[$index\]" $net
  }
}
puts "Bank chains joined: 8"

global_connect
