======================================================================
Run 024: both levels with the 16-word encoder buffer, through sign-off
======================================================================

Run 024 lays out the RTL of commit 7fdaa34 (the packet encoder's 16-word
read buffer) to the end for both delivered levels, runs the sign-off
command on each and the project's own checks, with the port pocket's
change of commit 1f77c0f. It replaces run 023, which stopped in its
repair stage.

Checkout and commands
=====================

A clean clone (``/work/exp3``) of commit 4e20bce with an empty build
folder (``/var/cache/kohat_acq/exp3``), eight threads throughout. The
changes of commit 1f77c0f were made in the checkout and ``make
global-route`` ran from 08:44; at 09:08 the tree was committed without a
change as 1f77c0f and ``make signoff`` went on from the global route.
Four later commits changed only the I/O revision's repair stage and one
of the project's checks, none of them a source of a base stage, and
``make signoff`` was started again after each in the same checkout, the
stages taking their databases by content:

=========  ==========================================  =====================================
Commit     Change                                      Why ``make signoff`` stopped before it
=========  ==========================================  =====================================
15ccbb6    revision's repair: repair_design's own      RSZ-3006 in the revision's first
           wire length (``eco.mk``)                    repair round (below)
12dc54a    revision's repair without buffer removal    segmentation fault in repair_timing
           (``eco_fix.tcl``)                           (below)
6c3c95b    revision's setup repair by sizing alone     RSZ-0074 in repair_timing (below)
af3ad26    floorplan check: scan inputs followed       the check read three chains of
           through any number of repeaters             length 0 (below)
=========  ==========================================  =====================================

The figures below come from the last ``make signoff``, at af3ad26, from
12:15, whose base stages and sign-off runs repeat the first ones
(the base's sign-off figures were equal in every one of its sign-off
runs).

Why the port pocket changed
===========================

Every data pin lies on the north edge at the west end, above the 117 um
pocket between the core's west edge and ring0, so the 155 port
registers, their port buffers and skid buffers, and the nets from the
bands meet there. Three placements of the same RTL and floorplan at
global routing, eight threads, no overflow in any: ``make global-route``
in a clean clone of 4e20bce (``/work/run14``, from 08:38), in a clone
with the blockage alone (``/work/exp2``, from 08:43), and this run's:

===============================  =========  ==========  =========  ===========  ==============
Global placement                 Setup, ss  TNS         Hold, ff   Worst slew   Slew/cap lines
===============================  =========  ==========  =========  ===========  ==============
commit 4e20bce                   -5.07 ns   -347.55 ns  +0.02 ns   8.78 ns      999
blockage alone                   -0.18 ns   -2.03 ns    +0.10 ns   1.23 ns      782
blockage and 400 um wires (024)  -0.14 ns   -0.76 ns    +0.09 ns   1.14 ns      110
===============================  =========  ==========  =========  ===========  ==============

The 4e20bce placement differs from the one judged at global routing for
commit 03eab1b (setup -1.58 ns, 2.85 ns) only in the order of port
registers with equal pin spans; its worst slews stood on the packet-in
and sample skid registers' inputs in the pocket. In run 023 every
detailed route, the first and each repair round's, ended its iterations
on met1 shorts in the same pocket. Only the third placement was routed.
The pocket's top still holds 77 to 118% of cell area in 20 um windows on
the final database, most of it the port registers themselves; what
changed is the routing and repair work there (below).

Base revision
=============

.. code-block:: text

   828 SRAM pin registers placed at their macros
   155 port registers placed at their pins, farthest pin 97.9 um away
   port pocket (23.0 1678.2) to (138.0 1751.7), blockage at 50%
   8 wide leaves split, 1 left over 200 um: clknet_1_0__leaf_clk

Synthesis counts 49,704 cells with the ten macros (the command's
synth_cells, 49,694, counts them without). Global routing ended with no
overflow. The first detailed route ended clean at 09:35, its antenna
rounds inserted 341 and 33 diodes, and ``10_route.odb`` was written at
09:48 with no router violation and no antenna net (run 023: 03:37 and
04:50 from 02:57, rounds of 497, 74 and 6 diodes).

The repair stage ran three rounds, each timed on a fresh extraction, and
wrote ``11_fix.odb`` at 10:13 (run 023's first round alone had not ended
after three hours):

=======  =====================  ==========  ========  ===========  ==============
Round    Pins over slew or cap  Setup, ss   Hold, ff  Cells added  Nets rerouted
=======  =====================  ==========  ========  ===========  ==============
1        77                     +0.258 ns   +0.029    96           363
2        58                     -1.826 ns   +0.102    8            98
3        0                      -0.263 ns   +0.102    7            30
4        0                      +0.084 ns   +0.102    --           --
=======  =====================  ==========  ========  ===========  ==============

Round 2 started at -1.826 ns because round 1's repair_design had put a
clkbuf_1 (``wire21258``) on a 400 um piece of wire into the FFT engine,
where it drove 0.109 pF with 2.0 ns of slew; rounds 2 and 3 sized it and
its path back. Every round's route ended with no router violation.

I/O revision
============

``eco.tcl`` moved the 34 packet-out pins and routed their 34 nets again
with no violation. The repair stage then started from setup -0.976 ns on
``pkt_out_ready`` to ``u_packet_encoder.credits_used[4]`` under the
revision's 6.8 ns packet-out budget, the new encoder's credit count
behind a path of 19 cells, eleven of them of drive strength 1 or 0, and
stopped three times
before it ended:

- with ``MAX_WIRE_LENGTH`` = 400, repair_design split a wire before a
  clkbuf_1 repeater of the base that the revision holds (``eco.tcl``
  holds every clkbuf master): ``[ERROR RSZ-3006] Failed to insert buffer
  before loads for net net20840``. Commit 15ccbb6 gives the revision's
  repair repair_design's own length, as before 1f77c0f.
- repair_timing's buffer removal ended in a segmentation fault
  (``rsz::Resizer::stitchTrees`` from ``UnbufferMove``). Commit 12dc54a.
- without it, rebuffering stopped on ``[ERROR RSZ-0074] Failed to build
  tree from global routes for pin '_67780_/Y' and net '_28389_'``, a net
  in the north band that the revision did not change. Commit 6c3c95b
  leaves the revision's setup repair to sizing alone.

With sizing alone one round resized 32 gates on the failing paths, routed
69 nets again with no violation, and ended at setup +0.010 ns and hold
+0.102 ns on the extraction; the revision touched 32 cells (all
resized, no flop), against the bound of 800.

Sign-off
========

``signoff run signoff/kohat_acq.toml -j 8 --record`` (12:15 to 12:37) and
``signoff run signoff/kohat_acq_eco.toml -j 8 --record`` (after the
revision's views, to 12:41):

.. code-block:: text

   SIGNOFF OPEN kohat_acq (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN kohat_acq_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The one open item of each is the die-area goal (4,811,480 um2 against
3,700,000), listed in ``signoff/pending``. From ``report.json``:

=====================================  ================================  ================================
Figure                                 kohat_acq                         kohat_acq_eco
=====================================  ================================  ================================
setup, func, ss_100C_1v60              +0.084 ns (SRAM read, replica     +0.033 ns (``pkt_out_ready`` to
                                       to the FFT engine)                ``credits_used[4]``)
hold, ff_n40C_1v95                     +0.102 ns                         +0.102 ns
recovery / removal (worst corner)      +4.727 / +0.511 ns                as the base
register skew / mean insertion, ss     1.008 / 3.815 ns                  1.008 / 3.815 ns
port register skew, ss (bar 0.5 ns)    0.437 ns                          0.437 ns
clock slew, tt (bar 150 ps)            89.9 ps                           89.7 ps
worst data slew, ss (bar 1 ns)         0.681 ns (work0 addr1[5])         --
IR drop VPWR / VGND                    0.918 / 0.908 mV (0.05%)          0.918 mV
power on the workload                  145.4 mW                          145.4 mW
cell area                              545,632 um2                       545,776 um2
wire                                   3.367 m, 0 router violations      3.368 m
frozen                                 --                                ports, clock tree, logic, outline
                                                                         unchanged
=====================================  ================================  ================================

``runs/signoff.csv`` holds both runs' recorded figures.

Own checks
==========

``make signoff``'s own checks, after each level's sign-off run:

.. code-block:: text

   own checks of base: 0 failed
   own checks of eco: 0 failed

The base's seven are the views (LEF, netlists, SDCs, and the max and min
models of the three corners within 5 ps of the block), the clock report,
the scan shift simulation (eight chains, each pattern out after exactly
its length), the four-state simulation (control outputs known from cycle
3), the SRAM port-1 simulation, the floorplan check (port registers
within 96.7 um, SRAM pin registers within 35 um, chains of 847 and
846 flops) and the reset assertion timing on the final database with
the sign-off run's SPEFs:

.. code-block:: text

   PASS reset assertion slow setup    slack   0.450 ns,   444 paths, worst to g_memory[0].u_sram.addr0_q[6]$_DFF_P_/D
   PASS reset assertion slow recovery slack   4.727 ns,  1403 paths, worst to res_work_wdata[11]$_DFF_PN0_/RESET_B
   PASS reset assertion fast hold     slack   1.259 ns,   444 paths, worst to g_memory[5].u_sram.web0_q$_DFF_P_/D
   PASS reset assertion fast removal  slack   0.511 ns,  1403 paths, worst to u_fft_engine.pipe_we0[4]$_DFF_PN0_/RESET_B

The revision's five are its views, its clock report, its floorplan check
(port registers within 97.9 um, the pins in ``eco.pins`` order), the
reset assertion timing (the same four figures) and the backend checks'
own tests, whose bad inputs were all rejected (``0 check(s) accepted a
bad input``), ``floorplan_cut_chain`` among them with the changed trace
(lengths 847 846 795 ...).

``make signoff`` then ended with an error, as it must while either
level reads SIGNOFF OPEN: its last step passes only on SIGNOFF PASS.

Views and clock figures
=======================

The figures of the Kohat-ACQ integration notes come from this run's
build folder: the clock reports (``reports/clock.rpt``,
``reports/clock_eco.rpt``), the views folders' ``checks`` (printed by
``doc/arc_table.py``), the logs of ``flow/scripts/model_pair.sh``, the
revision's ``kohat_acq.touched`` and the sign-off runs' reports. They
were read from that folder after the run, at commit 1ab447e's sources;
nothing was laid out again. Registers of the base at the three corners
(the revision's within 1 ps):

.. code-block:: text

   group      sinks    min ns   mean ns    max ns   skew ns   corner
   registers   6771     3.323     3.815     4.330     1.008   ss_100C_1v60
   registers   6771     1.856     2.150     2.456     0.600   tt_025C_1v80
   registers   6771     1.233     1.418     1.609     0.376   ff_n40C_1v95
   macros        12     3.722     3.858     4.055     0.333   ss_100C_1v60

The largest pads that the plain models needed (base; the revision's
differ only in the setup moves, 387, 214 and 141 ps):

.. code-block:: text

   corner         setup    late     hold     early    clock tree, block earliest early / latest late
   ss_100C_1v60   432 ps   336 ps   338 ps   412 ps   3.068 / 4.449 ns
   tt_025C_1v80   235 ps   179 ps   189 ps   224 ps   1.715 / 2.526 ns
   ff_n40C_1v95   151 ps   116 ps   124 ps   147 ps   1.140 / 1.655 ns

Each views check passed on both levels (every arc within 0.0 ps at
every corner and mode, as printed). The bad models of
``tests/checks/run.sh``, group ``views``, on the base views:

.. code-block:: text

   views_no_derates     FAIL arcs ss_100C_1v60 max: ... most optimistic 432.1 ps (pkt_out_ready setup fall)
                        FAIL arcs ss_100C_1v60 min: ... most optimistic 411.6 ps (scan_out[6] early rise)
   views_early_setup    FAIL arcs ss_100C_1v60 max: ... most optimistic 100.0 ps (sample_data[5] setup fall)
   views_reset_early    FAIL arcs ss_100C_1v60 max: ... most optimistic 100.0 ps (rst_n setup rise)
   views_scan_in_hold   FAIL arcs ss_100C_1v60 min: ... most optimistic 100.0 ps (scan_in[3] hold rise)
   views_scan_out_early FAIL arcs ss_100C_1v60 min: ... most optimistic 100.0 ps (scan_out[6] early fall)
   views_scan_out_missing  FAIL arcs ss_100C_1v60 max: no figures

The revision's ``kohat_acq.touched`` lists 32 cells, all resized and
none added; 14 of them moved in legalization, the farthest
(``wire18630``, buf_12 to buf_16) by 19.16 um in x plus y. The LEF views
obstruct nwell, pwell, li1 and met1 to met5 over the whole outline
(``RECT 0 0 2713.08 1773.44`` on each layer), and each views GDS has the
SHA-256 of the GDS that the level's sign-off run read.

``runs/layout.png`` is this run's base GDS drawn by
``flow/scripts/gds_picture.py``.
