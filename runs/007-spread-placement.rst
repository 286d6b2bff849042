===============================
Run 007: placement density 0.35
===============================

Run 006's picture showed the logic packed into the die's centre at a
placement density of 0.60, with the east half nearly empty, and its
overflow sat in the band centres and over work0 beside them. This run
lowered the placement density to 0.35, on the same floorplan and RTL, at
eight threads, and went on through scan stitching, the clock tree and a
full global route.

The figures before and after are given in the next table.

===============================  ==================  ==================
Figure                           Run 006             Run 007
===============================  ==================  ==================
Placement density                0.60                0.35
Utilization at global placement  25.0%               26.2%
Setup WNS after placement (ss)   +0.19 ns            -0.11 ns
Setup WNS after the tree (ss)    +0.26 ns            +0.04 ns
Hold WNS after the tree (ff)     +0.10 ns            +0.10 ns
Register skew (ss, ff)           0.664, 0.277 ns     0.872, 0.324 ns
Probe overflow (five rounds)     3,221               1,187
Full global route (50 rounds)    2,934               382
===============================  ==================  ==================

The five-round probe's lines:

::

   met1   347811   144732   41.61%   2 / 1 / 301
   met2   343521   123230   35.87%   0 / 4 / 513
   met3   373090   131201   35.17%   2 / 0 / 202
   met4   235493    35537   15.09%   0 / 2 / 171
   Total 1299915   434700   33.44%   4 / 7 / 1187

The placement picture (``007-units.png``) shows the units where the
floorplan puts them: the packet and control units at the west end of the
north band, the resampler in its pocket, the FFT engine in its pocket and
the channel east of work1, the magnitude unit and the peak engine in the
south band. The full global route still ended with GRT-0116 and 382 of
overflow in 362 gcells, a third of it in the west channel of the middle
tier (x = 600 to 900 um, y = 600 to 900 um). Detailed routing was not
started.

Spreading the logic lengthened the clock tree: the register skew at the
slow corner grew to 0.872 ns, which the tree must still bring within the
port-register bound.
