=========================
Posadas-CLB design review
=========================

The architecture was reviewed before design work by working concrete cases
through it, and each fault below was shown with its failing case, fixed in the
specification as stated, and given the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 31 31 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - N1
     - high
     - The count memory was never cleared. From the third frame, and after
       power-up or a core reset, counts added onto old end offsets, start(255)
       overflowed, offsets wrapped and pairs were lost or false.
     - The range fill writes each word of its half back as zero after reading
       it, and after a core reset both halves are cleared before the first
       count pass.
     - bench runs random and core_reset against the model, and all runs at
       gate level from random starts (memories filled at random)
   * - N2
     - high
     - The stream's range fetch took the count memory's read port from the
       count pass, which touches no bank. The count pass fell to about 870
       records per 1,000 cycles.
     - A range table of 256 × 11 bits in flops, filled from the count memory
       between streams. The stream never reads the count memory, so the passes
       lose cycles only to bank stalls.
     - bench run workload (records_per_kcycle at least 999)
   * - N3
     - high
     - Above 8 match units the 16-entry register file could not hold the
       active group and the next (12 + 12 > 16), so every group switch stalled
       the stream.
     - Each unit's M0 register takes its stationary atom on the group's first
       beat and holds it, so the entries are free at once and the next group
       of up to 16 loads during the current one.
     - bench run workload at the chosen MATCH_UNITS, which is 12
       (pair_tests_per_kcycle 11,749 against 11,400, runs/04_sizing_at_12_units.rst).
   * - N4
     - medium
     - Eight tests a cycle hold only for full groups. Cells filled at a
       Poisson mean of 4 give about 4 tests a beat.
     - None in the architecture. The requirement is read as the array's
       capacity, measured with each home cell at MATCH_UNITS atoms. The
       Poisson figure is printed with no goal, and the interface specification
       states the loss.
     - bench run workload (pair_tests_per_kcycle and
       pair_tests_poisson_per_kcycle)
   * - N5
     - medium
     - The skid took records of the next pass before the block could start it,
       so buffer waits and the scan fell inside measured passes (about 250
       records per 1,000 cycles).
     - An accepted atom_last clears atom_ready, and only a registered "pass
       open" from the count unit sets it again.
     - testbench assertion in all runs (no record between atom_last and the
       next pass opening), bench run workload
   * - L1
     - high
     - A core reset during a scatter pass left the block counting scatter
       passes and scattering count passes for good, with equal record counts,
       so nothing was flagged.
     - New port atom_scatter. A pass of the wrong kind is dropped, and after a
       core reset records are dropped through the next atom_last before a
       count pass is taken.
     - bench run core_reset (reset after record 300 of a scatter pass, then
       three full frames), bench run sizes (wrong kind)
   * - L2
     - high
     - Handshake data was not held stable. A ring write during a pending apply
       mixed two sets, a ring reset cleared the shadow under a pending
       request, and a core reset cleared the snapshot while the ring copied
       it.
     - Transfer register without reset, loaded at request. The core copies it
       to a pending register and acknowledges at once. Snapshot register
       without reset, its core half on the ring reset synchronized to clk. A
       new request only once the acknowledge is low.
     - bench runs config and ring_reset, bench run core_reset (inside each
       handshake window)
   * - L3
     - medium
     - A scatter pass that moved an atom across a cell boundary gave
       decreasing end offsets, a range of 65,535 atoms and a stall of about
       460,000 cycles, with no flag.
     - The range fill checks that end offsets never decrease and that the
       last equals the record count. A failing frame is flagged, streams
       nothing and sends its single pair_last beat.
     - bench run sizes (one and two atoms moved, flag, single beat, frame
       time no longer than a good frame's)
   * - L4
     - medium
     - atom_ready and pair_valid came from flops reset synchronously, so a
       transfer completed on the first clock edge of a core reset.
     - Both are ANDed with the asynchronously asserted synchronized core
       reset, a copy beside each pin group.
     - bench run core_reset (rst_n asserted between edges with atom_valid and
       pair_ready high)
   * - L5
     - medium
     - Clock-gated registers (ring configuration, pair FIFOs, status counters)
       never saw their synchronous reset, because their gates stayed closed
       during reset.
     - Each clock gate's enable includes its domain's reset.
     - four-state reset simulation, gate-level runs from random starts, bench
       runs core_reset and ring_reset (read back shadow, status and pair
       output)
   * - B1
     - high
     - The pair-FIFO credit loop (about eight cycles) was longer than the
       four-entry FIFOs, so the stream issued 4 beats in 8 cycles even with no
       pair passing.
     - FIFOs deeper than the loop, carried into the size and area tables.
       Twelve entries still stalled on bursts (run 02), so they are 16.
     - bench runs backpressure (threshold 0 and a wide threshold) and workload
       (credit_stall_cycles)
   * - B2
     - medium
     - Sizing moves MATCH_UNITS to 11 or 12, where the register file could not
       double-buffer and the match band as drawn ran at about 81%.
     - M0 hold (see N3), and the match band is redrawn for the chosen unit
       count at the first floorplan.
     - runs/ record of the first synthesis (logic cells by unit), floorplan
       check in CI (utilization at the first global placement)
   * - B3
     - medium
     - The area did not follow from the first estimate's own factors
       (7,536 um², not 6,900), so the outline sat at 48%, not 46%.
     - The basis is stated (synthesized standard-cell area plus macros over
       core area), the flop tally redone, and band heights given as shares
       until RTL freeze.
     - floorplan check in CI (utilization against 46%), with sign-off's
       core_area_um2 and utilisation_pct
   * - B4
     - medium
     - The 50,000 cells mixed synthesis and post-layout counts, and the buffer
       allowance was already spent on macro-input hold, scan hold and port
       buffers.
     - 50,000 is logic cells of the synthesized netlist, buffers and ties
       aside. Buffers have their own budget, and MATCH_UNITS is chosen on
       logic cells.
     - runs/ records of the first synthesis and the first routed run (logic
       cells, buffers by kind)
   * - B5
     - low
     - M7 is vertical, so the bus's west-east run had only M6, and repeaters
       in the bank channels added congestion with no timing need.
     - The bus runs on M6 alone from a strong buffer, with no repeaters, and
       other nets are kept off its tracks over the bank row.
     - runs/ record of the first global route (congestion in the bank
       channels), sign-off timing at SS on the stage-to-stage paths (delay and
       slew)

Second reading of the plan
==========================

A later reading of the plan and the requirements worked four more cases through
it. Two were faults of the plan that the design had carried, and were fixed in
the RTL, the specification and the reference model. The other two were already
settled in the specification, and each now has a directed test.

.. list-table::
   :header-rows: 1
   :widths: 5 8 31 31 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Records in cells 4 and 5 back to back. Both cells are fields of count
       word 1, so B reads the word on the edge at which A's masked write
       lands. A compare on the cell misses that, and B takes undefined data.
     - Already settled. The in-flight compare works on the word
       (cell[7:2]) and forwards the whole updated word before the field
       select, and the memory model returns X on a same-edge read of the word
       being written.
     - bench test neighbours (run bypass,neighbours), against the model; it
       fails on a copy of the count unit that compares whole cells
   * - R2
     - high
     - A source that sends frame 0 whole after power-up lost it. The block
       dropped the count pass up to its ``atom_last`` and then the scatter
       pass as the wrong kind, so frame 0 gave no pairs and no ``pair_last``.
     - GRID bit 24 (frame start), taken from the first set applied after a
       core reset. With it set the first count pass is taken, and with it
       clear records are dropped up to the next ``atom_last`` as before.
     - bench test frame_start (run frame_start,ring); it fails on the design
       before the fix
   * - R3
     - medium
     - With ``atom_valid`` held high and frames queued, a set that became
       pending while frame f streamed and f+1 was scattered could wait
       forever if the block only applied it at a natural gap.
     - Already settled. No count pass opens while a set is pending, and an
       opened count pass that has taken no record is withdrawn, so the block
       drains after f+1 and f+2 is the first frame on the new set.
     - bench test pending (run config,pending), with the next count pass
       within 8 cycles of the drain; it fails on a copy of the count unit that
       opens passes with a set pending
   * - R4
     - high
     - ``rst_n`` fell just before a ``clk`` edge and cleared the pin-group
       reset copies at once, so ``atom_ready`` and ``pair_valid`` changed
       inside a neighbour's setup window. Static timing does not see that
       path, and RTL simulation shows a clean level.
     - Each reset clears only the first flop of a three-flop synchronizer,
       and one synchronized core reset both resets the core and gates the two
       handshake outputs, which now change only at ``clk`` edges. The ring
       reset works the same way, so ``ring_out`` never carries a half-cleared
       flit.
     - a monitor in every bench run that fails on any change of an output
       port away from a rising edge of its clock; it fails on the design
       before the fix. The ``core_reset`` and ``ring_reset`` runs check that
       the outputs hold through edges 1 and 2 of a reset and fall right after
       edge 2, and count the transfers taken at those edges. Sign-off's
       output timing covers the paths to both ports

Review of the power grid and the datapath clock gates
=====================================================

The grid designed from the drop budget and the new clock gates of release 1.1
were reviewed from the requirements and the plan alone, and six faults were
shown. The resistances and currents of the plan were recomputed, and the via
arrays, the strap count, the reset and scan behaviour of the gates and the
timing budgets were worked through without finding others.

.. list-table::
   :header-rows: 1
   :widths: 6 10 32 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - Sign-off takes each M9 strap as an ideal source along its length. A
       chip that feeds the straps only at the north and south edges leaves
       36 ohm of M9 in series, about 21 mV at mid-height on a strap carrying
       4.7 mA and about 40 mV on the strap over the count memory.
     - The plan and the integration notes state the strap positions and ask
       the chip to feed every strap along its length through Pad straps and
       V9 arrays no more than 20 um apart, with the drop along M9 inside the
       outline counted in the chip's share.
     - integration notes, power section; the positions are those of the
       committed LEF, which sign-off compares with each build
   * - G2
     - medium
     - Read as written, "every gate's enable includes its domain's reset"
       would put the core reset on the snapshot register's gate, which
       reopens L2.
     - The plan says that the snapshot gate keeps the ring reset. The new
       gates all take the core reset, and none is on the snapshot or
       transfer registers.
     - the ``ring_reset`` and ``core_reset`` bench runs, unchanged
   * - G3
     - medium
     - The gates take 3,726 cells out, leaving 48,061 logic cells and 45.1%
       starting utilization, and the plan still gave 51,030.
     - Size and RTL freeze give the new figures. The outline stays frozen,
       and ``MATCH_UNITS`` is at its top, so nothing is added.
     - check-layout and check-targets hold the utilization to 44% to 48% on
       the frozen die
   * - G4
     - low
     - The release 1.0 budget's memory columns sum above the voltage table's
       15.9 mV, and the plan gave no figure for the new grid.
     - The plan says that the columns follow the worst node's path while the
       table gives one lower figure a memory, and gives the measured drop of
       release 1.1 beside release 1.0.
     - runs 15 to 17
   * - G5
     - low
     - Track shares counted 0.04 um of spacing beside each strap, where the
       kit asks 0.072 um beside any wire over 0.025 um wide.
     - ``scripts/grid_tracks.py`` uses 0.072 um, and the plan's shares are
       recomputed (M6 over the bank row leaves about 550 tracks for the
       bus's 256).
     - run 17
   * - G6
     - low
     - Without hold muxes the enable alone keeps a value. "A load on the
       load lane" would move the walker past a load that lost its bank to the
       stream read, and one gate on the eleven-answer descriptor would write
       every field at every answer.
     - The plan states that the walker moves on a granted load only and that
       each descriptor field keeps its select on the answer's step, as the
       RTL does.
     - the locked bench against the reference model, which passes; how
       often a load loses its bank to the stream read in its runs was not
       counted
