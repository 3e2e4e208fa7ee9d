Run 37: release sign-off of release 1.4, both parts, from a clean checkout
==========================================================================

``make signoff SIGNOFF_FLAGS="--release -j 6"`` ran on a clean clone of commit
a77dcbf with an empty build folder, beside the DRC draws of run 35 (four at a
time, two cores each). It signed off the two parts of release 1.4 in turn,
each with the release bars and then the project's own checks, and took
9,018 s (150 min 18 s) in all.

``signoff-metal`` rebuilt release 1.1's layout from the frozen sources and
held it to its released final DEF, ran release 1.2's functional ECO, whose
final DEF came out byte for byte release 1.2's (sha256 9a40dbc0...), ran the
metal ECO, whose final DEF came out byte for byte run 33's (d6529d1a...),
wrote the views and ran the whole sign-off of
``signoff/posadas_clb_metal.toml``. It took 4,969 s (82 min 49 s)::

  SIGNOFF PASS posadas_clb_metal: 31 passed; not applicable: antenna, levels, faults
  PASS metal-check-targets
  PASS metal-scan-shift
  PASS metal-scan-en-delay
  PASS metal-reset-x
  PASS metal-check-model
  PASS metal-check-model-bad
  PASS metal-map-bad
  PASS metal-scan-mux-bad
  PASS crc-distance
  signoff-metal took 4969 s

``signoff-metal-grade`` laid the grade out from release 1.2's sources at
833 ps, held it to release 1.3's final DEF (a76af886...), ran its metal ECO,
whose final DEF came out byte for byte run 34's (32ea0946...), wrote the
views and ran the whole sign-off of ``signoff/posadas_clb_metal_1200.toml``.
It took 4,049 s (67 min 29 s)::

  SIGNOFF PASS posadas_clb_metal_1200: 31 passed; not applicable: antenna, levels, faults
  PASS metal-check-targets-grade
  PASS metal-scan-shift-grade
  PASS metal-scan-en-delay-grade
  PASS metal-check-model-grade
  signoff-metal-grade took 4049 s

The three bad-input checks of the 1.0 GHz part failed inside as they must:
the model check on a model with one slowed arc (pair out at -227.0 ps), the
ECO on both bad maps, and check-targets on a scan mux fed from the tie
(``1 elsewhere: spare_c53_dff``).

.. list-table::
   :header-rows: 1

   * - Part
     - Final DEF
     - Setup at SS, hold at FF
     - Logic power, total on the workload
     - Time
   * - 1.0 GHz, release 1.4
     - d6529d1a... (as run 33)
     - +106.9 ps, +9.4 ps
     - 21.90 mW, 78.18 mW
     - 82 min 49 s
   * - 1.2 GHz grade, release 1.4
     - 32ea0946... (as run 34)
     - +55.2 ps, +9.0 ps
     - 27.16 mW, 94.38 mW
     - 67 min 29 s

Every figure equals runs 33 and 34, and ``record`` passed against
runs/signoff.csv in both (25 of 25 items). ``goals`` passed 7 of 7 items in
both, the project bars among them. ``frozen`` held base layers, pins, pin
order and outline to each start, and ``rebuilt`` found the committed LEF and
timing models equal to the rebuilt ones. Under the release bars nothing may
stay open, and signoff/pending is empty. The rtl check of both parts rests
80 points of ``u_count.crc_value`` on its random runs, as the README lists.
The DRC of sign-off's own draw (72 windows a part, 54,152 and 53,091 stock
markers, none beyond the stock classes) is also the first draw of run 35.
The excerpt is 37_signoff_excerpt.txt.

Not run here: the DRC seeds (run 35), the mutants of the idle logic
(``make metal-mutants``, run 36), the sign-off of releases 1.2 and 1.3
(``make signoff-releases``, run 31 at commit 423d970), and ``make test``.
