# Layout settings of the 1.2 GHz grade, over those of release 1.2

# Placement
# Spare clusters come in with the global placement, so that their scan
# flops join the chains.
set spares_at_placement 1
set spare_flop SDFHx1_ASAP7_75t_L
set port_reset_branch {atom_ready pair_valid}

# Clock tree
# The register skew limit keeps release 1.2's share of the period, 6% of
# 833 ps. The tree aims 5 ps under its old target, since routing and repair
# added about 22 ps to it at 1.0 GHz.
set clock_max_skew 25
set register_skew_limit 50.0

# Repair margin
# 15 ps, the largest amount by which this extraction read below sign-off's
# on a 1.0 GHz layout, plus 5.3 ps, the most by which sign-off read a group
# of the grade's baseline below the flow (functional scan_out, run 25).
set setup_margin 21

# ECO
set eco_hold_missed_only 1
