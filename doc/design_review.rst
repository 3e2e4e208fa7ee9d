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

Review of the pass signature and its ECO
========================================

The change of release 1.2 (the pass signature, STATUS[4], ID revision 0x02)
and the plan to put it onto release 1.1's layout as a functional ECO were
reviewed before the RTL was written, in the same way: concrete cases worked
through the changed specification and the ECO plan, looking for faults in
ordinary operation (N), at limits, errors and mode changes (L), and against
the budgets (B). Each fault below was shown with its failing case and fixed as
stated.

.. list-table::
   :header-rows: 1
   :widths: 5 8 31 31 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - The start database is release 1.1's final layout, whose free sites
       all hold fill (452,678 fill cells), so no new cell could be placed with
       every start cell locked.
     - The patch stage takes the fill out first and the final stage puts it
       back. Sign-off's frozen comparison does not count fill.
     - runs 21 to 24, frozen check
   * - S2
     - high
     - Comparing cones as graphs against the layout would mark 10,855 of
       17,223 registers as changed, because hold and repair buffers sit in
       their cones, and the ECO would become a new layout.
     - Changed registers are found by function: the equivalence checker
       compares release 1.1's synthesized netlist with the new one, registers
       paired by name. A one-constant change moved 5,750 endpoints in
       structure and two in function.
     - run 21 (107 differing points, 0 undecided); equiv on every ECO layout
   * - S3
     - high
     - Joining new flops to the end of the nearest chain put about 98
       ``clk`` flops on the ``ring_clk`` chain and ended a chain on a
       crossing's first stage.
     - A new flop joins the head of the nearest chain of its own clock, at
       most 16 to a chain, so every chain keeps its end.
     - eco-scan-shift on the ECO netlist, every chain measured at its
       length (runs 22 and 24)
   * - S4
     - high
     - Hanging 32 to 64 new flops on a start leaf buffer loads it past the
       60 ps clock slew that sign-off allows and shifts its 14 start flops'
       clock by about 40 ps at SS, which repair of new cells cannot undo.
       Choosing the gate by nearness could also change function.
     - Each new flop takes the clock or gate that the new netlist gives it,
       through a new leaf buffer for each group of up to 12, driven from the
       net that feeds the nearest start leaf.
     - clocks and frozen clock_tree checks; equiv
   * - S5
     - medium
     - About 100 spare flops with their clocks tied low fail the project's
       own scan-flop count, and count as new clock sinks.
     - One spare flop a cluster (56). check-targets skips cells named
       ``spare_*``, and the frozen table lists the spare flops with their
       reason.
     - check-targets; frozen clock_tree
   * - S6
     - medium
     - The plan named no ``[frozen]`` keep list or exceptions, no committed
       views for release 1.2, no DRC of the windows that hold new cells, and
       its stage names clashed with release 1.1's repair stage.
     - ``signoff/posadas_clb_eco.toml`` keeps placement, pins, pin order,
       outline and the clock tree, lists every exception with its reason, and
       compares release 1.2's committed views. The ECO's make targets have
       names of their own, and the DRC draws are read back for the windows
       that hold ECO cells.
     - whole sign-off of the ECO; DRC run
   * - S7
     - medium
     - A pin list read by the floorplan would change a hashed input of
       release 1.1's flow and put the start check at risk, and CI had no
       new RTL to run on.
     - The floorplan reads the list only when ``PIN_LIST`` is set, and
       without it rebuilds release 1.1 byte for byte. CI runs the flow on the
       patched sources (``FROM=eco``) with the list.
     - the start check of every ECO run; CI
   * - S8
     - medium
     - The power estimate of 0.2 mW left out the 64 signature flops clocked
       each cycle, the load on the 64 record nets, glitching in the CRC trees
       and hold buffers, which give about 0.35 to 0.55 mW.
     - The plan gives the estimate by part, and the ECO's goal holds logic
       power to 21.8 mW on the workload.
     - whole sign-off of the ECO (power)
   * - S9
     - medium
     - "Cleared when a pass of its kind opens" could be read as cleared by a
       dropped pass of that kind, which would flag a good frame after a
       repeated count pass.
     - The interface says that a signature starts from 0 when the block opens
       a pass of its kind and that a pass dropped whole changes neither.
     - bench: a wrong-kind pass between the passes of a good frame
   * - S10
     - medium
     - The example of STATUS[4] 0 (a cancelling pair across a cell boundary
       failing the range check) does not hold in general: the range check
       fails only when the cell after the one that gains the atom is empty.
     - The example now names that condition.
     - bench: the cancelling case with and without a range failure
   * - S11
     - low
     - A frame of more than 1,024 records whose scatter pass reorders them
       keeps two different sets of records, and the text did not say the
       frame is then flagged.
     - The interface says so: both passes must send the same first 1,024
       records, in any order among themselves.
     - bench: 1,025-record frames
   * - S12
     - medium
     - With ``crc_valid`` behind the update gate it would stay high after
       the first record, and every frame would be flagged.
     - ``crc_valid`` and the stage valid bits run on the free clock with the
       core reset, and only the CRC value sits behind the gate.
     - every bench run
   * - S13
     - low
     - The check in ``PHASE_FILL_WAIT`` read the signature with no cycle to
       spare, so any further stage would lose the last record.
     - The add is now split over three stages, and the check reads the
       signatures when the range fill writes its last word, at least 64
       cycles after the pass drained.
     - bench: frames whose last record changes

Review of the 1.2 GHz speed grade
=================================

The plan for the 1.2 GHz grade (release 1.3) was reviewed from the
requirements, the specification, the grade's locked limits and the run
records, with its budgets and limits worked through at 833 ps. Five faults
were shown (G1 to G5), each with its failing case, and the specification's
section Speed grade at 1.2 GHz was fixed as stated. A second review of the
fixed section showed nine more faults (V1 to V9), which were fixed as
stated, several with figures from the grade's baseline (run 25). The power
grid review above also numbers its rows G, so these rows are cited with this
section's name.

.. list-table::
   :header-rows: 1
   :widths: 5 8 31 31 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - Useful skew at the count memory, as first planned, makes the count
       scan worse, and it is the one listed group that ends at a memory. A
       write clock later by s gains 0.95 s at SS but loses about 0.62 s of
       hold at FF, and the hold buffers that restore it cost about 1.23 s at
       SS on the same segment, which already holds an 86 ps hold buffer.
       40 ps of skew leaves the count scan 11 ps worse.
     - Useful skew only at a memory, and only where its gain at SS net of
       the hold repair at FF is positive, with the hold delay on the
       short-path branches and not in front of the pin. Each skewed group is
       listed with both figures. The count scan closes by SLVT or by a split
       of its prefix add.
     - run 26, where no group needed skew and none was used (the memories'
       clocks within +31.6 ps of the registers' mean at SS)
   * - G2
     - high
     - The 90 ps repair margin was an 85 ps setup bar with some room, not a
       correlation. The flow read 8.4 to 14.3 ps below sign-off on one
       layout (runs 12 and 13, 17 and 18, 21 and 22). At 833 ps the 90 ps
       asks the listed groups for 145 to 162 ps, about all that a full SLVT
       swap gives, so repair does not converge.
     - The margin is the largest measured difference between the two
       extractions plus an allowance measured on the grade's first build,
       derived in the specification (Speed grade at 1.2 GHz, Margins).
     - run 25, with the flow's slack against sign-off's group by group on
       one layout (allowance 5.3 ps, margin 21 ps)
   * - G3
     - medium
     - Judged at placement with ideal clocks, the pair FIFO count reads about
       -14 ps at 833 ps but -57 ps once the tree is in, since the 1.0 GHz
       tree took 43.2 ps of launch-to-capture skew from it. The scan sum
       reads -38 against -70 ps. SLVT sized at placement would leave 30 to
       40 ps open.
     - Groups are judged with propagated clocks after clock tree synthesis,
       or with the last tree's launch-to-capture skew added to the placement
       figure. The clock step bounds the skew of the listed register groups.
     - run 25 (every group after the tree and on the routed layout, the
       worst path only at placement) and run 26 (every group after the tree
       and on the final layout)
   * - G4
     - medium
     - The port budgets stay in picoseconds, so each port group loses
       167 ps. ``atom_ready`` goes from +159.2 to about -7.8 ps, because its
       late arc runs through the fan-out tree of the one synchronized core
       reset (``ready_q & rst_n``) rather than a copy beside its pins. The
       pair outputs and functional-mode ``scan_out`` fall to about +6 ps.
     - The port groups join the groups to close. ``atom_ready`` and
       ``pair_valid`` take the synchronized core reset through a branch of
       their own to the AND gate beside each pin group.
     - check-model of the grade's SS and FF models against the port budgets
       at 833 ps in run 26 (worst +56.9 ps setup at SS, +15.3 ps hold at
       FF), and sign-off's port budgets in run 29, which passed
   * - G5
     - medium
     - A multicycle path on the hash scale relaxes only the arcs from the
       configuration, yet each record's coordinate reaches the same scale
       registers every cycle. A constraint written only ``-to`` the scale
       registers would relax the record paths too, and an assertion on the
       configuration would not show it.
     - The hash scale is timed as a single cycle. A multicycle path is
       allowed only ``-from`` the configuration registers ``-to`` the scale
       registers, with its hold setting and a proof or assertion that the
       configuration holds still. Record paths are reported with several
       paths per endpoint.
     - run 25, where the six worst paths to the scale registers all start
       at the configuration, so no multicycle path is used, and sign-off's
       exceptions check in run 29, which passed (10 exceptions, each with
       its reason)
   * - V1
     - high
     - The count update, from the count memory's read data through the
       bypass mux, the field select, the +1 and the write-data mux to the
       same memory's write data, is one cycle by the specification but had
       no budget at 833 ps. By the plan's own method it has 513 ps, 427 ps
       behind the hold buffer at the pin and 407 ps before derate. The plan
       had also closed its levers, naming no RTL split and allowing no skew
       at the count memory.
     - A budget at 833 ps and a measurement on the baseline. The levers are
       named: SLVT, a parallel increment with the bypass mux after the +1 (an
       RTL change under the plan's rule), and hold delay on the short
       branches instead of in front of the pin.
     - run 25 (+102.8 ps in the flow and +106.6 ps with sign-off's
       extraction on the routed baseline, so no lever was needed) and
       run 26 (+67.6 ps with sign-off's extraction on the final layout)
   * - V2
     - high
     - The allowance a was to be measured on the grade's own layout, which
       is built with the margin that a sets, so the margin depended on
       itself.
     - The baseline is built with release 1.2's settings (``setup_margin``
       90 ps). a is measured on it over every group, not only the listed
       ones, and over the worst path, and the first attempt builds with
       15 ps + a. Should sign-off read below the flow by more than a on an
       attempt's layout, a is measured again, once.
     - run 25 (a = 5.3 ps, ``setup_margin`` 21 ps) and run 26, where
       sign-off read the final layout at +55.2 ps against the flow's
       +48.5 ps, so a was not measured again
   * - V3
     - medium
     - The closure steps were out of flow order, with the constraints last,
       the Vt swaps ahead of the clock tree and the skew bound after the Vt
       swaps, so each step was judged on figures that a later stage
       changed, and the order could not converge.
     - Steps by flow stage: constraints, synthesis, placement with the
       reset branch, clock tree with its skew target, Vt and sizing by
       repair on propagated clocks, and the last hold repair. Each attempt
       is a full rebuild from synthesis.
     - runs 25 and 26
   * - V4
     - medium
     - The 50 ps register skew target was neither checked nor aimed at.
       check-targets held a fixed 60 ps, and the tree aimed at 30 ps, to
       which routing and repair add about 22 ps.
     - The limit is a layout setting (``register_skew_limit``) that
       check-targets reads, 60 ps for release 1.2 and 50 ps for the grade,
       whose tree aims at 25 ps. No useful skew is used, so the exception
       for useful-skew groups has no groups and is dropped.
     - check-targets on the grade's final layout in run 26 (30.2 ps at SS,
       19.5 ps at FF)
   * - V5
     - medium
     - As set up, the grade got no spare cells, because only release 1.2's
       ECO placed them and the grade's layout from RTL has no ECO.
     - The grade's settings place the spares with the global placement,
       with ``SDFHx1`` scan flops on ``clk`` stitched into the chains.
     - run 26 (504 spare cells in 56 clusters, the 56 spare flops in the
       core chains of 590 or 591 flops, scan shift passing)
   * - V6
     - medium
     - Release 1.1's scripts and constraints were edited for the grade, which
       put the byte-for-byte rebuilds of release 1.1 and of release 1.2's ECO
       at risk.
     - Grade-only constraints are in the grade's own files and grade-only
       settings in ``flow/grade_1200.tcl``. The common scripts' defaults
       leave release 1.2's build unchanged, and both layouts are rebuilt
       after the edits and again in the release sign-off from a clean
       checkout.
     - run 26, whose rebuilds matched both final DEFs (sha256 9424c839...
       and 9a40dbc0...), and run 31, which rebuilt both from a clean checkout
       byte for byte
   * - V7
     - low
     - Sign-off compared the grade's LEF with a committed copy of its own,
       so a difference from release 1.2's abstract could never show.
     - Sign-off compares it with release 1.2's ``views/posadas_clb.lef``.
       ``views/1200`` holds the grade's two timing models only.
     - run 29, whose rebuilt check passed with the grade's LEF equal to
       release 1.2's
   * - V8
     - low
     - Figures were mislabelled. The "third attempt of run 21" is that run's
       fourth row (three segments, +90.1 ps in the flow, +99.1 ps at
       sign-off), and its third attempt (two halves) gave +78.6 ps. The
       signature's estimate came from that attempt, not the final layout,
       and release 1.2's 3.6% SLVT share has no run record.
     - Labels corrected. The signature's estimate comes from the final
       layout (+92.57 ps in the flow on ``scatter_signature[21]`` in run 21,
       at least +106.9 ps at sign-off in run 22), about -74 ps in the flow
       at 833 ps. The unrecorded SLVT share is dropped.
     - the specification, Speed grade at 1.2 GHz, against runs 21 and 22
   * - V9
     - low
     - c = 15 ps comes from the flow reading below sign-off, which is the
       safe side, while a measures sign-off reading below the flow. c
       guards the opposite sign.
     - None. c stays as a guard, because the grade's baseline read the
       opposite sign from 1.0 GHz (the flow 1.95 ps above sign-off, where
       four 1.0 GHz layouts read it 8.4 to 14.3 ps below), and the 21 ps
       margin is small against the +64 ps or more that every group kept on
       the baseline.
     - run 26 (sign-off +55.2 ps against the flow's +48.5 ps)

Smaller points went into the specification as well. From the first round,
each group's first estimate comes from its 1.0 GHz records, the count update
into the count memory's write data is measured in the baseline, the crossing
and reset bounds follow the grade's period, the memory powers scale with the
clock, and the hold budget counts the faster SLVT launch flops. The second
round added these:

* The timing models give only each port group's worst slack.
* Skew at the port registers is sign-off's own check, in the window that the
  specification and the configuration set.
* An SLVT scan link at about +4 ps passes sign-off's 0 ps bar but misses the
  flow's 10 ps margin, so the last hold repair buffers it.
* The grade's synthesized area (14,465.8 um² at 833 ps) is held to the
  utilization band of 44 to 48%.
* CI's placed checks use release 1.2's constraints only, so CI also runs the
  grade's early sign-off.
* At 833 ps the pending register loads two ``clk`` edges (1,666 ps) after
  the first synchronizer flop captures the request.
* Both parts read ID 0xC1B0020C, so software cannot tell them apart.
* A spare flop near the south edge may end a chain.

Review of the metal-only ECO
============================

The change of release 1.4 (STATUS[5] idle and ID revision 0x03 as a
metal-only ECO on both released parts) was reviewed from the requirements and
the architecture before any wiring, which gave M1 to M3. The plan's section
Metal-only ECO (release 1.4) was then read against the RTL, the maps, the make
rules and the first ECO layouts, which gave E1 to E8.

.. list-table::
   :header-rows: 1
   :widths: 5 8 31 31 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - high
     - STATUS[5] was to be the block's ``drained``, which carries the open
       count pass. Apply GRID 0x00040808, send one frame, let its
       ``pair_last`` beat be accepted and hold ``atom_valid`` low. The count
       unit opens the next count pass within 8 cycles and waits in it, so
       ``drained`` stays 0 for as long as the configured block sits idle.
       Its only reader also folds its terms into ``apply_now``, so the
       netlist may hold no net to tap.
     - Idle is defined by the work that a clock stop would lose, with a
       case table in the interface specification. The spare logic is built
       from register outputs and decode nets of the start netlists.
     - bench test ``idle``, which reads STATUS[5] in every row of the table,
       and the mutants of ``tests/metal_mutants``
   * - M2
     - high
     - On the 1.0 GHz part the spare flops are ``DFFHQNx1`` with no scan
       input, so two functional flops would sit outside every chain and the
       scan-flop count would fail.
     - Each new flop gets a scan mux from its cluster's AO22 and INV on
       ``scan_en`` and is cut into a chain of its own clock. On the grade
       the status-copy spare leaves its ``clk`` chain for chain 0.
     - check-targets' scan-flop count, the shift simulation through every
       chain and sign-off's hold in shift mode, on both ECO layouts
   * - M3
     - high
     - A second patch in ``eco/`` would feed the one source copy that both
       release 1.2's ECO and the grade are built from, so neither start
       would be the taped-out layout, and only release 1.1's start DEF was
       held to a sha256.
     - The new patch goes to a source copy of its own. Both starts are held
       to their released final DEF's sha256 before the metal ECO runs.
     - the release sign-off from a clean checkout, which prints both starts'
       sha256, and sign-off's frozen check against them
   * - E1
     - high
     - The snapshot takes idle from the state before its edge, and the copy
       is several ``ring_clk`` cycles old when it is read. A controller that
       reads 1 and then stops ``clk`` can lose a record accepted in between,
       and reading twice does not close the window.
     - The specification gives the copy's worst age and requires the
       controller to hold ``atom_valid`` low from before the snapshot that
       it reads until ``clk`` is stopped.
     - bench test ``idle``: ``clk`` stopped for 100 cycles on an idle block
       with ``atom_valid`` held low, then a frame checked whole
   * - E2
     - high
     - The bench had no case for a count pass that has taken exactly one
       record, where only the ``pass_active`` term of ``pass_waiting`` reads
       busy, so that term could be lost unseen.
     - A case with one record taken is added, and a mutant drops the term.
     - bench test ``idle`` and mutant ``waiting_closed``
   * - E3
     - medium
     - The grade's scan removal of the status-copy spare took out the hold
       buffers on the chain-11 link that closes around it.
     - The removal keeps every buffer on the joined link.
     - run 34 (hold at FF in shift mode)
   * - E4
     - low
     - A changed net could be left with a driver and no load, and the ECO
       would still route it.
     - The ECO stops on any changed net with a driver and no load.
     - ``make metal-map-bad``, whose second map leaves a new net without a
       load and must be refused
   * - E5
     - low
     - The shift count and check-targets' mux rule read a spare as muxed
       even with its scan input on the tie.
     - The shift count comes from the netlist alone, and check-targets
       requires the AO22's scan input from a chain link.
     - ``make metal-scan-mux-bad``, which must fail on a DEF with the mux's
       scan input moved to the tie
   * - E6
     - low
     - The plan stated the bars as if they were the starts' figures.
     - The plan gives the starts' sign-off figures and the bars apart.
     - the plan, Checks and DRC
   * - E7
     - low
     - The plan did not say that changed nets are routed whole, so the DRC
       windows to cover were undercounted, and no check tied the windows
       to the draws.
     - The plan lists the nets routed whole, and ``make metal-drc-windows``
       fails while a window with a changed wire is undrawn.
     - run 35 (DRC seeds)
   * - E8
     - low
     - Three rows of the case table were wrong: a count pass while a scatter
       pass is expected, a dropped count pass after its ``atom_last``, and a
       ring reset while ``clk`` is stopped.
     - The rows are corrected from the RTL.
     - bench test ``idle``

Faults of release 1.4
=====================

Two faults of release 1.4 broke rules of the interface specification
(Configuration, and Errors and dropped records). Release 1.5 mends both. The
mends change no architecture, so they had no review of their own beyond the
bench tests and mutants below.

.. list-table::
   :header-rows: 1
   :widths: 6 10 36 28 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - high
     - A set reaches the core at edge c while the next count pass is open
       with no record, and the first record of a frame is offered at c+1.
       The hold read only ``apply_pending``, which rises at c, and
       ``atom_ready`` is a flop behind it, so the record was taken and its
       frame ran on the old set. A pass that opened at c-1 or c raised
       ``atom_ready`` after c in the same way.
     - The hold also reads ``apply_take``, the cycle before c, and the
       input keeps ``atom_ready`` low for a pass that opens while held and
       has taken no record.
     - bench tests ``apply_open`` and ``apply_stream``, and mutants
       ``hold_after_edge``, ``hold_take_only`` and ``ready_ungated``
   * - F2
     - high
     - GRID 0x01020303 (18 cells), a frame whose scatter pass moves a record
       out of cell 17 into cell 6 with the record count and the signature
       unchanged. The fill compared cell 255's end offset, which on a smaller
       grid always equals the record count, so the frame streamed with two
       records in one slot.
     - The ring keeps the grid's last cell beside the active set, and the
       fill compares that cell's end offset with the record count.
     - bench test ``last_offset`` on five grids under 256 cells and a
       256-cell control, and mutants ``last_word_fixed``,
       ``last_field_fixed``, ``last_cell_volume`` and
       ``last_cell_release_14``

