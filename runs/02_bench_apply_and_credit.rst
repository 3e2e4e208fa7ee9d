First bench runs: a stuck apply and credit stalls
=================================================

The first run of all twelve bench runs on the whole RTL (commit 7868e11) failed
four of them (workload, backpressure, config, ring_reset) on one cause::

   BENCH FAIL: cycle 25504: apply while drained: STATUS reads 00000005;
   expected configured 1, refused 0, nothing pending

After a frame the count unit opens the next count pass at once, so
``atom_ready`` was high with no record taken. A set that reached the core then
waited for a drained block, which never came, because an open pass counts as a
pass in progress. We now withdraw an open count pass that has taken no record
while a set is pending: the input drops ``atom_ready``, the count unit goes back
to idle, the set is applied and the pass opens again (commit 079eee1 and the
interface document's apply rule).

The workload also measured 7,561 pair tests per kcycle against the goal of
7,600, with 806 cycles held for credit. The credit loop (issue to FIFO write)
holds nine beats, so a 12-entry FIFO left three entries for a burst of passes
in one unit. Home-cell rows pass far more often than the 14% average. With 16
entries the stalls fell to 45 cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bench runs passing
     - 8 of 12
     - 12 of 12
   * - pair_tests_per_kcycle
     - 7,561
     - 7,912
   * - credit_stall_cycles
     - 806
     - 45
   * - records_per_kcycle
     - 1,000
     - 1,001

The records figure reads just above 1,000 because a few bank stalls are counted
after a pass's last record, where they cost no input cycle.
