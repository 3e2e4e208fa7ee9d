Run 31: release sign-off of both parts from a clean checkout
============================================================

``make signoff SIGNOFF_FLAGS="--release -j 6"`` ran on a clean clone of commit
423d970 with an empty build folder, beside the last DRC draws of run 30. It
signed off the two parts in turn, each with the release bars and then the
project's own checks, and took 147 min 46 s in all.

``signoff-eco`` rebuilt release 1.1's layout from the frozen sources and held
it to its final DEF (sha256 9424c839...), ran the functional ECO to GDS, whose
final DEF came out byte for byte release 1.2's (9a40dbc0...), wrote the views
and ran the whole sign-off of ``signoff/posadas_clb_eco.toml``. It took
4,632 s (77 min 12 s)::

  eco: start is release 1.1's final layout
  SIGNOFF PASS posadas_clb_eco: 31 passed; not applicable: antenna, levels, faults
  PASS check-layout
  PASS eco-check-targets
  PASS eco-scan-shift
  PASS eco-scan-en-delay
  PASS reset-x
  PASS eco-check-model
  PASS check-model-bad
  PASS crc-distance
  signoff-eco took 4632 s

``signoff-grade`` synthesized the patched sources at 833 ps, laid the grade
out with its own settings, wrote its views and ran the whole sign-off of
``signoff/posadas_clb_1200.toml``. Its final DEF came out byte for byte run
29's (sha256 a76af886...), and its timing models equal the committed ones in
``views/1200``. It took 4,233 s (70 min 33 s)::

  SIGNOFF PASS posadas_clb_1200: 31 passed; not applicable: antenna, levels, faults
  PASS grade check-layout
  PASS grade check-targets
  PASS grade scan-shift
  PASS grade scan-en-delay
  PASS grade reset-x
  PASS grade check-model
  signoff-grade took 4233 s

The figures of both parts equal runs 22 and 29, which recorded them, and
``record`` passed in both (25 of 25 items for the grade). Under the release
bars nothing may stay open, and signoff/pending is empty. The excerpt is
31_signoff_excerpt.txt.

.. list-table::
   :header-rows: 1

   * - Part
     - Final DEF
     - Setup at SS, hold at FF
     - Logic power
     - Time
   * - release 1.2, 1.0 GHz
     - 9a40dbc0... (as run 24)
     - +106.9 ps, +9.4 ps
     - 21.90 mW
     - 77 min 12 s
   * - 1.2 GHz grade
     - a76af886... (as run 29)
     - +55.2 ps, +9.0 ps
     - 27.16 mW
     - 70 min 33 s

The project checks of the grade ran on the rebuilt layout: SLVT 2.9%,
register skew 30.2 ps at SS against its 50 ps, the scan shift through all
30 chains with the spare flops, the four-state reset run, both timing models
against the port budgets at 833 ps, and the scan_en tree at 2,196.3 ps.

Not run here: the further DRC draws (run 30), the project's mutants of
release 1.2's logic (``make eco-mutants``, run before release 1.2), and
release 1.0's rebuild from its own commit.
