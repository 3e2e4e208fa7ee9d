Run 36: mutants of release 1.4's idle logic and ID
==================================================

``make metal-mutants`` at commit d4d910d applied each of the 18 mutants in
``tests/metal_mutants/mutants.txt`` to a copy of release 1.4's sources and ran
the testbench through sign-off's bench check (``--only design,bench``, one core
a mutant, four at a time). The unmutated copy passed, and every mutant failed
at least one bench run. It took 19 minutes 47 seconds::

    18 of 18 mutants caught, baseline pass

.. list-table::
   :header-rows: 1
   :widths: 18 52 10 20

   * - Mutant
     - Change
     - Runs failed
     - A failing run
   * - idle_drained
     - the snapshot takes drained as idle, which is low while a count pass waits between frames
     - 12 of 12
     - ``workload``
   * - idle_pending
     - a set pending in the core leaves idle high
     - 1 of 12
     - ``frame_start,ring,idle``
   * - snapshot_hold
     - the snapshot's idle bit never loads
     - 12 of 12
     - ``workload``
   * - copy_reset
     - the ring reset leaves the copy's idle bit
     - 1 of 12
     - ``frame_start,ring,idle``
   * - copy_set
     - the copy's idle bit loads 1 instead of the snapshot
     - 2 of 12
     - ``config,pending``
   * - status_bit
     - the read mux returns idle as STATUS[6]
     - 12 of 12
     - ``workload``
   * - id_revision
     - ID keeps revision 0x02
     - 12 of 12
     - ``workload``
   * - idle_no_stream
     - idle ignores the stream engine, so streaming and a held pair_last beat read idle
     - 1 of 12
     - ``frame_start,ring,idle``
   * - idle_any_pass
     - a scatter pass waiting for its first record reads idle
     - 1 of 12
     - ``frame_start,ring,idle``
   * - idle_scan
     - the scan of the count pass reads idle
     - 1 of 12
     - ``frame_start,ring,idle``
   * - idle_fill
     - the range fill reads idle
     - 1 of 12
     - ``frame_start,ring,idle``
   * - idle_clear
     - the clear of the count memory reads idle
     - 1 of 12
     - ``frame_start,ring,idle``
   * - idle_dropping
     - records dropped after a core reset read idle
     - 1 of 12
     - ``frame_start,ring,idle``
   * - waiting_closed
     - a count pass reads idle after its input has closed, while the last record is still on its way to the count unit
     - 1 of 12
     - ``frame_start,ring,idle``

Four mutants fail in every run, because every run reads ID and the settled
STATUS, whose bit 5 the model predicts. The rest are caught only by test ``idle``
(run ``frame_start,ring,idle``), and ``copy_set`` also by ``config,pending``.

Before this run, a version of the bench without the six applies of test
``idle`` let ``idle_or_drained`` survive: that mutant reads idle only on the
edge where a set reaches a drained block. The applies now start one
``clk`` edge apart in the snapshot's period, so that one of them meets that
edge, and the check that no snapshot shows idle beside a pending set catches
it. Which new check trips on which mutant was also read from a throwaway
simulation harness that ran all mutants in one model and kept going after a
failure; it is not kept in the repository. Each of the bench's own
"bench:" self-checks was seen to fire once on a deliberately broken stimulus
in that harness.

Not covered by a mutant: the check that a pending set shows in at least one
of the six applies never failed, since no mutant hides STATUS[2], and the
first read of the case "count pass while a scatter pass is expected" never
failed alone.
