Run 32: buffers by kind on both released layouts
================================================

The plan's buffer line (Size) held 5,150 to 6,650 buffers: 2,200 to 3,700
for macro-input hold, 1,800 for scan-shift hold, 800 at the ports and 350 in
the clock tree. Run 26's counts of hold buffers by stage add up to 16,579 on
the grade alone, and release 1.2 carries as many. We counted every buffer of
the two released layouts by kind and by unit, followed each hold buffer to
the ends that it feeds, and timed those ends at FF. No layout, flow script,
constraint or sign-off configuration was changed. The figures are the input
of a later job that recovers buffer area and power.

The layouts are release 1.2's final DEF (sha256 9a40dbc0...) and the grade's
(a76af886...), each with its own final SPEF, at commit f6c3143.
``scripts/buffer_census.tcl`` reads a layout as the flow's stages read it (SS
and FF views, the functional constraints, the SPEF on both corners) and
writes the census. ``scripts/buffer_census.py`` turns it into the tables
below, takes each cell's power from the sign-off run that read the same DEF,
and dates each hold buffer by the first stage DEF that holds it::

  DEF=build/eco/pnr/final.def SPEF=build/eco/pnr/final.spef \
    SDC_FUNC=constraints/posadas_clb_func.sdc OUT=build/r5/release_1_2 \
    openroad -no_init -no_splash -threads 4 -exit scripts/buffer_census.tcl
  scripts/buffer_census.py build/r5/release_1_2 --signoff build/signoff/posadas_clb_eco \
    --stage tree=build/posadas_clb/pnr/cts.def --stage "global route=build/posadas_clb/pnr/route.def" \
    --stage "routed design=build/posadas_clb/pnr/eco.def" --stage ECO=build/eco/pnr/eco.def

The grade ran the same way with its own files and
``build/signoff/posadas_clb_1200``. Release 1.2's stage DEFs before the ECO
are release 1.1's, whose final DEF (sha256 9424c839...) is its start. Each
census took 3 min 48 s on four threads, the two side by side::

  buffer_census: 23883 buffers and repair inverters, 13873 endpoints behind hold buffers
  buffer_census: 13873 hold paths to 13873 ends in hold_func.rpt
  buffer_census: 22906 buffers and repair inverters, 12923 endpoints behind hold buffers
  buffer_census: 12923 hold paths to 12923 ends in hold_func.rpt

A buffer's kind comes from the name that its stage gives it. Inverters count
only where a repair stage put them in (pairs of ``rebuffer`` inverters), so
the logic's own inverters stay out. A cell whose name carries no unit goes to
the unit that holds more than half of its loads, followed through buffers,
or else to "several".

.. list-table::
   :header-rows: 1

   * - Kind
     - Names
     - Placed by
   * - hold
     - ``hold*``
     - hold repair in ``cts.tcl``, ``route.tcl`` and ``eco.tcl``
   * - setup repair
     - ``rebuffer*``, ``split*``
     - setup repair, every stage from placement on
   * - slew, load and fanout repair
     - ``fanout*``, ``load_slew*``, ``max_cap*``
     - electrical repair in ``place.tcl``, ``eco.tcl`` and ``fix.tcl``
   * - port
     - ``input*``, ``output*``
     - port buffering in ``place.tcl``
   * - clock tree
     - ``clkbuf*``, ``eco_clock_leaf_*``
     - the tree and the memory feeds in ``cts.tcl``, the ECO's leaves in ``eco_patch.tcl``
   * - spare
     - ``spare_*``
     - ``spares.tcl``, unused
   * - from synthesis
     - any other buffer
     - synthesis

Buffers by kind
---------------

Area shares are of the standard-cell area as sign-off counts it (11,407.17
and 11,514.35 um2, ties in, taps and fill out), power shares of the logic
power on the workload at TT (21.90 and 27.16 mW).

.. list-table::
   :header-rows: 1

   * - Kind
     - Plan
     - Release 1.2
     - Area, power
     - Grade
     - Area, power
   * - hold
     - 4,000 to 5,500
     - 18,581
     - 1,138.8 um2 (10.0%), 0.62 mW (2.8%)
     - 16,576
     - 1,040.2 um2 (9.0%), 0.75 mW (2.8%)
   * - setup repair
     -
     - 1,189 and 861 inverters
     - 176.7 um2 (1.5%), 0.98 mW (4.5%)
     - 1,090 and 1,320 inverters
     - 181.8 um2 (1.6%), 1.35 mW (5.0%)
   * - slew, load and fanout repair
     -
     - 1,094
     - 148.3 um2 (1.3%), 0.73 mW (3.3%)
     - 1,125
     - 122.7 um2 (1.1%), 0.54 mW (2.0%)
   * - port
     - 800
     - 787
     - 53.6 um2 (0.5%), 0.69 mW (3.2%)
     - 787
     - 52.2 um2 (0.5%), 0.82 mW (3.0%)
   * - clock tree
     - 350
     - 1,256
     - 144.2 um2 (1.3%), 4.80 mW (21.9%)
     - 1,895
     - 230.1 um2 (2.0%), 6.76 mW (24.9%)
   * - spare, unused
     -
     - 112
     - 9.8 um2 (0.1%), 0
     - 112
     - 9.8 um2 (0.1%), 0
   * - from synthesis
     -
     - 3
     - 0.7 um2, 0
     - 1
     - 0.1 um2, 0
   * - total
     - 5,150 to 6,650
     - 23,883
     - 1,672.1 um2 (14.7%), 7.82 mW (35.7%)
     - 22,906
     - 1,637.0 um2 (14.2%), 10.22 mW (37.6%)

The hold buffers alone take 1,040 um2 of the grade, about 3.3 points of the
core's utilization. Their power is small, because most of them are HB1 and
HB2 cells on scan links. The port line matches the plan, the clock tree has
3.6 and 5.4 times its 350 (1,452 leaf buffers on the grade's core clock), and
the repair kinds had no line in the plan at all.

Buffers by unit
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2, hold
     - Release 1.2, all
     - Grade, hold
     - Grade, all
   * - ``u_match[0]`` to ``u_match[11]``
     - 7,010 (529 to 688 a unit)
     - 7,778
     - 6,526 (437 to 595 a unit)
     - 7,551
   * - ``u_pair_out``
     - 4,272
     - 4,717
     - 3,590
     - 4,367
   * - ``u_range``
     - 2,745
     - 3,455
     - 1,954
     - 2,785
   * - ``u_srf``
     - 1,206
     - 1,913
     - 1,070
     - 2,032
   * - ``u_fr``
     - 422
     - 1,119
     - 489
     - 1,177
   * - ``u_ring``
     - 534
     - 702
     - 836
     - 1,084
   * - ``u_count``
     - 679
     - 842
     - 524
     - 690
   * - ``u_stream``
     - 631
     - 867
     - 443
     - 665
   * - ``u_atom_in``
     - 326
     - 428
     - 246
     - 342
   * - ``u_hash``
     - 296
     - 349
     - 144
     - 191
   * - ``u_bank[0]`` to ``u_bank[7]``, ``u_count_ram``
     - 208
     - 222
     - 328
     - 346
   * - ``u_scatter``
     - 102
     - 112
     - 78
     - 87
   * - reset synchronizers
     - 4
     - 5
     - 0
     - 1
   * - output ports
     - 0
     - 398
     - 0
     - 391
   * - several units
     - 146
     - 976
     - 348
     - 1,197

The hold buffers follow the flops. The match units, the pair FIFOs, the
range table and the register file hold 14,005 of the grade's 17,419 flops
(80%) and 13,140 of its hold buffers (79%). "Several units" is mostly the
clock trunk, setup repair on shared nets and the 112 spare buffers.

Hold buffers by path kind
-------------------------

A hold buffer is a scan link when everything that it drives, through other
buffers, is an SI pin or a ``scan_out`` port, an SRAM input when one of its
loads is a memory pin, and a port path when it starts at an input port or
ends at an output. It is register to register with no logic when it runs
from a flop's output to flops' data pins through buffers alone. The rest
runs through logic. Ends fed are the pins timed below.

.. list-table::
   :header-rows: 1

   * - Path kind
     - Release 1.2, buffers
     - Release 1.2, ends
     - Grade, buffers
     - Grade, ends
   * - scan links (SI pins, ``scan_out``)
     - 15,589
     - 11,656
     - 13,171
     - 10,412
   * - SRAM inputs
     - 257
     - 363
     - 369
     - 370
   * - register to register, no logic
     - 1
     - 1
     - 1
     - 1
   * - ports
     - 466
     - 322
     - 540
     - 322
   * - other, through logic
     - 2,268
     - 1,531
     - 2,495
     - 1,818
   * - total
     - 18,581
     - 13,873
     - 16,576
     - 12,923

Dated by the stage DEFs, the counts per stage equal those of the stage logs,
except three of the grade's 12,190 tree buffers that a later stage removed:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2 (of which scan links)
     - Grade (of which scan links)
   * - clock tree
     - 11,557 (10,042)
     - 12,187 (10,054)
   * - global route
     - 4,249 (3,133)
     - 4,278 (3,014)
   * - routed design
     - 2,756 (2,396)
     - 111 (103)
   * - functional ECO
     - 19 (18)
     -

So 79% of the grade's hold buffers (84% of release 1.2's) sit on scan links,
seven to nine times the plan's 1,800, and the memory inputs took 257 on
release 1.2 and 369 on the grade against the plan's 2,200 to 3,700. The plan counted scan hold as a shift-mode
cost, but the SI pins carry their hold check in the functional mode too, and
hold does not depend on the period. At the tree the functional repair placed
11,768 of the grade's buffers and the shift repair 307 (run 26).

Hold paths at FF
----------------

The census reports the worst hold path at FF to every end that a hold buffer
feeds, in the functional mode, with the flow's extraction. This timer reads
the grade's worst hold-buffered end at +10.11 ps, beside the final stage's
+10.03 ps over all ends, and sign-off's worst path below at +10.68 ps against
sign-off's own +9.0 ps (run 26). Skew as timed is the capture clock's late
arrival less the launch clock's early one, less the pessimism given back for
their common path. "Derate part" is what the 5% derate adds to it. The slack
less the buffers is today's slack less the delay of the hold buffers on the
path, an estimate of what the end would read without them (medians, ps):

.. list-table::
   :header-rows: 1

   * - Path kind
     - Ends
     - Skew as timed (90th percentile)
     - Derate part
     - Clock to Q
     - Library hold
     - Buffer delay
     - Slack
     - Less the buffers, below 0, 0 to 10, 10 and over
   * - release 1.2, scan links
     - 11,656
     - +9.7 (+18.6)
     - 3.8
     - 30.9
     - 7.2
     - 14.4
     - +21.9
     - 2,582, 7,978, 1,096
   * - release 1.2, SRAM inputs
     - 363
     - +12.9 (+17.7)
     - 9.8
     - 31.4
     - 50.0
     - 40.4
     - +47.4
     - 196, 22, 145
   * - release 1.2, ports
     - 322
     - +17.4 (+21.5)
     - 15.1
     -
     - 6.5
     - 38.2
     - +29.5
     - 270, 40, 12
   * - release 1.2, through logic
     - 1,531
     - +14.6 (+20.9)
     - 9.9
     - 31.4
     - 6.5
     - 18.4
     - +24.9
     - 267, 740, 524
   * - grade, scan links
     - 10,412
     - +11.0 (+19.7)
     - 5.2
     - 30.5
     - 6.6
     - 13.9
     - +20.7
     - 2,591, 7,430, 391
   * - grade, SRAM inputs
     - 370
     - +23.4 (+28.3)
     - 6.5
     - 31.2
     - 50.0
     - 56.8
     - +37.7
     - 312, 32, 26
   * - grade, ports
     - 322
     - +20.0 (+25.5)
     - 15.1
     -
     - 6.5
     - 42.3
     - +30.0
     - 298, 18, 6
   * - grade, through logic
     - 1,818
     - +16.2 (+21.1)
     - 11.6
     - 30.7
     - 6.1
     - 21.6
     - +25.4
     - 614, 764, 440

The memories' 50 ps of hold comes from their typical-only view, so the SRAM
rows are estimates. Counted by buffer rather than by end, each buffer taking
the lowest estimate over the ends whose worst path runs through it:

.. list-table::
   :header-rows: 1

   * - Part
     - Below 0
     - 0 to 10
     - 10 and over
     - On no worst path
   * - release 1.2
     - 5,835
     - 10,937
     - 1,746
     - 63
   * - grade
     - 6,127
     - 9,456
     - 894
     - 99

A typical scan link of the grade, which is also sign-off's worst hold path::

   135.400  135.400   clock network delay (propagated)
    29.919  165.320 v u_match[1].u_unit.distance_1[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    19.919  185.238 v hold8201/Y (HB2xp67_ASAP7_75t_L)
     0.034  185.272 v u_match[9].u_unit.streamed_0[15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   161.987  161.987   clock network delay (propagated)
    10.000  171.987   clock uncertainty
    -3.386  168.601   clock reconvergence pessimism
     5.990  174.591   library hold time
            10.681   slack (MET)

Cause
-----

Every stage repairs hold at FF to the flow's own margin, which sits on top
of the constraints' 10 ps hold uncertainty and 5% derate:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup margin, release 1.1 and 1.2; grade
     - Hold margin
     - Hold repair
   * - placement
     - 90; 21 ps
     - none
     -
   * - clock tree
     - 90; 21 ps
     - 10 ps
     - every end under the margin, placement estimate, both modes
   * - global route
     - 90; 21 ps
     - 10 ps
     - every end under the margin, global-route estimate, both modes
   * - routed design
     - 90; 21 ps
     - 10 ps
     - every end near the margin on release 1.1, only ends that miss it on the grade
   * - functional ECO (release 1.2)
     - 90 ps
     - 10 ps
     - only ends that miss it, no start cell changed
   * - sign-off
     -
     - 0 ps
     - none, slack at FF with 10 ps uncertainty and 5% derate

A scan link has no logic, so its data path is the launch flop's clock to Q,
30.5 ps at FF for the median buffered link of the grade. After 6.6 ps of
library hold and 10 ps of uncertainty about 14 ps remain, and the 10 ps
margin takes most of them. Any link with more than about 4 ps of skew as
timed therefore gets a buffer, against a tree built for 25 ps of skew (30 ps
on release 1.1). Where launch and capture flop share their clock net, the
skew is near zero and the common path gives the derate back. The chains are
stitched by location after global placement, before the tree exists, and
three links in four join flops under different clock nets:

.. list-table::
   :header-rows: 1

   * - Scan links from a flop
     - Release 1.2
     - Grade
   * - all
     - 17,298
     - 17,315
   * - on one clock net
     - 4,118
     - 4,282
   * - buffered, on one clock net
     - 13
     - 4
   * - buffered, on different clock nets
     - 11,612 of 13,180
     - 10,370 of 13,033
   * - median skew as timed of those, pessimism given back
     - +9.7 ps, 10.9 ps
     - +11.0 ps, 9.4 ps
   * - median slack less the buffers
     - +5.2 ps
     - +4.3 ps

The buffers come from the tree and global-route stages, which repair every
end under the margin. The grade's ``eco_hold_missed_only`` governs only the
routed design, which is why it added 111 where release 1.1 added 2,756. By
the estimate, 62% of the grade's hold buffers (68% of release 1.2's) serve
ends that would meet sign-off's 0 ps without them, and 57% serve ends between
0 and 10 ps, below the flow's margin only. The memory inputs and the ports
are the opposite case. There most ends would miss without their buffers,
because of the memories' 50 ps hold and the ports' minimum delay of 0. The
plan's count for the memories was too high, since the tree script brings
each memory's clock close to the registers' mean.

Power
-----

Power is sign-off's own per-cell table of the runs that read these DEFs
(``build/signoff/posadas_clb_eco/power/instances.tsv`` and the grade's),
checked by the DEF's sha256 in their reports and by their sums, which equal
sign-off's logic power of 21.90 and 27.16 mW. It is timed at TT with the
workload's switching activity from sign-off's gate-level run and sign-off's
TT extraction. A buffer's figure includes the switching of the net that it
drives, which its loads would cost anyway from the cell upstream, so it
overstates what the buffer adds. Its internal and leakage power alone
(0.36 mW of hold buffers on release 1.2, 0.42 mW on the grade) understates
it, since it leaves out the buffer's input pin and its wire. The scan-link
buffers switch with the flops' functional outputs in the workload, and the
shift mode was not measured.

Not run and weaknesses
----------------------

- No layout was built to test the cause, with a smaller hold margin at the
  tree and global route or chains ordered by clock net. That is the recovery
  job's work.
- The slack without the buffers is an estimate on the routed layout. The
  tree and global-route repairs saw placement and global-route estimates,
  and removing a buffer also changes its driver's load and the wire.
- Ends reached only through logic after a hold buffer were not timed (63
  and 99 buffers on no worst path). An end fed by several hold buffers takes
  the path kind of the last one counted.
- Hold was timed with the flow's extraction, which is what the repairs saw.
  Sign-off's own extraction and sequential views were not used.
- With the kit's clock-gate views this timer disables the clock arc of every
  gate once ``scan_en`` is held at 1 (``report_disabled_edges`` lists each
  gate's CLK to GCLK as constant), so in the shift mode only flops without a
  gate have a clock. A trial shift-mode report on the grade found a path to
  741 of the 12,923 ends, so the census times the functional mode only. The
  flow's shift-mode hold repairs at the tree, at global route and in the
  routed design see the same partial view. Sign-off's shift-mode report does
  run through the gates, and the scan links behind them are covered only
  because the functional mode checks the SI pins as well.
- The census fails on a missing or empty input, a file that does not read, a
  loaded net without parasitics, an end without a path, and a sign-off folder
  of another layout. Two of these were run on purpose::

    FAIL buffer_census SPEF is not set, or its file is missing or empty
    FAIL buffer_census 240410 pins of loaded nets without parasitics in build/eco/pnr/final.spef (_2614_/A, ...)
    FAIL buffer_census build/signoff/posadas_clb_eco did not read the DEF with sha256 a76af886

  The first was a missing SPEF, the second release 1.2's SPEF on the grade's
  DEF, and the third the grade's census given release 1.2's sign-off folder.
