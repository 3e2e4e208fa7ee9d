Run 35: DRC draws over the rerouted wires of release 1.4
=======================================================

Sign-off's DRC deck runs on 72 of the die's 360 windows of about 10 um, so a
metal-only ECO needs more draws to see every window that holds a wire it
changed. Each seed below is ``signoff run signoff/posadas_clb_metal.toml
--only drc --seed N -j 2`` (or ``posadas_clb_metal_1200.toml`` for the grade)
in its own folder under ``build/signoff``, on the final layouts of runs 33
and 34 as make rebuilt them at commit a77dcbf (final DEF sha256 d6529d1a...
and 32ea0946...). Sign-off's own draw is run 37's, on the same layouts. Each
seed took 50 to 56 minutes on two cores, four to seven side by side.

``make metal-drc-windows`` and ``make metal-drc-windows-grade`` read the
windows back from each run's marker databases (``scripts/drc_windows.py``)
and list every window that holds a wire of a net the ECO routed again, or a
wire that the router moved on another net beside them (found by comparing
the final DEF with the start's). They fail while one of those windows is
undrawn. The runs here pointed ``METAL_DRC_RUNS`` and
``METAL_GRADE_DRC_RUNS`` at run 37's folders and the seeds. The lists are
35_drc_windows.txt and 35_drc_windows_1200.txt.

1.0 GHz part
------------

The 48 rerouted nets cross 22 windows, in columns 12 to 19 and rows 11 to 14.
Sign-off's own draw and seeds 6, 7, 9 and 11 drew all 22, and
``make metal-drc-windows`` passes::

  windows with changed wires: 22 of 22 drawn (48 nets, 0 of them changed beside the ECO's list); not drawn: none

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows not drawn before
     - Markers beyond the stock classes
     - Stock markers
   * - run 37 (sign-off's own)
     - 72
     - 0
     - 54,152
   * - seed 6
     - 55
     - 0
     - 52,508
   * - seed 7
     - 36
     - 0
     - 55,752
   * - seed 9
     - 24
     - 0
     - 53,460
   * - seed 11
     - 22
     - 0
     - 51,961

The five draws covered 209 of the 360 windows, which hold 64,470 of the
72,903 logic cells (88.4%).

1.2 GHz grade
-------------

The 44 rerouted nets and the two nets whose pin access the router moved
cross 24 windows, in columns 8 to 17 and rows 11 to 14. Sign-off's own draw
and seeds 3, 4, 8 and 10 drew 22 of them, leaving 10,12 and 10,13, two
windows at the west end of the change with 44 and 28 logic cells. Seeds 13
to 17 drew 10,12 (seeds 15 and 17), and seeds 18 to 24 drew 10,13 (seeds 20
and 24; seed 24 drew both). Wiring of ``status_idle_count``,
``status_idle_stream``, ``spare_c49_low`` and three nets of the count unit's
taps runs through 10,13. With all 17 draws ``make metal-drc-windows-grade``
passes::

  windows with changed wires: 24 of 24 drawn (46 nets, 2 of them changed beside the ECO's list); not drawn: none

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows not drawn before
     - Markers beyond the stock classes
     - Stock markers
   * - run 37 (sign-off's own)
     - 72
     - 0
     - 53,091
   * - seeds 3, 4, 8, 10
     - 48, 38, 21, 17
     - 0
     - 52,021 to 53,499
   * - seeds 13 to 17
     - 13, 12, 8, 5, 7
     - 0
     - 51,968 to 54,103
   * - seeds 18 to 24
     - 6, 5, 5, 6, 5, 3, 5
     - 0
     - 49,772 to 54,157

The 17 draws covered 276 of the 360 windows, which hold 72,014 of the 73,048
logic cells (98.6%). Every draw of either part passed with no marker beyond
the stock classes. LVS of both parts is clean in run 37.

On the grade, the seeds after the first four were taken in order from 13
until the last window was drawn. Neither part's draws reach every window
that holds no changed wire: on the 1.0 GHz part 84 windows with logic cells
were not drawn (11.6% of its logic cells), and on the grade 30 (1.4%). Those
windows hold no wire that the ECO changed, and their DRC stands as the
starts' draws left it (runs 23 and 30).
