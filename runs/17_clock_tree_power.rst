Run 17: smaller leaf buffers in the clock tree
==============================================

After run 16 the clock network still drew 5.8 mW of the 22.1 mW of logic. On
release 1.0 its 1,116 leaf buffers (578 BUFx8, 170 BUFx12, 368 BUFx4, about
15 sinks each) took 2.1 mW of internal and 2.9 mW of switching power. A
buffer's internal energy at TT hardly depends on its load (0.98 fJ a cycle
for BUFx4, 1.88 for BUFx8, 2.83 for BUFx12), so the leaves' internal power
follows their total drive. The tree builder sized every leaf for a slew of
33 ps, the libraries' default, and had only x4, x8 and x12 to choose from.
About two thirds of the switching power is the flops' clock pins and does not
move with clustering, and larger clusters made the builder split them again
into as many leaves, so the cluster size was left alone.

The tree now aims at 50 ps of slew at the leaves and may use every buffer
from x3 to x12, and the roots of gated branches may be x4 or x8. At 60 ps the
tree's skew went to 43 ps, over its 30 ps limit, so 50 ps was kept. These
figures come from an estimate at the clock-tree stage with the workload's
activity, which reproduced sign-off's clock power of release 1.0 within
0.1 mW when given its parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - This run
   * - logic power
     - 22.08 mW
     - 21.30 mW (-15.0% from release 1.0's 25.05)
   * - clock network, sequential, combinational
     - 5.83, 10.17, 6.08 mW
     - 5.07, 10.21, 6.02 mW
   * - leaf buffers
     - 4.02 mW
     - 3.51 mW
   * - static drop, VDD and VSS
     - 0.61%, 0.45%
     - 0.56% (3.94 mV), 0.45% (3.14 mV)
   * - flow setup at SS, hold at FF
     - +90.7 ps, +10.2 ps
     - +98.5 ps, +10.2 ps
   * - tree skew at SS, latency
     - 
     - 26.6 ps (routing may add 22.4), 263 to 290 ps
   * - global route overflow
     - 1 GCell
     - 1 GCell on M6 at the top of the register file's fence in the route
       stage, none after the ECO's global route
   * - standard-cell area
     - 11,304 um²
     - 11,197 um²

On the final layout check-targets reads a clk skew of 34.7 ps at SS and
25.1 ps at FF over the registers, and the memory clock pins lie within
+15.5 ps of the registers' mean.

Drop along the path, mV:

.. list-table::
   :header-rows: 1

   * - Part
     - VDD count memory
     - VDD bank
     - VDD cell
     - VSS count memory
     - VSS bank
     - VSS cell
   * - M8, V7, M7 stitches
     - 0.20
     - 0.97
     - 0.12
     - 0.02
     - 0.07
     - 0.00
   * - V6 and M6 straps
     - 1.41
     - 0.64
     - 0.10
     - 0.64
     - 0.45
     - 0.00
   * - V5, M5 straps and the M2 to M5 stacks
     - 1.94
     - 0.14
     - 1.81
     - 1.18
     - 0.34
     - 2.46
   * - M1 and M2 rails
     -
     -
     - 2.01
     -
     -
     - 0.70
   * - memory M4 pins and their vias
     - 2.25
     - 1.37
     -
     - 2.12
     - 0.87
     -
   * - sum of the path
     - 5.79
     - 3.13
     - 4.05
     - 3.96
     - 1.72
     - 3.16
   * - drop in the voltage table
     - 3.94
     - 2.48
     - 3.72
     - 2.38
     - 1.32
     - 3.14

The worst VDD pin is in the channel between banks 4 and 5, the worst VSS pin
a ``fr_out`` port buffer at the east edge.

.. image:: 17_drop_VDD.png
.. image:: 17_drop_VSS.png

Sign-off's power and ir checks ran on this layout. The whole sign-off of the
same settings is run 18.
