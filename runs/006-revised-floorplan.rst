============================================================
Run 006: revised floorplan, clock tree and full global route
============================================================

This run took the revised floorplan through placement, scan stitching,
the clock tree and a full global route: 200 um bands and middle-tier
channels of 150, 250 and 150 um, from the RTL and flow of the commit
"Floorplan: 200 um bands and wider middle channels", at eight threads.

The figures are given in the next table.

===============================  ====================================
Figure                           Value
===============================  ====================================
Core                             2,672.6 x 1,651.0 um (1.62:1)
Utilization at global placement  25.0% of the free area
Setup WNS after placement (ss)   +0.19 ns
Scan chains                      eight, 798 and 797 flops
Clock insertion (ss, mean)       4.04 ns, register skew 0.664 ns
Clock insertion (ff, mean)       1.57 ns, register skew 0.277 ns
After the tree and repair        setup +0.26 ns (ss), hold +0.10 ns (ff)
Probe overflow (five rounds)     3,221 (met1 1,051, met2 901, met3 610,
                                 met4 659)
Full global route (50 rounds)    2,934, stopped with GRT-0116
===============================  ====================================

The clock report (``scripts/clock_report.tcl``, placement parasitics)
gave:

::

   group                 sinks  min ns  mean ns  max ns  skew ns
   registers (ss)         6383   3.783    4.042   4.446    0.664
   macros (ss)              20   3.880    4.126   4.504    0.625
   u_fft_gate.u_cell (ss)  815   3.856    3.941   4.022    0.166
   registers (ff)         6383   1.478    1.572   1.755    0.277

The full global route ended with GRT-0116 and 2,934 of overflow, almost
all of it between x = 600 and 1,500 um and y = 600 and 1,500 um, over
work0 and the band centres beside it. Its nets show three groups: repair
buffers in the south band driving cells in the north band straight
across work0 (x = 980 to 1,200 um), the clock tree's root net from the
FFT pocket to a branch in the west channel, drawn through work0, and the
north band's centre, where the placer packs most of the logic (the
picture ``006-units.png`` shows the east half of the die nearly empty at
a placement density of 0.60). Detailed routing was not started, since the
global route did not converge.

The register skew at the slow corner, 0.664 ns, is above the sign-off
bound for registers at ports (300 ps, or 500 ps with macros), which the
clock tree must still meet.

A run with a placement density of 0.35, to spread the logic into the
empty east half, followed.
