Run 41: DRC draws of release 1.5's layouts beyond sign-off's own
================================================================

Sign-off's DRC runs the deck on 72 of the die's 360 windows of about 10 um,
and ``--seed`` draws others. Release 1.5's layouts are new, so no draw of an
earlier release covers them. ``signoff run signoff/posadas_clb_bugfix.toml
--only drc --seed N`` ran seeds 1 to 4 of the 1.0 GHz part and 1 and 2 of the grade (folders
``build/signoff/bugfix_drc_seedN`` and ``build/signoff/bugfix_1200_drc_seedN``),
on the final layouts of run 38, beside the partial sign-offs and the release
sign-off. Each took 25 to 50 min on two to four cores. Every draw passed, with
no marker beyond the stock classes::

    bugfix_drc_seed1: pass, 72 windows (49 not drawn before), 0 markers beyond the stock classes, 54154 stock markers
    bugfix_drc_seed2: pass, 72 windows (33 not drawn before), 0 markers beyond the stock classes, 53388 stock markers
    bugfix_drc_seed3: pass, 72 windows (27 not drawn before), 0 markers beyond the stock classes, 53655 stock markers
    bugfix_drc_seed4: pass, 72 windows (22 not drawn before), 0 markers beyond the stock classes, 51991 stock markers
    bugfix_1200_drc_seed1: pass, 72 windows (49 not drawn before), 0 markers beyond the stock classes, 54140 stock markers
    bugfix_1200_drc_seed2: pass, 72 windows (37 not drawn before), 0 markers beyond the stock classes, 53627 stock markers

``scripts/drc_windows.py`` read the draws back into the window lists
``41_drc_windows.txt`` (1.0 GHz) and ``41_drc_windows_1200.txt`` (grade):

.. list-table::
   :header-rows: 1

   * - Part
     - Windows drawn
     - Logic cells in drawn windows
     - Windows with logic cells not drawn
   * - 1.0 GHz (sign-off's draw of run 38, seeds 1 to 4)
     - 203 of 360
     - 64,280 of 74,452 (86.3%)
     - 84
   * - grade (sign-off's draw of run 38, seeds 1 and 2)
     - 158 of 360
     - 51,258 of 72,295 (70.9%)
     - 130

13.7% of the 1.0 GHz part's logic cells and 29.1% of the grade's lie in
windows that no draw has seen, and a full-die run of the deck was not made. The release sign-off
(run 42) drew sign-off's own windows again, which are the same as run 38's.
