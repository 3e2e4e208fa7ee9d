Layout closure at 12 units and the static drop
==============================================

The first whole sign-off (run 03) left three layout items open: 45 ports with
no buffer, clock-pin slew of 82.8 ps at TT against 60 ps, and two DRC markers
beside the count memory. The layout scripts then took them as follows (commit
1b3a771):

- every switching port gets a buffer before the placed design is saved,
- each memory's clock pin gets its own clock buffer from the nearest leaf,
  where before the count memory's two clock pins shared one leaf with a row of
  range-table flops,
- the count memory moves by one site until no M3 track crosses its 24 nm deep
  pins, which removed the markers beside it,
- the final stage times each corner with its own parasitics. The old report
  timed without parasitics, which is where its -36 ps of hold came from.

A sign-off run with ``--only slack,clocks,electrical,routing,placement,power,ir,drc,lvs``
on that layout (12 units, commit 1b3a771) passed everything but the drop::

   FAIL  ir  0 of 2 items passed
         fail drop/VDD: 4.4861 % (at most 3), 31.4 mV at u_count_ram.u_ram (97.006, 125.328)
         fail drop/VSS: 4.2607 % (at most 3), 29.8 mV at u_count_ram.u_ram (97.006, 124.944)

The count memory draws its assumed 4 mW through its M4 pins, and with M5 and
M6 straps every 10.8 um and M7 every 21.6 um only a few straps cross its
8.36 um width. We tried three grids side by side, each to GDS and the second
two through ``--only power,ir``:

.. list-table::
   :header-rows: 1

   * - grid (M5, M6, M7 pitch in um)
     - route
     - setup / hold (flow, ps)
     - drop
   * - 10.8, 10.8, 21.6 (before)
     - clean
     - +49.9 / +6.0
     - 4.49%
   * - 5.4, 5.4, 10.8
     - one open net in the match band, ECO could not extract
     - not timed
     - not run
   * - 5.4, 5.4, 21.6
     - clean
     - +34.6 / +9.6
     - 2.33% (16.3 mV)
   * - 10.8, 10.8, 21.6 with M6 at 2.16 and M7 at 4.32 over the memories
     - clean, 20 markers cleared in later passes
     - +70.7 / +9.3
     - run stopped once the third grid had passed

We kept the third grid, which is the kit flow's own M5 and M6 pitch. Power on the
workload was 80.3 mW at TT, 56.3 mW of it the memories' assumed figures, so
both the power and the drop are estimates.
