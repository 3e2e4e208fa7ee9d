Run 24: release sign-off of release 1.2 from a clean checkout
=============================================================

``make signoff SIGNOFF_FLAGS="--release -j 6"`` ran on a clean clone of
commit c042100 with an empty build folder. It rebuilt release 1.1's layout
from the frozen sources and held its final DEF to the released SHA-256,
synthesized the patched sources, ran the functional ECO to GDS and the
hand-off views, then the whole sign-off under the release bars and the
project's own checks. Sign-off gave SIGNOFF PASS with 31 checks (antenna, levels and faults not
applicable), the record check passed 25 of 25 against run 22's figures, and
every project check passed. It took 71 minutes 33 seconds from the clone to
the last check, with four DRC draws of run 23 beside it. The rebuilt start
layout's final DEF is release 1.1's (9424c839...), and the ECO's final DEF
is byte for byte the one of runs 21 to 23 (9a40dbc0...).

An earlier attempt on a clean clone of commit e5addf7 lost its sign-off
process to the kernel's out-of-memory killer, with eight DRC draws and a CI
run beside it; it had passed lock, rebuilt, size, structure and design, and
all project checks, which ran on after it. The run above was started with
four DRC draws beside it and six cores for sign-off.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - sign-off, release bars
     - SIGNOFF PASS, 31 checks; rebuilt 3 of 3; record 25 of 25
   * - setup at SS, hold at FF
     - +106.9 ps, +9.4 ps
   * - frozen
     - 6 of 6; cells_added 1,687, cells_removed 130, cells_resized 0,
       cells_moved 0, nets_rerouted 2,073
   * - equiv, rtl, LVS, DRC on its draw
     - proved, all points but 79 of 53,188 (``u_count.crc_value``) which
       rest on random runs, clean, 0 beyond the stock classes
   * - drop, logic power
     - 0.56%, 21.90 mW
   * - coverage, mutants
     - 100% and 100%; 27 of 30 and 20 of 20
   * - project checks
     - check-layout, eco-check-targets, eco-scan-shift, reset-x,
       eco-check-model, check-model-bad and crc-distance pass

The excerpt is 24_signoff_excerpt.txt. Later commits change documents and
run records only.

Correction
----------

An earlier version of this record said that rtl proved the design. Its note
in the excerpt gives 79 of 53,188 compare points (``u_count.crc_value``) that
were not decided and rest on 64 random runs of 20,000 cycles, with no
difference found. Only equiv was a full proof.
