Run 20: DRC over twelve more draws of release 1.1's layout
==========================================================

Sign-off's DRC deck runs on 72 of the die's 360 windows of about 10 um,
weighted towards windows with more signal wire. Each seed below is
``signoff run signoff/posadas_clb.toml --only drc --seed N`` on the layout of
runs 17 to 19 (final DEF sha256 9424c839...), each in its own output folder,
two to seven side by side on two or three cores each, beside runs 18 and 19.
They took 35 to 53 minutes each on the loaded machine. The windows were read
back from each run's marker databases by ``scripts/drc_windows.py``, together
with run 18's own draw; the list is 20_drc_windows.txt.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows not drawn before
     - Markers beyond the stock classes
   * - run 18 (sign-off's own)
     - 72
     - 0
   * - seeds 1 to 4
     - 48, 36, 26, 24
     - 0
   * - seeds 5 to 8
     - 6, 14, 11, 9
     - 0
   * - seeds 9 to 12
     - 3, 4, 2, 3
     - 0

The thirteen draws covered 258 of the 360 windows, which hold 70,244 of the
71,346 logic cells (98.5%), and every one passed with no marker beyond the
stock classes. The new via arrays of the grid (wide-cut M4 to M5 and M5 to M6
arrays on the memories, M6 to M7 and M7 to M8 arrays on the 0.288 um
stitches) lie in many of them. The last four seeds added only two to four
windows each. Of the 102 windows never drawn, 63 hold no logic cell (over the
memories or empty) and 39 hold the other 1,102 logic cells (1.5%); the largest
of them, at column 4 row 0 on the south edge, holds 278. Those windows were
not checked.
