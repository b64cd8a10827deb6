# CONSTRAINT CHECKS
# An untimed endpoint, an unclocked register or a port without a delay stops the flow.
with_output_to_variable gaps {
  check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks
}
if {[string trim $gaps] ne ""} {
  puts $gaps
  error "the constraints leave paths of the bank untimed"
}
