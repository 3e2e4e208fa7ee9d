Run 21: the pass signature as a functional ECO on release 1.1's layout
=====================================================================

The ECO starts from release 1.1's final layout, rebuilt by ``make
functional-eco`` from the frozen sources and held to the released final DEF
(sha256 9424c839...). Every attempt below passed that check. The equivalence
checker then compared release 1.1's synthesized netlist with the new one,
registers paired by name, and found 107 registers whose next state differs,
with none undecided. Of these, 103 are the new registers of the first RTL,
and four are start registers: ``u_count.fill_bad`` and ``u_ring.ring_out[4]``,
``[8]`` and ``[9]`` (STATUS[4] and the ID revision in the read data). The
patch copies the new netlist's fan-in cones of all of them into the layout.

The figures in this record are the flow's own after the ECO's repair stage,
at SS for setup and FF for hold, unless a row names sign-off.

Attempts on the signature's add
-------------------------------

The first RTL added each CRC into its 32-bit signature in one cycle, with the
check in the state before the range fill. Synthesis at ideal wires saw 208 ps
to spare, so it built the add for area.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Worst setup before and after repair
     - Cause
   * - 32-bit add in one cycle
     - -231.5 ps, +31.3 ps
     - the add became a ripple of 32 full adders, about 960 ps at SS
   * - the same, written as a prefix adder
     - -291.7 ps, -42.8 ps
     - synthesis folded it back into a chain of about 20 complex gates
   * - two 16-bit halves a cycle apart
     - -99.5 ps, +78.6 ps
     - a 16-bit ripple (about 700 ps) plus 36 ps of skew between two new
       leaves of the tree
   * - three segments of 11, 11 and 10 bits a cycle apart
     - -70.5 ps, +90.1 ps; sign-off +99.1 ps at SS, +9.4 ps at FF
     - the S1 CRC path now limits, with the unchanged match units' paths

The last form needs the check to read the signatures later, so it moved to
the end of the range fill, at least 64 cycles after the pass drains. The
cycle-by-cycle argument is in the plan's Pass signature section, and a model
of the segmented add against a plain sum over 2,000 random term streams with
random gaps agreed on every one.

Faults of the ECO found by sign-off and the project's checks
-------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check and finding
     - Fix
   * - netlist reader: a spare tie cell and its net had one name
     - spare tie nets are named ``spare_cNN_low``
   * - frozen placement: six start cells moved by one site, after repair
       resized them
     - the patch marks every start cell dont-touch in the database
   * - frozen clock_tree: the 56 spare flops count as new sinks
     - listed under ``except`` with their reason
   * - repair: 3,616 hold buffers on unchanged scan paths that already met
       the 10 ps margin (the repair keeps slack in hand at ends that meet it)
          - the ECO repairs hold only at ends that miss the margin: 17 to 19
       buffers
   * - electrical port_buffers: 16 ``ring_in`` ports read by new cells
       without their port buffer
     - new loads on an input port go behind its port buffer
   * - frozen placement: setup repair shifted two start cells beside a
       resized new cell
     - start cells stay locked through the repairs, with no cell moves
   * - check-targets: register clock skew 75.7 ps at SS against 60 ps, the
       bad-frame cause flop sitting behind an extra buffer under its gate
     - one or two new flops of a gate with no leaf buffer join the gate's
       net, other groups take leaves of at most 8 flops: 55.5 ps

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO
   * - cells added, removed, resized, moved
     -
     - 1,183 added (1,000 copied cells, 140 flops and 20 clock leaf buffers
       in the patch, then 19 hold and 4 other buffers in the repair, which
       also sized 31 new cells), 130 removed, no start cell resized or
       moved; 504 spare cells in 56 clusters
   * - nets routed again
     -
     - 1,793 in the patch, 52 in the repair
   * - flow setup at SS, hold at FF
     - +98.5 ps, +10.2 ps
     - +92.6 ps, +10.1 ps
   * - register clock at SS: insertion, skew
     - 261.0 to 295.5 ps, 34.5 ps
     - 261.0 to 316.4 ps, 55.5 ps (new S1 flops under the update gate)
   * - scan chains
     - 30 chains, longest 584
     - nine ``clk`` chains take 13 to 16 new flops at their heads, the
       ``ring_clk`` chain one; longest 600
   * - layout, start cells
     -
     - no start cell moved or resized (a comparison of the two DEFs, and
       sign-off's frozen check, 6 of 6)

The worst paths into the new and changed registers, on the final layout with
the flow's own extraction:

.. code-block:: text

   setup, SS (clk)
   u_count.scatter_signature[21]$_SDFFE_PP0P_/D   1215.83  1123.26   92.57 (MET)
   u_count.fill_bad$_SDFFE_PP0P_/D                1214.66  1121.27   93.39 (MET)
   u_count.crc_value[21]$_DFF_P_/D                1226.97  1127.25   99.72 (MET)
   hold, FF (clk)
   u_count.crc_value[18]$_DFF_P_/SI                175.81   186.47   10.66 (MET)
   u_count.upper_term[5]$_DFF_P_/SI                161.01   172.10   11.09 (MET)
   u_count.high_term[1]$_DFF_P_/SI                 159.24   172.52   13.28 (MET)

Sign-off reads the block's worst setup at +106.9 ps and hold at +9.4 ps, both
on unchanged paths (run 22), so the new logic limits neither margin.

The picture below marks the added cells in red and the spares in cyan. The
new logic sits east of the count memory in the north band, beside the update
register and the count unit.

.. image:: 21_eco_map.png

Not checked in this run: DRC, power and drop, which the whole sign-off of
run 22 and the DRC seeds of run 23 cover.
