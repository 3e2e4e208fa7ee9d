Clock-gated entries and MATCH_UNITS 12
======================================

Run 02's 16-entry pair FIFOs took the count at 8 units to 52,298 logic cells.
Most of the range table's 10,024 cells and much of the pair output were enable
muxes: every bit of the 256 range entries and of the 128 FIFO entries had one.
We put a clock gate on each range-table word and each FIFO entry instead
(commit c6728cc). The bench passed unchanged, and the count at 8 units fell to
41,057.

.. list-table:: Logic cells by MATCH_UNITS after the change
   :header-rows: 1

   * - MATCH_UNITS
     - logic cells
     - flops
     - cell and macro area (um2)
   * - 8
     - 41,057
     - 13,837
     - 12,785
   * - 9
     - 43,241
     - 14,683
     - 13,176
   * - 11
     - 48,382
     - 16,375
     - 14,034
   * - 12
     - 51,038
     - 17,221
     - 14,470

One unit now costs about 2,200 logic cells (its match pipeline, a register-file
read port and a FIFO), so 12 comes nearest to 50,000, and ``MATCH_UNITS`` is 12
(commit 9e893f8). ``SCAN_CHAINS`` went from 20 to 30 to keep the core chains
near 600 flops.

A first workload run at 12 units read 7,842 pair tests per kcycle, and 8,001
even at threshold 0 with no pair passing. Probes in the count unit and stream
engine showed a frame streaming 4,069 beats over 36 home cells with about 8.2
atoms each: the testbench chose its 5 x 5 x 5 grid before reading the unit count
from the ID register, sent 1,500 records a pass, and the block (like the model)
kept the first 1,024. The testbench now reads the count first, chooses a
4 x 4 x 5 grid at 12 units (960 records), and fails if a full frame would
exceed 1,024 records; the guard alone failed on the old order.

.. list-table:: Workload run at 12 units, cycles a frame in steady state
   :header-rows: 1

   * - phase
     - before
     - after
   * - count pass
     - 1,505
     - 965
   * - scatter pass with bank stalls
     - 1,620 to 1,700
     - 1,085 to 1,150
   * - stream beats
     - 4,069 to 4,153
     - 2,688
   * - frame period
     - 4,120 to 4,150
     - 2,749 to 2,755
   * - pair_tests_per_kcycle
     - 7,842
     - 11,749
   * - credit_stall_cycles
     - 277
     - 99

The front end (about 2,250 cycles a frame) stays inside the stream of the frame
before, so the stream sets the period. The goal is raised with the unit count
to 11,400 (95% of twelve) in the sign-off configuration; the specification's
locked goal of 7,600 stays as it is.

The first placement at 12 units (die 230.9 x 144.2 um, 46.05% starting
utilization) met setup at SS by +88.5 ps by the flow's own estimate, and global
routing ended with one gcell edge over.
