=====================================================================
Run 011: three repair rounds close timing; the I/O revision routes
=====================================================================

Run 010's single repair round left setup at -1.47 ns, set by a repeater
that the round had sized without parasitics, and 216 pins over the slew
limit. This run is `make signoff` in the clean checkout of run 010, on
commit 84ea4d4, after the repair stages changed: the stages through
detailed routing kept their content stamps and were not run again; the
first repair round ran again, with clock-tree cells now found by the nets
they drive and the scan ports constrained in the functional mode. Eight
threads throughout, with the base revision's sign-off run beside the I/O
revision's flow.

Repair rounds
=============

Each round reads the command's SPEF of the previous database
(`signoff run --only parasitics`), repairs, legalizes the new and resized
cells with every other cell locked, and routes again every net whose
pins, cells or places changed.

=====  ==================  =========================================  ============  ============
Round  Start (ss, SPEF)    Repair                                     Nets rerouted Route
=====  ==================  =========================================  ============  ============
1      -0.96 ns            clock pin buffer; 444 slew misses; 8 hold   1,230         clean, 3 antenna rounds
                           buffers; 49 cells added
2      -1.55 ns            108 slew misses (12 buffers, 59 resized);   228           clean, 1 antenna round
                           33 resized for setup; 4 hold buffers
3      -0.03 ns            14 nets split halfway; 55 slew misses (2    57            clean, 1 antenna round
                           buffers, 9 resized); 2 resized for setup
=====  ==================  =========================================  ============  ============

Round 2 showed why slew misses outlived the rounds: a clkbuf_16 drives
net15844 at 2.38 ns of slew with 0.54 pF of routed wire to 14 loads
730 um away, a route far longer than the estimate by which repair_design
decides, so it never buffers it. Round 3 (`route_split.tcl`) puts a buf_8
halfway between driver and loads on each net still over the limit on the
extracted wires.

Sign-off of the base revision
=============================

::

   PASS  slack        45 of 45 items passed     (pending row still listed)
   OPEN  electrical   13 of 19 items passed, 329 s
      fail slew/func/ss_100C_1v60: 11 pins over; worst place16805/A 1.817 ns (at most 1),
           u_packet_decoder.u_skid.entry1[13]$_DFFE_PP_/SCE 1.565 ns (at most 1)
      fail capacitance/func/ss_100C_1v60: 1 pins over; worst g_memory[9].read0[10]$_DFFE_PP_/Q 355.7 fF (at most 341.5)
   OPEN  clocks       7 of 10 items passed, 496 s
      fail port_skew/func/ss_100C_1v60/clk: 0.62483 ns (at most 0.5), g_memory[7].u_sram.read0_q$_DFF_PN0_/CLK
           at 2.999, mean 3.624; 1 of 206 port registers over
      fail slew/func/tt_025C_1v80: 172 ps (at most 150), g_memory[7].u_sram.read0_q$_DFF_PN0_/CLK; 1 of 6383 pins over
   OPEN  rtl          5 of 6 items passed, 748 s
      fail registers: 104 of 6455 registers' next states differ from the RTL: u_resampler.partial_i[0][33], ...
   OPEN  drc          3 of 4 items passed, 1098 s
      fail rule/npc.2: 1 of 'npc.2 : min. npc spacing ...' at (2267.42, 589.04) in kohat_acq
   SIGNOFF FAIL kohat_acq (not signed off): 9 passed; failed: gatesim, equiv, structure, crossings,
      placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, goals, record;
      open: rtl, drc, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The 17 failed checks failed only on pending rows under which nothing
failed any more; the rows are removed with this record. The figures:
setup +0.064 ns and hold +0.096 ns (worst of both modes and three
corners), 29,301 timed endpoints, 62,613 placed cells, 3.37 m of wire,
157.5 mW on the workload, IR drop 1.1 mV, mean clock arrival 3.62 ns and
register skew 0.90 ns at ss_100C_1v60, 91,071 block cycles.

The I/O revision
================

`eco.tcl` moved the 34 packet-out pins to the revision's slots and 95 port
cells with them, 33 of them registers, and routed their nets with no
violation. Its repair round started at -1.61 ns (the moved packet-out
registers' paths) and added 7 cells; the touched-cell list counts 7 added,
40 resized and 94 moved cells, against a bound of 800. The first attempt
stopped in legalization (DPL-0036): `remove_fillers` leaves the decap fill,
121,473 cells, so the eco script now deletes every cell that the fill
placement made.

The whole command on the revision:

::

   PASS  frozen       4 of 4 items passed, 198 s
   PASS  slack        45 of 45 items passed, 305 s
   FAIL  electrical   9 of 19 items passed, 300 s
      fail slew/func/ss_100C_1v60: 10 pins over; worst _78436_/B 2.537 ns (at most 1), wire17972/X 2.535 ns (at most 1)
      fail capacitance/func/ss_100C_1v60: 2 pins over; worst wire17972/X 139 fF (at most 81.49),
           g_memory[9].read0[10]$_DFFE_PP_/Q 355.7 fF (at most 341.5)
   FAIL  clocks       7 of 10 items passed, 413 s      (the base's tree, as in the base revision)
   FAIL  rtl          5 of 6 items passed, 718 s       (the base's netlist)
   FAIL  drc          3 of 4 items passed, 1259 s      (the base's npc.2 fault)
   SIGNOFF FAIL kohat_acq_eco (not signed off): 26 passed; failed: rtl, drc, clocks, electrical;
      not applicable: rebuilt, levels, faults, record

Setup slack was +0.065 ns and hold slack +0.096 ns; the frozen check found
the ports, clock tree, logic and outline of the base kept. The four
failing checks are now pending rows of the revision.

The project's own checks
========================

`make signoff` then ran the project's checks on both routed designs:

::

   PASS scan shift: 8 chains, each pattern out after exactly its length
   PASS four-state: control outputs known from cycle 3 to 1207
   PASS scan_short_chain: rejected (FAIL scan shift: 43 wrong bits)
   PASS scan_broken_chain: rejected (FAIL scan shift: 55 wrong bits)
   PASS clock_root_in_corner: rejected (... FAIL clock root: 1 of the cells that the clk port drives are no clock buffer in the middle of the die)
   PASS four_state_no_reset: rejected (FAIL four-state: unknown control output xx000000000 without reset)
   own checks: 5 passed, 2 failed

The clock report gave, at ss_100C_1v60, a mean arrival of 3.624 ns over
6,403 clock pins (2.999 to 3.901 ns, skew 0.901 ns; macros 0.490 ns), and
at ff_n40C_1v95 1.349 ns (skew 0.313 ns), with the pin buffer 44 um from
the clk pin and both roots within the middle ninth of the die.

The two failures were the floorplan check on the final databases, which
could not run there: it read wire shapes by a method that dbWire lacks,
counted the fill as cells (99.2% utilization), took the reset
synchronizer's two plain flops for missing scan flops, and lost the chains
at repair buffers and hold delay cells. After the fix, on the same
databases:

::

   OPEN utilization            26.9% of the area that macros and halos leave, target 45%
   PASS routing_layers         signals on met1 to met4, 54964 nets routed
   PASS scan_flops             6381 scan flops, 2 reset synchronizer flops plain
   PASS scan_chains            lengths 798 798 798 798 798 797 797 797, 6381 scan flops
   PASS floorplan_cut_chain: rejected (FAIL scan_chains            lengths 798 798 528 798 798 797 797 797, 6381 scan flops)

The last line is a new bad input: the final database with one scan input
taken off its chain.

With the landed pending rows
============================

The whole command ran again on run 011's two final databases, with the
pending rows of the commit that lands this record and the figures of
`runs/signoff.csv`:

::

   SIGNOFF OPEN kohat_acq (not signed off): 26 passed; open: rtl, drc, clocks, electrical;
      not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN kohat_acq_eco (not signed off): 27 passed; open: rtl, drc, clocks, electrical;
      not applicable: rebuilt, levels, faults

Diagnosis and next steps
========================

- The remaining slew misses are again on nets that a round's repair
  buffered without parasitics (wire17972 in the revision drives 139 fF at
  2.5 ns) and on long nets into the north band. A fourth round, or
  buffers sized with global-route parasitics of their new nets, would take
  them.
- `g_memory[7].u_sram.read0_q` sits on a leaf net whose clock arrives
  0.62 ns before the mean of the port registers and with 172 ps of slew at
  tt_025C_1v80. A clock buffer on that one pin (insert_buffer -load_pins)
  would both delay and sharpen it.
- The npc.2 fault stands between two kit cells in adjacent rows at
  (2267.42, 589.04); moving one of them by a site clears it.
- The register differences between RTL and synthesis are untraced.
