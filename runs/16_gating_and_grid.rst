Run 16: clock gates on the datapath, the final grid, and repair margins
=======================================================================

Release 1.0's power report gave 25.0 mW of logic on the workload: sequential
12.0 mW, clock network 6.8 mW, combinational 6.2 mW. Of the 17,223 flops, the
12 match units held 5,687 (7.1 mW), and flops that are clocked while they
hold their value drew 0.84 to 1.25 uW each. The match units' stationary
registers (912 flops) load once a group but were clocked on every beat, and
the stream engine, count unit, hasher, input skid and scatter unit had no
clock gate at all. Commit cb4ffad gates those registers where an enable
exists, with 28 gates.

Flops without a clock gate, by unit, before and after commit cb4ffad (from
the synthesized netlist and release 1.0's power report; the power is release
1.0's, at 1 GHz on the workload):

.. list-table::
   :header-rows: 1

   * - Unit and registers
     - Flops
     - Power (mW)
     - After
     - Why left ungated
   * - match units, stationary atom, slot and member bit
     - 912
     - 0.76
     - own gate, on the group's first beat
     -
   * - match units, stage valid bits
     - 60
     - 0.07
     - ungated
     - shift register with reset, every cycle
   * - force-return bus, both stages
     - 512
     - 1.29
     - ungated
     - no valid or enable
   * - stream engine, next and current cell descriptors, home walk, load walker
     - 334
     - 0.40
     - gated
     -
   * - stream engine, lane pipelines, bank read address, credits, walker
     - 481
     - 0.68
     - ungated
     - load on almost every cycle
   * - stream engine, grid constants and other control
     - 163
     - 0.20
     - ungated
     - no enable, or a few flops
   * - count unit, scatter queue, update stage, last and walk words
     - 502
     - 0.66
     - gated
     -
   * - count unit, scan sums, phase and small groups
     - 107
     - 0.14
     - ungated
     - small groups inside the phase machine
   * - hasher, three stages
     - 246
     - 0.39
     - gated
     -
   * - input skid entry, scatter unit's held record
     - 141
     - 0.18
     - gated
     -
   * - input head register
     - 66
     - 0.12
     - ungated
     - its enable is high almost every cycle
   * - pair output, skid, output register, pointers and counts
     - 314
     - 0.4
     - ungated
     - enables from the pick and from ``pair_ready``

The grid is the one of run 15 with M5 back at 5.4 um over the logic, a second
M5 pair between the core's in each bus column, and no M6 grid of the count
memory's own (commit 91e4815). With the gated RTL the first build left only
+39.5 ps of setup at SS: the count scan's write data to the count memory, the
match unit's distance from a stationary register now behind its own gate, and
the hasher's scale, all on paths that the flow's repair left alone because
they met timing. Repair now works on every path under 90 ps of setup slack,
and the ECO stage keeps 10 ps of hold, since sign-off read hold a picosecond
below the flow on release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - static drop, VDD
     - 2.27% (15.90 mV)
     - 0.61% (4.27 mV)
   * - static drop, VSS
     - 2.34% (16.39 mV)
     - 0.45% (3.14 mV)
   * - logic power
     - 25.05 mW
     - 22.08 mW (-11.9%)
   * - sequential, clock network, combinational
     - 12.03, 6.78, 6.24 mW
     - 10.17, 5.83, 6.08 mW
   * - flow setup at SS, hold at FF
     - +82.2 ps, +9.7 ps
     - +90.7 ps, +10.2 ps
   * - global route overflow
     - 0
     - 1 GCell (M2, in the match band)
   * - DRC, default draw of 72 windows
     - clean
     - clean (0 markers beyond the stock classes)
   * - standard-cell area
     - 11,615 um²
     - 11,304 um²

By unit, in mW: match units 9.34 to 8.47, stream engine 1.52 to 1.13, count
unit 0.91 to 0.46, hasher 0.57 to 0.41, input skid 0.26 to 0.18, leaf clock
buffers 5.03 to 4.02. The force-return bus stays at 1.46 mW, because it has no
enable.

The worst VDD pin is now a root buffer of a gated clock in the channel between
banks 4 and 5 (4.27 mV), and the worst VSS pin a ``fr_out`` port buffer at the
east edge (3.14 mV). Drop along the path at those pins, mV:

.. list-table::
   :header-rows: 1

   * - Part
     - VDD count memory
     - VDD bank
     - VDD cell
     - VSS count memory
     - VSS bank
     - VSS cell
   * - M8, V7, M7 stitches
     - 0.20
     - 0.98
     - 0.86
     - 0.06
     - 0.03
     - 0.00
   * - V6 and M6 straps
     - 1.41
     - 0.67
     - 0.65
     - 0.80
     - 0.36
     - 0.00
   * - V5, M5 straps and the M2 to M5 stacks
     - 1.94
     - 0.11
     - 1.29
     - 1.95
     - 0.45
     - 2.46
   * - M1 and M2 rails
     -
     -
     - 1.81
     -
     -
     - 0.69
   * - memory M4 pins and their vias
     - 2.25
     - 1.37
     -
     - 1.15
     - 0.86
     -
   * - sum of the path
     - 5.79
     - 3.14
     - 4.61
     - 3.96
     - 1.70
     - 3.16

At the VDD cell the path sums to 4.61 mV against 4.27 mV in the voltage table
(8% high). ``scripts/ir_budget.py`` allows 10% there, and was seen to fail when
given the tables of one layout and the DEF of another.

.. image:: 16_drop_VDD.png
.. image:: 16_drop_VSS.png

Both targets were met here. Sign-off's power, ir and drc checks ran on this
layout; its timing checks did not, so the slack figures are the flow's.
