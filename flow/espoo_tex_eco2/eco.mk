# ECO 2 SETTINGS
# The patch's spares and taps, the layers that the change may use, and the margins that the stage guards.
ECO2_SPARES = flow/espoo_tex_eco2/spares.csv
ECO2_TAPS = flow/espoo_tex_eco2/taps.csv

# M1 to M4 carry the new wires. From V4 up every layer is held.
ECO2_TOP_LEVEL = 4

# The core reset tap: a net of the reset tree beside the flag, high in reset, with no wire above M4.
ECO2_RESET_NET = net9058
ECO2_RESET_POLARITY = high in reset

# Leaves within 30 um of a spare flop are candidates. Their sinks need 15 ps of hold at FF before the change,
# the 5 ps target and 10 ps for the new load and branch.
ECO2_LEAF_REACH = 30
ECO2_LEAF_HOLD_FLOOR = 15

# Targets: setup at SS 30 ps, hold at FF 5 ps.
ECO2_SETUP_MARGIN = 30
ECO2_HOLD_MARGIN = 5

ECO2_SETTINGS = ECO_SPARES=$(abspath $(ECO2_SPARES)) ECO_TOP_LEVEL=$(ECO2_TOP_LEVEL) \
  ECO_RESET_NET=$(ECO2_RESET_NET) ECO_RESET_POLARITY="$(ECO2_RESET_POLARITY)" ECO_TAP_LIST=$(abspath $(ECO2)/taps/taps.csv) ECO_LEAF_REACH=$(ECO2_LEAF_REACH) ECO_LEAF_HOLD_FLOOR=$(ECO2_LEAF_HOLD_FLOOR) \
  ECO_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO2_HOLD_MARGIN)
