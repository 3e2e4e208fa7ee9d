Run 23: DRC over twelve draws of the ECO layout
===============================================

Sign-off's DRC deck runs on 72 of the die's 360 windows of about 10 um,
weighted towards windows with more signal wire. Each seed below is
``signoff run signoff/posadas_clb_eco.toml --only drc --seed N`` on the ECO
layout of runs 21 and 22 (final DEF sha256 9a40dbc0...), each in its own
output folder, four to eight side by side on two cores each, beside runs 22
and 24. Seeds 1 to 4 took about 73 minutes each on the loaded machine, seeds 5
to 8 about 58 and seeds 9 to 12 about 48. The windows were read back from each run's marker
databases by ``scripts/drc_windows.py --eco``, together with run 22's own
draw, and the report also counts the cells that the ECO added and the spare
cells by window; the list is 23_drc_windows.txt.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows not drawn before
     - Markers beyond the stock classes
   * - run 22 (sign-off's own)
     - 72
     - 0
   * - seeds 1 to 4
     - 50, 34, 26, 24
     - 0
   * - seeds 5 to 8
     - 6, 14, 11, 9
     - 0
   * - seeds 9 to 12
     - 3, 4, 2, 3
     - 0

The thirteen draws covered 258 of the 360 windows, which hold 71,601 of the
72,903 logic cells (98.2%), and every one passed with no marker beyond the
stock classes. All 1,160 cells that the ECO added lie in drawn windows (30
windows), so every window of the change was checked, and 441 of the 504
spare cells; the seven windows with spares that were never drawn lie along
the east and west edges. Of the 102 windows never drawn, 60 hold no logic
cell and 42 hold the other 1,302 logic cells (1.8%), none of them new. Those
windows were not checked.
