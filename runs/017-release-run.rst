==============================================================
Run 017: the release run of both revisions
==============================================================

Run 016 stopped twice in the repair stage, and both causes were fixed
(2780dd1, 9a6f310); its third start ran in a build folder that held its
earlier stages, so it was no whole run. This run is ``make signoff`` in a
clean clone (``/work/run6``) of 2a0ff3d with an empty build folder
(``/var/cache/kohat_acq/run6``), eight threads throughout, started at
19:08 and left alone: its checkout was not moved while it ran. The locked
limits were copied into the clone before the start, as in CI.

Stages to the final database
============================

========================  ====================================================================
Stage                     Outcome
========================  ====================================================================
synthesis                 47,899 cells (the sign-off command's count)
floorplan                 run 011's outline: die 2,713.08 x 1,773.44 um, three SRAM tiers,
                          240 um logic bands, 19.1% of the area that macros and halos leave
clock tree                16 leaves wider than 200 um parted; 8 left over 200 um, whose far
                          part lies on a macro or its halo
global route              no overflow; met1 39.2%, met2 29.9%, met3 31.2%, met4 10.4% of
                          their resources; 21 cells moved over 50 um by legalization (worst
                          438 um), none in the stage's second legalization (worst 18 um)
detailed route            no router violation; antenna rounds found 130, 25, 6, 1 and 1 nets
                          (486, 114 and 31 diodes); the last net, net15868, took two diodes
                          at its gate pins and routed clean
========================  ====================================================================

The repair stage (``route_fix.tcl``), each round timed on a fresh
extraction of the routed database:

=======  =====================  ==========  ========  =======================  ===========
Round    Pins over slew or cap  Setup, ss   Hold, ff  Cells added              Nets routed
=======  =====================  ==========  ========  =======================  ===========
1        376                    -0.152 ns   +0.087    33 buffers, 14 hold      539
2        304                    -0.031 ns   +0.103    9 buffers, 21 splits     136
3        18                     +0.625 ns   +0.102    2 buffers                25
4        0                      +0.625 ns   +0.102    --                       --
=======  =====================  ==========  ========  =======================  ===========

The first round's antenna repair could not legalize two diodes of net18
(the tie net to g_memory[1]'s unused addr1[1], as in run 016); they were
moved to the tie cell and 88,443 cells were given their status back. The
second round's detailed route took 12 iterations to clear the 3,555
violations of its first pass; the route fell to 7 by the 9th and to none
by the 12th, with no retry from new guides. Every round's route ended with
no router violation and no antenna net. Times from the start at 19:08:
global route ended at 19:37, the detailed route with its antenna rounds
at 20:53, the repair stage at 21:57, and the base's views and their
checks at 22:03.

Sign-off of the base
====================

``signoff run signoff/kohat_acq.toml -j 8 --record``, started at 22:03:

    SIGNOFF OPEN kohat_acq (not signed off): 28 passed; open: goals;
    not applicable: frozen, rebuilt, levels, faults, record

Every group that measures the design passed, clocks and electrical among
them. The goals group is open on the die area alone (4,811,480 um2
against at most 3,700,000), which stands in ``signoff/pending``. The
command's figures (``runs/signoff.csv``): setup +0.625 ns at ss_100C_1v60,
hold +0.102 ns at ff_n40C_1v95, 29,290 timed endpoints, 47,899 synthesized
cells, 501,271 um2 of cells, 3.29 m of wire, 157.67 mW on the workload,
91,071 cycles a block, IR drop 1.03 mV on VPWR and 1.10 mV on VGND
(0.06%, with the grid fed over all its top straps). Its notes, in full
in the run's log: the rtl group compares 186 of 19,745 points on 20,000
random cycles only; two control mutants survive (the skid buffer's count
reset, and fft_start stuck at 1 in the FFT clock gate's enable); DRC
and LVS take the SRAMs as black boxes and DRC leaves density out.

The views of the base were checked by ``make views`` (``checks/report.txt``):
LEF (114 signal pins as drawn, supply pins on the met5 straps, 64 VGND and
63 VPWR), netlists (183,527 cells alike; the netlist with supply pins adds
18,625 fill_1, 9,359 fill_2 and 26,500 tap cells), both SDCs read alone,
and 178 model arcs at each corner within 41 ps (ss), 26 ps (tt) and 19 ps
(ff) of the block's own timing without derates.

The I/O revision
================

``make signoff-eco``, started with the base's sign-off at 22:03, made the
revision on the base's final database (``eco.tcl``): 34 pins moved, 82
port cells moved with them, 33 of them registers (bound 40), 142 nets
routed again with no router violation and no antenna net. Its repair
stage, with the revision's budgets:

=======  =====================  ==========  ========  ==============  ===========
Round    Pins over slew or cap  Setup, ss   Hold, ff  Cells added     Nets routed
=======  =====================  ==========  ========  ==============  ===========
1        66                     -5.425 ns   +0.102    13              98
2        23                     +0.031 ns   +0.100    1 (hold)        10
3        0                      +0.051 ns   +0.105    --              --
=======  =====================  ==========  ========  ==============  ===========

The revision touched 200 cells (84 added, 70 of them antenna diodes; 34
resized; 82 moved), bound 800, listed in ``kohat_acq.touched``. Its views
passed every check (``make eco-views``): 183,581 cells alike in the
netlists, both SDCs read alone, 178 model arcs at each corner within
41, 25 and 18 ps of the block without derates.

``signoff run signoff/kohat_acq_eco.toml -j 8 --record``:

    SIGNOFF FAIL kohat_acq_eco (not signed off): 28 passed; failed:
    clocks; open: goals; not applicable: rebuilt, levels, faults, record

The frozen group passed (no clock buffer or gate changed, macros in
place). The clocks group failed on slew at tt_025C_1v80 in both modes:
266.61 ps (at most 150) at the clock pin of pkt_out_data[0]'s register,
21 of 6,379 pins over; ss and ff passed. Its figures: setup +0.270 ns,
hold +0.099 ns, 501,645 um2 of cells, 3.31 m of wire, 157.76 mW.

Cause, read on the two final databases and the command's slew table
(``timing/func/tt_025C_1v80/sta.tsv`` of its output): pkt_out_data[0]'s
register stands on clknet_leaf_162_clk_regs, whose clkbuf_16 is at
(694, 1297) um with its 13 sinks within 30 um of it in the base. The
revision moved the register to (21, 1308) um, beside its new pin, and it
kept its leaf, as the specification asks (section on the late change:
port flops keep their clock leaves under the frozen tree). The leaf's
wire followed it 673 um west, with one of the revision's antenna diodes
on it. That register's clock pin sees 266.61 ps at tt_025C_1v80,
pkt_out_data[1]'s 188 ps, and every other sink of the same leaves about
158 to 169 ps, where the base's read 65 to 67 ps. The base revision's
tree is unchanged and passes. The project's clock report of the
revision (``reports/clock_eco.rpt``) gives register skew 0.514 ns at tt
against the base's 0.506, and the latest register 2.377 ns against
2.367.

The same table gives the unused second-port clock pins (clk1) of four
macros 187 to 221 ps at tt_025C_1v80 in both revisions; the clocks group
counts the 6,379 register clock pins and passes the base with them.

The fix keeps the port registers on their leaves in place and moves only
their port buffers to the new pins; the wire from a register to its
buffer is the repair stage's to buffer, within the 6.8 ns packet-out
budget. It came after this run and is not in release 1.0 (see the next
record).

The project's own checks
========================

``make signoff-checks`` ran after both sign-off runs: 7 passed, 0
failed. Clock report of the base (registers; macros' twenty clock pins in
the last column):

==============  ==========  =========  =========  ========  ===========
Corner          Mean        Earliest   Latest     Skew      Macros mean
==============  ==========  =========  =========  ========  ===========
ss_100C_1v60    3.735 ns    3.332 ns   4.236 ns   0.904 ns  3.954 ns
tt_025C_1v80    2.098 ns    1.862 ns   2.367 ns   0.506 ns  2.230 ns
ff_n40C_1v95    1.384 ns    1.228 ns   1.554 ns   0.326 ns  1.470 ns
==============  ==========  =========  =========  ========  ===========

The pin buffer stands 35 um inside the clk pin, and the two roots 13 um
and 184 um across from the die centre. The scan shift simulation of the
final netlist passed its eight chains (798 and seven of 797 flops); the
four-state simulation had every control output known from cycle 3; the
backend checks' tests rejected all 13 of their bad inputs; the floorplan
check of each final database passed every item (SRAM pin registers at a
mean of 19 um and at most 40 um from their 828 pins; 6,377 scan flops)
but utilization, which it reports as open (26.9% of the area that macros
and halos leave, on the final database).

Release runs
============

``signoff run --release`` with an ``--out`` of its own
(``/var/cache/kohat_acq/release``), seven jobs, on the run's databases:

- base, from the run's checkout at 2a0ff3d, started at 22:27 while the
  revision was made: ``SIGNOFF FAIL kohat_acq (not signed off): 29
  passed; failed: goals; not applicable: frozen, rebuilt, levels,
  faults``. Every group passed but goals (the die area); the record group
  passed, its 16 figures as recorded.
- revision, from the same checkout with the release commit's
  ``signoff/pending`` (its one new row, ``kohat_acq_eco:clocks``) and the
  run's ``runs/signoff.csv`` in place, which makes every file that the
  command reads equal to the release commit's: ``SIGNOFF FAIL kohat_acq_eco
  (not signed off): 29 passed; failed: clocks, goals; not applicable:
  rebuilt, levels, faults``. clocks failed as in the run (266.61 ps, 21
  pins, now with its pending row), goals on the die area; the record
  group passed.

Not run
=======

Flat timing across a hierarchy (the block is one flat level; the levels
group says N/A). Density in DRC, and the SRAMs' insides in DRC and LVS,
which the command does not check. The views at a top level.
