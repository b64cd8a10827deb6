# CLOCK WIRES
# The tree is estimated on M5, where its upper levels run, instead of the platform's clock average.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# Left on the clock, the SRAMs would get a tree of their own and be clocked well before the registers around
# them. Their pins come off the clock here and join the register tree after it is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clocks [$inst getName]
  $pin disconnect
}
puts "SRAM clock pins taken off the clock: [llength $::sram_clocks]"
