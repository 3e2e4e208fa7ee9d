Run 38: release 1.5, both parts laid out anew from the mended sources
======================================================================

Release 1.4's sources had two function faults: a record first offered one or
two edges after a set reached the core still started a frame on the old set,
and the range fill compared cell 255's end offset with the record count on
every grid, so a frame whose last cell lost or gained a record streamed on
grids of fewer than 256 cells. The mend (``eco/bugfix/rtl.patch``) holds the
count pass from the cycle in which the core takes the set and compares the
grid's last cell. It adds 8 flops for the last cell, and synthesis gives
48,682 logic cells at 1.0 GHz against 48,492 for release 1.4.

A metal-only change could not carry the compare, and the functional ECO's cone
copy would have built release 1.4's idle logic a second time beside its spare
cells, so both parts were laid out anew by the full flow at commit 45eecc3:
``make FROM=bugfix final`` (3 min 26 s on 8 threads) and
``make FROM=bugfix_grade final``, with the committed pin list and the
unchanged layout settings of release 1.1 and of the grade.

The first 1.0 GHz layout had no spare cell, because release 1.1's settings
leave the spares to the functional ECO. It met timing (sign-off +104.9 ps
setup, +10.2 ps hold, 22.32 mW of logic power), but a released part without
spares could take no metal-only change. ``flow/bugfix_1000.tcl`` now places
the spare clusters after global placement with scan flops, as the grade's
settings do, and the 1.0 GHz part was laid out again (3 min 47 s). The
routers left no violation on either part::

    1.0 GHz  final: mode func, worst slack max 107.75, worst slack min 10.06
    grade    final: mode func, worst slack max 35.77, worst slack min 9.98

Global routing ended with 11 (1.0 GHz) and 33 (grade) GCell edges over the
adjusted capacity, all with free tracks. The final DEFs have sha256
90d37e8a... and e818a2c3.... The abstracts equal ``views/posadas_clb.lef``
byte for byte, and the timing models went to ``views/bugfix`` and
``views/bugfix/1200``.

Sign-off
--------

``signoff run signoff/posadas_clb_bugfix_1200.toml --only`` every layout,
logic and timing check with power, ir and goals ``--record -j 6`` (folder
``build/signoff/bugfix_1200_layout``) took 42 min, and the same run of
``signoff/posadas_clb_bugfix.toml`` on the 1.0 GHz layout with spares
(``build/signoff/bugfix_layout``, ``-j 8``) took 33 min. Each passed 25
checks, with antenna not applicable. goals ended in error only
because these runs had no bench figures (its other three goals passed), and
record wrote the parts' first rows into runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, release 1.4 (run 33)
     - 1.0 GHz, release 1.5
     - grade, release 1.4 (run 34)
     - grade, release 1.5
   * - setup at SS, sign-off
     - +106.9 ps
     - +115.3 ps
     - +55.2 ps
     - +42.6 ps
   * - hold at FF, sign-off
     - +9.4 ps
     - +8.8 ps
     - +9.0 ps
     - +8.7 ps
   * - logic power on the workload at TT
     - 21.90 mW
     - 21.95 mW (goal 23.0)
     - 27.16 mW
     - 27.21 mW (goal 28.5)
   * - power on the workload at TT
     - 78.18 mW
     - 78.19 mW
     - 94.38 mW
     - 94.44 mW
   * - static drop, VDD and VSS
     - 0.56%, 0.45%
     - 0.79%, 0.42%
     - 0.68%, 0.62%
     - 0.67%, 0.57%
   * - placed cells, cell area
     - 72,894, 11,407 um2
     - 74,443, 11,515 um2
     - 73,039, 11,514 um2
     - 72,286, 11,513 um2
   * - register skew at SS (check-targets)
     - 55.5 ps
     - 36.9 ps
     - 30.2 ps
     - 25.3 ps
   * - rtl points on random runs
     - 80 of 53,194
     - 82 of 53,272
     - 80 of 53,247
     - 83 of 53,272
   * - DRC on sign-off's 72 windows, LVS
     - 0 beyond stock, clean
     - 0 beyond stock, clean
     - 0 beyond stock, clean
     - 0 beyond stock, clean

The grade's worst setup path now runs from ``pair_ready`` to
``u_pair_out.out_last`` (+42.6 ps), where release 1.3 had a match unit's
square (+55.2 ps). The path starts at the input port under the pair budget of
500 ps, and check-model
reads the pair output group at +31.1 ps through the SS model, so the grade
keeps 12.6 ps less setup margin than release 1.4 but meets 833 ps. The
1.0 GHz part's worst path is a match unit's distance register, as before.

Project checks
--------------

Every project check passed on both final layouts: check-layout,
check-targets (3.5% and 1.4% SLVT, 17,420 scan flops on each part with the
56 spare flops in the chains, 371 clock gates), scan-shift (``SCAN SHIFT
PASS: 30 chains, 17420 flops`` on each), scan-en-delay (2,008.6 ps and
2,164.9 ps against 5,000 ps), reset-x, crc-distance and check-model at SS and
FF. check-model-bad,
with the pair_ready arc made 400 ps slower in the 1.0 GHz model, failed in
the pair output group as it must (``FAIL pair out 49 ports, setup -197.9
ps``). Worst port groups through the models at SS:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 GHz setup, hold at FF
     - grade setup, hold at FF
   * - atom in
     - +231.2 ps, +27.3 ps
     - +59.0 ps, +20.6 ps
   * - pair out
     - +181.0 ps, +29.7 ps
     - +31.1 ps, +25.7 ps
   * - bus in, bus out
     - +314.5 and +310.0 ps, +20.1 and +30.6 ps
     - +137.5 and +138.3 ps, +23.3 and +28.2 ps
   * - ring in, ring out
     - +5,083.9 and +5,514.8 ps, +21.9 and +36.0 ps
     - +4,989.9 and +5,401.8 ps, +13.2 and +35.3 ps

Not judged in this run: the bench, coverage, mutants and gatesim with the new
tests (run 39), DRC beyond sign-off's own draw, and the release sign-off from
a clean checkout.
