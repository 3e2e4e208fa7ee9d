Run 26: first closure attempt of the 1.2 GHz grade
==================================================

The baseline (run 25) met 833 ps at every group after the tree, so this
attempt took the grade's own settings to the final layout and sign-off
rather than chasing a group. ``flow/grade_1200.tcl`` set, in flow order:

- spare clusters at global placement, each flop an ``SDFHx1`` on ``clk`` that
  the chains take in;
- the reset branch: ``flow/reset_branch.tcl`` feeds the gates of ``atom_ready``
  and ``pair_valid`` from the synchronizer's output through an inverter of
  their own, so that they no longer depend on where repair puts the tree;
- the tree's skew target at 25 ps and the register skew limit at 50 ps;
- ``setup_margin`` at 21 ps, from run 25's correlation;
- hold repair of the routed design only at ends that miss its margin.

``make FROM=grade final`` took 3 min 49 s from the floorplan on eight threads,
and ``signoff run signoff/posadas_clb_1200.toml`` on the final layout 53 min::

  reset branch: atom_ready gated by u_atom_in._304_, now by INVx2_ASAP7_75t_L from _0001_
  reset branch: pair_valid gated by u_pair_out._08841_, now by INVx2_ASAP7_75t_L from _0001_
  spares: 504 cells in 56 clusters, farthest 0.14 um from its point, 0.2 s
  eco: before, setup 48.52 ps, hold 2.63 ps, 0 slew and capacitance violations
  eco: after, setup 48.50 ps, hold 10.03 ps, 0 slew and capacitance violations
  figures: ... power_mw=94.383 period_ns=0.833 setup_slack_ns=0.055191 hold_slack_ns=0.008954 ... logic_power_mw=27.163
  SIGNOFF FAIL posadas_clb_1200 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Every check passed but ``record``, which had no row for the grade yet; run 29
records it. Sign-off's worst setup path is in the match units' squaring stage
(``u_match[11].u_unit.round_2[11]`` to ``square_3[35]``, +55.2 ps), and its
worst hold is a scan link at FF (+9.0 ps).

Groups before and after
-----------------------

Worst path of each group at SS (ps). The tree columns are the placement
estimate with propagated clocks. The routed columns are one timer on the
routed DEF with sign-off's extraction, which reads 9 to 11 ps below sign-off's
own timing (run 25).

.. list-table::
   :header-rows: 1

   * - Group
     - Run 25, tree
     - Run 26, tree
     - Run 25, routed
     - Run 26, final
   * - match units to ``distance_1``
     - +90.0
     - +53.4
     - +143.0
     - +78.5
   * - count scan to ``scan_sum``
     - +27.5
     - +40.3
     - +107.6
     - +67.6
   * - count scan to the count memory
     - +18.4
     - +54.3
     - +126.7
     - +94.6
   * - count update
     - +52.2
     - +12.8
     - +106.6
     - +67.6
   * - pair FIFO count
     - +96.6
     - +53.7
     - +172.6
     - +79.4
   * - hash scale, configuration
     - +79.6
     - +33.5
     - +104.2
     - +71.4
   * - hash scale, record
     -
     - +68.2
     - +128.2
     - +103.9
   * - signature
     -
     - +120.9
     - +170.7
     - +127.3
   * - ``atom_ready``
     - +158.7
     - +140.2
     - +208.9
     - +145.1
   * - ``pair_valid`` and pair outputs
     - +129.0
     - +128.8
     - +147.2
     - +102.4
   * - functional ``scan_out``
     - +127.8
     - +97.9
     - +150.8
     - +96.2
   * - atom inputs
     - +54.4
     - +23.7
     - +86.8
     - +83.4
   * - ``pair_ready``
     - +9.4
     - -2.4
     - +64.5
     - +66.8

The groups lost 20 to 65 ps against the baseline, as they should: the margin
fell from 90 to 21 ps, so repair stopped once a path had 21 ps instead of
buffering and swapping every path under 90 ps. The tree left ``pair_ready``
at -2.4 ps and the count update at +12.8 ps with the placement estimate, and
the repair after global route brought both back (+40.7 ps worst at global
route). With the hold repair of the routed design kept to the ends that miss
it, that stage added 111 hold buffers and routed 224 nets again, where run 25
added 3,677 and routed 7,392, and setup stayed at +48.5 ps.

The reset branch costs ``atom_ready`` 64 ps against run 25's routed figure,
since its inverter now drives a long wire from the synchronizer to the north
edge, and ``pair_valid`` 45 ps for the south edge. Both keep more than 100 ps.

Tree, Vt and power
------------------

The tree read 16.6 ps of skew at its own stage against 22.3 ps in run 25.
``make FROM=grade check-targets`` on the final layout::

  PASS slvt_share               2.9% SLVT of 73039 cells (at most 35%)
  PASS scan_flops               17410 scan flops, 9 plain flops in reset synchronizers, 0 tied-off spares, 0 elsewhere
  PASS registers_clk/SS         insertion 267.1 to 297.2 ps, mean 280.4, skew 30.2 ps over 17126 registers (at most 50)
  PASS macros_clk/SS            10 memory clock pins, ... worst +31.6 ps from the registers' mean (at most 50)
  PASS registers_clk/FF         insertion 149.7 to 169.2 ps, mean 160.7, skew 19.5 ps over 17126 registers (at most 50)

No Vt swap beyond repair's own was needed. Leakage at TT from sign-off's power
report: 0.088 mW in LVT cells, 0.032 mW in SLVT cells and 1.16 mW in the
memories, against 0.086, 0.030 and 1.16 mW for release 1.2 at 1.0 GHz.
Logic power on the workload is 27.16 mW (sign-off's ``power_mw`` less its
``macro_power_mw``), under the grade's 28.9 mW.

Hold buffers by stage: 115, 11,768 and 307 at the tree (functional setup
repair, functional hold, shift hold), 2,483 and 1,795 after global route, and
111 in the routed design.

Other project checks on this layout
-----------------------------------

- ``scan-shift``: ``SCAN SHIFT PASS: 30 chains, 17410 flops``; chain 0 holds
  290 ``ring_clk`` flops and the core chains 590 or 591, with the 56 spare
  flops among them.
- ``reset-x``: ``RESET X PASS: 984 core cycles checked, 2 frames``.
- ``scan-en-delay``: 2,196.3 ps to the last of 17,781 scan enables, 2,271.6 ps
  with the worst SE setup, against 5,000 ps.
- ``check-model`` on both models, every port group met at 833 ps; at SS the
  atom inputs +73.2 ps, pair outputs +56.9 ps, bus in +135.3 ps, bus out
  +146.2 ps and scan +73.5 ps.
- The grade's LEF is byte for byte release 1.2's.

What was not tried: an RTL change, useful skew and any exception, since no
group needed them. Sign-off's rtl check rests 80 of 53,243 points
(``u_count.crc_value``) on its random runs; run 27 tries a synthesis that the
proof can follow.
