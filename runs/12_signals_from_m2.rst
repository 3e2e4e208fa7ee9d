Signals from M2, aligned bus pins and bus columns
=================================================

Runs 06 and 09 each found one V0.M1.AUX.3 marker that the router's own check
did not report, and the fix stage of runs 10 and 11 spread the cells around
one of them by naming a hold buffer (``hold11406``). This run finds the cause,
removes it by a routing setting, and rebuilds the layout with two floorplan
changes that the hand-off review asked for.

Cause of the marker
-------------------

We streamed the ECO database of run 11 (the state before the fix stage) to GDS
and ran the deck on a window around the marker. The marker sits on input A of
the hold buffer, an HB2xp67. The pin's M1 has a horizontal stub, 18 nm tall,
with the cell's V0 at its end, so the M1 over the V0 is exactly as tall as the
cut, which is what the rule asks. The router joined an M2 wire from the west
and one to the east through the pin: two VIA12 stacked 18 nm apart, with an
M1 jog between them across the stub and over the V0::

   V0   (77.616, 54.936) - (77.634, 54.954)   cell HB2xp67, pin A stub
   M1   (77.616, 54.918) - (77.634, 54.972)   router jog between two VIA12
   M2   west to x 76.320 at y 54.918, east to x 78.714 at y 54.954

The M1 around the cut then extends on all four sides. The cells' LEFs carry no
V0, so the router cannot see the cut, and its check passes. Packing by hold
buffers makes such jogs more likely, because M2 tracks run short, but the jog
itself is the fault: any M1 the router draws on a pin stub over a V0 breaks the
rule. The kit's stock flow routes signals from M2 and never draws M1.

Fix
---

Signal routing now uses M2 to M7 (``signal_layers`` in flow/settings.tcl).
M1 is reached only by the pins' own vias. The specification allows M1 to M7,
so this is within it. The fix stage names no cell any more and spreads only
around the router's own markers, and the route left none.

Two floorplan changes went into the same rebuild:

- Bit k of ``fr_in`` and ``fr_out`` sits on the same M6 track on the west and
  east edges, every other track over the bank row. Before, 141 of the 256 bits
  lined up.
- The first bus stage is held in a column west of bank 0 and the second in a
  column east of bank 7, as the specification draws them. Before, 197 of the
  256 first-stage flops sat east of bank 7, so ``fr_in`` crossed the die inside
  its 400 ps budget.

Figures
-------

The V0.M1.AUX.3 counts come from the deck's one rule, run by KLayout over the
whole die on each GDS as a diagnosis. It is not a sign-off check.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 layout
     - M2 floor only
     - this run (M2 floor, pins, columns)
   * - M1 signal wire segments in the DEF
     - 14,859
     - 0
     - 0
   * - V0.M1.AUX.3 over the whole die
     - 1 (ECO database, before the fix stage's spread)
     - 0
     - 0
   * - router markers after route and ECO
     - 0 and 0, with 1 added by name in the fix stage
     - 0 and 0
     - 0 and 0
   * - flow setup slack at SS after the ECO stage
     - +62.3 ps at sign-off (run 10)
     - +63.8 ps
     - +82.2 ps
   * - flow hold slack at FF after the ECO stage
     - +8.4 ps at sign-off (run 10)
     - +9.8 ps
     - +9.7 ps
   * - bus-in setup through the SS timing model
     - not built
     - +236.0 ps
     - +348.3 ps

The whole layout flow took about eight minutes on eight threads. check-targets
passed on the new layout (clk skew 41.8 ps at SS, memory clock pins within
+18.9 ps of the registers' mean), and so did the model check at SS and FF.

DRC over more of the die
------------------------

Sign-off draws 72 of the die's 360 windows of about 10 um, weighted towards
windows with more signal wire. Each seed below is
``signoff run signoff/posadas_clb.toml --only drc --seed N`` on this run's
final layout, each in its own output folder, three side by side on four cores
each (about 25 minutes a batch). The windows drawn were read back from each
window's markers.

.. list-table::
   :header-rows: 1

   * - seeds
     - windows drawn, new
     - windows drawn, all seeds so far
     - logic cells in drawn windows
     - markers beyond the stock classes
   * - 1 to 3
     - 72, 50, 38
     - 160
     - 69.8%
     - 0
   * - 4 to 6
     - 30, 12, 14
     - 216
     - 90.0%
     - 0
   * - 7 to 9
     - 13, 8, 8
     - 245
     - 97.4%
     - 0
   * - 10 to 12
     - 3, 2, 2
     - 252
     - 98.5%
     - 0

Twelve seeds drew 252 of the 360 windows, and every one passed with no
marker beyond the stock classes. The last three seeds added seven windows,
so further draws would add little. Of the 108 windows never drawn, 66 hold no
logic cell (they lie over the memories, which are black boxes, or are empty),
and the other 42 hold 1,139 of the 75,068 logic cells (1.5%), at most 134 in
any one window. runs/12_drc_windows.txt lists
every seed's windows, written by scripts/drc_windows.py from the runs'
marker databases. The same seeds on the layout before the bus columns (seeds
1 to 3, 155 windows) were clean too.
