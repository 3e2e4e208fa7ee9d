Sign-off of a clean checkout passes
===================================

``make signoff`` on a fresh clone of commit 0f4453b, with an empty build
folder, rebuilt every stage, ran the whole sign-off and the project's checks
in 35 minutes on eight threads::

   SIGNOFF PASS posadas_clb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS check-layout
   PASS check-targets
   SCAN SHIFT PASS: 30 chains, 17214 flops, 1920 shift cycles, 19200 ns
   PASS scan-shift
   RESET X PASS: 984 core cycles checked, 2 frames
   PASS reset-x

The record check compared every figure with run 10's and passed, so the clean
build gave the same layout. check-targets put the memory clock pins within
+26.0 ps of the registers' mean at SS and +11.5 ps at FF, register skew at
34.9 ps (SS), SLVT at 0.8% of cells and starting utilization at 46.30% of the
frozen outline. The scan chains are 289 flops on ``ring_clk`` and 583 or 584
on each of the 29 ``clk`` chains.
