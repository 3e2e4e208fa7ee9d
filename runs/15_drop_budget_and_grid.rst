Run 15: drop budget of release 1.0, and a grid designed from it
================================================================

Release 1.0 measured 15.9 mV (VDD) and 16.4 mV (VSS) of static drop from its
M9 pins, against the block's 1% share (7.0 mV). Before changing anything we
split that drop along the current's path with ``scripts/ir_budget.py``, from
the current and voltage tables of sign-off's ir check on the release layout
(commit ef0c43b, rebuilt byte for byte):

.. code-block:: text

   python3 scripts/ir_budget.py build/signoff/rel_ir/ir build/signoff/rel_ir/layout/final.def \
       $FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef -- VDD VSS

The script takes each segment's drop as its current times its resistance
(width and length from the DEF, cut counts from its vias, layer figures as the
ir check used them) and follows the shortest drop from M9 to each node, which
is the path the current takes. On the release its sums agree with the voltage
table within 4% at the worst standard-cell pins (9.7 against 10.0 mV on VDD,
10.0 against 9.8 mV on VSS). The table gives one figure for each memory that is
not its worst node's, so the memory columns are the worst node's path.

.. list-table:: Release 1.0, drop along the path, mV
   :header-rows: 1

   * - Part
     - VDD count memory
     - VDD bank
     - VDD cell
     - VSS count memory
     - VSS bank
     - VSS cell
   * - M8
     - 1.76
     - 1.55
     - 1.20
     - 0.00
     - 0.00
     - 0.00
   * - M7 stitches
     - 0.00
     - 0.00
     - 3.20
     - 2.69
     - 2.39
     - 1.05
   * - V6 and M6 straps
     - 10.06
     - 6.59
     - 1.53
     - 9.70
     - 4.33
     - 0.58
   * - V5, M5 straps and the M2 to M5 stacks
     - 5.89
     - 1.24
     - 0.99
     - 3.77
     - 0.50
     - 4.76
   * - M1 and M2 rails
     -
     -
     - 2.73
     -
     -
     - 3.58
   * - memory M4 pins and their vias
     - 1.05
     - 0.68
     -
     - 2.25
     - 1.62
     -
   * - sum of the path
     - 18.79
     - 10.07
     - 9.66
     - 18.43
     - 8.85
     - 9.97

The worst VDD cell was in the count unit beside the count memory, and the worst
VSS cell a ``fr_out`` port buffer at the east edge. Three causes stand out: the
memories' current ran along M6 for up to 10.8 um from the M7 stitches (21.6 um
apart), the logic's current ran along the M7 stitches for up to 10.8 um between
M8 straps (21.6 um apart), and the bus column at the east edge was 4.4 um of
rail from its last M5 strap.

First grid
----------

The first grid (this run) put M9 at 10.8 um with a pair centred on the count
memory, M8 at 5.4 um, M7 stitches of 0.288 um at 10.8 um over the logic, M5 at
2.7 um over all the logic, and memory grids with M5 and M7 on one pitch and an
M6 grid of 2.7 um over the count memory. It was built on commit c1ffd50 with
release 1.0's RTL, and sign-off's power and ir checks ran on its layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - static drop, VDD
     - 2.27% (15.90 mV)
     - 0.47% (3.27 mV)
   * - static drop, VSS
     - 2.34% (16.39 mV)
     - 0.45% (3.15 mV)
   * - logic power (power less memories)
     - 25.05 mW
     - 24.89 mW
   * - global route overflow
     - 0
     - 30 GCells (M2 7, M4 5, M6 18)
   * - flow setup at SS, hold at FF
     - +82.2 ps, +9.7 ps
     - +82.0 ps, +6.9 ps

The drop target was met, but global routing overflowed at the top of the
register file's fence, where its read data turn east and west under the bank
row. M5 at 2.7 um doubled the via stacks from the rails to M5, and each stack's
M4 pad took M4 capacity (4% of it over the core). The next run keeps M5 at
5.4 um and adds straps in the bus columns only.

Drop maps, release 1.0 and this run, at a full scale of 7 mV (white above):

.. image:: 15_release_drop_VDD.png
.. image:: 15_release_drop_VSS.png
.. image:: 15_drop_VDD.png
.. image:: 15_drop_VSS.png

The drop maps and the tables above come from ``scripts/drop_map.py`` and
``scripts/ir_budget.py`` on the sign-off runs named. The router, DRC, LVS and
timing checks of sign-off were not run on this layout.
