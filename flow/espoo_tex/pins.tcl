source $::env(FLOORPLAN_NUMBERS)

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Bits of a bus, most significant first
proc bus {name} {
  lsort -dictionary -decreasing [ports_matching "^$name\\\["]
}

# Pins in the given order along the north edge, from x at the given pitch, on M5
proc place_along_top {names x pitch} {
  set block [ord::get_db_block]
  set top [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $top] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# NORTH EDGE, WEST END
# The AHB slave sits at the north-west corner: clock and reset first, then the address phase, the write data
# and the read response. The top's own scan chains begin and end in the west block, so their pins follow.
lassign $west_block west_x0 west_y0 west_x1 west_y1
set ahb [concat hclk hresetn ahb_hsel [bus ahb_htrans] ahb_hwrite [bus ahb_hsize] [bus ahb_haddr] ahb_hready \
  [bus ahb_hwdata] ahb_hreadyout ahb_hresp [bus ahb_hrdata]]
place_along_top $ahb [expr {$west_x0 + 2.0}] 0.192
set scan_west [concat scan_en [lmap bit {0 1 2 3} { string cat "scan_in\[$bit\]" }] \
  [lmap bit {0 1 2 3} { string cat "scan_out\[$bit\]" }]]
place_along_top $scan_west [expr {$west_x0 + 2.0 + 0.192 * [llength $ahb] + 2.0}] 0.192

# NORTH EDGE, PAIR CHANNEL
# clk enters over the channel between the pairs, where its trunk runs down to the spine and splits east and
# west. rst_n stands beside it, and the banks' scan ports on either side, since their chains come down the
# channel to the bank pins on the spine.
lassign $pair_channel channel_x0 channel_y0 channel_x1 channel_y1
set channel_middle [expr {($channel_x0 + $channel_x1) / 2}]
place_along_top {clk rst_n} $channel_middle 0.288
place_along_top [lmap bit {4 5 6 7 8 9 10 11} { string cat "scan_in\[$bit\]" }] [expr {$channel_x0 + 0.2}] 0.144
place_along_top [lmap bit {4 5 6 7 8 9 10 11} { string cat "scan_out\[$bit\]" }] [expr {$channel_middle + 0.576}] \
  0.144

# WEST AND EAST EDGES
# The router's pin placer orders these along their edges.
set_io_pin_constraint -region left:* -pin_names [ports_matching {^(req|ret)_}]
set_io_pin_constraint -region right:* -pin_names [ports_matching {^(miss|fill)_}]
