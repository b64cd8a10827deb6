read_db $::env(ODB_FILE)

# The scan outputs exist only in layout, so the bank is compared with the RTL without them.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_FILE)
