Run 25: baseline of the 1.2 GHz grade
=====================================

The grade's first layout, from the patched sources of release 1.2 synthesized
at 833 ps, with release 1.2's layout settings unchanged (``setup_margin`` 90,
``clock_max_skew`` 30, spares only in the ECO). It is rebuilt by
``make FROM=grade route`` at commit 02a7d0b, whose grade settings file holds no
setting. We took it through the tree, judged every group there with
propagated clocks, then routed it to compare the flow's extraction with
sign-off's on the same layout.

Synthesis at 833 ps gave 50,204 logic cells (48,872 at 1.0 GHz), 14,465.8 um2
and 17,363 flops, with an estimated miss of 138 ps on the reset path to
``pair_valid``. The match units grew from 17,602 to 19,000 cells. Placement
repair at the 90 ps margin left +101.6 ps with ideal clocks, the tree left
+11.9 ps with propagated clocks, and global route +71.6 ps.

Groups after the tree
---------------------

``scripts/group_paths.tcl`` on the tree's DEF, placement estimate, propagated
clocks, worst path of each group at SS (ps):

.. list-table::
   :header-rows: 1

   * - Group
     - First estimate (plan)
     - After the tree
     - Worst path
   * - match units
     - -60 to -37
     - +90.0
     - ``u_match[10].u_unit.streamed_0[19]`` to ``distance_1[33]``
   * - count scan, ``walk_word`` to ``scan_sum``
     - -70
     - +97.0
     - ``walk_word[0]`` to ``scan_sum[12]``
   * - count scan, ``scan_sum`` to itself
     - not estimated
     - +27.5
     - ``scan_sum[3]`` to ``scan_sum[13]``
   * - count scan to the count memory's write data
     - -72
     - +18.4
     - ``scan_sum[3]`` to ``wdata_in[63]``
   * - count update, count memory read data to its write data
     - to be measured
     - +52.2
     - ``rdata_out[3]`` to ``wdata_in[8]``
   * - pair FIFO count
     - -57
     - +96.6
     - ``above_pointer[7]`` to ``g_fifo[2].count[4]``
   * - hash scale from the configuration
     - -55
     - +79.6
     - ``u_ring.cfg_n_x[3]`` to ``u_hash.scale_x[2]``
   * - ``atom_ready``
     - -7.8
     - +158.7
     - ``u_rst_core.rst_n_sync`` to the port
   * - ``pair_valid`` and the pair outputs
     - +6.0
     - +129.0
     - ``u_rst_core.rst_n_sync`` to ``pair_valid``
   * - functional ``scan_out``
     - +6.3
     - +127.8
     - ``u_match[7].u_unit.outer_2[24]`` to ``scan_out[4]``
   * - atom inputs
     - not estimated
     - +54.4
     - ``atom_valid`` to ``u_atom_in.ready_q``
   * - ``pair_ready``
     - not estimated
     - +9.4
     - ``pair_ready`` to ``u_pair_out.skid_valid``

Every group met 833 ps at the tree. The first estimates took the 1.0 GHz
layout's paths less 167 ps, but synthesis and repair at 833 ps built faster
logic on the same paths. The worst group is the input ``pair_ready``, whose
500 ps budget leaves 303 ps inside the block, and then the count scan into the
count memory, behind its hold buffers.

``atom_ready`` and ``pair_valid`` were already on a branch of their own: the
synchronizer's output reached both pin gates through one buffer and one
inverter, ahead of the tree that resets the units::

  u_rst_core.rst_n_sync$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_SL)  392.6
  rebuffer1876/Y (BUFx6f_ASAP7_75t_SL)                     418.6
  u_match[11].u_unit._1741_/Y (INVxp67_ASAP7_75t_SL)        458.3
  u_atom_in._304_/Y (AND2x2_ASAP7_75t_L)                    495.0
  output3393/Y (BUFx2_ASAP7_75t_SL)                         537.2
  slack (MET)                                               158.7

That branch came from repair, not from the flow, so the first attempt makes it
a scripted step.

Flow against sign-off on one layout
-----------------------------------

On the routed layout the flow's extraction read setup +75.26 ps and hold
+7.35 ps. ``signoff run signoff/posadas_clb_1200.toml -D stage=route --only
slack`` on the same DEF passed 42 of 42 slack items::

  PASS  slack        42 of 42 items passed, 588 s
  figures: period_ns=0.833 setup_slack_ns=0.073314 hold_slack_ns=0.007491

Both worst paths run from ``pair_ready`` to ``u_pair_out.skid_valid``, and
the flow read them 1.95 ps above sign-off, the opposite sign to the four
1.0 GHz layouts (8.4 to 14.3 ps below). Group by group, one timer on the same
DEF with the flow's extraction and then with sign-off's gave (worst path, ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Flow's extraction
     - Sign-off's extraction
   * - match units
     - +136.7
     - +143.0
   * - count scan to ``scan_sum``
     - +100.5
     - +107.6
   * - count scan to the count memory
     - +116.9
     - +126.7
   * - count update
     - +102.8
     - +106.6
   * - pair FIFO count
     - +168.0
     - +172.6
   * - hash scale
     - +97.8
     - +104.2
   * - signature
     - +159.7
     - +170.7
   * - ``atom_ready``
     - +208.8
     - +208.9
   * - ``pair_valid``
     - +147.6
     - +147.2
   * - functional ``scan_out``
     - +156.1
     - +150.8
   * - atom inputs
     - +83.8
     - +86.8
   * - ``pair_ready``
     - +64.0
     - +64.5
   * - bus in, bus out
     - +141.7, +188.2
     - +144.1, +191.6

Sign-off's extraction reads below the flow's only on ``scan_out`` (5.3 ps)
and ``pair_valid`` (0.4 ps), so the allowance is a = 5.3 ps, and the grade's
margin is 15 + 5.3 ps, rounded up to 21 ps (the plan's Margins section). This
timer reads the worst path 9 to 11 ps below sign-off's own, because it loads
the kit's sequential views rather than sign-off's copies, so only its
differences between the two extractions are used.

The hash scale's six worst paths all start at the configuration registers
(+97.8 ps from ``u_ring.cfg_n_x[4]`` to ``u_hash.scale_x[2]``, flow's
extraction). The record's coordinate reaches the same registers with more
slack (+119.0 ps from ``u_atom_in.out_data[39]`` to ``u_hash.scale_z[2]``),
so the hash stays a single-cycle path with no exception.

What the routed repair did
--------------------------

The routed design's repair at the 90 ps margin chased every end near its hold
margin: it added 1,870 and 1,807 hold buffers in the two modes, routed 7,392
nets again and took the flow's setup from +75.3 to +37.5 ps. The first attempt
repairs hold only at ends that miss the margin.

Not run: the fix and final stages and the whole sign-off, which the attempts
take on.
