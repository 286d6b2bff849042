===============================================================
Run 010: 240 um bands route in detail; first whole sign-off run
===============================================================

Run 009's floorplan, with 200 um bands and met1 at a global-route
adjustment of 0.20, routed globally with no overflow, but the detailed
route did not converge: 64,600, 44,200 and then 41,300 violations, most
of them met1 shorts, with met1 carrying 43% of the wire. met1 at 0.45 on
the same bands overflowed by 978 in the FFT corridor (x = 1,400 to
1,800 um). A trial on 240 um bands with met1 at 0.45 routed globally with
no overflow and in detail with no violation, and commit "Floorplan: 240 um
bands and met1 at 0.45" made it the flow's setting.

This run is the first `make signoff` from an empty build folder, in a
clean checkout, at eight threads. The stages through detailed routing ran
on commit f8d1673; the repair, finishing and sign-off rules that followed
changed no input of those stages (their content stamps stood), so they
were not run again.

Floorplan and placement
=======================

::

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 2713.080 1773.440 ) um
   [INFO IFP-0101] Core BBox: ( 20.240 21.760 ) ( 2692.840 1751.680 ) um
   core 2672.60 x 1729.92 um, aspect 1.545
   cells 384037 um2, macros 2470081 um2, free 2004198 um2, utilization 19.2%

The floorplan check on the placed database passed every item but the
utilization target (23.8% of the area that macros and halos leave, with
taps and placement buffers, against 45%), and the pin registers stood at a
mean of 19 um and at most 31 um from their SRAM pins. After the clock tree
and its repair, setup slack was +0.01 ns at ss_100C_1v60 and hold slack
+0.10 ns at ff_n40C_1v95, with placement parasitics.

Routing
=======

The full global route met no overflow (demand 478,872 of 1,626,453, 29.4%;
4.35 m of wire). Its repair took setup from -1.79 ns to -0.23 ns; the
7,258 antenna diodes that followed, most of them on nets into the SRAM
input pins, whose antenna view gives each pin 0.06 um2 of gate area, left
-0.87 ns and a TNS of -8.89 ns with global-route parasitics, and slews up to
3 ns on nets that carry up to 14 diodes. The detailed route converged:

::

   [INFO DRT-0199]   Number of violations = 43502.
   [INFO DRT-0199]   Number of violations = 20004.
   [INFO DRT-0199]   Number of violations = 17733.
   [INFO DRT-0199]   Number of violations = 3087.
   [INFO DRT-0199]   Number of violations = 280.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 0.

Two antenna rounds (207 nets, 441 diodes; 23 nets, 65 diodes) each took a
further detailed route to no violation, and the routed database had no
antenna net. Synthesis to the routed database took 68 minutes.

Repair on the command's extraction
==================================

The repair stage read the command's SPEF of the routed database
(`signoff run --only parasitics`). With it the design stood at setup
-0.96 ns (TNS -33.5 ns) at ss_100C_1v60 and hold +0.09 ns at ff_n40C_1v95,
and the clock pin's net, a millimetre of wire from the south-edge pin to
the two tree roots near the die centre, broke the 1 ns slew limit
(1.07 ns at the roots' inputs). The stage put a clkbuf_16 15 um inside the
pin, then repaired 444 slew and one capacitance violations (38 buffers,
372 cells resized), setup (75 resized, 3 cloned) and hold (6 buffers),
and routed the 1,248 nets whose pins, cells or places had changed again:
no violation after three antenna rounds (46, 12 and 8 nets).

Two faults of the stage itself were found on the way: resized cells that
stayed locked overlapped their neighbours (DPL-0033), and tie cells could
not take their padding against a new neighbour (DPL-0011). Both now move
with the new cells.

Sign-off
========

The whole command ran on the final database and GDS:

::

   OPEN  electrical   7 of 19 items passed, 292 s
      fail slew/func/ss_100C_1v60: 216 pins over; worst ANTENNA_7362/DIODE 4.748 ns (at most 1)
      fail capacitance/func/ss_100C_1v60: 8 pins over; worst wire17923/X 256.5 fF (at most 81.49)
   OPEN  slack        44 of 45 items passed, 293 s
      fail setup/func/ss_100C_1v60: -1.4666 ns (at least 0), u_magnitude.right_shift[5]$_SDFF_PN0_/Q
           to u_magnitude.pair_sum[12]$_DFF_PN0_/D; 120 of 13204 endpoints miss, by 53.32 ns in all
   FAIL  constrained  17 of 19 items passed, 413 s
      fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], ...
      fail output_delay/func: 8 outputs have no set_output_delay: scan_out[0], ...
   OPEN  clocks       8 of 10 items passed, 413 s
      fail slew/func/tt_025C_1v80: 171.48 ps (at most 150), g_memory[7].u_sram.read0_q$_DFF_PN0_/CLK; 1 of 6383 pins over
   OPEN  rtl          5 of 6 items passed, 779 s
      fail registers: 104 of 6455 registers' next states differ from the RTL: u_resampler.partial_i[0][33], ...
   OPEN  drc          3 of 4 items passed, 1296 s
      fail rule/npc.2: 1 of 'npc.2 : min. npc spacing ...' at (2267.42, 589.04) in kohat_acq
   SIGNOFF FAIL kohat_acq (not signed off): 8 passed; failed: gatesim, equiv, structure, crossings,
      placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, constrained, goals;
      open: rtl, drc, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Every failed check but `constrained` failed only on a pending row under
which nothing failed any more: gate simulation of the final netlist,
equivalence of the synthesized and final netlists, structure, crossings,
placement, macros, grid, routing, antennas, power (157.5 mW, of which
119.0 mW in the SRAMs, only as far as their Liberty views and the
configuration state it), IR drop (1.1 mV, 0.06%, with the grid fed over
all its top straps), LVS, corners, parasitics and goals (91,071 block
cycles) all passed. Hold slack was +0.08 ns at
ff_n40C_1v95, setup slack +3.62 ns at tt_025C_1v80, register skew
0.90 ns and the mean clock arrival 3.67 ns at ss_100C_1v60.

Diagnosis
=========

- The worst setup path runs through `wire17895`, a clkbuf_1 that the
  repair put on a rerouted net: it drives 133 fF at 2.43 ns of slew and
  takes 1.93 ns. The repair sized the buffers on its new nets without
  parasitics (EST-0027: no estimated parasitics, wire-load models, which
  the kit does not give), and the wires that the router then gave them
  were far longer than nothing. `wire17923` (257 fF) is the same fault.
- The slew misses sit on long nets into SRAM pin registers and macro
  pins, loaded by up to 14 antenna diodes, which the repair's round did
  not reach or sized without their wires.
- The scan ports had no port delays in the functional mode: scan
  stitching adds them after synthesis, and only the shift mode's SDC named
  them.
- The registers that differ are all in the resampler's 60-bit partial
  products (`partial_i` and `partial_q`, upper halves), and 21 of their RTL
  registers have no partner in the netlist: synthesis merged or removed
  bits of them. Gate simulation of the final netlist passes every bench
  run, and the synthesized and final netlists are equivalent, so the
  difference lies between the RTL and synthesis. It has not been traced
  to a cause in this run.
- The npc.2 fault lies between an and2_0 and the o21ai_0 in the row above
  it, a pair of kit cells whose nitride poly cut shapes come too close.

Next
====

A second repair round on the command's extraction of the first, which
sees the first round's wires; clock-tree cells found by the nets they
drive, since a repair buffer can be a clkbuf too (the I/O revision's
repair stopped on it, RSZ-3006); and the scan ports constrained in the
functional mode by a second SDC, `func_scan.sdc`, which both sign-off
configurations and the repair read.
