# NOISE CURES
# laypnr's repairs also buffer nets over the hardened banks and into their pins against switching neighbours,
# which no limit of sign-off asks for. At the top, repair_design at global route took 54,000 buffers for it and
# overfilled every layer, so those cures are off.
set_signoff_parts -noise_cures 0

# PRICE OF AREA
# Cell area counts for little at the top, which fills 40 % of the core outside the banks. At the default price
# setup repair left the spine hops on chains of BUFx2 with 70 ps a stage and stopped 40 ps short.
set_opt_config -area_per_period 20
