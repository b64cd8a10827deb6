# Spare-cell clusters, placed after global placement from the level's plan (spare_plan.tcl beside its config).
# The plan sets spare_areas (lattices in um: x0 y0 x1 y1 pitch_x pitch_y), spare_focus (instance pattern and
# number of extra clusters at its cells' centroid), spare_margin (room kept round fences and fixed cells) and
# spare_search (how far a cluster may move from its lattice point to find free rows), and may set spare_keepout
# (boxes in um that no cluster may touch).
namespace eval ::spare {
variable spare_keepout {}
source [file join [file dirname [info script]] $::env(DESIGN_NAME) spare_plan.tcl]

# CLUSTER
# Two rows a cluster, one tie cell in the middle of each. The kinds follow what a metal fix in this design
# needs: inverters for the flops' QN outputs, OR, NOR, AND and majority gates for decode and carry, an AO22 for
# a select, a strong buffer for a bus bit, and a scan flop for new state.
variable spare_rows {
  a {flop SDFHx1_ASAP7_75t_R buffer BUFx6f_ASAP7_75t_L tie TIELOx1_ASAP7_75t_R majority MAJx2_ASAP7_75t_L
     or5 OR5x1_ASAP7_75t_L inverter INVx2_ASAP7_75t_L}
  b {ao22 AO22x1_ASAP7_75t_L nor3 NOR3x1_ASAP7_75t_L and3 AND3x1_ASAP7_75t_L or4 OR4x1_ASAP7_75t_L
     tie TIELOx1_ASAP7_75t_R or2 OR2x2_ASAP7_75t_L or2 OR2x2_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L
     nor2 NOR2x1_ASAP7_75t_L inverter INVx2_ASAP7_75t_L}
}

proc spare_row_width {cells} {
  set width 0
  foreach {kind master} $cells {
    incr width [[[ord::get_db] findMaster $master] getWidth]
  }
  return $width
}

variable segments
variable spans
variable blocked
variable row_height
variable cluster_width
variable dbu

proc spare_segment {y x0 x1} {
  variable segments
  if {![dict exists $segments $y]} {
    return ""
  }
  foreach segment [dict get $segments $y] {
    lassign $segment from to orient site
    if {$x0 >= $from && $x1 <= $to} {
      return $segment
    }
  }
  return ""
}

proc spare_block {x0 y0 x1 y1} {
  variable spans
  variable row_height
  dict for {row_y list} $spans {
    if {$row_y < $y1 && $row_y + 2 * $row_height > $y0} {
      dict lappend spans $row_y [list $x0 $x1]
    }
  }
}

proc spare_free {x0 row_y x1} {
  variable spans
  foreach span [dict get $spans $row_y] {
    lassign $span bx0 bx1
    if {$x0 < $bx1 && $x1 > $bx0} {
      return 0
    }
  }
  return 1
}

# Whether a point lies on a row
proc spare_on_rows {x y} {
  variable segments
  variable row_height
  dict for {row_y list} $segments {
    if {$y >= $row_y && $y < $row_y + $row_height} {
      foreach segment $list {
        if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc spare_def_orient {orient} {
  return [dict get {R0 N MX FS R180 S MY FN} $orient]
}

# The lower-left corner of the free two-row box nearest the point, or nothing within the search distance
proc spare_spot {x y} {
  variable segments
  variable row_height
  variable cluster_width
  variable dbu
  variable spare_search
  set width $cluster_width
  set reach [expr {round($spare_search * $dbu)}]
  set best ""
  foreach row_y [lsort -integer [dict keys $segments]] {
    set row_distance [expr {abs($row_y + $row_height - $y)}]
    if {$row_distance > $reach} {
      continue
    }
    set upper [expr {$row_y + $row_height}]
    foreach segment [dict get $segments $row_y] {
      lassign $segment from to orient site
      set start [expr {$from + (int(round(($x - $width / 2.0 - $from) / double($site)))) * $site}]
      for {set step 0} {$step * $site <= $reach} {incr step} {
        foreach x0 [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
          set x1 [expr {$x0 + $width}]
          set distance [expr {abs($x0 + $width / 2 - $x) + $row_distance}]
          if {$best ne "" && $distance >= [lindex $best 2]} {
            continue
          }
          if {$x0 < $from || $x1 > $to} {
            continue
          }
          if {[spare_segment $upper $x0 $x1] eq ""} {
            continue
          }
          if {![spare_free $x0 $row_y $x1]} {
            continue
          }
          set best [list $x0 $row_y $distance]
        }
      }
    }
  }
  return $best
}

proc place {} {
  variable spare_rows
  variable spare_areas
  variable spare_focus
  variable spare_margin
  variable spare_search
  variable spare_keepout
  variable segments
  variable spans
  variable blocked
  variable row_height
  variable cluster_width
  variable dbu
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  set cluster_width 0
  foreach {row cells} $spare_rows {
    set cluster_width [expr {max($cluster_width, [spare_row_width $cells])}]
  }

  # BLOCKED SPANS
  # Fixed cells (macros, taps, end caps, port buffers), fences and blockages, grown by the margin, as boxes in dbu
  set margin_x [expr {round([lindex $spare_margin 0] * $dbu)}]
  set margin_y [expr {round([lindex $spare_margin 1] * $dbu)}]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # A fence is blocked in a ring of the margin on both sides of its edge, where its pins are reached. A cluster
  # wholly inside the ring joins the fence's group.
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      lappend blocked [list [expr {$x0 - $margin_x}] [expr {$y0 - $margin_y}] [expr {$x0 + $margin_x}] \
        [expr {$y1 + $margin_y}]]
      lappend blocked [list [expr {$x1 - $margin_x}] [expr {$y0 - $margin_y}] [expr {$x1 + $margin_x}] \
        [expr {$y1 + $margin_y}]]
      lappend blocked [list [expr {$x0 - $margin_x}] [expr {$y0 - $margin_y}] [expr {$x1 + $margin_x}] \
        [expr {$y0 + $margin_y}]]
      lappend blocked [list [expr {$x0 - $margin_x}] [expr {$y1 - $margin_y}] [expr {$x1 + $margin_x}] \
        [expr {$y1 + $margin_y}]]
      lappend fences [list $x0 $y0 $x1 $y1 [lindex [$region getGroups] 0]]
    }
  }
  foreach box $spare_keepout {
    lappend blocked [lmap value $box {expr {round($value * $dbu)}}]
  }

  # Soft blockages only thin out global placement, so spares may stand on them.
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Rows by their lower edge, each with its segments
  set row_height 0
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [$box dy]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }

  # Blocked x spans of each two-row box, by the lower row's edge
  set spans [dict create]
  foreach row_y [dict keys $segments] {
    set top [expr {$row_y + 2 * $row_height}]
    set list {}
    foreach box $blocked {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $top && $by1 > $row_y} {
        lappend list [list $bx0 $bx1]
      }
    }
    dict set spans $row_y $list
  }

  # TARGET POINTS
  # Lattice points that fall on standard-cell rows, then the centroids of the logic most likely to change
  set targets {}
  foreach area $spare_areas {
    lassign $area x0 y0 x1 y1 pitch_x pitch_y
    set columns [expr {max(1, int(round(($x1 - $x0) / $pitch_x)))}]
    set lines [expr {max(1, int(round(($y1 - $y0) / $pitch_y)))}]
    for {set column 0} {$column < $columns} {incr column} {
      for {set line 0} {$line < $lines} {incr line} {
        set x [expr {round(($x0 + ($column + 0.5) * ($x1 - $x0) / $columns) * $dbu)}]
        set y [expr {round(($y0 + ($line + 0.5) * ($y1 - $y0) / $lines) * $dbu)}]
        lappend targets [list lattice $x $y]
      }
    }
  }
  foreach {pattern count} $spare_focus {
    set sum_x 0.0
    set sum_y 0.0
    set found 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr found
      }
    }
    if {$found == 0} {
      error "spare plan: no instance matches $pattern"
    }
    # Several clusters for one group stand side by side about its centroid.
    for {set index 0} {$index < $count} {incr index} {
      set offset [expr {($index - ($count - 1) / 2.0) * 4 * $cluster_width}]
      lappend targets [list $pattern [expr {round($sum_x / $found + $offset)}] [expr {round($sum_y / $found)}]]
    }
  }

  # PLACEMENT
  set plan [open $::env(RESULTS_DIR)/spares_plan.csv w]
  puts $plan "name,kind,master,cluster,x_um,y_um,orient,tie"
  set cluster_index 0
  set skipped 0
  foreach target $targets {
    lassign $target reason x y
    if {$reason eq "lattice" && ![spare_on_rows $x $y]} {
      incr skipped
      continue
    }
    set spot [spare_spot $x $y]
    if {$spot eq ""} {
      if {$reason ne "lattice"} {
        error "spare plan: no free rows within $spare_search um of the centroid of $reason"
      }
      incr skipped
      continue
    }
    lassign $spot x0 y0
    set group ""
    foreach fence $fences {
      lassign $fence fx0 fy0 fx1 fy1 fence_group
      if {$x0 >= $fx0 && $x0 + $cluster_width <= $fx1 && $y0 >= $fy0 && $y0 + 2 * $row_height <= $fy1} {
        set group $fence_group
      }
    }
    set cluster [format "c%02d" $cluster_index]
    incr cluster_index
    set row_y $y0
    foreach {row cells} $spare_rows {
      set orient [lindex [spare_segment $row_y $x0 [expr {$x0 + $cluster_width}]] 2]
      set tie_name "spare_${cluster}_${row}_tie"
      set tie_net [odb::dbNet_create $block "${tie_name}_net"]
      set x $x0
      set totals [dict create]
      foreach {kind master_name} $cells {
        dict incr totals $kind
      }
      set counts [dict create]
      set placed {}
      foreach {kind master_name} $cells {
        set master [$db findMaster $master_name]
        dict incr counts $kind
        if {$kind eq "tie"} {
          set name $tie_name
        } elseif {[dict get $totals $kind] > 1} {
          set name "spare_${cluster}_${row}_${kind}_[dict get $counts $kind]"
        } else {
          set name "spare_${cluster}_${row}_${kind}"
        }
        set inst [odb::dbInst_create $block $master $name]
        if {$group ne ""} {
          $group addInst $inst
        }
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        if {$kind eq "tie"} {
          [$inst findITerm L] connect $tie_net
        }
        lappend placed [list $inst $kind $master_name]
        set x [expr {$x + [$master getWidth]}]
      }
      foreach entry $placed {
        lassign $entry inst kind master_name
        set tie ""
        if {$kind ne "tie"} {
          set tie $tie_name
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_net
            }
          }
        }
        # A spare flop under dont_touch stops the clock tree builder, so only the gates and ties get it.
        if {$kind ne "flop"} {
          $inst setDoNotTouch 1
        }
        lassign [$inst getLocation] at_x at_y
        puts $plan [format "%s,%s,%s,%s,%.3f,%.3f,%s,%s" [$inst getName] $kind $master_name $cluster \
          [expr {$at_x / double($dbu)}] [expr {$at_y / double($dbu)}] [spare_def_orient [$inst getOrient]] $tie]
      }
      $tie_net setDoNotTouch 1
      set row_y [expr {$row_y + $row_height}]
    }
    set cluster_box [list [expr {$x0 - $margin_x}] [expr {$y0 - $margin_y}] \
      [expr {$x0 + $cluster_width + $margin_x}] [expr {$y0 + 2 * $row_height + $margin_y}]]
    lappend blocked $cluster_box
    spare_block {*}$cluster_box
    set where [expr {$group eq "" ? "" : " in the fence of [$group getName]"}]
    puts [format "Spare cluster %s at (%.3f, %.3f) for %s%s" $cluster [expr {$x0 / double($dbu)}] \
      [expr {$y0 / double($dbu)}] $reason $where]
  }
  close $plan
  global_connect
  puts "Spare clusters: $cluster_index placed, $skipped lattice points without rows"
}

place
}
