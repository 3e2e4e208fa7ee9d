First synthesis and the choice of MATCH_UNITS
=============================================

The first synthesis of the whole RTL (commit 0e17b2e, ``make synth``, SS
libraries LVT and SLVT, registers kept) gave 49,199 logic cells at
``MATCH_UNITS`` 8, with buffers and ties left out as sign-off counts them.
The same RTL at 9 units gave 52,264, so 8 came nearest to the planned 50,000
and was kept.

.. list-table:: Logic cells by unit, MATCH_UNITS 8
   :header-rows: 1

   * - unit
     - cells
     - plan estimate
   * - u_match (8 units)
     - 12,458
     - 14,400
   * - u_range
     - 10,024
     - 6,000
   * - u_pair_out
     - 8,843
     - 4,800
   * - u_srf
     - 5,219
     - 6,500
   * - u_stream
     - 4,134
     - 5,000 (with count and scatter)
   * - u_count
     - 2,756
     -
   * - u_ring
     - 2,143
     - 1,500
   * - u_hash
     - 1,746
     - 2,500
   * - u_fr
     - 1,024
     - 512
   * - u_atom_in, u_scatter, top
     - 852
     -
   * - total
     - 49,199
     - 41,000

Flops came to 13,115 against about 10,000 planned, because the range table and
the pair FIFOs were written with an enable mux on every bit. Synthesis's own
layout estimate met 1,000 ps with 2 ps to spare. Its raw report, with high-fanout
nets left unbuffered, showed -56 ps from the active configuration into the
hasher's scale products and -38 ps in the match units' first stage. Placement
later met both (run 03).

The count moved twice afterwards, see run 02 (pair FIFOs of 16 entries,
52,298 at 8 units) and run 04 (clock-gated entries, 41,057 at 8 units).
