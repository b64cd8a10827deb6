# CLOCK WIRES
# The tree is estimated on M5, where its upper levels run, instead of the platform's clock average.
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# Left on the clock, the SRAMs' gates would get a tree of their own and clock the SRAMs well before the registers
# around them. The gates come off the clock here and join the register tree after it is built.
source [file join [file dirname [info script]] .. sram_clocks.tcl]
sram_gates_off_clock
