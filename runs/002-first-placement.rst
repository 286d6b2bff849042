====================================================
Run 002: first placement on the three-tier floorplan
====================================================

The whole design was placed on the plan's floorplan: ten flat macros in
three tiers, 10 um halos, 50% partial blockages at the macro mouths, the
pin field at the west end of the north edge, and scan flops swapped in
before the floorplan. The RTL was the one with the magnitude unit's pair
sum (two resampler columns). The run ended with a five-round global-route
probe of the placed database.

The placed figures are given in the next table.

========================  ==========================================
Figure                    Value
========================  ==========================================
Die                       2,493.2 x 1,534.08 um
Core                      2,452.72 x 1,490.56 um (1.65:1)
Free area                 1,027,296 um2 (core less macros and halos)
Cell area                 446,090 um2, taps included
Utilization               43.4% of the free area (target 45%)
Setup WNS, TNS (ss)       -0.322 ns, -2.58 ns
Hold WNS (ff)             +0.079 ns
Global-route overflow     46,191 (five rounds)
========================  ==========================================

The placement report's worst setup paths all start at the FFT engine's
stage counter, whose decode fed the partial products in the same cycle as
the twiddle:

::

   -0.322  u_fft_engine.t_im[14]$_DFF_P_/D <- u_fft_engine.stage[2]$_DFFE_PN0P_/Q
   -0.298  u_fft_engine.t_im[15]$_DFF_P_/D <- u_fft_engine.stage[2]$_DFFE_PN0P_/Q
   -0.203  u_fft_engine.partial_ii_high[22]$_DFF_P_/D <- u_fft_engine.stage[2]$_DFFE_PN0P_/Q

The global-route probe reported the following by layer:

::

   met1   221369   141173   63.77%   8 / 1 / 21307
   met2   215440   138732   64.39%   1 / 9 / 14869
   met3   236250   121634   51.49%   7 / 1 /  7069
   met4   148522    45650   30.74%   1 / 6 /  2946
   Total  821581   447189   54.43%  17 /17 / 46191

About 20,000 of the overflowing gcells lie over macros, whose
obstructions cover met1 to met4, so these are routes that found no room
in the channels. The congestion map (``002-congestion.png``) shows the
bands between the tiers near capacity and routes forced across ring1,
work0, work1 and the plane banks. The channels through the middle tier
(80, 170 and 80 um) carry every north-south wire, and the largest groups
of such wires were the 352-bit result path from the peak engine to the
packet encoder and the 192-bit scale bus from the register file to the
peak engine.

Fixes that followed: the FFT stage decodes and operand selects became
registers (unit-level placed estimate +1.29 ns), the result moved to a
32-bit word-serial link, and the peak engine takes one 16-bit scale. The
floorplan work that followed is in the next records. A full 50-round
global route of this placement was stopped after 30 minutes at round 22,
without convergence, and detailed routing was not started.
