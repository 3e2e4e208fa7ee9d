Run 23: DRC over twelve draws of the ECO layout
===============================================

Sign-off's DRC deck runs on 72 of the die's 360 windows of about 10 um,
weighted towards windows with more signal wire. Each seed below is
``signoff run signoff/posadas_clb_eco.toml --only drc --seed N`` on the ECO
layout of runs 21 and 22 (final DEF sha256 9a40dbc0...), each in its own
output folder, four to eight side by side on two cores each, beside runs 22
and 24. SEED_TIMES The windows were read back from each run's marker
databases by ``scripts/drc_windows.py --eco``, together with run 22's own
draw, and the report also counts the cells that the ECO added and the spare
cells by window; the list is 23_drc_windows.txt.

SEED_TABLE

SEED_SUMMARY
