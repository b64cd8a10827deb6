# SCAN ENABLE
# The flow constraints leave scan_en free so that the shift paths get hold repair, but they time it at the
# functional period. It switches only in the shift mode, at 10 ns, and sign-off holds it at 0 in the functional
# mode, so its setup paths get eleven clk periods here and its hold checks stay at the same edge.
set_multicycle_path 11 -setup -from [get_ports scan_en]
set_multicycle_path 10 -hold -from [get_ports scan_en]
