Run 19: release sign-off of release 1.1 from a clean checkout
=============================================================

A clean checkout of commit 3a42327, with ``build/`` linked to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--release`` on eight threads. It rebuilt the
block from synthesis to GDS and the hand-off views, ran the whole sign-off
under the release bars and then the project's checks. The run took 46 minutes
36 seconds, beside the DRC draws of run 20 and a CI run of ``make test``, so
the machine was loaded well past its cores for most of it (run 14 took 34
minutes 35 seconds on a quiet machine).

Sign-off gave SIGNOFF PASS with 30 checks, and every project check passed
(check-layout, check-targets, scan-shift, reset-x, check-model,
check-model-bad). The rebuilt final DEF is byte-identical to the one of runs 17
and 18 (sha256 9424c839...), sign-off's ``rebuilt`` check found the committed
LEF and both timing models equal to the rebuilt ones, and its ``record`` check
found all 24 figures within 2% of runs/signoff.csv, written by run 18. The
excerpt is 19_signoff_excerpt.txt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
   * - setup slack, func at SS
     - +106.9 ps
   * - hold slack at FF
     - +9.4 ps
   * - power on the workload at TT
     - 77.6 mW (21.3 mW of logic)
   * - static drop, VDD and VSS
     - 0.56%, 0.45% (goal at most 1%)
   * - logic cells
     - 48,061
   * - mutants, coverage
     - 27 of 30 and 20 of 20, 100% of lines and branches

Sign-off's own DRC draw of 72 windows was clean. What the deck has not drawn
is in run 20.

Correction
----------

Sign-off's rtl check in this pass is not a full proof. Its note in the
excerpt gives 47 of 52,768 compare points (``u_hash.out_cell``) that were not
decided and rest on 64 random runs of 20,000 cycles, with no difference found.
