# SCAN FLOPS
# Each DFFHQNx1 becomes the SDFHx1 of its threshold voltage, under the same name and on the same nets. Until the
# chains are stitched after global placement, scan in takes the flop's own output, so that it stays a timed pin.
# The reset synchronizer keeps its two flops with asynchronous clear, which have no scan twin in the kit.
set db [ord::get_db]
set block [ord::get_db_block]

set enable [[$block findBTerm scan_en] getNet]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^DFFASRHQNx1_} $master] && [string match u_reset_sync.* $name]} {
    continue
  }
  if {[regexp {^(DFF|DHL|DLL|SDF)} $master] && ![regexp {^DFFHQNx1_ASAP7_75t_(.)$} $master]} {
    error "register $name is a $master, which has no scan twin in the flow"
  }
  if {![regexp {^DFFHQNx1_ASAP7_75t_(.)$} $master -> vt]} {
    continue
  }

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
