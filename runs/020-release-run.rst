==============================================================
Run 020: the release run of release 1.2
==============================================================

This run is ``make signoff`` in a clean clone (``/work/run10``) of commit
319b10e with an empty build folder (``/var/cache/kohat_acq/run10``), eight
threads throughout (``THREADS`` in ``flow/config.mk``), started at 19:02
and left alone until 00:17, when its first attempt at the revision was
stopped (see below). The base's stages and sign-off ran in it from start
to end. The locked limits were copied into the clone before the start,
as in CI.

The release commit differs from 319b10e in the revision's script
(ab771d8, made after this run's first attempt at the revision; see
below), in two scripts that print figures for this record and that no
flow stage reads (``scripts/clock_tree_stats.py`` and
``doc/release_table.py``), and otherwise only in docs, ``runs/`` and
``signoff/pending``.

Against release 1.1 (run 019, commit a7cda29) the commit changes the RTL
in one place and the layout in two:

- The SRAM wrapper ties ``clk1`` of the eight single-port macros high,
  with ``csb1`` high and ``addr1`` fixed as before (8bdcb4d; the
  reason, from run 017's clock report, is in the commit message and the
  specification's section on the memories).
- Global placement sets every port register within 100 um of its pin,
  and each packet-out register within 100 um of both its base slot and
  its slot in the late change (``flow/scripts/ports.tcl``,
  ``global_place.tcl``, a0fb0db and 86591db); the floorplan check
  measures it (``port_register_distance``).
- The flow's constraint check lets through only register clock pins held
  at a constant (3e0d44e), the clock report and the view arcs pass over
  them (286c071), the route stage repeats its gate-pin diodes up to three
  times (300b4e7), and make keeps the plain timing models (137a842).

Stages to the final database
============================

Read in the run's logs:

========================  ====================================================================
Stage                     Outcome
========================  ====================================================================
synthesis                 47,899 cells without the macros, as in run 019
global placement          153 port registers placed at their pins, farthest 98.1 um from a pin
clock tree                twelve macro clock pins on the tree (``clk0`` of each macro and
                          ``clk1`` of the two working banks); 11 leaves wider than 200 um
                          parted, 1 left over 200 um (the clock pin's own branch,
                          ``clknet_1_0__leaf_clk``); 127 hold buffers
global route              no overflow; worst setup slack -0.18 ns at ss_100C_1v60 (total
                          -1.25 ns, run 019: -5.95 ns), hold +0.10 ns at ff_n40C_1v95; no
                          cell moved over 50 um by legalization (worst 19.0 um; run 019: 21
                          over 50 um, worst 437.9 um)
detailed route            no router violation; antenna rounds inserted 379, 96 and 24
                          diodes; the gate-pin diodes were needed twice, at the same two
                          gates (``_80574_`` and ``_81720_``), and the net then routed
                          clean: 0 antenna nets
========================  ====================================================================

The repair stage (``route_fix.tcl``), each round timed on a fresh
extraction of the routed database:

=======  =====================  ==========  ========  ===========================
Round    Pins over slew or cap  Setup, ss   Hold, ff  Cells added (hold buffers)
=======  =====================  ==========  ========  ===========================
1        292                    +0.573 ns   +0.063    30 (12)
2        22                     +0.141 ns   +0.100    5 (1)
3        14                     +0.636 ns   +0.099    3 (2)
4        0                      +0.638 ns   +0.102    --
=======  =====================  ==========  ========  ===========================

Times: global placement ended at 19:24, the clock tree at 19:30, global
route at about 19:56, the detailed route with its antenna rounds at
22:09, the repair stage at 23:19, the base's views at 23:29.

Sign-off of the base
====================

``signoff run signoff/kohat_acq.toml -j 8 --record``, 23:29 to 00:20:

    SIGNOFF OPEN kohat_acq (not signed off): 28 passed; open: goals;
    not applicable: frozen, rebuilt, levels, faults, record

The goals group is open on the die area alone (4,811,480 um2 against at
most 3,700,000), which stands in ``signoff/pending``, as in run 019. Every
other group that measures the base passes. Its figures
(``runs/signoff.csv``): setup +0.638 ns at ss_100C_1v60, hold +0.102 ns
at ff_n40C_1v95, 29,285 timed endpoints, 47,899 synthesized cells,
498,297 um2 of cells, 3.20 m of wire, 140.53 mW on the workload (macros
102.63 mW, clock 17.32 mW), register skew 0.812 ns, worst clock slew
91.1 ps, 91,071 cycles a block. Its notes are those of run 019 but one:
the rtl group compares 185 of 19,745 points on 20,000 random cycles only
(186 in run 019). The two control mutants that survive are the same.
The unused second-port clock pins are tied high and are no longer
timed as clock pins; the clocks group passes with the register clock
pins at most 91.1 ps of slew (138.7 ps in run 019).

The workload's power fell by 17.13 mW, 16.32 mW of it in the macros: the
SRAMs' typical Liberty view charges the same internal power on each edge
of ``clk1`` whether ``csb1`` is high or not (``pin(clk1)`` of
``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib``), and ``clk1`` no
longer toggles on the eight single-port macros. That figure is
an estimate, as the command notes, because the macros' power is only what
their typical view states.

The I/O revision
================

First attempt, on commit 319b10e
--------------------------------

``make signoff-eco`` started on the base's final database at 23:29,
beside the base's sign-off. ``eco.tcl`` moved the 34 pins and the 39 port
buffers behind them to the pins' new x, and legalization set those
buffers 40 to 90 um down from the north edge (y = 1,680 to 1,710 um at
x = 21 to 57 um, against 1,735 to 1,746 um in run 019), because the rows
at the west end of the edge are now taken by the port registers that the
base holds within 100 um of both slots. The detailed route of the 72
changed nets then read, in the log::

    [INFO DRT-0199]   Number of violations = 6597.
    [INFO DRT-0199]   Number of violations = 4485.
    [INFO DRT-0199]   Number of violations = 4384.
        Completing 90% with 4305 violations.

against 170, 28 and 22 at the same iterations in run 019, with shorts on
met1 and met2 most of them (2,135 and 1,362 at the third iteration). Each
iteration took about eleven minutes, and the route was stopped at 00:17 in
its fourth, since its 30 iterations could not end within the session;
``make signoff`` then ended with an error once the base's sign-off had
finished. No revision figure comes from this attempt.

Commit ab771d8 leaves every cell in place: only the moved pins' nets are
routed again, and each port buffer, standing by its base slot, drives
about 90 um more wire to its new pin. The revision was then made again in
the same checkout, moved to ab771d8 (``git pull``; the base's stages did
not rerun, since none of their sources changed), with ``make
signoff-eco`` from 00:22.

Second attempt, on commit ab771d8
---------------------------------

``eco.tcl`` moved the 34 pins and routed their 34 nets again. The detailed
route read 498, 7, 5 and 0 violations, and no antenna net was left. The
repair stage, with the revision's budgets, then ran two rounds:

=======  =====================  ==========  ========  ===========
Round    Pins over slew or cap  Setup, ss   Hold, ff  Cells added
=======  =====================  ==========  ========  ===========
1        0                      -0.631 ns   +0.099    1 (hold)
2        0                      +0.036 ns   +0.103    --
=======  =====================  ==========  ========  ===========

The first round's worst path starts at ``pkt_out_ready``, a moved input
whose 6.8 ns budget leaves 5.7 ns of the period for the load-enable logic
behind it (4.86 ns from the pin to ``u_packet_encoder.word_index[9]``),
and its repair sized up seven cells. The revision touched 16 cells (10 added,
among them 9 antenna diodes and one hold buffer, and 6 resized; none
moved), bound 800, listed in ``kohat_acq.touched``. No register moved
(bound 40). On its final database the floorplan check passed every item
but utilization: the pins in ``eco.pins`` order and every port register
within 98.1 um of its pin (``pkt_out_data[30]``'s register).

``signoff run signoff/kohat_acq_eco.toml -j 8 --record``, 01:04 to 01:58:

    SIGNOFF OPEN kohat_acq_eco (not signed off): 29 passed; open: goals;
    not applicable: rebuilt, levels, faults, record

The frozen group passed (no clock buffer or gate changed, the macros in
place), and so did the clocks and slack groups. The goals group is open on
the die area alone, which stands in ``signoff/pending``. Its figures
(``runs/signoff.csv``): setup +0.193 ns, hold +0.103 ns, 498,365 um2 of
cells, 3.20 m of wire, 140.53 mW. The repair stage's last round read
+0.036 ns on its own extraction, and the command +0.193 ns.

Views and their timing models
=============================

``make views`` passed every check of the base's folder
(``checks/report.txt``): LEF (114 signal pins as drawn, supply pins on
the met5 straps, 64 VGND and 63 VPWR), netlists (184,566 cells alike),
both SDCs read alone, and at each corner 188 port arcs and the clock tree
of the max model and of the min model, each at most 0.05 ps from the
block's own timing on its own side. The plain models needed pads of up to
412 ps (max) and 300 ps (min) at ss_100C_1v60. ``make eco-views`` passed the same checks on the revision's folder
(184,568 cells alike); its pads were up to 393 ps (max) and 301 ps (min)
at ss_100C_1v60. The
integration notes (section 10.2) give the tables, printed by
``doc/arc_table.py``.

The project's own checks
========================

``make signoff`` ended with an error after the base's sign-off, because
the first attempt at the revision had been stopped, so it did not reach
its own checks. They were run in the same checkout by hand with the same
make targets: those of the base on commit ab771d8 while the revision was
being made again (the base's files are the same as at 319b10e), those
of the revision once its sign-off had ended.

- clock report of the base: passed (table below);
- scan shift simulation of the final netlist: passed its eight chains
  (798 and seven of 797 flops);
- four-state simulation: every control output known from cycle 3;
- floorplan check of the base's final database: every item passed but
  utilization, which it reports as open (26.8% of the area that macros
  and halos leave); SRAM pin registers at a mean of 20 um and at most
  41 um from their 828 pins, port registers at most 97.1 um from their
  pins (``pkt_out_data[29]``'s register from ``pkt_out_ready``);
- ``make views``: passed;
- the backend checks' own tests of the groups scan, clock, four_state,
  antenna, npc and views: every bad input rejected, among them
  ``views_no_derates``, the test that could not run in run 019 (the plain
  model as both models: 412.2 ps optimistic at ss_100C_1v60);
- ``make eco-views``: passed (the revision's views, their models
  compared at every corner as the base's);
- floorplan check of the revision's final database: every item passed but
  utilization (26.8%), the pins in ``eco.pins`` order, port registers at
  most 98.1 um from their pins;
- the backend checks' own test of the group eco: the bad input rejected
  (``eco_over_bound``);
- clock report of the revision, after its sign-off: register skew
  0.807, 0.481 and 0.308 ns and mean insertion 3.590, 2.024 and 1.341 ns
  at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.

So every one of the nine own checks of ``make signoff-checks`` passed,
the backend checks' own tests in two calls (all groups but eco, then
eco); they were not run as the single ``make signoff-checks`` step.

Clock report of the base (registers; the twelve macro clock pins on the
tree in the last column):

==============  ==========  =========  =========  ========  ===========
Corner          Mean        Earliest   Latest     Skew      Macros mean
==============  ==========  =========  =========  ========  ===========
ss_100C_1v60    3.586 ns    3.177 ns   3.989 ns   0.812 ns  3.656 ns
tt_025C_1v80    2.022 ns    1.774 ns   2.258 ns   0.485 ns  2.073 ns
ff_n40C_1v95    1.340 ns    1.184 ns   1.492 ns   0.308 ns  1.375 ns
==============  ==========  =========  =========  ========  ===========

The pin buffer stands 35 um inside the clk pin, and the two roots 14 um
and 219 um from the die centre (11.0 and 8.2 um, 156.9 and 152.3 um
across and up or down).

Before and after
================

The next table sets run 019 (release 1.1) beside this run, printed by
``doc/release_table.py`` from the two build folders. The clock tree's
sinks, buffers and wire come from ``scripts/clock_tree_stats.py`` and the
register-to-pin distances from ``scripts/check_floorplan.tcl``, each run
on the final database of each revision of both runs (for run 019 with
this commit's scripts, since its own floorplan check had no such item);
skew and insertion from the project's clock reports, power and slack from
the sign-off command's reports.

===============================================  ===================================  ========================
Figure                                           Run 019 (1.1)                        Run 020 (1.2)
===============================================  ===================================  ========================
base: power on the workload                      157.67 mW                            140.53 mW
base: clock power                                18.04 mW                             17.32 mW
base: clock sinks (macro clock pins)             6,399 (20)                           6,391 (12)
base: tree buffers (dummy loads)                 807 (664)                            803 (665)
base: tree wire                                  145,303 um                           133,114 um
base: register skew, ss_100C_1v60                0.904 ns                             0.812 ns
base: mean insertion, ss_100C_1v60               3.735 ns                             3.586 ns
base: register skew, tt_025C_1v80                0.506 ns                             0.485 ns
base: mean insertion, tt_025C_1v80               2.098 ns                             2.022 ns
base: register skew, ff_n40C_1v95                0.326 ns                             0.308 ns
base: mean insertion, ff_n40C_1v95               1.384 ns                             1.340 ns
base: pkt_in register to pin, mean / worst       1088 / 1476.6 um                     71 / 93.1 um
base: pkt_out register to pin, mean / worst      274 / 1049.0 um                      70 / 97.1 um
base: sample register to pin, mean / worst       173 / 237.7 um                       59 / 87.8 um
base: port register distance check               FAIL                                 PASS
base: setup slack, ss_100C_1v60                  +0.625 ns                            +0.638 ns
base: hold slack, ff_n40C_1v95                   +0.102 ns                            +0.102 ns
revision: power on the workload                  157.67 mW                            140.53 mW
revision: clock power                            18.04 mW                             17.32 mW
revision: clock sinks (macro clock pins)         6,399 (20)                           6,391 (12)
revision: tree buffers (dummy loads)             807 (664)                            803 (665)
revision: tree wire                              145,316 um                           133,076 um
revision: register skew, ss_100C_1v60            0.904 ns                             0.807 ns
revision: mean insertion, ss_100C_1v60           3.736 ns                             3.590 ns
revision: register skew, tt_025C_1v80            0.504 ns                             0.481 ns
revision: mean insertion, tt_025C_1v80           2.098 ns                             2.024 ns
revision: register skew, ff_n40C_1v95            0.325 ns                             0.308 ns
revision: mean insertion, ff_n40C_1v95           1.385 ns                             1.341 ns
revision: pkt_in register to pin, mean / worst   1088 / 1476.6 um                     71 / 93.1 um
revision: pkt_out register to pin, mean / worst  334 / 1135.5 um                      82 / 98.1 um
revision: sample register to pin, mean / worst   173 / 237.7 um                       59 / 87.8 um
revision: port register distance check           FAIL                                 PASS
revision: setup slack, ss_100C_1v60              +0.285 ns                            +0.193 ns
revision: hold slack, ff_n40C_1v95               +0.105 ns                            +0.103 ns
revision: cells touched (bound 800)              89 (22 added, 49 moved, 18 resized)  16 (10 added, 6 resized)
revision: flops touched (bound 40)               0                                    0
===============================================  ===================================  ========================

Power fell by 17.1 mW, nearly all of it in the macros (an estimate, see
above). The tree lost eight sinks, four buffers and 12,190 um of wire,
and its skew and insertion fell at every corner. Every port register now
stands within 100 um of its pins in both revisions. The revision touches
16 cells against 89, since no cell moves with its pin, and its setup
slack is 0.092 ns lower than in run 019, since the packet-out link's
buffers stand 90 um from their new pins.

Release runs
============

``signoff run --release`` with an ``--out`` of its own for each revision,
on the run's databases, from the run's checkout:

- base, seven jobs (``/var/cache/kohat_acq/release12_base``), 00:21 to
  01:18, started on 319b10e's checkout, which moved to ab771d8 a minute
  later (the two differ only in the revision's script and two probe
  scripts): ``SIGNOFF FAIL kohat_acq (not signed off): 29
  passed; failed: goals; not applicable: frozen, rebuilt, levels,
  faults``. Every group passed but goals, on the pending die area; the
  record group passed its 16 figures.
- revision, seven jobs (``/var/cache/kohat_acq/release12_eco``), 01:05
  to 01:58, on ab771d8's checkout: ``SIGNOFF FAIL kohat_acq_eco (not
  signed off): 30 passed; failed: goals; not applicable: rebuilt, levels,
  faults``. Every group passed but goals, on the pending die area; the
  record group passed its 16 figures.

Not run
=======

Flat timing across a hierarchy (the block is one flat level; the levels
group says N/A). Density in DRC, and the SRAMs' insides in DRC and LVS,
which the command does not check. The views at a top level: the timing
models were compared with the block only in sta with each model in a
wrapper.

One uninterrupted ``make signoff`` of the release commit: the revision
was made again at ab771d8 after its first attempt had been stopped, and
the own checks were run target by target rather than as ``make
signoff-checks``. CI was not run on the release commit.
