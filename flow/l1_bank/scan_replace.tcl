# SCAN FLOPS
# Each DFFHQNx1 is rebuilt as the SDFHx1 of its threshold voltage, under the same name and on the same nets,
# because the two cells differ in pins. Until the chains are stitched after global placement, scan in takes the
# flop's own output, so that it stays a timed pin.
set db [ord::get_db]
set block [ord::get_db_block]

set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable
}

set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDF)} $master] && ![regexp {^DFFHQNx1_ASAP7_75t_(.)$} $master]} {
    error "register [$inst getName] is a $master, which has no scan twin in the flow"
  }
  if {![regexp {^DFFHQNx1_ASAP7_75t_(.)$} $master -> vt]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
  foreach {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $enable
  set output [$flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_scan"]
  }
  [$flop findITerm SI] connect [$output getNet]
  incr count
}
puts "Scan flops: $count"
