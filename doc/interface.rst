===================================
Posadas-CLB interface specification
===================================

This document gives what is seen at the ports and registers of
``posadas_clb``, closely enough for a testbench to check it. The block takes
frames of atoms on the atom stream, returns the passing pairs of each frame on
the pair output, passes the force-return bus through, and is configured and
read over the register ring. How the block is built is in the Posadas-CLB
specification.

Ports
=====

The top has the parameters ``MATCH_UNITS`` (12, from 6 to 12 allowed) and
``SCAN_CHAINS`` (30). All data ports are sampled and driven on the
rising edge of their clock. The periods below are the rated ones. Either clock
may run slower than its rated period, at any ratio to the other.

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``atom_valid``
     - in
     - 1
     - ``clk``
     - a record is offered
   * - ``atom_ready``
     - out
     - 1
     - ``clk``
     - the block takes the record at this edge
   * - ``atom_data``
     - in
     - 64
     - ``clk``
     - {index[9:0], z[17:0], y[17:0], x[17:0]}, x in bits [17:0]
   * - ``atom_last``
     - in
     - 1
     - ``clk``
     - last record of a pass
   * - ``atom_scatter``
     - in
     - 1
     - ``clk``
     - pass kind, 0 count and 1 scatter
   * - ``pair_valid``
     - out
     - 1
     - ``clk``
     - a beat is offered
   * - ``pair_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the beat at this edge
   * - ``pair_data``
     - out
     - 44
     - ``clk``
     - lane 0 in [21:0], lane 1 in [43:22]
   * - ``pair_mask``
     - out
     - 2
     - ``clk``
     - bit k is set when lane k holds a pair
   * - ``pair_last``
     - out
     - 1
     - ``clk``
     - last beat of a frame
   * - ``fr_in``
     - in
     - 256
     - ``clk``
     - force-return bus from the west
   * - ``fr_out``
     - out
     - 256
     - ``clk``
     - ``fr_in`` delayed by two ``clk`` cycles
   * - ``ring_in``
     - in
     - 48
     - ``ring_clk``
     - ring flit in
   * - ``ring_out``
     - out
     - 48
     - ``ring_clk``
     - ring flit out, one register stage
   * - ``scan_en``
     - in
     - 1
     -
     - low in functional mode, test enable of all clock gates
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     -
     - chain inputs, unread in RTL
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - ``clk``, bit 0 ``ring_clk``
     - chain outputs, tied low in RTL and driven by the chains once stitched.
       Chain 0 holds the ``ring_clk`` flops, and with ``scan_en`` low each
       output follows the last flop of its chain

Atom stream
===========

A record is transferred at a rising edge of ``clk`` at which ``atom_valid``
and ``atom_ready`` are both high. ``atom_ready`` comes from a flop and does not
depend on ``atom_valid``. The sender may lower ``atom_valid`` between records.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits of ``atom_data``
     - Field
     - Meaning
   * - [17:0]
     - x
     - unsigned fixed point, the box is [0, 2^18)
   * - [35:18]
     - y
     - as x
   * - [53:36]
     - z
     - as x
   * - [63:54]
     - index
     - atom index, used only by the home-cell rule

Frames and passes
-----------------

A frame is a count pass (``atom_scatter`` 0) followed by a scatter pass
(``atom_scatter`` 1) of the same records, 1 to 1,024 of them. The order of the
records in the scatter pass may differ from the count pass. ``atom_last`` is
set on the last record of each pass, and ``atom_scatter`` is held the same on
all records of a pass. The block takes the kind of a pass from its first
record.

After the block accepts a record with ``atom_last``, ``atom_ready`` is low at
least until the next pass opens. A pass opens as follows:

* the first count pass after a core reset, once the count memory has been
  cleared (STATUS bit 3 low) and a configuration has been applied,
* a scatter pass, once the scan of its count pass has finished (about 70
  cycles),
* any other count pass, once the previous frame has started to stream and no
  apply is pending. A frame starts to stream once its range fill has run and
  the frame before it has ended (its ``pair_last`` beat accepted).

No record is accepted between an accepted ``atom_last`` and the opening of the
next pass. Inside a pass, ``atom_ready`` stays high except for cycles lost to
bank conflicts in the scatter pass.

Example: a frame of three records is sent as count records A, B, C (C with
``atom_last``), then scatter records C, A, B (B with ``atom_last``). The sender
sees ``atom_ready`` drop after C and rise again once the scan is done.

Errors and dropped records
--------------------------

Errors are counted and never hang the block. Each dropped record adds one to
DROPS[15:0], and a dropped record's ``atom_last`` still ends its pass.

* A record beyond the 1,024th of a pass is dropped. The frame goes ahead with
  its first 1,024 records of each pass.
* A pass of the wrong kind (a scatter pass when a count pass is expected, or
  the reverse) is dropped whole, and the block goes on expecting the same
  kind.
* After a core reset, unless the first applied set has frame start
  (GRID bit 24) set, records are dropped up to and including the next
  ``atom_last``, and the block then expects a count pass.

A frame is flagged bad when its scatter pass keeps a different number of
records from its count pass, when its end offsets (defined below) decrease in cell
order, when its last end offset differs from the record count, or when the
signatures of its two passes differ (see Pass signature). A bad frame streams
nothing, sends exactly one beat with ``pair_mask`` 0 and ``pair_last`` 1, and
adds one to FRAMES[31:16]. A frame that fails on several causes counts once.

Pass signature
--------------

Each pass adds up a 32-bit signature over the records it keeps::

   signature = sum of crc32(atom_data) over the kept records, modulo 2^32

A kept record is one that is not dropped (see above), so the records beyond the
1,024th, the records of a pass of the wrong kind and the records dropped after
a core reset do not count. The sum does not depend on the order of the records,
so a scatter pass may send its records in another order than its count pass.
The frame is flagged bad when the signature of its scatter pass differs from
the signature of its count pass. A signature starts from 0 when the block
opens a pass of its kind, and a pass dropped whole changes neither. A frame
of more than 1,024 records is checked on the first 1,024 records of each
pass, so its scatter pass must send the same first 1,024 records, in any
order among themselves, or the frame is flagged.

crc32 is the CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7, bit-reflected,
initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over the eight bytes of the
record, ``atom_data[7:0]`` first. It is the CRC-32 that zlib computes, with the
record as eight bytes in little-endian order.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - ``atom_data``
     - crc32
   * - 0x0000000000000000
     - 0x6522DF69
   * - 0x0123456789ABCDEF
     - 0x443BE247

What the signature detects:

* **One record changed.** The frame is flagged whenever the changed record's
  crc32 differs from the original's, because only one term of the sum
  changes. Published tables give this polynomial a Hamming distance of 8 for
  data words of up to 91 bits, so every change of 1 to 7 bits in one record is
  detected. The project's CRC test goes further for changes in the 64 data
  bits alone: none of up to 9 bits leaves crc32 unchanged, and the smallest
  that does has 10 bits (bits 0, 15, 17, 20, 23, 26, 28, 46, 50 and 53, for
  one). Example: one
  atom whose x changes by one unit (bit 0 of ``atom_data``) inside its cell
  leaves the counts and the range check as they were, and the signature
  flags the frame.
* **Records moved across records.** Atoms moved between cells with the cell
  counts kept pass the range check, but their coordinates changed, so the
  signature flags the frame unless the crc32 changes of all moved records
  cancel. Example: atom A moves from cell 9 to cell 10 and atom B from cell 10
  to cell 9 between the passes. The record counts and end offsets agree, and
  the signature flags the frame.

What it can miss: a difference whose crc32 changes sum to 0 modulo 2^32. The
XOR pattern of bits 5, 19, 20, 24, 27, 36, 54 and 55 changes crc32 in bit 31
alone, so it adds 2^31 to the signature whichever record it is applied to.
Applied to two records of the scatter pass, it adds 2^32, which is 0, and the
frame is not flagged. Those bits are x[5], y[1], y[2], y[6], y[9], z[0] and
index[1:0], so the atoms move by up to 32 units in x, 582 in y and 1 in z and
may stay in their cells,
and the frame is then streamed with the changed records.

Passes that differ but pass every check are streamed as the banks hold them.
A slot written twice keeps the last record written, and a slot that the
scatter pass did not write holds what the last frame in that half left there
(unknown after power-up).

Cells, slots and pair tests
===========================

These are the reference model's definitions. The configuration gives n_x, n_y
and n_z (see Configuration) and the threshold.

Each record maps to a cell::

   c_a  = (p_a * n_a) >> 18          for a in x, y, z, so c_a < n_a
   cell = c_x + n_x * (c_y + n_y * c_z)

Home cells have c_x in 1..n_x−2, c_y in 1..n_y−2 and c_z in 0..n_z−2. The
other cells form the import layer. The half shell of home cell (x, y, z) is
five rows of consecutive cells: (x..x+1, y, z), (x−1..x+1, y+1, z), and
(x−1..x+1, y−1..y+1, z+1) as three rows.

Frame f uses half f mod 2, counting frames from 0 after a core reset. Passes
dropped whole do not count, and flagged frames do. With count(c) the number of
count-pass records in cell c, start(c) is the sum of count over the cells below
c. The scatter pass gives each record the slot::

   slot = {half, start(cell) + k}
   k    = number of records of that cell earlier in the scatter pass

The slot is 11 bits, {half, offset[9:0]}. end(c) is start(c) plus the number
of scatter-pass records in c, with end(−1) = 0. The atoms of a row of cells
first..last are those at offsets [end(first − 1), end(last)).

For each home cell h, its atoms are split into groups of ``MATCH_UNITS``
consecutive offsets from end(h − 1). Each stationary atom s of a group is
tested against each streamed atom t of the five rows (one pair test)::

   d_a  = |s_a - t_a|                               (exact)
   q_a  = min(511, (d_a + 511) >> 9)                (round up, saturate)
   sum  = q_x^2 + q_y^2 + q_z^2                     (20 bits)
   pass = sum <= threshold

When t lies in the home cell (offset in [end(h − 1), end(h))), the pair also
needs index(s) < index(t). A passing pair leaves as {slot(s), slot(t)}. The
records tested are those read from the banks.

Example: with threshold 0 only atoms at identical positions pass, and inside
the home cell only in the direction of rising index. A threshold of
3 × 511² = 783,363 or more passes all pair tests, subject to the home-cell
rule.

Pair output
===========

A beat is transferred at a rising edge of ``clk`` at which ``pair_valid`` and
``pair_ready`` are both high. While ``pair_valid`` is high and ``pair_ready``
low, the beat (``pair_data``, ``pair_mask``, ``pair_last``) holds steady.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bits of ``pair_data``
     - Meaning
   * - [10:0]
     - lane 0, streamed slot
   * - [21:11]
     - lane 0, stationary slot
   * - [32:22]
     - lane 1, streamed slot
   * - [43:33]
     - lane 1, stationary slot

A lane holds a pair only when its bit of ``pair_mask`` is set. A beat carries
one or two pairs in any lane. The beats of one frame together carry each
passing pair of that frame once, and the order of pairs within a frame is
free. Frames leave in the order they were received. ``pair_last`` marks the
last beat of each frame, good or bad, and that beat may carry pairs. A frame
with no passing pair, and a bad frame, sends a single beat with ``pair_mask`` 0
and ``pair_last`` 1. A beat with ``pair_mask`` 0 and ``pair_last`` 0 is never
sent.

Pair-test rate
--------------

The match array makes ``MATCH_UNITS`` pair tests a cycle only when all groups
are full. A home cell of k atoms takes ceil(k / ``MATCH_UNITS``) groups, and
each group streams the whole half shell. Part-filled groups therefore cost time.
Each group also takes a few cycles of its own, so small half shells lower the
rate even when every group is full.
With cells filled at a Poisson mean of 4 and 8 units, a group holds about 4
atoms on average, and the array makes about 4 tests a cycle. The workload run
prints that rate with no goal beside the full-group figure.

Register ring
=============

``ring_out`` is a register on ``ring_clk``. At each ``ring_clk`` edge the node
takes the flit on ``ring_in`` and drives the result on ``ring_out``. A read
returns the register as it stood before that edge.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [47]
     - valid
     - the flit carries a request
   * - [46]
     - write
     - 1 write, 0 read
   * - [45]
     - done
     - a node has executed the request
   * - [44:40]
     - hop
     - nodes still to pass before the target
   * - [39:32]
     - address
     - register address at the target
   * - [31:0]
     - data
     - write data, or read data once done

When valid is set, done is clear and hop is 0, the node executes the request.
A write stores data into the register at the address, and a read replaces data
with the register's value. Done is then set and the other fields are kept.
When valid is set, done is clear and hop is not 0, hop is decremented and the
rest is kept. Any other flit, invalid ones included, is forwarded unchanged.
Example: in a chain of four nodes, a read with hop 2 passes the first two
nodes, is executed by the third, and returns with done set after four
``ring_clk`` cycles.

Registers
---------

Fields not listed read 0 and ignore writes. A write to a read-only register
or to an unused address changes nothing, but the request is still executed and
returns with done set. Unused addresses read 0. Counters are 16 bits and
wrap.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 64

   * - Addr
     - Name
     - Access
     - Fields
   * - 0x00
     - ID
     - RO
     - [31:16] 0xC1B0, [15:8] 0x03 (revision), [7:0] ``MATCH_UNITS``.
       0xC1B0030C at 12 match units. Releases 1.0 and 1.1 read revision
       0x01, and releases 1.2 and 1.3 read 0x02
   * - 0x01
     - GRID
     - RW
     - [7:0] n_x, [15:8] n_y, [23:16] n_z, [24] frame start (see First
       access after a core reset). Reset 0
   * - 0x02
     - THRESHOLD
     - RW
     - [19:0] buffered-cutoff threshold. Reset 0
   * - 0x03
     - APPLY
     - W, R
     - Write with data[0] 1 asks for the shadow GRID and THRESHOLD to be
       applied, and a write with data[0] 0 does nothing. Read: [0] apply
       wanted (written, request not yet raised), [1] apply request up, [2]
       synchronized acknowledge
   * - 0x04
     - STATUS
     - RO
     - [0] configured, [1] last apply refused, [2] apply pending in the core,
       [3] clearing the count memory after a core reset, [4] the last frame
       flagged bad had a signature mismatch, [5] idle (see Idle)
   * - 0x05
     - ACTIVE_GRID
     - RO
     - active n_x, n_y, n_z, laid out as GRID [23:0]
   * - 0x06
     - ACTIVE_THRESHOLD
     - RO
     - active threshold, laid out as THRESHOLD
   * - 0x07
     - FRAMES
     - RO
     - [15:0] frames ended (``pair_last`` beats accepted), [31:16] frames
       flagged bad
   * - 0x08
     - DROPS
     - RO
     - [15:0] records dropped, [31:16] configurations refused
   * - 0x09
     - STALLS
     - RO
     - [15:0] scatter cycles lost to bank conflicts, [31:16] stream cycles
       held for pair credit

Configuration
-------------

GRID and THRESHOLD form a shadow in the ring domain. Writing them changes
nothing in the core until the set is applied.

A write to APPLY with data[0] 1 sets "apply wanted". At the first
``ring_clk`` edge at which apply is wanted and the handshake is idle (request
and synchronized acknowledge both low), the node copies GRID and THRESHOLD into
the transfer register, raises the request and clears "apply wanted". The copy
takes the shadow as it stood before that edge, so a write executed at the same
edge goes into the next apply. The earliest such edge is the one after the
APPLY write. The core copies the transfer register into its pending register
when it sees the request, and acknowledges. The ring drops the request when it
sees the acknowledge, and the core drops the acknowledge when it sees the
request low.

A pending set is applied at the next drained frame boundary. While a set is
pending, no new count pass opens. A count pass that has opened but not yet
accepted a record is withdrawn: ``atom_ready`` falls, the set is applied once
the block has drained, and the pass opens again. The first record accepted after
the set reached the core therefore always belongs to a frame that uses it. A
scatter pass still opens for a frame whose count pass has been accepted, and
the frames already taken run to the end. The
block is drained when no pass is in progress, no scattered frame waits to
stream, the stream engine is idle and the last ``pair_last`` beat has been
accepted. The next count pass opens at most 8 ``clk`` cycles after that beat.
A set that reaches a drained block is applied, and the count pass opens again,
at most 8 ``clk`` cycles after the set reached the core. The set is then checked:

   n_x ≥ 3, n_y ≥ 3, n_z ≥ 2 and n_x · n_y · n_z ≤ 256

A valid set becomes the active configuration (STATUS configured 1, refused 0).
An invalid set is refused. The active set is unchanged, STATUS refused is 1
and DROPS[31:16] goes up by one. The pending set is then cleared and passes may
open. Example: GRID 0x00040808 (n_x 8, n_y 8, n_z 4) is valid with 256
cells, and GRID 0x00050808 (320 cells) is refused. A refused set leaves an
unconfigured block unconfigured, with ``atom_ready`` held low.

Status and snapshot
-------------------

Registers 0x04 to 0x09 read the ring's copy of the status. The snapshot
handshake refreshes the copy continuously, raising a new request as soon as the
previous one has completed. The core copies all its status into the snapshot
register on one ``clk`` edge, and the fields of one snapshot agree with each
other. An event on the edge of a copy is in that snapshot or the next, and the
order is free. FRAMES[15:0] counts a ``pair_last`` beat on the next ``clk``
edge, so snapshots show it from the second edge after the beat, as STATUS[5]
does. DROPS[15:0] counts a dropped record when it reaches the count unit,
behind the input and hasher stages. After a ring reset the copy reads 0 until
the first snapshot completes.

Each direction of the handshake is seen after two synchronizer flops and acted
on at the next edge, so it takes up to three cycles of the receiving clock. A
snapshot reaches the copy at most 3 ``ring_clk`` cycles after the ``clk`` edge
that took it. The ring then drops the request, the core drops its acknowledge
within 3 ``clk`` cycles, the ring raises the next request within 3
``ring_clk`` cycles, and the core takes the next snapshot within 3 ``clk``
cycles, which reaches the copy 3 ``ring_clk`` cycles later. A read therefore
shows a snapshot taken at most 9 ``ring_clk`` cycles plus 6 ``clk`` cycles
before the ``ring_clk`` edge that executes it, which is 96 ns at the nominal
clocks. Once the core's counters stop changing, all status registers show the
final value within that time.

The counters are in the core. A core reset clears them, and a ring reset
leaves them running.

STATUS[4] gives the cause of the last frame flagged bad. It changes only on the
``clk`` edge at which FRAMES[31:16] counts a bad frame, to 1 if the frame's two
signatures differed and to 0 if they were equal, whatever other cause flagged
it. A snapshot that shows a bad-frame count therefore shows the cause of the
last one counted. A core reset clears the bit with the counters. Example: a
frame whose scatter pass changes one record's x bit and also leaves out a record
counts one bad frame with STATUS[4] 1. A later frame whose signatures agree
but whose range check fails counts a bad frame with STATUS[4] 0. That takes
records that cancel in the signature and also change cells, for example the
cancelling pattern of Pass signature applied to two atoms that it moves into
the cell before an empty cell.

Idle
----

STATUS[5] tells the node's power controller when ``clk`` may be stopped. A
snapshot shows 1 when stopping ``clk`` at that edge would lose no work, which
means that all of the following hold:

* no record has been accepted whose frame's ``pair_last`` beat is still
  outstanding, and a dropped pass has been closed by the count unit,
* nothing waits to be scattered, streamed or sent on the pair link,
* no set is pending in the core (STATUS[2] 0),
* the count memory is not being cleared (STATUS[3] 0).

A configured block between frames is idle. It has already opened its next
count pass, so ``atom_ready`` is high and the block is not drained in the sense
of Configuration, but the pass has taken no record. An apply that the core has
not taken yet (APPLY[2:0] not 0 while STATUS[2] is 0) does not make the block
busy either, since the core takes it once ``clk`` runs again. The bit covers
the binner's own work. The force-return bus runs on ``clk`` as well and stops
with it, so ``clk`` may be stopped only while the bus carries nothing that the
neighbours need.

The snapshot takes the bit on the same ``clk`` edge as its other fields, from
the state before that edge. A record accepted on the edge of a snapshot
therefore shows only from the next snapshot on. To stop ``clk``, the
controller lowers ``atom_valid``, waits at least the copy's worst age (see
Status and snapshot), reads STATUS once and stops ``clk`` if STATUS[5] is 1,
holding ``atom_valid`` low until ``clk`` is stopped. A second read does not
make the first one safer, because both can show the same snapshot. While
``clk`` is stopped the copy keeps its last snapshot, since snapshots need
``clk``. Once ``clk`` runs again the block carries on where it stopped.

Once the ``pair_last`` beat of the last frame in flight is accepted, the bit
reads 1 in snapshots from the second ``clk`` edge after that beat. A snapshot
on the edge at which ``atom_ready`` rises for a count pass may read 0 although
no record has been taken, because the input sees the pass open one cycle after
the count unit. That reading errs towards busy.

In the table, edge n counts ``clk`` edges from the edge that accepted the
record named in the row.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - State of the block
     - STATUS[5]
     - Note
   * - configured, between frames, with the next count pass open and no record
       taken
     - 1
     - ``atom_ready`` is high
   * - count pass after its first record, including records still in the
       input skid or the hasher
     - 0
     -
   * - count pass of one record, after the input has closed the pass and
       before the count unit has taken the record
     - 0
     - edges 1 to 4 after the record
   * - drain and scan of the count pass, and the scatter pass open before its
       first record
     - 0
     -
   * - count pass arriving while a scatter pass is expected
     - 0
     - the pass is dropped, and its frame stays in flight
   * - scatter pass
     - 0
     - bank stalls included
   * - range fill, and a scattered frame that waits for the stream of the
       frame before it
     - 0
     -
   * - streaming
     - 0
     - stalls for pair credit included
   * - pair output draining, up to the edge after the frame's ``pair_last``
       beat is accepted
     - 0
     - 1 from the second edge after that beat, with nothing else in flight
   * - a dropped pass where a count pass is expected (a scatter pass, or any
       pass dropped after a core reset), after its first record
     - 0, then 1 at edge 6 after its ``atom_last``
     - 0 again at edge 7, where the next count pass opens, and 1 from edge 8
   * - core reset, from edge 3 of the reset until the count memory has been
       cleared (STATUS[3] 1)
     - 0
     - the copy shows it from the next snapshot
   * - unconfigured after the clear (STATUS[0] 0)
     - 1
     - ``atom_ready`` is low
   * - a set pending in the core (STATUS[2] 1)
     - 0
     - while the open count pass is withdrawn and the set is checked
   * - a set refused (STATUS[1] 1) on a block that is otherwise idle
     - 1
     - 0 while it was pending, 1 again once it is refused
   * - core reset alone
     - 0, then 1
     - frames in flight are abandoned, so once the clear has ended the
       unconfigured block reads 1
   * - ring reset alone
     - 0 in the copy
     - until the first snapshot after the ring reset completes. The core keeps
       its frames, and the copy then shows its state as before
   * - ring reset while ``clk`` is stopped
     - 0 in the copy
     - until ``clk`` runs again and a snapshot completes

Example: apply GRID 0x00040808, send one frame, let its ``pair_last`` beat be
accepted and hold ``atom_valid`` low. The next count pass opens within 8
``clk`` cycles, and STATUS[5] reads 1 for as long as the sender waits. The
first record accepted after that makes it 0 from the next snapshot on, until
the second edge after that frame's ``pair_last`` beat.

Force-return bus
================

At each rising edge of ``clk``, ``fr_out`` takes the value that ``fr_in`` had
two edges before. The two stages have no reset and no enable. The bus keeps
running through either reset and holds unknown values for the first two
cycles after power-up. In shift mode its flops are part of the scan chains.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - one cell on back-to-back records in the count pass
     - Each record counts. The count pass takes one record a cycle with no
       stall, and count(c) is the number of records of c. The same holds for
       different cells of one count-memory word (cells 4k to 4k+3).
   * - one cell on back-to-back records in the scatter pass
     - The record that arrives k-th in that cell (from 0) gets offset
       start(c) + k. Slots, and therefore the pairs, are fixed exactly by the
       order of arrival, and the bypass costs no cycle.
   * - scatter write and stream read on one bank in one cycle
     - The stream read is served. The scatter write retries in the next
       cycle, STALLS[15:0] goes up by one for each cycle lost, and no record
       is lost. The input stalls once the skid is full.
   * - scatter write and stationary load on one bank in one cycle
     - The stationary load is served, and the scatter behaves as above.
   * - stream read and stationary load on one bank in one cycle
     - The stream read is served and the load retries. Only the pair-test rate
       shows it.
   * - scatter of frame f+1 and stream of frame f
     - They use different halves of the banks and do not meet on a row.
       The count pass of frame f+2 opens only after the stream of frame f has
       ended.
   * - count memory during count, scan, scatter, range fill and clearing
     - These do not overlap in time, and neither memory port is shared
       between them. The count and scatter passes do not wait for the count
       memory.
   * - ring write to GRID or THRESHOLD while an apply is in progress or
       pending
     - The write changes only the shadow. The core applies the set copied when
       the request rose, whole, and the write goes into the next apply.
   * - APPLY write while the handshake is busy
     - "Apply wanted" is set, and a new request rises once the handshake is
       idle, carrying the shadow as it stands then. Several such writes give
       one further apply.
   * - a set pending while frames arrive back to back (``atom_valid`` held
       high, frame f streaming and f+1 scattered)
     - No count pass opens while the set is pending, so frame f+2 waits. Once
       f and f+1 have ended the block is drained, the set is applied, and
       f+2 and later frames use it. Frames f and f+1 keep the old set.
   * - a second set reaching the core while one is pending
     - The later set replaces the pending one, and only the later set is
       checked and applied (or refused) at the boundary.
   * - snapshot and a counter event on the same ``clk`` edge
     - The event shows in this snapshot or the next. The order is free.
   * - snapshot and the first record of a frame, or a set reaching the core,
       on the same ``clk`` edge
     - The snapshot shows the block as it was before that edge, without the
       record or the set. The next snapshot shows them.

Resets
======

Each reset is taken asynchronously at its port by the first flop of a
three-flop synchronizer, and acts on the logic only through the synchronizer's
output, so it asserts and releases at edges of its own clock. A pulse of any
length gives a full reset, and the clock must run for the reset to take effect.
With the reset falling between edges 0 and 1 of its clock, the logic takes its
reset values at edge 3, and transfers at edges 1 and 2 complete as usual. Every
output of the block changes only right after a rising edge of its clock, in
reset as in operation.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Effect on
     - Core reset (``rst_n``) alone
     - Ring reset (``ring_rst_n``) alone
   * - ports in reset
     - ``atom_ready`` and ``pair_valid`` fall right after edge 2 and stay
       low until the reset has been released, so no transfer happens at
       edge 3 or later while the core is in reset. A record or beat
       transferred at edge 1 or 2 belongs to the abandoned frames
     - ``ring_out`` is 0 from edge 3, and flits presented from that edge on
       are lost. Flits presented at edges 1 and 2 are handled as usual
   * - frames in flight
     - abandoned, with no further beat and no ``pair_last`` for them
     - run on unchanged
   * - configuration
     - the active set becomes unconfigured and the pending set is cleared,
       while the ring shadow and the transfer register survive. ACTIVE_GRID
       and ACTIVE_THRESHOLD read 0 while the block is unconfigured
     - GRID, THRESHOLD and "apply wanted" return to 0, the active set is kept
   * - apply handshake
     - a request still up from the ring is taken again after the reset. The
       core's acknowledge falls at edge 3 with the rest of the core. The
       two-flop synchronizers of both handshakes have no reset
     - a request withdrawn by the reset leads to the set being applied whole
       or not at all
   * - status
     - counters return to 0 and STATUS shows configured 0, clearing 1 and
       idle 0, which the copy shows after the next snapshot
     - the copy reads 0, STATUS[5] included, until the first snapshot
       completes, and the counters keep running
   * - snapshot handshake
     - keeps running, so a snapshot in progress completes
     - reset on both sides
   * - count memory
     - both halves cleared (128 cycles, STATUS bit 3) before the first pass
     - untouched
   * - force-return bus
     - unaffected
     - unaffected

First access after a core reset
-------------------------------

The core leaves reset two ``clk`` edges after the first edge at which
``rst_n`` is high, and ``atom_ready`` is low in the first cycle after that. It
rises once the count memory is clear and a configuration has been applied. The
shadow survives the reset, and a single write of APPLY is enough. If an apply
request was still up, the block may come up configured without one. A
testbench therefore reads STATUS and writes APPLY when configured is 0. The
first frame after the reset uses half 0.

What happens to the first records depends on GRID bit 24 (frame start) of the
first set applied after the reset. With the bit at 1 the sender promises to
start at a frame boundary, and the first count pass is taken as usual. With the
bit at 0 the block cannot tell where the sender stands, so it drops records up
to and including the next ``atom_last`` and then expects a count pass. Only the
first set applied after a reset decides, and the bit of later sets has no
effect.

Example: the sender had sent the count pass of frame F when the reset came.
A sender that starts afresh with frame F after the reset sets frame start, and
F is the first frame. A sender that goes on with the scatter pass of F, then
frames G and H, clears it. The scatter pass of F is then dropped, and G is the
first frame. With frame start clear, a sender that starts afresh with F loses
F, whose count pass is dropped by the rule above and whose scatter pass as the
wrong kind.

``pair_valid`` stays low after the reset until the first frame has streamed.

First access after a ring reset
-------------------------------

The synchronized ring reset is released at the third ``ring_clk`` edge from
the first edge at which ``ring_rst_n`` is high. Flits presented up to that edge
are lost, and the flit presented at the next edge is executed. The status registers read 0 until the
first snapshot completes.
