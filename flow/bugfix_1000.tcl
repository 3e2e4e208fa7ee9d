# Layout settings of release 1.5 at 1.0 GHz, over those of release 1.1

# Placement
# Spare clusters come in with the global placement, as on the grade, so that
# the new layout keeps spares for metal-only changes and their scan flops join
# the chains.
set spares_at_placement 1
set spare_flop SDFHx1_ASAP7_75t_L
