# SETUP REPAIR
# Setup only, on the placement's wire estimates; hold is repaired once the clock tree is built.
estimate_parasitics -placement
repair_timing -setup
