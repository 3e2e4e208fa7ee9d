=========================
Posadas-CLB specification
=========================

Posadas-CLB is one of the four cell-list binners of the molecular-dynamics
node chip, and feeds a quarter of its pairwise-interaction pipelines. It
receives each frame of atoms twice on a 64-bit valid/ready stream, sorts the
atoms by cell into eight cell-memory banks, and then streams the half shell of
each home cell past an array of match units. Pairs whose rounded squared
distance is within the programmed buffered cutoff leave on a valid/ready link,
up to two a cycle. A 256-bit force-return bus of the interaction pipelines
crosses the block through two register stages, and a daisy-chained register
ring on its own clock carries configuration and status.

The block is one flat hard macro (``posadas_clb``) in ASAP7 with about 50,000
logic cells and nine SRAM macros, closed at 1.0 GHz at SS (0.63 V, 100 C) with
OCV. What is seen at the ports and registers, including the exact definition
of cells, slots and pair tests, is given in the interface specification. This
document covers how the block is built.

Data flow
=========

Data flows from the north edge to the south edge. A record enters the input
skid, and the hasher turns its coordinates into a cell number. In the count
pass each record increments its cell's 16-bit field in the count memory, and
a prefix scan then turns the counts into start offsets. In the scatter pass
the same records arrive again, each one takes its cell's running offset and
is written to that slot of the cell-memory banks. The atoms of a cell thus end
up at consecutive offsets.

Once a frame is scattered, the range fill copies the frame's end offsets into
the range table and clears its half of the count memory. The stream engine
then walks the home cells. For each group of up to ``MATCH_UNITS`` atoms of a
home cell it loads the stationary register file, and streams the atoms of the
five half-shell rows past the match units at one atom a cycle, broadcast to all
units. Each unit holds one stationary atom and tests it against each streamed
atom. Passing pairs collect in a FIFO per unit, and the pair output picks two
a cycle onto the output link.

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Instance
     - Unit
     - Function and pipeline
   * - ``u_atom_in``
     - input skid
     - Two-entry skid buffer, so that ``atom_ready`` comes from a flop. An
       accepted ``atom_last`` clears ready, and only the registered "pass
       open" from ``u_count`` sets it again. No record of the next pass is
       therefore taken before the block can run it.
   * - ``u_hash``
     - cell hasher
     - Three stages. Per axis c = (p × n) >> 18 (an 18 × 8 multiply), then
       cell = c_x + n_x·(c_y + n_y·c_z). Any record maps to a valid cell.
   * - ``u_count``
     - counter and scan
     - In the count pass it does a read-modify-write of the cell's field, one
       cycle from read data to write data, with an in-flight compare and
       bypass. The scan reads the frame's 64 words and writes exclusive prefix
       sums (start offsets). In the scatter pass the same read-modify-write
       hands each record its running offset, after which each field holds the
       cell's end offset. The range fill reads the 64 words into the range
       table, checks them and writes each word back as zero. After a core
       reset the unit clears both halves (128 writes). From release 1.2 it
       also adds up each pass's signature (see Pass signature).
   * - ``u_scatter``
     - scatter
     - Writes a record to bank offset[2:0], row {half, offset[9:3]}. It waits
       while its bank is taken, which stalls the input.
   * - ``u_bank[0..7]``
     - cell-memory banks
     - ``posadas_bank_ram`` around ``fakeram_256x64``.
   * - ``u_range``
     - range table
     - 256 end offsets of 11 bits in flops. The stream engine reads the start
       of a row's first cell and the end of its last here and does not need
       the count memory's read port.
   * - ``u_stream``
     - stream engine
     - Walks home cells and their five rows. Issues up to two bank reads a
       cycle on two read lanes: the stream read (one atom a cycle, broadcast)
       and the stationary loads for the next group. The stream lane carries a
       second load when no beat goes out. A flagged frame streams nothing.
   * - ``u_srf``
     - stationary register file
     - 16 × 64 flops with ``MATCH_UNITS`` 16:1 read ports and two write ports
       (the two lanes), used as a circular buffer. Each unit's M0 register
       takes its stationary atom on the group's first beat and holds it, so
       the entries are free at once and the whole next group loads while the
       current one streams.
   * - ``u_match[0..N-1]``
     - match units
     - M0 input registers (stationary atom held for the group, streamed atom
       from the broadcast), M1 absolute difference per axis (18 bits) and the
       home-cell index rule, M2 the partial products of the square of the
       magnitude with its low 9 bits dropped, rounded up and saturated at
       511, M3 the square (9 × 9 bits), M4 sum of three (20 bits) and
       threshold compare. The square is split over two stages to meet the
       clock at SS.
   * - ``u_pair_out``
     - pair output
     - A FIFO of 16 entries per unit, a round-robin pick of two a cycle, the
       output register and a skid register that keeps ``pair_ready`` out of
       the pick. The stream engine issues a beat only with credit in all the
       units' FIFOs, so no pair is dropped.
   * - ``u_fr``
     - force-return bus
     - Two register stages, no reset and no enable.
   * - ``u_ring``
     - ring node
     - Ring-domain shadow configuration and status copy, with four-phase
       handshakes to the core for "apply configuration" and for a repeating
       status snapshot.

A group is up to ``MATCH_UNITS`` stationary atoms of one home cell. A cell with
more atoms takes several groups, and each group streams the whole half shell.
The five rows of a half shell are runs of consecutive cells, and each row is
therefore one contiguous range of bank offsets. The stream engine plans a home
cell with eleven range-table reads (the home cell's start and end, and the ends
of the rows) while the previous cell streams, and skips empty home cells. Rows,
groups and cells follow each other with no bubble.

The credit loop of the pair FIFOs (bank read, lane, M0 to M4, FIFO write and
credit return) is about nine cycles long, so nine entries of each FIFO are
always spoken for by beats in flight. With 12 entries only three were left for
a burst of passes in one unit, and home-cell rows pass far more often than the
average, so credit held the stream (run 02). We make each FIFO 16 entries deep,
which leaves seven for bursts.

Bank priority
-------------

A bank serves one access a cycle. The stream read comes first, then the
stationary load, then the scatter write. A request that loses retries in the
next cycle, and each scatter cycle lost this way is counted as a bank stall.
The stream and the loads do not wait on the scatter, which rules out a deadlock,
and the scatter waits at most until the stream moves on to another bank.

The count memory's read port serves the count and scatter passes, the scan and
the range fill. These four do not overlap in time, and the port needs no
arbiter.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Memory
     - Macro and wrapper
     - Organisation
   * - count memory
     - ``fakeregfile_128x64`` (1R1W, bit write mask, 8.36 × 33.6 um),
       ``posadas_count_ram``
     - Word {half, cell[7:2]}, field cell[1:0] of 16 bits. One half a frame,
       cleared by the range fill. Both clock pins on ``clk``.
   * - cell-memory banks
     - 8 × ``fakeram_256x64`` (1RW, 16.72 × 42.0 um), ``posadas_bank_ram``
     - Bank offset[2:0], row {half, offset[9:3]}. One half a frame.

A read of a count-memory word on the same edge as a write to it returns an
undefined value, and the design does not rely on one. The in-flight compare
works on the word, not only on the cell, because four cells share a word.
Inside ``posadas_bank_ram`` a read wins over a write in the same cycle, but the
scatter does not assert a write on a bank that the stream engine reads in that
cycle.

The kit ships a model of ``fakeregfile_128x64`` with the wrong ports, and the
project has its own. The kit's bank model ORs write data into the old word.
Sign-off corrects that, and the testbench uses a correct model.

Both macro views are typical only (0.7 V, 25 C). We derate them by 10% for the
SS budgets, which turns the 218 ps access into 240 ps. Figures below that use
these views are estimates until a characterised view replaces them. All macro
pins sit on the left edge on M4. M1 to M4 are blocked over the macros, and M5
and up are free.

Frames, passes and the two-frame overlap
========================================

A frame is a count pass followed by a scatter pass of the same 1 to 1,024
records. Frame f uses half f mod 2 of the banks and of the count memory, and
the first frame after a core reset uses half 0. Two frames are in flight. While
frame f streams from its half of the banks and from the range table, frame f+1
is counted, scanned and scattered into the other halves.

The range fill of frame f+1 waits until the scatter pass's last count-memory
write has landed and the stream engine has stopped reading the range table for
frame f. The stream engine reads the table ahead of its beats, and this comes a
little before the stream of frame f ends. The range fill takes about 70 cycles.
The stream of frame f+1 starts once the range fill is done, the scatter's last
bank write has landed and frame f has ended, which means its ``pair_last`` beat
has been accepted. The count pass of frame f+2 opens only after that start. By
then frame f has left its half of the banks, and the count memory's read port
is free. Waits for a buffer therefore fall between passes and not inside them.

An example from a core reset, with the intervals in order:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Count memory and scatter
     - Range table and stream
   * - 1
     - clear both halves (128 cycles), wait for a configuration
     - idle
   * - 2
     - count pass of frame 0 (half 0), scan, scatter pass
     - idle
   * - 3
     - range fill of frame 0
     - idle
   * - 4
     - count pass, scan and scatter pass of frame 1 (half 1)
     - stream of frame 0
   * - 5
     - waits
     - stream of frame 0 ends, its pairs drain
   * - 6
     - range fill of frame 1
     - idle
   * - 7
     - count pass, scan and scatter pass of frame 2 (half 0)
     - stream of frame 1

A frame that fails the range check, whose passes differ in record count, or
(from release 1.2) whose passes differ in signature, is flagged. It streams nothing and sends a single empty ``pair_last`` beat. A bad
frame therefore takes no longer than a good one. Configuration is applied only
at a drained frame boundary, which keeps both passes of a frame on one
configuration.

Pass signature
--------------

Release 1.2 adds the pass signature of the interface specification to the
count unit. It works on the records that the count unit keeps, so the drop
rules stay in one place, and it sits behind the update register, which
already holds each kept record for one cycle (``update_data`` while
``update_valid`` is high). Three pipeline stages follow it:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Work
   * - S1
     - crc32 of ``update_data``: 32 XOR trees over up to 34 of the 64 data
       bits, with the constant of the initial and final XOR folded in, into
       ``crc_value``, with ``crc_valid`` and the pass kind beside it
   * - S2
     - bits 10:0 of ``crc_value`` added into bits 10:0 of the signature of
       its kind, ``count_signature`` or ``scatter_signature``, with the carry
       out and the rest of ``crc_value`` registered
   * - S3
     - bits 21:11, with the carry from S2
   * - S4
     - bits 31:22, with the carry from S3

A 32-bit add with its enable in one cycle came to about 20 gate levels and
missed the clock by 290 ps once placed, and two halves of 16 bits still left
only 79 ps at SS with the skew between new leaves of the frozen tree, so the
add is split in three segments a cycle apart. Each signature is cleared when the block opens a pass
of its kind, and a pass dropped whole adds nothing to it. ``crc_valid`` and the
stage valid bits run on the free clock with the core reset, and only
``crc_value`` sits behind the update gate.

The last kept record of a pass is accepted at edge t and is complete in its
signature at edge t+5. The check compares the two signatures when the range
fill writes its last word, at least 64 cycles after the scatter pass has
drained, and folds the result into ``fill_bad``, where the range check's own
results already collect. A separate flag records the signature mismatch, and
STATUS[4] takes it on the edge at which FRAMES[31:16] counts the frame. The
passes still take one record a cycle, since nothing waits for the stages, and
the stream starts when it did before.

An XOR tree of up to 34 inputs is six levels of XOR2, about 200 ps at SS, and an 11-bit ripple add about 500 ps. The new registers (about 140 flops) are scan flops like every other. The signatures load under an enable
on the free clock, which costs their 64 flops about 1 uW each against two more
clock gates in a frozen tree.

Clocks, resets, scan and clock gating
=====================================

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.0 ns (func), 10 ns (shift)
     - all units except the ring half of the ring node, and the SRAM clock
       pins
   * - ``ring_clk``
     - 10 ns
     - ring node: flit register, shadow, transfer register, status copy

The two clocks are asynchronous. The mode ``func`` runs ``clk`` at 1.0 ns and
``ring_clk`` at 10 ns with ``scan_en`` low, and the mode ``shift`` runs both at
10 ns with ``scan_en`` high.

Crossings
---------

Only the ring node crosses between the clocks. Each handshake is four-phase,
with request and acknowledge passing through ``posadas_sync`` (two flops). The
data of a handshake is held stable while its request is up.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Crossing
     - Direction
     - Synchronizer
     - Data held
   * - apply request
     - ring to core
     - ``posadas_sync`` on ``clk``
     - transfer register (GRID and THRESHOLD)
   * - apply acknowledge
     - core to ring
     - ``posadas_sync`` on ``ring_clk``
     -
   * - snapshot request
     - ring to core
     - ``posadas_sync`` on ``clk``
     -
   * - snapshot acknowledge
     - core to ring
     - ``posadas_sync`` on ``ring_clk``
     - snapshot register (status counters)
   * - core reset
     - ``rst_n`` to ``clk``
     - ``u_rst_core``
     -
   * - ring reset
     - ``ring_rst_n`` to ``ring_clk``
     - ``u_rst_ring``
     -
   * - ring reset into the core
     - ``ring_rst_n`` to ``clk``
     - ``u_rst_ring_core``
     -

Each crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
one core period (1.0 ns), with ``set_false_path -hold``. The bound holds
because the receiver reads held data no earlier than two of its own edges after
the request reaches the first synchronizer flop. On the core side that is at
least 2 ns after the data was launched, and on the ring side at least 20 ns.
In the 1.2 GHz grade the core period and the bound are 833 ps, and the core
side reads held data at least 1,666 ps after launch.

Resets
------

Both resets are active low and are asserted asynchronously at their ports.
``posadas_reset_sync`` holds three flops on its domain's clock. The raw reset
clears only the first (``meta``), and two plain flops (``settle`` and
``rst_n_sync``) follow it, so the synchronized reset changes only at clock
edges, when it asserts as well as when it releases. Logic behind it uses the
synchronized reset synchronously, because ASAP7 scan flops have no asynchronous
reset. The first flop catches a reset pulse of any length, so even a glitch
gives a full reset of at least one cycle. The clock must run for a reset to
take effect.

Take the core reset as an example. With ``rst_n`` falling between ``clk`` edges
0 and 1, ``settle`` falls at edge 1, the synchronized reset at edge 2, and the
core takes its reset values at edge 3. On release, ``meta`` rises at the first
edge with ``rst_n`` high and the core leaves reset two edges later.
``atom_ready`` and ``pair_valid`` are ANDed with the same synchronized reset
that resets the core, so they fall right after edge 2. A transfer at edge 1 or
2 completes as usual and belongs to the frames that the reset abandons, and no
transfer is taken while the logic behind a port is in reset. Both handshake
outputs change only right after a ``clk`` edge, so a neighbour never sees one
change inside its setup window, and static timing covers every path to them.
The ring reset works the same way on ``ring_clk``, so ``ring_out`` also changes
only at clock edges and a reset never forwards a half-cleared flit. What each
reset alone does at the ports is specified in the interface specification,
section Resets.

The apply handshake follows the two resets in the usual way, with its ring half
on the ring reset and its core half on the core reset. The core half of the
snapshot handshake is the exception. It is reset by the ring reset synchronized
into ``clk``, so that a core reset cannot clear the snapshot register while the
ring copies it.

Scan
----

Every flop is a scan flop except the nine flops of the three reset
synchronizers, which stay outside the chains so that no synchronizer stage
feeds a scan path. Chains do not mix clocks. Of the 30 chains
(``SCAN_CHAINS``), chain 0 is on ``ring_clk`` (about 290 flops) and chains 1 to
29 are on ``clk``, about 585 flops each at ``MATCH_UNITS`` 12 (17,214 scan
flops). Flops are swapped to scan flops after the floorplan and stitched by
location after the first global placement, and no chain ends on a synchronizer's first stage. ``scan_en``
drives the test enable of all clock gates, so that gated registers shift.

Clock gating
------------

``posadas_clock_gate`` wraps the kit's ICG cell, with ``scan_en`` on its test
enable. Gates cover each register file entry, each match pipeline stage, each
pair FIFO entry, each word of the range table, the ring configuration and the
status counters. A gate for every entry of the FIFOs and the range table saves
the enable mux on every bit (about 2,800 cells in each at 8 units) and stops
the clock of every entry that is not written. Each gate's enable
includes its domain's reset, so that gated registers take their reset
value.

The datapath registers that load under an enable are gated as well, because a
scan flop that is clocked while it holds its value still draws about 1 uW at
1.0 GHz.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Unit
     - Registers
     - Enable
   * - ``u_match``
     - stationary atom, its slot and member bit (76 flops a unit)
     - first beat of a group
   * - ``u_stream``
     - next-cell descriptor, built from eleven range table answers
     - any answer; each field keeps its own select on the answer's step
   * - ``u_stream``
     - current-cell descriptor
     - shift to the next cell
   * - ``u_stream``
     - home-cell walk
     - frame start or next home cell
   * - ``u_stream``
     - load walker
     - load start, or a load granted on the load lane (a bank clash with the
       stream read holds the walker)
   * - ``u_count``
     - each scatter queue entry
     - push into that entry
   * - ``u_count``
     - update stage (record, cell, bypass), last written word, walk word
     - record accepted, update valid, walk read data valid
   * - ``u_hash``
     - each of the three stages
     - stage takes a valid record
   * - ``u_atom_in``
     - skid entry
     - head held with the skid empty
   * - ``u_scatter``
     - held record
     - record taken

The enable is latched before the clock edge, and the gate's flops sit behind
its branch of the clock tree, so each enable comes from registers or a few
gates, never from a long path such as the match unit's sum. The force-return
bus has no enable and stays ungated. So do registers that load on almost every
cycle (lane pipelines, bank addresses, pair credits, the stream walker and the
input head register), the grid constants of the stream engine, which follow
the active configuration every cycle, and groups of a few flops. The pair
output's skid and output registers stay ungated too, because their enables come
from the pick and from ``pair_ready``. The new gates take the core reset, and
the snapshot register keeps its gate on the ring reset (design review L2).

Floorplan
=========

The outline is a rectangle of 1.6:1 (width to height), sized for 46% starting
utilization and fixed at RTL freeze. The basis of the utilization is the
synthesized standard-cell area plus the macro area, over the core area::

   core area = (A_cells + A_macros) / 0.46
   width     = sqrt(1.6 × core area),  height = width / 1.6

The macro area is 8 × 16.72 × 42.0 + 8.36 × 33.6 = 5,618 + 281 = 5,899 um².
The first rows below are the first estimate, from about 10,000 flops at
0.29 um² and 31,000 other cells at 0.09 um² for ``MATCH_UNITS`` 8. The last row
is the synthesized netlist at 12 units (runs/04_sizing_at_12_units.rst), which
sets the outline.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 18 30

   * - ``MATCH_UNITS``
     - Cell area (um²)
     - Core area (um²)
     - Core (um)
     - Basis
   * - 8
     - 5,700
     - 25,200
     - 201 × 126
     - first estimate
   * - 11
     - 6,850
     - 27,700
     - 211 × 132
     - first estimate
   * - 12
     - 8,573
     - 31,690
     - 226.6 × 139.9 (die 230.9 × 144.2)
     - synthesized, 51,030 logic cells

RTL freeze
----------

The RTL is frozen at ``MATCH_UNITS`` 12 and ``SCAN_CHAINS`` 30, and the outline
with it. The synthesized netlist holds 51,030 logic cells with 8,693 um² of
standard cells, and the nine macros take 5,899 um², so the core is::

   core area = (8,693 + 5,899) / 0.46 = 31,722 um²,  drawn as 31,690 um²
   core      = 226.584 x 139.860 um (1.620:1, on the row and track grid)
   die       = 230.904 x 144.180 um (1.601:1), 33,292 um² with a 2.16 um margin

which gave 46.05% starting utilization. Later RTL changes need a reason from a
report, a review or a failing test, and the outline stays. The three-flop reset
synchronizers and the frame start bit (run 07) took the standard cells to
8,772 um², so the frozen outline now starts at 46.3%, and the floorplan no
longer sizes the die from the netlist. The clock gates on the datapath
registers (see Clock gating) replaced their hold muxes and took 3,726 logic
cells out, so the outline now starts at 45.1% with 8,400 um² of standard
cells.

Scan adds about 0.07 um² a flop after the floorplan, and buffers come on top
(see Size), and the placed utilization will read higher than 46%. The
floorplan check in CI holds the utilization on the basis above.

Bands
-----

Data flows north to south, and the core is divided into four bands. Their
heights are shares of the core height until RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 14 10 48 28

   * - Band
     - Share
     - Contents
     - Density at 8 units (estimate)
   * - north
     - 28%
     - input skid, hasher, count unit and scatter, count memory at the north
       edge, ring node in the north-east corner next to its pins
     - about 11%, 15% with the count memory
   * - bank row
     - 34%
     - eight banks in four face-to-face pairs, the force-return bus registers
       at both ends, bank addressing in the channels
     - macros and channel logic, about 70%
   * - match
     - 26%
     - register file at the centre, stream engine, range table and read lanes
       just above it, match units west and east with their FIFOs to the south
     - about 73%
   * - south
     - 12%
     - pair pick and output register at the centre above the pair pins
     - low

The north band's height is set by the count memory, which is 33.6 um tall,
and is lightly filled. The match band is the densest, and reaches about 82% at
11 units. At the first floorplan we redraw the match and south band heights
from the synthesized area by unit for the chosen unit count.

Bank row
--------

The banks stand in four pairs, each with its left bank mirrored (``MY``) so
that both pin edges face a 10 um channel between them. A pair is 16.72 + 10 +
16.72 = 43.4 um wide, and four pairs with the gaps between them make a row of
about 185 um, centred. Bank addresses and write data enter the channels from
the north, and read data leave them to the south for the read lanes. The range
fill's 44 bits run from the count memory to the range table through the gap at
the centre of the row, between banks 3 and 4.

Register file region
--------------------

The register file's storage is one fenced, contiguous region (an exclusive
region) at the centre of the match band, under the middle of the bank row.
Half the match units sit to its west and half to its east, which keeps each
read port within about 100 um.
The 768 read bits (at 12 units) run horizontally in the match band. Each read
port reaches its unit's M0 register in one cycle, with no timing exception.
The register file is flop-and-mux logic from RTL, with no latch arrays.

Force-return bus
----------------

The bus enters on the west edge at the height of the bank row and registers in
a column west of bank 0. It then crosses over the banks on M6, driven by a
strong buffer with no repeaters, registers again in a column east of bank 7,
and leaves on the east edge. About 200 um of M6 costs about 40 ps. M7 runs
vertically and M6 is the only horizontal layer above the macros. The bus takes
256 of the 656 M6 tracks over the 42 um of the bank row, and other signal nets
are kept off those tracks. This keeps the bus off the horizontal tracks that
the register file's read bits use in the match band.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Edge
     - Ports
     - Place
   * - north
     - atom input (68 pins), ``clk``, ``rst_n``, ``scan_en``, ``scan_in``
     - atom input in the west half, clock and reset at the centre
   * - north
     - ring (``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``)
     - east part, next to the ring node
   * - south
     - pair output (49 pins), ``scan_out``
     - centre
   * - west
     - ``fr_in[255:0]``
     - at the height of the bank row, on M6
   * - east
     - ``fr_out[255:0]``
     - at the height of the bank row, on M6, same order and pitch as the west

Power grid and IR drop
======================

The static drop is held to 3% of the supply on each rail (21 mV at 0.7 V), with
3 mW for each bank and 4 mW for the count memory. Both powers are estimates.
Drops of the block and of the chip's grid add, so the block keeps to 1% of each
rail (7 mV) measured from its own M9 pins and leaves 2% for the chip. The
integration notes give the split.

Currents
--------

Sign-off adds the assumed powers to what the memories' Liberty views give on
the workload, so a bank draws about 5.8 mW (8.3 mA a rail) on its 16.7 x 42 um
and the count memory 9.5 mW (13.6 mA) on its 8.4 x 33.6 um. The count memory
is the densest load in the block, about 48 uA/um², against 1.2 uA/um² on
average over the logic. The logic draws about 22 mW (31 mA). The densest logic
is where every flop toggles on every cycle: the force-return bus columns along
the west and east edges, with the port buffers of ``fr_in`` and ``fr_out``,
and the clock buffers in the channels of the bank row.

Where release 1.0 lost its drop
-------------------------------

The grid of release 1.0 had M9 and M8 at 21.6 um, M7 stitches at 21.6 um and
M5 and M6 at 5.4 um over the whole core. Its drop was 15.9 mV (VDD) and
16.4 mV (VSS). ``scripts/ir_budget.py`` splits the drop along the current's
path from the M9 pins, from sign-off's current and voltage tables:

.. list-table:: Drop along the path on release 1.0, VDD, mV
   :header-rows: 1

   * - Part
     - Count memory
     - Bank
     - Standard cell
   * - M8
     - 1.8
     - 1.6
     - 1.2
   * - M7 stitches
     - 0
     - 0
     - 3.2
   * - M6 straps and their vias
     - 10.1
     - 6.6
     - 1.5
   * - M5 straps, their vias and the M2 to M5 stacks
     - 5.9
     - 1.2
     - 1.0
   * - M1 and M2 rails
     -
     -
     - 2.7
   * - memory M4 pins and their vias
     - 1.1
     - 0.7
     -
   * - total
     - 18.8
     - 10.1
     - 9.7

The memory columns follow the path to the memory's worst M4 node. The voltage
table gives one figure for each memory, which is lower (15.9 mV at the count
memory), so the column sums read above it.

Two runs of wire took most of it. The memories' current ran along M6 for up
to 10.8 um from the nearest M7 stitch, and the logic's current ran along the
M7 stitches for up to 10.8 um between M8 straps. On VSS the worst cell was a
``fr_out`` port buffer at the east edge, 4.4 um of rail from the last M5 strap,
where rails, stacks and M5 took 7.8 mV of its 10 mV.

Grid
----

The new grid shortens each of these runs and leaves the signal layers nearly
as they were. Pitches below are those of one net, and VDD and VSS alternate.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Where and why
   * - M9
     - 1.6
     - 10.8
     - supply pins, 21 a net over the whole height; the pair nearest the
       count memory is centred on it
   * - M8
     - 1.6
     - 5.4
     - power only; no M7 stitch runs more than 2.7 um to an M8 strap
   * - M7 (logic)
     - 0.288
     - 10.8
     - stitches from M8 to the M6 straps
   * - M7 (memories)
     - 0.288
     - 4.32 (banks), 2.16 (count memory)
     - stitches over the memory's own M5 straps, so the current drops
       straight from M8 to M5 without running along M6
   * - M6
     - 0.288
     - 5.4
     - over the logic and the bank row, where the bus keeps its 256 tracks
   * - M5 (logic)
     - 0.12
     - 5.4
     - a second pair half a pitch away in the bus columns, so between straps
       no rail there runs more than 1.35 um to one; the last pair lies 2.0 um
       inside the east core edge and the first 0.3 um inside the west
   * - M5 (memories)
     - 0.216
     - 2.16
     - across the memory's M4 pins
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows

Each crossing gets the largest via array that fits its overlap. An M8 to M9
crossing takes 196 cuts, an M7 to M8 crossing 84, an M6 to M7 crossing four
wide cuts, an M5 to M6 crossing four wide cuts on a memory and two on the
logic, and a memory's M4 pin two wide cuts at each M5 strap. At the worst
crossing over the count memory an M5 to M6 array carries about 0.5 mA. The
vias between M6 and M7 and between M8 and M9 keep the cut spacing that the DRC
deck needs.

A strap takes its width and 0.072 um of spacing on each side, which the kit
asks beside any wire wider than 0.025 um. Over the logic the straps then take
12% of the M5 tracks, 16% of M6 and 8% of M7 (release 1.0: 10%, 16% and 7%).
Over the bank row they take 27%, 16% and 16% (21%, 16% and 7%), which leaves
about 550 of the 656 M6 tracks for the bus's 256. Over the register file's
region they take 10%, 17% and 8%, as before except M7
(``scripts/grid_tracks.py``).
An M5 pitch of 2.7 um over all the logic took the drop below 3.3 mV, but its
via stacks cost M4 capacity and global routing overflowed beside the register
file (run 15). An M6 grid of the count memory's own took the tracks at its pin
edge, where global routing overflowed too, so the count memory takes its
current from the core's M6 straps.

.. list-table:: Drop at the worst pins, release 1.0 and release 1.1 (run 17), mV
   :header-rows: 1

   * - Rail
     - Release 1.0
     - Release 1.1
     - Worst pin in release 1.1
   * - ``VDD``
     - 15.90
     - 3.94
     - count memory
   * - ``VSS``
     - 16.39
     - 3.14
     - ``fr_out`` port buffer at the east edge

Sign-off takes every M9 strap as an ideal source along its whole length. The
chip must therefore feed each strap along its length, and the drop along an
M9 strap inside the outline belongs to the chip's share. The integration notes
give the strap positions and the feed that keeps that drop small.

Timing budgets at SS
====================

The core clock has 1,000 ps, less 30 ps of setup uncertainty. The fixed parts
use the derated macro views (240 ps access, 50 ps setup, estimates) and the
kit's SS scan flop at medium slew (about 60 ps clock to output, 25 ps setup).
Port budgets count from the mean clock arrival at the port registers. The
last column leaves room for the 5% late derate on the logic.

.. list-table::
   :header-rows: 1
   :widths: 36 28 12 24

   * - Path
     - Fixed (ps)
     - Left (ps)
     - Logic and wire before derate (ps)
   * - count update: memory read data, field select, bypass, +1, write data
       and mask
     - 30 + 240 + 50
     - 680
     - 648
   * - bank read: read data, lane select across up to 95 um, lane register
     - 30 + 240 + 25
     - 705
     - 671
   * - bank address: arbiter register, address mux, bank pins
     - 30 + 60 + 50
     - 860
     - 819
   * - register file read: entry, 16:1, up to 100 um, M0 register
     - 30 + 60 + 25
     - 885
     - 843
   * - ``atom_data`` and ``atom_valid`` to the skid register
     - 450 outside + 30 + 25
     - 495
     - 471
   * - ``atom_ready`` flop to port
     - 60 + 30 + 450 outside
     - 460
     - 438
   * - ``pair_ready`` to the output register
     - 500 outside + 30 + 25
     - 445
     - 424
   * - output register to ``pair_valid``, ``pair_data``, ``pair_mask``,
       ``pair_last``
     - 60 + 30 + 500 outside
     - 410
     - 390
   * - ``fr_in`` to the first stage
     - 400 outside + 30 + 25
     - 545
     - 519
   * - second stage to ``fr_out``
     - 60 + 30 + 400 outside
     - 510
     - 486
   * - first stage to second stage, about 190 um on M6
     - 30 + 60 + 25
     - 885
     - 843
   * - ``ring_in`` to the flit register (10 ns, 300 ps uncertainty)
     - 4,000 outside + 300 + 25
     - 5,675
     - 5,405
   * - flit register to ``ring_out``
     - 60 + 300 + 4,000 outside
     - 5,640
     - 5,371
   * - crossings (bound, not a clocked path)
     -
     - 1,000
     -

The count update is the tightest internal path. It is fixed at one cycle by
the architecture, and any useful skew on the memory paths is set by script and
recorded in the run records. Hold is met at FF with 10 ps of uncertainty. The
macro inputs need 50 ps of hold each, which costs about three to five buffers
an input on the 736 macro inputs.

Size
====

The 50,000 cells of the target are logic cells of the synthesized netlist, as
sign-off counts them (buffers and ties aside). Buffers are budgeted on a line
of their own.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Unit (first estimate at ``MATCH_UNITS`` 8)
     - Logic cells
     - Flops
     - Area (um²)
   * - register file, 1,024 flops and 8 × 64 16:1 read muxes
     - 6,500
     - 1,024
     - 790
   * - match units, about 1,800 each
     - 14,400
     - 2,000
     - 1,700
   * - pair FIFOs (12 × 22 bits each) and pick
     - 4,800
     - 2,112
     - 850
   * - range table, 2,816 flops and lookup
     - 6,000
     - 2,816
     - 1,100
   * - hasher
     - 2,500
     - 250
     - 280
   * - count, scatter, stream engine, lanes
     - 5,000
     - 950
     - 640
   * - force-return bus
     - 512
     - 512
     - 150
   * - ring node, status and crossings
     - 1,500
     - 300
     - 200
   * - total
     - 41,200
     - 9,964
     - 5,700

Each further match unit adds about 3,100 logic cells (the unit, a register
file read port and a FIFO). Buffers come on top: about 2,200 to 3,700 for
macro-input hold at FF, 1,800 for scan-shift hold, 800 at the ports and 350 in
the clock tree.

Choosing MATCH_UNITS
--------------------

The first synthesis runs at ``MATCH_UNITS`` 8 and records logic cells by unit.
From it we take L(8) and the cost of one further unit, ΔL, and predict
L(N) = L(8) + (N − 8)·ΔL. ``MATCH_UNITS`` is the N from 6 to 12 whose L(N)
lies nearest 50,000 (the smaller N on a tie), confirmed by a synthesis at that
N. With the estimates above this gives 11 (50,500 cells, against 47,400 at
10). The outline then follows from the synthesized area at that N.

The first synthesis gave 49,199 logic cells at 8 units and 52,264 at 9, so 8
was set. Clock-gating the entries of the range table and the pair FIFOs then
took the count at 8 to 41,057, and a unit now costs about 2,200 cells, so the
rule was applied again: 48,382 at 11 and 51,038 at 12. ``MATCH_UNITS`` is 12.

The clock gates on the datapath registers of release 1.1 (see Clock gating)
took out 3,726 cells, mostly hold muxes, so the block now synthesizes to
48,061 logic cells, 3.9% under the target. ``MATCH_UNITS`` is already at its
top of 12, and no logic is added to reach a size, so the count stays there.

Throughput
==========

The workload run of the testbench streams back-to-back frames with the pair
link always ready and ``atom_valid`` held high. It prints the figures below,
which sign-off reads as ``bench_records_per_kcycle`` and
``bench_pair_tests_per_kcycle``.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Definition
     - Goal
   * - ``records_per_kcycle``
     - 1,000 × records accepted / (cycles from the first to the last accepted
       record of each pass, both counted, less the bank-stall cycles counted
       in status), summed over the passes. A pass of N records with no stall
       spans N cycles
     - at least 999
   * - ``pair_tests_per_kcycle``
     - 1,000 × pair tests of the frames after the first / cycles between the
       ``pair_last`` beats of the first and the last frame, with every cell of
       the grid, import cells included, at ``MATCH_UNITS`` atoms on a
       5 × 5 × 5 grid (4 × 4 × 5 above 8 units)
     - at least 950 × ``MATCH_UNITS`` (11,400 at 12)
   * - ``count_records_per_kcycle``, ``scatter_records_per_kcycle``
     - ``records_per_kcycle`` taken over the count passes and over the scatter
       passes apart
     - none
   * - ``pair_tests_threshold0_per_kcycle``
     - ``pair_tests_per_kcycle`` at threshold 0, where almost no pair passes and
       only the credit loop can hold the stream
     - none
   * - ``pair_tests_poisson_per_kcycle``
     - the same on frames whose cells are filled at a Poisson mean of half
       a group
     - none
   * - ``scatter_stall_permille``
     - 1,000 × bank-stall cycles / scatter-pass cycles
     - none
   * - ``credit_stall_cycles``
     - stream cycles held for pair credit
     - none

Pair tests are what the reference model counts, stationary atoms times
streamed atoms summed over the groups. The pair-test goal measures the array's
capacity, because on that workload every cell holds ``MATCH_UNITS`` atoms and
all groups are full. Part-filled groups lower the Poisson
figure, as the interface specification describes.

Verification
============

The reference model gives the exact pair set and slots of each frame, and the
testbench uses it as its scoreboard. The testbench is written from the
interface specification, and reads ``MATCH_UNITS`` from the ID register. A run
may hold several tests, each from power-up, because sign-off takes at most 12
runs. In every run a monitor fails any change of an output port away from a
rising edge of its own clock (``ring_out`` and ``scan_out[0]`` on ``ring_clk``,
the rest on ``clk``). The runs:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Covers
   * - workload
     - back-to-back frames with full home cells, the throughput figures and the
       power activity
   * - random
     - three or more back-to-back frames of different distributions, dense and
       empty cells, cells of more than one group
   * - bypass, neighbours
     - one cell and one count-memory word on back-to-back records, bank
       conflicts, then neighbouring cells of one word in every order with
       ``atom_valid`` held high and no gap in either pass
   * - backpressure
     - ``pair_ready`` low at random, threshold 0 and a wide threshold
   * - config, pending
     - configuration between frames and during a long frame, a second ring
       write before the drain, refused sets, then a set requested with four
       frames queued back to back, which must hold off the third frame's
       count pass and reach it within 8 cycles of the drain
   * - sizes, signature
     - frames of 1, 1,024 and 1,025 records, passes of the wrong kind,
       mismatched passes (record counts, one and two atoms moved across a cell
       boundary), then from release 1.2 equal-count passes with other records
       (a coordinate bit, the index, atoms moved or swapped across cells, a
       record copied over another), scatter passes that must pass (shuffled,
       over 1,024 records, a wrong-kind pass between), cancelling changes,
       STATUS[4] through bad frames of each cause and after a core reset, and
       ID
   * - core_reset
     - core reset in each pass and in the stream, ``rst_n`` asserted and
       released 10 ps before an edge with ``atom_valid`` and ``pair_ready``
       high, transfers at the two edges before the reset takes effect (with
       ``atom_ready`` and ``pair_valid`` held through them and low right after
       edge 2), an access in the first cycle after reset
   * - ring_reset
     - ring reset in mid-traffic and inside each handshake window, flits at
       the two edges before it takes effect, a reset with status reads in
       flight and reads of FRAMES and STATUS from the first edge after
       release
   * - frame_start, ring
     - frame 0 sent whole after power-up with frame start set, a reset
       between frames and one inside a scatter pass, frame start clear and
       set only in a later set, then register access, unused addresses, hop
       forwarding and the force-return bus

Sign-off runs these on the RTL, and on the synthesized and final netlists from
three random starts and from all ones. Random starts also fill the memories, so
the clearing of the count memory after reset is tested there. Coverage (90% of
lines and branches) is held from RTL freeze, and mutants from the first
landing whose testbench passes. The last netlist of the CI flow is proved equal
to the RTL with ``scan_en`` held low, and sign-off checks the crossings.

The project's own scripts cover what sign-off does not measure:

* a scan shift simulation that flushes each chain end to end,
* a four-state reset simulation in which no control output is unknown after
  either reset,
* a floorplan check of the placed design and the flow's settings: utilization,
  keep-outs, pin sides, macro orientation, the register file region, chains
  and routing layers,
* the SLVT share (at most 35% of cells), the outline ratio, and clock skew and
  insertion delay.

The block is one flat level and has no hierarchy for a flat timing check.

Release 1.2 functional ECO
==========================

Release 1.2 adds the pass signature to the routed layout of release 1.1 as a
functional ECO. The released layout is kept and only the logic that changes is
patched in, so the placement, the pins, the clock tree and the wiring outside
the patch stay as they were.

Sources
-------

The frozen RTL, testbench and flow scripts of release 1.1 stay in ``rtl/``,
``tb/`` and ``flow/`` unchanged, so that make rebuilds release 1.1's database
from them. The change to the RTL, the testbench and the reference model is a
patch in ``eco/``, which make applies to a copy under ``build/eco/src``. The
ECO has its own sign-off configuration (``signoff/posadas_clb_eco.toml``) with
the same limits, a ``[frozen]`` table against the start database, and the
ECO's own goals.

Stages
------

Each stage is a make target that saves its database, and each is redone only
when its inputs change.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - start
     - release 1.1's final database, built by the release 1.1 flow. Make
       compares the final DEF's SHA-256 with release 1.1's
       (9424c8396e08dbc2...) and stops on any difference. The patch stage
       takes the fill out, so that new cells find free sites, and the final
       stage puts it back.
   * - synthesis
     - the patched RTL through the same synthesis script and settings, into
       the new netlist. This netlist is also ``files.synth`` of the ECO's
       sign-off, so equiv proves the layout against it.
   * - patch
     - copies the fan-in cones of the new and the changed registers from the
       new netlist into the database, sweeps the gates left without a load,
       places the new cells in free sites next to their logic with every
       start cell locked, joins the new flops to the clock tree and the scan
       chains, and places the spare cells
   * - route
     - incremental global routing, then detailed routing of the new and
       changed nets
   * - repair
     - setup and hold repair on extracted parasitics. The patch marks every
       start cell dont-touch, the repair holds them locked and moves no cell,
       and hold is repaired only at ends that miss the margin, so that the
       start layout's own near-critical ends keep their buffers
   * - final
     - fill, GDS and the hand-off views, as in the full flow

Finding the changed logic
-------------------------

Registers keep their names through synthesis and layout, so a register of the
new netlist is new when the start database has no flop of its name. Which of
the others changed is decided by function, not by structure: the equivalence
checker compares release 1.1's synthesized netlist with the new one, with
registers paired by name, and lists the registers whose next state differs. A
structural comparison does not serve, because synthesis rebuilds logic far
from the change (a one-constant change to the ID moved the structure of 5,750
endpoints, and only two of them differ), and comparing with the layout would
see every hold buffer. An undecided point stops the patch. equiv then proves
the whole result. The cones are expected in
the count unit (the signature, the check and the status event), in the status
snapshot and its copy in the ring node (STATUS[4]), and in the ring's read
data (ID and STATUS).

A cone is copied gate by gate with new instance and net names (prefix
``eco_``). Its leaves connect to the nets that the start database's
registers, ports and macros already drive (behind a port's input buffer),
and its output to the register's data pin.
Gates of the start database whose outputs drive nothing after that are
removed, repeatedly, which takes out the old cones of changed registers. Each
removed cell is listed under ``except`` of the ``[frozen]`` table with its
reason.

Placement, clock and scan
-------------------------

A new cell is placed at the centre of the cells it connects to, then
legalized with every start cell locked, so that only new cells move. The
count unit lies in the north band beside the count memory, which starts at
about 45% utilization, so the cones find free sites within a few microns.

The clock tree keeps its cells and places. New flops are grouped by the clock
or clock gate that the new netlist gives them, and each group of up to 8
flops gets a new leaf buffer of its own, of the size of the nearest start
leaf and driven from the net that feeds it. One or two new flops of a gate
that drives its flops with no leaf buffer join the gate's own net. Hanging the flops on a start leaf
instead would load it past the 60 ps clock slew that sign-off allows and
move its flops' clock by tens of picoseconds, which the ECO's hold repair could
not undo. Each added flop and leaf buffer is listed under ``except``.

New flops are scan flops (``SDFH``). Each joins the head of the nearest chain
of its own clock, and no chain takes more than 16, so the chains keep their
ends (none may end on the first stage of a crossing) and grow by a few
percent. The chain list that the scan shift simulation reads is written
again.

Spare cells
-----------

The ECO also places spare cells for later metal-only changes, about 1% of the
logic cells (about 500). Each cluster holds NAND2, NOR2, INV, XOR2, an AO22
(a 2:1 mux with an inverter of the cluster), two buffers and one flop. Inputs
are tied low through a tie cell of the cluster, and outputs are left open.
The spare flops are non-scan ``DFFHQN`` flops with data and clock tied low,
so they join no chain and no clock tree, and scan and the chain lengths are
unchanged. The scan check of the project's own counts a spare flop apart
only while its clock is still tied off, so a later change that uses one must
put it in a chain. Clusters are spread over the logic on a grid, with one
each at the match array's east and west halves, the count unit and the
stream engine. The integration notes list
their names and places. A later from-RTL base places the same clusters after
global placement, before the tree, so that the tree and the detailed placer
work around them.

Pins
----

The pins of release 1.1 are kept. The from-RTL flow that CI runs through
placement on the new RTL places every pin from a committed list at release
1.1's positions, and the floorplan check fails on any pin that leaves its
place.

Expected cost
-------------

The CRC and the adder come to about 1,000 to 1,450 cells and about 100 flops,
about 2 to 3% of the logic, with perhaps 100 to 200 hold buffers. The check,
STATUS[4] and the ID change a few dozen gates, and copying whole cones adds
some more. Logic power should rise by about 0.35 to 0.55 mW on the workload,
where records are kept on about half the cycles: the CRC trees and their
glitches, the extra load on the 64 record nets, and the new flops' clock
pins. That is close to the 0.5 mW allowed, and the run records give the
measured figure. The new stages are set to leave the ECO's setup margin to the unchanged
paths, about 107 ps, against the 85 ps that the ECO must keep. Hold on the new flops is repaired in the repair
stage, against the 8 ps that the ECO must keep.

Speed grade at 1.2 GHz
======================

Release 1.3 is a faster part for the same place on the die. It keeps release
1.2's function, outline (230.904 x 144.180 um) and pins (``flow/pins.txt``),
and is signed off with ``clk`` at 833 ps at SS (0.63 V, 100 C) with 5% OCV.
The sources, testbench, reference model and ID (0xC1B0020C) are release
1.2's, so software cannot tell the two parts apart. The grade is a new
layout from RTL (``make FROM=grade``) with the same floorplan, grid and
scripts, and its sign-off configuration, ``signoff/posadas_clb_1200.toml``,
holds its pins, pin order and outline to release 1.2's final layout.
Everything not listed below is as for release 1.2, including the ring clock
and scan shift at 10 ns, the uncertainties, the port budgets in picoseconds,
the layers, the 35% SLVT share and the throughput and area goals.

==============================================  ======================  =====================
Item                                            Release 1.2             Speed grade
==============================================  ======================  =====================
``clk`` at SS                                   1,000 ps                833 ps
crossing and reset bounds (``core_period``)     1,000 ps                833 ps
memory power, bank and count memory (estimate)  3 mW, 4 mW              3.6 mW, 4.8 mW
logic power on the workload at TT               21.90 mW (run 22)       at most 28.9 mW
register skew at SS (``register_skew_limit``)   60 ps                   50 ps
clock tree skew target (``clock_max_skew``)     30 ps                   25 ps
setup repair margin (``setup_margin``)          90 ps                   21 ps
hold repair, routed layout from RTL             every end near 10 ps    ends under 10 ps only
spare cells                                     ECO, ``DFFHQNx1``       placement, ``SDFHx1``
==============================================  ======================  =====================

The grade's own constraint files, ``constraints/posadas_clb_1200_func.sdc``
and ``_shift.sdc``, set ``core_period`` to 833 before they read the common
file, which takes the crossing and reset bounds from it. Release 1.2's files
set it to 1000. The grade's layout settings are in ``flow/grade_1200.tcl``,
read over ``flow/settings.tcl``, whose defaults leave release 1.2's build as
it was. After these edits release 1.1's layout and release 1.2's ECO layout
were rebuilt byte for byte (final DEF sha256 9424c839... and 9a40dbc0...), and
the release sign-off rebuilds both from a clean checkout. At 833 ps the
crossing bound still holds, since the pending register loads two ``clk``
edges, 1,666 ps, after the first synchronizer flop captures the request. The
drop of release 1.2 (0.56%, run 22) grows with the currents by at most 1.32
times, to under about 0.75%.

Groups to close
---------------

A path keeps its delay and loses 167 ps of period, so our first estimate of
a group at 833 ps was its 1.0 GHz slack less 167 ps. Groups are judged with
propagated clocks after clock tree synthesis, because at 1.0 GHz the tree
took 31.3 ps from the count scan and 43.2 ps from the pair FIFO count
(run 13). The baseline (run 25) laid the patched sources out at 833 ps with
release 1.2's layout settings. Worst setup of each group at SS, in ps:

==============================================  ==============  ==========  ==========  ===========
Group                                           At 1.0 GHz      Estimate    Baseline,   Baseline,
                                                                            tree        routed
==============================================  ==============  ==========  ==========  ===========
match units, M0 registers to ``distance_1``     +106.9 to +130  -60 to -37  +90.0       +143.0
count scan, to ``scan_sum``                     +97.2           -70         +27.5       +107.6
count scan, to the count memory's write data    +94.9           -72         +18.4       +126.7
count update, read data to the same write data  not on record   none        +52.2       +106.6
pair FIFO credit and count                      +109.9          -57         +96.6       +172.6
hash scale, from the configuration              +111.8          -55         +79.6       +104.2
signature CRC and add segments                  +92.6           -74                     +170.7
``atom_ready``                                  +159.2          -7.8        +158.7      +208.9
atom inputs                                     +159.2          -7.8        +54.4       +86.8
``pair_valid`` and the pair outputs             +173.0          +6.0        +129.0      +147.2
``pair_ready``                                  +173.0          +6.0        +9.4        +64.5
functional-mode ``scan_out``                    +173.3          +6.3        +127.8      +150.8
``fr_in`` to the first stage                    +326.0          +159.0                  +144.1
second stage to ``fr_out``                      +298.5          +131.5                  +191.6
==============================================  ==============  ==========  ==========  ===========

The baseline columns are after the tree and on the routed layout with
sign-off's extraction. The 1.0 GHz figures are sign-off's for the match units
(runs 18 and 22), the flow's for the count scan, the pair FIFO and the hash
scale (run 13), and the flow's on ``scatter_signature[21]`` of run 21's final
layout for the signature, which sign-off reads at +106.9 ps or more (run 22).
The port figures are run 21's timing models' (integration notes, Changes in
release 1.2), which give only each port group's worst, so every port of a
group got its group's estimate. After the tree the count scan read +27.5 ps
from ``scan_sum`` and +97.0 ps from ``walk_word``. Blank cells were not
reported, and the ring groups do not move.

Every group met 833 ps already at the tree, against first estimates of -37
to -72 ps, because synthesis and repair at 833 ps built faster logic than
the 1.0 GHz layout had (the match units grew from 17,602 to 19,000 cells,
and the block to 50,204 logic cells from release 1.2's 48,872, with 17,363
flops).

The count update runs from the count memory's read data through the bypass
mux, the field select and the +1 to the write-data mux and the same memory's
write data, in one cycle by the specification. By the method of Timing
budgets at SS it has 833 - 30 - 240 - 50 = 513 ps. The 86 ps hold buffer at
the memory pin leaves 427 ps of that, or 407 ps for logic and wire before
the 5% derate. The routed baseline gives it +102.8 ps in the flow and
+106.6 ps with sign-off's extraction, so no lever is needed. Had it been
short, three were open: SLVT on the path, hold delay on the short branches
so that the buffer in front of the pin can go, and, as an RTL change under
the rule below, a parallel increment with the bypass mux after the +1.

The hash scale stays single-cycle with no exception. None of the six worst
paths to the scale registers starts at a record's coordinate. All start at
the configuration registers (``u_ring.cfg_n_*``), the worst from
``u_ring.cfg_n_x[4]`` to ``u_hash.scale_x[2]``. A multicycle path, if ever
needed, goes only ``-from`` those registers ``-to`` the scale registers, with
its ``-hold`` setting and a proof or assertion that the configuration holds
still (design review, Review of the 1.2 GHz speed grade, G5).

Each attempt is a full rebuild from synthesis, stage by stage:

1. Constraints, the grade's own files.
2. Synthesis at 833 ps.
3. Placement, with the spares and ``flow/reset_branch.tcl``, which gives
   ``atom_ready`` and ``pair_valid`` their own branch of the synchronized
   core reset to the AND gate beside each pin group. Repair had built such a
   branch (a buffer and an inverter) on the baseline, and the script makes
   it explicit. Both outputs still fall after edge 2 of a reset.
4. Clock tree, aimed at 25 ps of skew, with no useful skew. Should it be
   needed, it goes only to a memory where its gain at SS net of the hold
   repair at FF is positive, never to the count memory (same review, G1).
5. Vt and sizing, by the repair on propagated clocks with the margin derived
   below. Cells on failing paths go to SLVT, within 35% of the cells. An
   SLVT cell is 15 to 21% faster at SS than its LVT twin, so a full swap of
   a path gains at most about 160 ps. Its leakage is read at TT.
6. Hold repair of the routed design, after the Vt swaps.

An RTL change for timing is made only for a group that the path reports show
cannot close by these steps, most likely a split of the count scan's prefix
add or the count update's parallel increment. It keeps the function, goes
through one review, and comes as a patch that make applies only for the
grade, outside ``eco/``. A group that three different attempts, each founded
on the path reports, leave short of 833 ps is listed as a miss with its best
figure.

Margins
-------

The flow repairs setup on every path under ``setup_margin``. At 1.0 GHz that
was 90 ps, an 85 ps setup bar with some room, not a correlation. Before the
baseline we estimated that 90 ps at 833 ps would ask the listed groups for
145 to 162 ps, about all that a full SLVT swap gives. Built with 90 ps, the
baseline's groups kept +64 ps or more on the routed layout. The grade's
margin is c, from the 1.0 GHz layouts, plus an allowance a measured on the
baseline.

==============================================  =====================  ===============
Layout, worst setup at SS                       Flow, sign-off (ps)    Difference (ps)
==============================================  =====================  ===============
release 1.0, runs 12 and 13                     +82.2, +94.9           12.7
release 1.1, runs 17 and 18                     +98.5, +106.9          8.4
release 1.2, three-segment add (run 21)         +90.1, +99.1           9.0
release 1.2 final, runs 21 and 22               +92.6, +106.9          14.3
==============================================  =====================  ===============

The three-segment add is the fourth attempt of run 21. The flow read lower
every time, but worst against worst, so we take the largest difference as c =
15 ps and credit none of it. That is the other sign from a, which counts how
far sign-off reads below the flow, but we keep c as a guard because the sign
did not hold at 833 ps (below). The allowance a is the largest amount by which
sign-off reads a path below the flow on the routed baseline, over every group
and the worst path. The baseline is built with release 1.2's settings, so a
does not depend on the margin that it sets.

==============================================  =====================  ===============
Baseline stage (run 25)                         Setup at SS (ps)       Hold at FF (ps)
==============================================  =====================  ===============
placement, ideal clocks                         +101.6
clock tree, propagated clocks                   +11.9
global route                                    +71.6
routed, the flow's extraction                   +75.26                 +7.35
routed, sign-off on the same DEF                +73.31                 +7.49
==============================================  =====================  ===============

Sign-off passed 42 of 42 slack items on that DEF, and read its worst path
1.95 ps under the flow's, the opposite of every 1.0 GHz layout. With the same
timer, sign-off's extraction read below the flow's only at functional-mode
``scan_out`` (+150.8 against +156.1 ps) and ``pair_valid`` (+147.2 against
+147.6 ps). So a = 5.3 ps, and ``setup_margin`` is 15 + 5.3 ps, rounded up
to 21 ps, small against the +64 ps or more that every group kept. Should
sign-off read a group of an attempt's layout below the flow by more than a,
a is measured again on that layout, once.

Hold keeps the flow's 10 ps margin. At 1.0 GHz sign-off read hold about 1 ps
below the flow (runs 12 and 13, 17 and 18, 21 and 22). An SLVT launch flop
is about 5 ps faster at FF, so a scan link that met the margin behind an LVT
flop (run 13's worst at +8.7 to +10.0 ps) would fall to about +4 ps. That
passes sign-off's 0 ps bar but misses the flow's margin, so the Vt swaps
come before the last hold repair, which buffers those links. On the
baseline that repair buffered every end near the margin (1,870 and 1,807
hold buffers in the two modes) and took the flow's setup from +75.3 to
+37.5 ps. The grade repairs only ends that miss the margin
(``eco_hold_missed_only``), as release 1.2's ECO does, and each record
counts the hold buffers by kind.

The register skew limit is a layout setting, ``register_skew_limit``, which
check-targets reads on the final layout. At 1.0 GHz it is 60 ps, the tree's
own 30 ps plus 30 ps for routing and repair, 6% of the period. The grade keeps
the share, 60 x 833 / 1,000 = 50 ps. Its tree aims at 25 ps, because routing
may add about 22 ps to the tree's own skew (run 17 read 26.6 ps at the tree,
with up to 22.4 ps more from routing). Release 1.1's final layout read 34.7 ps
(run 17), and release 1.2 read 55.5 ps with the ECO's added leaves (run 21).

Logic power was 21.90 mW on the workload at 1.0 GHz (run 22). The same
energy a cycle at 1.2 times the rate, with 10% more a cycle for the SLVT
leakage, the repair buffers and the faster tree, gives 21.90 x 1.2 x 1.1 =
28.9 mW. The memory estimates keep their energy a cycle, 3 x 1.2 = 3.6 mW
and 4 x 1.2 = 4.8 mW.

Spare cells, checks and views
-----------------------------

The grade places its spare clusters (about 1% of the logic cells) with the
global placement (``spares_at_placement``), so that the tree and the
detailed placer work around them. Each cluster's flop is an ``SDFHx1`` scan
flop with its data tied low and its clock on ``clk``, which the tree drives
and the stitching puts into a ``clk`` chain, so a later change that uses it
keeps scan coverage. A spare near the south edge may end a chain.

Besides the whole sign-off (DRC on its draw and on seeds 1 to 12, LVS,
equiv and rtl), the project's checks run on the grade's layout as on release
1.2's, and the delay of the ``scan_en`` tree is measured. Synthesis at
833 ps gave 14,465.8 um² against release 1.2's 14,314.4 um², which raises
the starting utilization by about half a point inside check-targets' band of
44 to 48%. The port figures count from the mean clock arrival at the port
registers, and how far one of them may sit from that mean is sign-off's own
check, in the window that the specification and the configuration set.

CI places the design with release 1.2's constraints only, so it also runs
the grade's early sign-off. Make builds the grade's views under
``build/posadas_clb_1200/views``. Sign-off compares the grade's LEF with
release 1.2's ``views/posadas_clb.lef``, since outline, pins and grid are
the same, and lists any difference with its cause. ``views/1200`` holds only
the grade's two timing models, which sign-off compares with each build.

Metal-only ECO (release 1.4)
============================

The node's power controller stops ``clk`` of a binner that has no frame in
flight, and it reads that from the ring as STATUS[5], idle. The ID revision
becomes 0x03, so ID reads 0xC1B0030C. Both released parts take the change on
their taped-out base layers: release 1.2 (1.0 GHz) and release 1.3 (the
1.2 GHz grade). Each ECO wires spare cells already placed in its layout, with
no cell added, removed, moved or resized and the fill left in place.

Idle
----

Idle means that stopping ``clk`` at the snapshot's edge loses no work. No
record is accepted whose frame's ``pair_last`` beat is still outstanding,
nothing waits to scatter, stream or leave on the pair link, no set is pending,
and the count memory is not clearing. ``drained`` is not this signal, because
it is low whenever a count pass is open, and a configured block between frames
waits in an open count pass for the next frame's first record. The RTL forms
it from registers that the start netlists hold under their own names:

* the count unit's ``phase`` is IDLE, or it is PASS of a count pass
  (``expect_scatter`` low) while the input holds the pass open with no record
  taken since it opened (``pass_active`` high, ``pass_started`` low),
* the stream engine's ``frame_active`` is low. It rises when the stream
  starts and falls the cycle after the frame's ``pair_last`` beat is taken, so
  it covers the match units, the pair FIFOs and the output register,
* ``apply_pending`` is low.

A record in the input skid or the hasher keeps ``pass_started`` high, or, for
a frame of one record, clears ``pass_active``, so it reads busy until the
count unit has taken it and left PASS. Every phase after the count pass
(drain, scan, scatter pass, fill, start wait and settle) reads busy, and so
does the clear after a core reset. The scatter unit and its queue are empty
whenever the count unit is back in IDLE, since the start wait waits for them.
The interface specification gives the case table, and the testbench reads
STATUS[5] in every case.

The snapshot takes the bit beside its other fields on ``snapshot_clk``, with
no reset, and the status copy takes it on ``status_copy_clk`` and clears it in
the ring reset. The read mux returns it as STATUS[5], and bit 8 of ID reads 1
for the new revision.

Sources
-------

Release 1.2's patch (``eco/signature.patch``) stays as it is, and the builds
of release 1.2's ECO (``FROM=eco``) and of the grade (``FROM=grade``) read only
its source copy, so both starts rebuild byte for byte. The new patch,
``eco/metal/status_idle.patch``, is applied to a copy of those sources of its
own (``FROM=metal``, ``build/metal/src``). That copy feeds the testbench,
coverage and mutants in CI, and the synthesis that equiv compares each ECO
with.

Starts
------

Each ECO starts from its part's final layout, rebuilt by make and held to the
released DEF by sha256 before anything is wired: 9a40dbc0... for release 1.2
(``make metal-eco``) and a76af886... for the grade (``make metal-eco-grade``).
A mismatch stops the make.

Nets of the start netlists
--------------------------

Synthesis kept no net for ``frame_idle`` or for the read mux's STATUS select,
so the new logic is built from register outputs and decode nets. Every
register is a scan flop with only ``QN``, so the map reads each register
inverted. The decode nets were found by simulating the ring's read cones with
random flits (``read`` is a flit that executes here as a read, outside the
ring reset):

=====================================  ===============================  ===============================
Function                               1.0 GHz part (release 1.2)       Grade (release 1.3)
=====================================  ===============================  ===============================
not ``read``                           ``u_ring._3034_/Y``              ``u_ring._3067_/Y``
address is not STATUS (0x04)           ``u_ring._3020_/Y``              ``u_ring._3071_/Y``
not (``read`` and address ID, 0x00)    ``u_ring._3047_/Y``              ``u_ring._3144_/Y``
ring reset asserted                    ``u_rst_ring.rst_n_sync/QN``     ``u_rst_ring.rst_n_sync/QN``
read data bits 5 and 8                 ``ring_out[5]/D``, ``[8]/D``     the same
=====================================  ===============================  ===============================

Spare mapping
-------------

Each cluster holds one NAND2, NOR2, INV, XOR2, AO22, BUF2, BUF4 and flop, so
the logic is spread over clusters near its loads. With ``n`` marking a
register's ``QN``:

==========  =====================================================  =============  =============
Gate        Function                                               1.0 GHz        Grade
==========  =====================================================  =============  =============
XOR2        ``phase[0] ^ phase[1]``                                c50            c44
NAND2       ``expect_scatter | pass_started``                      c50            c44
NOR2        count pass waiting, with ``pass_active``               c50            c44
AO22        IDLE, or PASS and waiting                              c50            c44
NAND2       ``phase[3] | phase[2]``                                c51            c49
AO22        and ``frame_active`` low (B inputs on the tie net)     c51            c49
INV, NOR2   and ``phase[3:2]`` zero                                c51            c49
NAND2, INV  and ``apply_pending`` low: idle                        c53            c50
flop        snapshot of idle, on a leaf of ``u_snapshot_gate``     c53            c50
NOR2        ring reset low and snapshot: status copy's D           c52            c51
flop        status copy, on a leaf of ``u_status_copy_gate``       c52            c51
NOR2, INV   ``read`` and STATUS, and the copy                      c38            c52
AO22        ``ring_out[5]`` D or the STATUS[5] term                c38            c52
INV, AO22   ``ring_out[8]`` D or the ID select                     c39            c51
AO22, INV   scan mux of each plain flop on ``scan_en``             c53, c52       none
==========  =====================================================  =============  =============

The 1.0 GHz part uses 21 spares in 6 clusters and the grade 18 in 5. The
longest connection is 46 um on the 1.0 GHz part (the status copy to the read
data, through c38) and 30 um on the grade. Each flop's clock joins the leaf of
its gate's tree whose driver is nearest, so it loads exactly when its register
does. The map is committed as ``eco/metal/layout_1000.map`` and
``eco/metal/layout_1200.map``. ``flow/metal_eco.tcl`` refuses a map that names
a used spare or a start net by name, and stops if any cell's master, place,
orientation or status differs from the start.

Scan
----

Every new flop is a scan flop in a chain of its own clock. On the 1.0 GHz part
the spare is a plain ``DFFHQNx1``, so its cluster's AO22 selects the scan input
on ``scan_en`` and its inverse from the cluster's INV. The snapshot flop is cut
into chain 3 after ``u_ring.grid_cells[7]`` and the status copy into chain 0
after ``u_ring.status_copy_signature``. Both add an inverting stage, as every
``SDFHx1`` does, so the chains keep their polarity rule. On the grade the
snapshot spare stays where it was in chain 13, and the status copy spare leaves
chain 11, which closes around it, for chain 0 after
``u_ring.apply_transfer[0]``. The scan order file is written by the ECO,
check-targets counts a plain spare behind such a mux as scanned, the shift
simulation expects the plain spares that the chain table lists, and the
``scan_en`` measurement counts the mux selects as scan enables.

Timing, hold and skew
---------------------

The idle term is a single-cycle ``clk`` path of up to seven gates. The flow's
extracted timing gave it +553.8 ps at 1.0 GHz and +431.3 ps on the grade, and
left the worst setup path where it was (+92.4 ps against the start's +92.6 ps,
and +48.5 ps on both grade layouts). The snapshot to status-copy path is a
crossing bounded by its ``set_max_delay`` of one core period. The read mux is
a ``ring_clk`` path with a 10 ns period. Hold at FF is the risk on the short
paths and the new scan links. The flow read at least +13.9 ps (the link out of
the snapshot flop into ``u_ring.pending[5]``) at 1.0 GHz and +13.2 ps (into
the grade's snapshot spare) on the grade, so no spare buffer was needed. Each
new flop is a sink on a leaf that already had 20 or so, and register skew at
SS stayed at 55.5 ps under 60 ps on the 1.0 GHz part and 30.2 ps under 50 ps
on the grade.

Checks and DRC
--------------

Each part has its own sign-off configuration, ``signoff/posadas_clb_metal.toml``
and ``signoff/posadas_clb_metal_1200.toml``, which include their locked limits
unchanged, keep base layers, pins, pin order and outline against the start,
name both new flops in the crossing table and carry the project bars as goals.
Sign-off read the starts at +106.92 ps and +55.19 ps worst setup at SS and
21.902 mW and 27.163 mW logic power on the workload. The bars are therefore
setup of at least +101.9 ps and +50.2 ps (5 ps under the start), hold at FF of
at least +8 ps, and logic power of at most 22.00 mW and 27.26 mW (0.1 mW over
the start).

Every changed net is ripped up and routed whole, so the changed wires are more
than the new nets. On the 1.0 GHz part they include the two clock leaves that
the new flops join, the two ``scan_en`` nets that reach the scan muxes (47 SE
loads between them) and the ring reset synchronizer's output. On the grade
they include four clock leaves, because the status copy spare moves from one
leaf to another along with its chain. ``metal_changes.txt`` lists every
net that the ECO routes. The router may also move the pin access of a net
beside them (on the grade, the roots of the two gates' trees), so the DRC
windows are taken from every wire that differs from the start. ``make metal-drc-windows`` (and ``-grade``) lists each 10 um DRC
window that holds a changed wire, from the routed DEF, and fails while one of
them is drawn neither by sign-off's own draw nor by a seed.

Release 1.5
===========

Release 1.5 mends two faults of release 1.4's sources on both parts. It adds no
feature, and ID still reads 0xC1B0030C.

Apply boundary
--------------

The core takes a set at edge c, where ``apply_pending``, the acknowledge and
STATUS[2] rise. The count unit held an open count pass only from
``apply_pending``, and ``atom_ready`` is a flop one stage behind it, so a
record first offered at edge c+1 was still taken and started a frame on the
old set. A pass that opened at edge c-1 or c raised ``atom_ready`` in the same
way. The core already sees the synchronized request one cycle before edge c
(``apply_take``), so the hold now reads ``apply_pending | apply_take``. The
input withdraws an open pass with no record at edge c, and it keeps
``atom_ready`` low for a pass that opens while the hold is up and has taken no
record. A record accepted at edge c itself may still belong to the old set.
The bench tests ``apply_open`` and ``apply_stream`` time the set's arrival
from the ports and sweep the first record and the opening of the pass over
the edges around c.

With the block drained, the withdrawn pass returns the count unit to IDLE one
edge after c, and the set is applied once ``pending_settled`` has caught up,
so the count pass opens again within the specification's 8 cycles. The
reopening after a ``pair_last`` beat and STATUS[5] do not change, since
neither reads the hold.

Last end offset
---------------

The range fill compared field 3 of word 63 (cell 255) with the record count.
Cells above the grid are never written by the scatter pass and keep the count
pass's total, so on a grid of fewer than 256 cells that check only repeated
the record-count check. The ring now keeps the grid's last cell,
n_x · n_y · n_z − 1, beside the active set (``cfg_last_cell``, 8 flops). It is
taken from the product that the validity check already forms, so no second
multiplier is needed, and it loads with the rest of the set. The fill compares
the field of that cell in its word with the record count. The bench test
``last_offset`` moves a record out of the last cell and into it between the
passes, keeping the record count and the signature, on grids of 18 to 255
cells and on a 256-cell grid.

Sources and layout
------------------

The RTL change is ``eco/bugfix/rtl.patch`` and the testbench's is
``eco/bugfix/testbench.patch``. Both are applied to a copy of release 1.4's
sources (``FROM=bugfix``, ``build/bugfix/src``), which feeds the testbench,
coverage and mutants in CI. Releases 1.2 to 1.4 still rebuild from their own
copies.

The last-cell check needs 8 flops, a 4-to-1 select of 16 bits and a 6-bit
compare, which is more than the spare cells of a metal-only change can build
by hand, and release 1.4's idle logic lives in spare cells under names that
synthesis does not give, so the functional ECO's cone copy would build it a
second time. Both parts are therefore laid out anew by the full flow, with
the settings that build release 1.1 at 1.0 GHz (``FROM=bugfix``) and release 1.3's for the
grade at 833 ps (``FROM=bugfix_grade``), on release 1.2's outline, pins and
grid.
Each sign-off configuration holds pins, pin order and outline to release 1.2's
final layout and compares the abstract with ``views/posadas_clb.lef``. The
timing models are the layouts' own, in ``views/bugfix`` and
``views/bugfix/1200``. A new layout also brings a fresh set of 504 spare
cells in 56 clusters.

Open figures
============

These are filled in by later runs and recorded in ``runs/``:

* ``MATCH_UNITS``, logic cells by unit and buffers by kind (first synthesis),
* the outline, core size and band heights (fixed at RTL freeze),
* placed utilization and congestion in the bank channels (first global
  placement and route),
* slack on each budget row at SS and hold at FF, with extracted parasitics,
* the number of macro-input hold buffers,
* power on the workload run and the static drop on each rail,
* the measured throughput figures and bank-stall share,
* the scan chain membership (after stitching).

Figures that rest on the typical-only SRAM views stay estimates after these
runs: the macro access and setup in the budgets, the macro hold, and the macro
power.
