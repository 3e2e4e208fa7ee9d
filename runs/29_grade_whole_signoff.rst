Run 29: whole sign-off of the 1.2 GHz grade, figures recorded
=============================================================

``signoff run signoff/posadas_clb_1200.toml --record -j 8`` at commit 94740d4
judged the grade's final layout of run 26 (final DEF sha256 a76af886...) and
wrote its 23 main figures to runs/signoff.csv, so that later runs are held to
them. It took 51 minutes beside four DRC draws and a CI run, and ended::

  SIGNOFF PASS posadas_clb_1200: 30 passed; not applicable: antenna, levels, faults, record

The figures equal run 26's, since the layout is the same. The excerpt is
29_signoff_excerpt.txt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 at 1.0 GHz (run 22)
     - Grade at 833 ps (this run)
   * - setup at SS, hold at FF
     - +106.9 ps, +9.4 ps
     - +55.2 ps, +9.0 ps
   * - static drop, VDD and VSS
     - 0.56%, 0.45%
     - 0.68%, 0.62% (goal 1%)
   * - power on the workload at TT, logic power
     - 78.2 mW, 21.90 mW
     - 94.38 mW, 27.16 mW (goal 28.9 mW)
   * - logic cells, cell area
     - 48,872, 11,407 um2
     - 50,204, 11,514 um2
   * - throughput, records and pair tests per kcycle
     - 1,000 and 11,749
     - 1,000 and 11,749
   * - coverage, mutants
     - 100% and 100%; 27 of 30, 20 of 20
     - 100% and 100%; 27 of 30, 20 of 20 (the same three survivors)
   * - frozen
     - 6 of 6 against release 1.1
     - pins, pin order and outline against release 1.2, 0 changes
   * - equiv, rtl
     - equiv proved; rtl all but 176 of 53,188 points
     - equiv proved; rtl all but 80 of 53,243 points (``u_count.crc_value``),
       which rest on 64 random runs of 20,000 cycles with no difference
   * - DRC, LVS
     - no marker beyond the stock classes on 72 windows; clean
     - no marker beyond the stock classes on 72 windows; clean
   * - exceptions
     - 10, each with its reason
     - 10, each with its reason, the bounds at 833 ps (``max_delays_ns``)

Sign-off's slack per port group rests on its port-budget check inside
``slack`` and ``clocks``, which passed in every mode and corner. The models'
port groups are in run 26's record (check-model).

Not judged here: the further DRC draws (run 30), and the project's checks,
which ran on the same layout in run 26 and run again in the release sign-off.
