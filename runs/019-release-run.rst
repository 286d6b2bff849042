==============================================================
Run 019: the release run of release 1.1
==============================================================

This run is ``make signoff`` in a clean clone (``/work/run9``) of commit
a7cda29 with an empty build folder (``/var/cache/kohat_acq/run9``), eight
threads throughout (``THREADS`` in ``flow/config.mk``), started at 10:29
and left alone: its checkout was not moved while it ran. The locked limits
were copied into the clone before the start, as in CI. An earlier start of
the same commit was cut off with its machine before its routing ended and
left nothing; this is the whole run that replaced it.

The release commit differs from a7cda29 only in docs, ``runs/`` and
``signoff/pending``: the review table (R17, R19, R20), the specification's
section on the late change, the README, the integration notes, this
record, ``doc/arc_table.py`` (which prints the tables of the integration
notes from the views folders) and the pending rows named below. No flow
stage reads any of them.

Since run 017 (commit 2a0ff3d) no file that the base's flow stages read
has changed. What changed is the revision's script (ba67a75: it moves only
the port buffers and keeps the packet-out registers in place), the list of
touched cells that ``finish.tcl`` writes for the revision, the views (a max
and a min timing model at each corner, 163f98e) and their checks, and
``signoff/pending``.

Stages to the final database
============================

Every figure of the base's stages equals run 017's, read in this run's
logs:

========================  ====================================================================
Stage                     Outcome
========================  ====================================================================
synthesis                 47,899 cells
floorplan                 run 011's outline: die 2,713.08 x 1,773.44 um, three SRAM tiers,
                          240 um logic bands
clock tree                16 leaves wider than 200 um parted; 8 left over 200 um, whose far
                          part lies on a macro or its halo
global route              no overflow; 21 cells moved over 50 um by legalization (worst
                          437.9 um), none in the stage's second legalization (worst 17.7 um)
detailed route            no router violation; antenna rounds inserted 486, 114 and 31
                          diodes; the last net, net15868, took two diodes at its gate pins
                          and routed clean
========================  ====================================================================

The repair stage (``route_fix.tcl``), each round timed on a fresh
extraction of the routed database:

=======  =====================  ==========  ========  =======================  ===========
Round    Pins over slew or cap  Setup, ss   Hold, ff  Cells added              Nets buffered
=======  =====================  ==========  ========  =======================  ===========
1        376                    -0.152 ns   +0.087    48 (33 buffers, 14       74
                                                      hold)
2        304                    -0.031 ns   +0.103    30 (9 buffers)           66
3        18                     +0.625 ns   +0.102    2 buffers                25
4        0                      +0.625 ns   +0.102    --                       --
=======  =====================  ==========  ========  =======================  ===========

As in run 017, the first round's antenna repair could not legalize two
diodes of net18 (the tie net to ``g_memory[1]``'s unused ``addr1[1]``);
they were moved to the tie cell and 88,443 cells were given their status
back. Times: global route ended at 11:27, the detailed route with its
antenna rounds at about 13:20, the repair stage at 14:58, the base's views
at about 15:15, the base's sign-off verdict at 16:02, the revision's at
16:58, and the project's checks after it. The stages before routing took
about twice as long as in run 017 on this machine; no figure differs.

Sign-off of the base
====================

``signoff run signoff/kohat_acq.toml -j 8 --record``:

    SIGNOFF OPEN kohat_acq (not signed off): 28 passed; open: goals;
    not applicable: frozen, rebuilt, levels, faults, record

The verdict, the groups and every figure equal run 017's
(``runs/signoff.csv`` is unchanged by the run's ``--record``): setup
+0.625 ns at ss_100C_1v60, hold +0.102 ns at ff_n40C_1v95, 29,290 timed
endpoints, 47,899 synthesized cells, 501,271 um2 of cells, 3.29 m of
wire, 157.67 mW on the workload, 91,071 cycles a block. The goals group is
open on the die area alone (4,811,480 um2 against at most 3,700,000),
which stands in ``signoff/pending``. Its notes are those of run 017: the
rtl group compares 186 of 19,745 points on 20,000 random cycles only; two
control mutants survive (the skid buffer's count reset, and fft_start
stuck at 1 in the FFT clock gate's enable); DRC and LVS take the SRAMs as
black boxes. The unused second-port clock pins (clk1) of four macros see
187 to 221 ps of slew at tt_025C_1v80 (``g_memory[0]``, [1], [2] and
[7]; ``timing/func/tt_025C_1v80/sta.tsv`` of the command's output), as in
run 017; the clocks group judges the register clock pins and passes.

The I/O revision
================

``make signoff-eco`` made the revision on the base's final database
(``eco.tcl``): 34 pins moved, 49 port buffers moved with them, no
register moved. Its repair stage, with the revision's budgets:

=======  =====================  ==========  ========  ==============
Round    Pins over slew or cap  Setup, ss   Hold, ff  Cells added
=======  =====================  ==========  ========  ==============
1        0                      -0.919 ns   +0.102    1
2        15                     +0.066 ns   +0.100    1
3        0                      +0.066 ns   +0.105    --
=======  =====================  ==========  ========  ==============

The revision touched 89 cells (22 added, 18 resized, 49 moved), bound
800, listed in ``kohat_acq.touched``.

``signoff run signoff/kohat_acq_eco.toml -j 8 --record``:

    SIGNOFF OPEN kohat_acq_eco (not signed off): 29 passed; open: goals;
    not applicable: rebuilt, levels, faults, record

The frozen group passed (no clock buffer or gate changed, the macros in
place), and so did the clocks group, which failed the revision in run 017
(266.61 ps of clock slew at tt_025C_1v80 on the moved registers' leaves):
no register moved, so no leaf's wire did. The goals group is open on the
die area alone, which stands in ``signoff/pending``. Its figures
(``runs/signoff.csv``): setup +0.285 ns, hold +0.105 ns, 501,410 um2 of
cells, 3.30 m of wire, 157.67 mW, the same as run 018 on a copy of run
017's build folder. The project's clock report of the revision
(``reports/clock_eco.rpt``) gives register skew 0.904 ns and mean
insertion 3.736 ns at ss_100C_1v60, against the base's 0.904 and 3.735.

Views and their timing models
=============================

``make views`` and ``make eco-views`` passed every check of both
folders (``checks/report.txt``): LEF (114 signal pins as drawn, supply
pins on the met5 straps, 64 VGND and 63 VPWR), netlists (183,527 cells
alike in the base, 183,534 in the revision), both SDCs read alone, and at
each corner 188 port arcs and the clock tree of the max model and of the
min model, each at most 0.05 ps from the block's own timing on its own
side (at most 5 ps optimistic is allowed). The plain models that
write_timing_model gave needed pads of up to 435 ps (max) and 359 ps
(min) at ss_100C_1v60 in the base. The integration notes (section 10.2)
give the tables, printed by ``doc/arc_table.py``.

The project's own checks
========================

``make signoff-checks`` ran after both sign-off runs: 8 passed, 1
failed, so ``make signoff`` ended with an error. The failure is the
backend checks' own tests (``tests/checks/run.sh``): 13 of their 14 bad
inputs were rejected, and one test, ``views_no_derates``, could not run.
It takes the plain model of ss_100C_1v60 as both models of a pair, and
make had removed the plain models as intermediate files once the pairs
were written (``rm`` lines in the run's make log), so the copy found no
file and the test stopped without the expected rejection. The test is
listed as a miss of this run; the fix (``.SECONDARY`` for the plain
models in ``flow/views.mk``) came after it and is not in release 1.1.
The rejection that this test looks for was seen only on a probe database
before the run (296.8 ps optimistic at ss_100C_1v60), not in a whole run;
the other views test, ``views_early_setup`` (one setup constraint of the
max model lowered by 0.1 ns), was rejected in this run with 100.0 ps.

The other checks passed. Clock report of the base (registers; the
macros' twenty clock pins in the last column), equal to run 017's:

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
floorplan check of each final database passed every item (SRAM pin
registers at a mean of 19 um and at most 40 um from their 828 pins; the
revision's pins in ``eco.pins`` order) but utilization, which it reports
as open (26.9% of the area that macros and halos leave).

Release runs
============

``signoff run --release`` with an ``--out`` of its own for each revision,
on the run's databases, from the run's checkout (a7cda29's pending list,
whose rows differ from the release commit's only in the runs that they
name, and the run's ``runs/signoff.csv``, which the release commit
holds):

- base, seven jobs (``/var/cache/kohat_acq/release_base``), started at
  about 16:22: ``SIGNOFF FAIL kohat_acq (not signed off): 29 passed; failed:
  goals; not applicable: frozen, rebuilt, levels, faults``. Every group
  passed but goals, on the pending die area; the record group passed its
  16 figures.
- revision, six jobs (``/var/cache/kohat_acq/release_eco``), started at
  17:05, ended at 18:08, after release 1.1's commit: ``SIGNOFF FAIL
  kohat_acq_eco (not signed off): 30 passed; failed: goals; not
  applicable: rebuilt, levels, faults``. Every group passed but goals, on
  the pending die area; the record group passed its 16 figures.

Comparison with run 017
=======================

Every figure of the base equals run 017's: the stage outcomes and repair
rounds above, the sign-off figures (``runs/signoff.csv``'s base rows did
not change under ``--record``), and the clock report (register skew
0.904, 0.506 and 0.326 ns and mean insertion 3.735, 2.098 and 1.384 ns at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95). That is expected: no file
that the base's stages read changed since 2a0ff3d, and both runs used
eight threads. The revision differs as its script does: 89 cells touched
against 200, setup +0.285 ns against +0.270, hold +0.105 ns against
+0.099, and its clocks group passes.

Not run
=======

Flat timing across a hierarchy (the block is one flat level; the levels
group says N/A). Density in DRC, and the SRAMs' insides in DRC and LVS,
which the command does not check. The views at a top level: the timing
models were compared with the block only in sta with each model in a
wrapper. CI was not run on the release commit; it passed (``make test``,
7 of 7) on commit 300b4e7, whose flow files are those of the next
release, not of a7cda29.

