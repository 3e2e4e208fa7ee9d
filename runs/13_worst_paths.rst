Worst paths of the release layout
=================================

These are the worst paths of the layout of run 12 in the functional mode,
setup at SS and hold at FF, on the sign-off's own database, extracted
parasitics, Liberty copies and constraints (with its 5% OCV). Sign-off's
setup.rpt and hold.rpt list five paths a clock, so the twelve below come from
OpenSTA on those same files with ``report_checks -group_path_count 12
-endpoint_path_count 1 -path_group clk``. Its worst slacks equal sign-off's
(+94.9 ps setup, +8.7 ps hold). Times are in ps, and launch and capture are
the clock arrivals at the two registers.

Setup at SS
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 34 8 8 8 12

   * - start
     - end
     - slack
     - launch
     - capture
     - data path
   * - ``u_count.walk_word[16]``
     - ``u_count_ram`` write data (bit 63)
     - +94.9
     - 268.2
     - 1268.0
     - 843.5
   * - ``u_count.walk_word[16]``
     - ``u_count.scan_sum[15]``
     - +97.2
     - 268.2
     - 1236.9
     - 836.2
   * - ``u_pair_out.filled[1]``
     - ``u_pair_out.g_fifo[9].count[4]``
     - +109.9
     - 277.1
     - 1233.9
     - 821.4
   * - ``u_ring.cfg_n_z[2]``
     - ``u_hash.scale_z[7]``
     - +111.8
     - 237.3
     - 1239.8
     - 855.2
   * - ``u_count.walk_word[16]``
     - ``u_count.scan_sum[14]``
     - +112.8
     - 268.2
     - 1237.3
     - 821.8
   * - ``u_pair_out.filled[1]``
     - ``u_pair_out.g_fifo[8].count[4]``, ``count[3]``
     - +113.2
     - 277.1
     - 1240.1
     - 818.6
   * - ``u_pair_out.filled[1]``
     - ``u_pair_out.g_fifo[7].count[4]``
     - +114.8
     - 277.1
     - 1233.0
     - 810.5
   * - ``u_count.walk_word[16]``
     - ``u_count_ram`` write data (another bit)
     - +115.8
     - 268.2
     - 1268.0
     - 822.7
   * - ``u_pair_out.filled[1]``
     - ``u_pair_out.g_fifo[6].count[4]``
     - +116.9
     - 277.1
     - 1232.3
     - 798.4
   * - ``u_ring.cfg_n_z[2]``
     - ``u_hash.scale_z[6]``
     - +117.7
     - 237.3
     - 1239.8
     - 856.7
   * - ``u_pair_out.filled[1]``
     - ``u_pair_out.g_fifo[10].count[4]``
     - +118.8
     - 277.1
     - 1236.3
     - 806.9

Three groups limit the clock, and in each almost all of the data path is in
cells (wire delay under 2 ps):

- Count scan. The 16-bit prefix sum of the count unit runs from the walk
  register through a carry chain of about 20 full adders and majority gates to
  the running sum and to the count memory's write data. The memory path also
  crosses an 86 ps hold buffer in front of the memory pin, and its capture
  uses the memory's typical-only view with a 50 ps setup, so its slack is an
  estimate.
- Pair FIFO counts. The filled flags of the pair pick feed each FIFO's credit
  decision (a wide OR and AND tree) and then its up-down count, again ending
  in a short adder chain.
- Hash scale. The cell counts per axis from the ring configuration set the
  hash's scale factors through an adder chain. The source register changes
  only when a configuration is applied, but the path is timed in full as a
  single-cycle path, with no exception.

Hold at FF
----------

.. list-table::
   :header-rows: 1
   :widths: 36 36 8 10 10

   * - start
     - end
     - slack
     - launch
     - capture
   * - ``u_srf.g_entry[9].stored[28]``
     - ``u_srf.g_entry[0].stored[33]``
     - +8.7
     - 112.8
     - 157.9
   * - ``u_ring.snapshot[77]``
     - ``u_ring.snapshot[70]``
     - +9.5
     - 123.8
     - 165.7
   * - ``u_pair_out.g_fifo[11].g_entry[5].stored[6]``
     - ``u_pair_out.g_fifo[11].g_entry[3].stored[2]``
     - +9.7
     - 127.7
     - 167.5
   * - ``u_srf.g_entry[5].stored[41]``
     - ``u_srf.g_entry[8].stored[37]``
     - +9.8
     - 113.9
     - 166.2
   * - ``u_hash.row_last``
     - ``u_hash.scale_valid``
     - +9.9
     - 137.8
     - 157.1
   * - ``u_match[9].u_unit.pair_slots[10]``
     - ``u_match[9].u_unit.pair_slots[21]``
     - +9.9
     - 102.1
     - 158.0
   * - ``u_atom_in.skid_data[48]``
     - ``u_atom_in.skid_data[7]``
     - +10.0
     - 138.7
     - 158.3
   * - ``u_range.g_word[62].g_cell[3].stored[6]``
     - ``u_range.g_word[62].g_cell[0].stored[6]``
     - +10.0
     - 129.4
     - 169.9

Every worst hold path is a scan link from one flop's QN to the next flop's
scan input, which the functional mode still times because the scan
multiplexer is in the path. On these links the data path is the flop's own
clock-to-output and a short wire (30 to 80 ps), while the capture clock
arrives 20 to 70 ps after the launch clock, because the chains were stitched
by location across branches of the tree. Hold repair adds a buffer only below
its margin (10 ps at global route, 5 ps in the ECO), so the worst links sit
at about that margin.
