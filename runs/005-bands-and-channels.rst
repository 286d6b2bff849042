===================================================
Run 005: taller bands against wider middle channels
===================================================

Run 004 left 13,287 of overflow over work0 and ring1. Two variants of it
were placed and probed side by side, from the same RTL and flow, to tell
whether the remaining routes want band height or channel width.

- Variant A raised the least band height to 200 um, with the macro
  arrangement unchanged.
- Variant B kept 170 um bands and widened the middle tier's channels:
  150 um west of work0, a 250 um FFT pocket and 150 um west of coef1.

The figures are given in the next table.

=========================  ===================  ===================
Figure                     Variant A            Variant B
=========================  ===================  ===================
Core (um)                  2,452.7 x 1,651.0    2,672.6 x 1,591.2
Aspect                     1.49:1               1.68:1
Setup WNS (ss, placed)     +0.08 ns             +0.14 ns
Overflow, met1             1,537                3,051
Overflow, met2             1,647                1,746
Overflow, met3             621                  1,395
Overflow, met4             367                  790
Overflow, total            4,172                6,982
=========================  ===================  ===================

Band height helps more than channel width: in both maps the bands are
below capacity, and what remains is a bundle of routes drawn across work0
(``005-congestion-a.png``), which the wider channels of variant B did not
remove. Variant A's aspect, 1.49:1, misses the 1.6:1 target, and variant
B's 1.68:1 passes it. The next run combines both, which brings the aspect
back to about 1.6:1 at the cost of utilization.
