===========================================
Run 004: bands of 170 um and narrower buses
===========================================

Run 002's congestion came from routes that found no room in the bands and
the middle tier's channels. Two changes went into this run. The RTL now
carries the result across the die on a 32-bit word-serial link and gives
the peak engine one 16-bit scale, which removed about 530 north-south
wires, and the FFT and magnitude paths that failed placement were
pipelined. The floorplan's least band height (``BAND_MIN``) went from
120 um to 170 um, with the macro arrangement unchanged.

The figures before and after are given in the next table.

=========================  ==================  ==================
Figure                     Run 002             Run 004
=========================  ==================  ==================
Core (um)                  2,452.7 x 1,490.6   2,452.7 x 1,591.2
Aspect                     1.65:1              1.54:1
Utilization                43.4%               35.5%
Setup WNS (ss, placed)     -0.322 ns           +0.565 ns
Hold WNS (ff, placed)      +0.079 ns           +0.110 ns
Overflow, met1             21,307              5,776
Overflow, met2             14,869              4,113
Overflow, met3             7,069               2,343
Overflow, met4             2,946               1,055
Overflow, total            46,191              13,287
=========================  ==================  ==================

The global-route probe's lines:

::

   met1   262269   110135   41.99%   5 / 1 / 5776
   met2   255704   114136   44.64%   1 / 6 / 4113
   met3   280309   117853   42.04%   6 / 1 / 2343
   met4   175741    40571   23.09%   1 / 3 / 1055
   Total  974023   382695   39.29%  13 /11 / 13287

The bands now run below capacity (``004-congestion.png``). The overflow
that remains lies over work0 and ring1: routes between the north and
south bands still cross work0 for want of room in the 80 um gap west of
it and the 170 um FFT pocket east of it, and the north band's centre,
where the resampler meets the ring banks and the FFT writes, spills over
ring1. The utilization falls to 35.5%, below the 45% target, and the
aspect to 1.54:1. Both follow from the band height that routing needs on
met1 to met4 beside three tiers of macros, which cover two thirds of the
core.

Runs in the same direction followed, with still taller bands and with
wider channels in the middle tier.
