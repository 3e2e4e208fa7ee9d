Run 27: a synthesis for a complete rtl proof, not taken
=======================================================

Sign-off's rtl check proves the final netlist against the RTL point by point
and rests the points that its solver leaves undecided on 64 random runs of
20,000 cycles. On run 26's layout that was 80 of 53,243 points, all of them
next states of ``u_count.crc_value``, the signature's CRC register: the 64-bit
CRC update is an XOR tree, and synthesis rebuilds it for speed into a shape
that the solver cannot match to the RTL's within its conflict limit. Release
1.2 had 79 such points on the same register (run 24).

Synthesis has a setting that leaves out the rewrites that are hardest to prove
without hints (``SYNTH_PROVABLE=1`` of the synthesis script). We built the
grade with it in a trial folder, with run 26's settings otherwise, and ran
sign-off's equiv and rtl checks on its final layout::

  make FROM=grade BUILD=build/grade_provable SYNTH_PROVABLE=1 final
  signoff run signoff/posadas_clb_1200.toml -D build=build/grade_provable --only equiv,rtl

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - This run
   * - logic cells after synthesis
     - 50,204
     - 50,465
   * - SLVT share after synthesis
     - 4.6%
     - 3.9%
   * - flow's setup on the routed layout
     - +48.5 ps
     - +25.0 ps
   * - equiv
     - proved
     - proved
   * - rtl points on random runs
     - 80 of 53,243, ``u_count.crc_value``
     - 68 of 53,242, ``u_count.crc_value``

The setting left 12 fewer points to the random runs, but the proof is still
incomplete on the same register, and the layout lost 23.5 ps of setup in the
flow. We kept run 26's synthesis. The rtl check's note stays in the release
figures with its count and register, and the random runs found no difference
in either layout.

Not tried: a synthesis that keeps the CRC's XOR tree as written, which would
need a boundary in the RTL, and the RTL is locked for this grade.
