# ROW CHECK
# Every row must be filled from end to end, so that wells and rails run unbroken between the taps.
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [$box xMin]
  set spans {}
  if {[dict exists $cells [$box yMin]]} {
    set spans [lsort -integer -index 0 [dict get $cells [$box yMin]]]
  }
  foreach span $spans {
    lassign $span left right
    if {$right <= [$box xMin] || $left >= [$box xMax]} {
      continue
    }
    if {$left > $x} {
      incr gaps
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < [$box xMax]} {
    incr gaps
  }
}
if {$gaps} {
  error "$gaps gaps are left in the rows after fill"
}
puts "Rows filled: [llength [$block getRows]]"
