Runs
====

One row for each run that decided something. Slack figures are sign-off's where
a sign-off run exists, else the flow's own at SS (setup) and FF (hold). Area is
the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 01 first synthesis, MATCH_UNITS 8
     - 0e17b2e
     - synthesis
     - +2 (estimate)
     -
     -
     -
     -
     - 7,317
     - 01_first_synthesis.rst
   * - 02 first bench runs
     - 7868e11, 079eee1
     - bench
     -
     -
     -
     -
     -
     -
     - 02_bench_apply_and_credit.rst
   * - 03 first layout and whole sign-off
     - bedd7de
     - GDS, sign-off FAIL
     - +41.5
     - 0
     - +7.1
     - 0
     - 2
     - 9,204
     - 03_first_layout_signoff.rst
   * - 04 clock-gated entries, MATCH_UNITS 12
     - c6728cc, 9e893f8
     - bench, synthesis, placement
     - +88.5 (placement)
     - 0
     -
     - 1 edge (global route)
     -
     - 8,573
     - 04_sizing_at_12_units.rst
   * - 05 layout closure and the static drop
     - 1b3a771
     - GDS, sign-off --only
     - +60.9
     - 0
     - +5.5
     - 0
     - 0
     -
     - 05_layout_closure_and_ir.rst
   * - 06 whole sign-off at 12 units
     - 89c47cd
     - GDS, sign-off FAIL (drc)
     - +88.8
     - 0
     - +7.3
     - 0
     - 1
     - 11,265
     - 06_whole_signoff_12_units.rst
   * - 07 resets on clock edges, grown outline
     - 6df74ce
     - GDS, sign-off stopped (crossings, electrical)
     - +28.7 (flow)
     - 0
     - +8.0 (flow)
     - 0
     - 9 router markers, 0 after the fix stage
     -
     - 07_resets_on_clock_edges.rst
   * - 08 frozen outline
     - b4da1d6
     - GDS, sign-off FAIL (stale DRC row)
     - +30.1
     - 0
     - +9.0
     - 0
     - 0
     - 11,592
     - 08_frozen_outline_signoff.rst
   * - 09 clean checkout, make signoff
     - 7707895
     - GDS, sign-off FAIL (drc, record)
     - +62.6
     - 0
     - +8.4
     - 0
     - 1
     - 11,555
     - 09_clean_checkout_signoff.rst
   * - 10 whole sign-off, spread at the run-09 marker
     - 2c35927
     - GDS, SIGNOFF PASS
     - +62.3
     - 0
     - +8.4
     - 0
     - 0
     - 11,555
     - 10_whole_signoff_pass.rst
   * - 11 clean checkout, make signoff
     - 0f4453b
     - GDS, SIGNOFF PASS, project checks pass
     - +62.3
     - 0
     - +8.4
     - 0
     - 0
     - 11,555
     - 11_clean_checkout_pass.rst
   * - 12 signals from M2, aligned bus pins, bus columns; DRC seeds 1 to 12
     - 9c615f7
     - GDS, views, check-model and check-targets pass; DRC clean on 252 of 360 windows
     - +82.2 (flow)
     - 0
     - +9.7 (flow)
     - 0
     - 0
     - 11,615
     - 12_signals_from_m2.rst, 12_drc_windows.txt
   * - 13 figures recorded, worst paths
     - d3b88bb
     - sign-off of bench, size, placement, routing, power, slack, exceptions, constrained
     - +94.9
     - 0
     - +8.7
     - 0
     - 0
     - 11,615
     - 13_worst_paths.rst
   * - 14 release sign-off, make signoff from a clean checkout
     - ef0c43b
     - GDS, SIGNOFF PASS under the release bars, project checks pass
     - +94.9
     - 0
     - +8.7
     - 0
     - 0
     - 11,615
     - 14_release_signoff.rst, 14_signoff_excerpt.txt
   * - 15 drop budget of release 1.0 and the first grid
     - c1ffd50 and the grid of the record
     - layout, sign-off power and ir
     - +82.0 (flow)
     - 0
     - +6.9 (flow)
     - 30
     -
     - 11,471
     - 15_drop_budget_and_grid.rst
   * - 16 clock gates on the datapath, final grid, repair margins
     - 543270a
     - layout, sign-off power, ir and drc
     - +90.7 (flow)
     - 0
     - +10.2 (flow)
     - 1
     - 0
     - 11,304
     - 16_gating_and_grid.rst
   * - 17 smaller leaf buffers in the clock tree
     - 8f70337
     - layout, sign-off power and ir
     - +98.5 (flow)
     - 0
     - +10.2 (flow)
     - 1 (route stage), 0 (ECO)
     -
     - 11,197
     - 17_clock_tree_power.rst
   * - 18 whole sign-off of release 1.1's layout, figures recorded
     - ab0ec53
     - GDS, SIGNOFF PASS, check-layout failed on the CI placement
     - +106.9
     - 0
     - +9.4
     - 1 (route stage), 0 (ECO)
     - 0
     - 11,197
     - 18_whole_signoff.rst, 18_signoff_excerpt.txt
   * - 19 release sign-off, make signoff from a clean checkout
     - 3a42327
     - GDS, SIGNOFF PASS under the release bars, project checks pass
     - +106.9
     - 0
     - +9.4
     - 1 (route stage), 0 (ECO)
     - 0
     - 11,197
     - 19_release_signoff.rst, 19_signoff_excerpt.txt
   * - 20 DRC over twelve more draws of release 1.1's layout
     - 3a42327
     - DRC, seeds 1 to 12
     -
     -
     -
     -
     - 0
     - 11,197
     - 20_drc_seeds.rst, 20_drc_windows.txt
   * - 21 the pass signature as a functional ECO, attempts on its add and
       on the ECO's own faults
     - d701a23 to e236c73
     - ECO to GDS, sign-off checks by group
     - +92.6 (flow)
     - 0
     - +10.1 (flow)
     - 0
     -
     - 11,407
     - 21_functional_eco.rst, 21_eco_map.png
   * - 22 whole sign-off of the ECO layout, figures recorded
     - 329a3e6
     - GDS, SIGNOFF FAIL on the logic power goal alone (21.90 mW against
       21.8), then the goal records the figure with its reason
     - +106.9
     - 0
     - +9.4
     - 0
     - 0
     - 11,407
     - 22_whole_signoff.rst, 22_signoff_excerpt.txt
   * - 23 DRC over twelve draws of the ECO layout
     - 329a3e6
     - DRC, seeds 1 to 12
     -
     -
     -
     -
     - 0
     - 11,407
     - 23_drc_seeds.rst, 23_drc_windows.txt
   * - 24 release sign-off, make signoff from a clean checkout
     - c042100
     - GDS, SIGNOFF PASS under the release bars, project checks pass
     - +106.9
     - 0
     - +9.4
     - 0
     - 0
     - 11,407
     - 24_release_signoff.rst, 24_signoff_excerpt.txt

   * - 25 1.2 GHz grade, baseline with release 1.2's settings
     - 02a7d0b
     - route, sign-off slack on the routed DEF
     - +73.3
     - 0
     - +7.5
     - 0
     - 0
     -
     - 25_grade_baseline.rst
   * - 26 1.2 GHz grade, first closure attempt
     - 6ddd8b0
     - GDS, sign-off FAIL on record only
     - +55.2
     - 0
     - +9.0
     - 0
     - 0
     - 11,514
     - 26_grade_attempt_1.rst
   * - 27 1.2 GHz grade, synthesis for the rtl proof (not taken)
     - 6ddd8b0, SYNTH_PROVABLE=1
     - GDS, sign-off equiv and rtl
     - +25.0 (flow)
     -
     - +10.1 (flow)
     -
     -
     -
     - 27_grade_provable_synthesis.rst

   * - 29 1.2 GHz grade, whole sign-off, figures recorded
     - 94740d4
     - GDS, SIGNOFF PASS
     - +55.2
     - 0
     - +9.0
     - 0
     - 0
     - 11,514
     - 29_grade_whole_signoff.rst, 29_signoff_excerpt.txt

   * - 30 1.2 GHz grade, DRC over twelve more draws
     - 423d970
     - DRC draws
     -
     -
     -
     -
     - 0 beyond the stock classes
     -
     - 30_grade_drc_seeds.rst, 30_drc_windows.txt

   * - 31 release sign-off of both parts, make signoff from a clean checkout
     - 423d970
     - GDS, SIGNOFF PASS under the release bars for both parts, project checks pass
     - +106.9; +55.2 (grade)
     - 0
     - +9.4; +9.0 (grade)
     - 0
     - 0
     - 11,407; 11,514 (grade)
     - 31_release_signoff.rst, 31_signoff_excerpt.txt

   * - 32 buffers by kind and unit on both released layouts, hold paths at FF
     - f6c3143
     - census of the final layouts, no layout changed
     -
     -
     -
     -
     -
     - 11,407; 11,514 (grade)
     - 32_buffer_census.rst

   * - 33 metal-only ECO of release 1.2 (release 1.4, 1.0 GHz), with partial sign-offs of every check
     - a07d75d, 0fa8500
     - GDS, 23 layout, logic and timing checks and 8 function checks pass, figures recorded
     - +106.9
     - 0
     - +9.4
     - 0
     - 0
     - 11,407
     - 33_metal_eco.rst, 33_eco_map.png

   * - 34 metal-only ECO of release 1.3's grade (release 1.4), with partial sign-offs of every check
     - a07d75d, 0fa8500
     - GDS, 23 layout, logic and timing checks and 8 function checks pass, figures recorded
     - +55.2
     - 0
     - +9.0
     - 0
     - 0
     - 11,514
     - 34_metal_eco_grade.rst, 34_eco_map.png

   * - 35 release 1.4, DRC draws of both parts over the windows of the rerouted wires
     - a77dcbf
     - DRC draws
     -
     -
     -
     -
     - 0 beyond the stock classes
     -
     - 35_drc_seeds.rst, 35_drc_windows.txt, 35_drc_windows_1200.txt

   * - 36 mutants of release 1.4's idle logic and ID against the testbench
     - d4d910d
     - bench, 18 of 18 mutants caught
     -
     -
     -
     -
     -
     -
     - 36_metal_mutants.rst

   * - 37 release sign-off of release 1.4, both parts, make signoff from a clean checkout
     - a77dcbf
     - GDS, SIGNOFF PASS under the release bars for both parts, project checks pass
     - +106.9; +55.2 (grade)
     - 0
     - +9.4; +9.0 (grade)
     - 0
     - 0
     - 11,407; 11,514 (grade)
     - 37_release_signoff.rst, 37_signoff_excerpt.txt

   * - 38 release 1.5, both parts laid out anew from the mended sources, with partial sign-offs of every layout, logic and timing check
     - 45eecc3, 23e7dee
     - GDS, 25 checks pass on each part, figures recorded
     - +115.3; +42.6 (grade)
     - 0
     - +8.8; +8.7 (grade)
     - 0 (11 and 33 GCell edges over the adjusted capacity, with free tracks)
     - 0
     - 11,515; 11,513 (grade)
     - 38_bugfix_layouts.rst

   * - 39 release 1.5, bench, coverage, mutants, gatesim, power and drop of both parts
     - a859a7f
     - 8 function and power checks pass on each part, figures recorded
     -
     -
     -
     -
     -
     -
     - 39_bugfix_function.rst

   * - 40 mutants of release 1.5's mended logic against the testbench
     - a859a7f
     - bench, 7 of 7 mutants caught
     -
     -
     -
     -
     -
     -
     - 40_bugfix_mutants.rst

   * - 41 release 1.5, DRC draws of both parts beyond sign-off's own
     - d11e4ee
     - DRC draws
     -
     -
     -
     -
     - 0 beyond the stock classes
     -
     - 41_drc_seeds.rst, 41_drc_windows.txt, 41_drc_windows_1200.txt

   * - 42 release sign-off of release 1.5, both parts, make signoff from a clean checkout
     - d11e4ee
     - GDS, SIGNOFF PASS under the release bars for both parts, project checks pass
     - +115.3; +42.6 (grade)
     - 0
     - +8.8; +8.7 (grade)
     - 0
     - 0
     - 11,515; 11,513 (grade)
     - 42_release_signoff.rst, 42_signoff_excerpt.txt

runs/signoff.csv holds the main figures of the last whole run of each part, written by
``signoff run --record``; sign-off's check ``record`` compares later runs
with it.
