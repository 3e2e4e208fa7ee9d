Run 30: DRC over twelve draws of the grade's layout
===================================================

Sign-off's DRC deck runs on 72 of the die's 360 windows of about 10 um. Each
seed below is ``signoff run signoff/posadas_clb_1200.toml --only drc --seed N``
on the grade's final layout of runs 26 and 29 (final DEF sha256
a76af886...), each in its own output folder on two cores, three to five side
by side beside runs 29 and 31. They took 54 to 72 minutes each. The windows
were read back from each run's marker databases by
``scripts/drc_windows.py``, together with run 29's own draw, and the list is
30_drc_windows.txt.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows not drawn before
     - Markers beyond the stock classes
   * - run 29 (sign-off's own)
     - 72
     - 0
   * - seeds 1 to 4
     - 48, 34, 29, 23
     - 0
   * - seeds 5 to 8
     - 6, 10, 8, 9
     - 0
   * - seeds 9 to 12
     - 6, 3, 3, 3
     - 0

The thirteen draws covered 254 of the 360 windows, which hold 71,140 of the
73,048 logic cells (97.4%), and every one passed with no marker beyond the
stock classes (51,120 to 54,282 stock markers a draw, in 14 or 15 rules that
stock blocks break too). Of the 106 windows never drawn, 62 hold no logic
cell, being over the memories or empty, and 44 hold the other 1,908 logic
cells (2.6%). The largest of them (column 2, row 11) holds 376 cells, and the
rest hold 208 or fewer. 435 of the 504 spare cells lie in drawn windows. The
69 that do not are in nine windows: five along the east edge, one in the
north-west corner and three in the north half of the core.

The late seeds added three windows each, so more draws of this kind would
close the gap slowly. The windows never drawn are listed by name in
30_drc_windows.txt; a full-die run of the deck would cover them and was not
made.
