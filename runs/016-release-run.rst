==============================================================
Run 016: the closing run on the parted clock leaves
==============================================================

Run 015 left the base revision with every sign-off group passing but the
clock slew at tt_025C_1v80 (157 ps against 150 ps on two pins of one leaf
541 um wide) and the die-area goal, and the I/O revision not rebuilt. The
tree step now parts every leaf wider than 200 um (704ec90), and the
antenna fallback serves every reroute (5390fb5). This run is ``make
signoff`` in a clean clone (``/work/run5``) of 7ef1c7a with an empty
build folder (``/var/cache/kohat_acq/run5``), eight threads throughout.

Before the run reached sign-off
===============================

Two probes, not part of the run, were made while it went on.

Clock slew. An OpenROAD session extracted a routed database at
tt_025C_1v80 with the kit's nominal rules (as ``views_out.tcl`` does),
read the functional SDC, and listed the slew at every register and
macro clock pin (``CLK``, ``clk0``). On run 015's final database it gave
157.24 ps at u_packet_decoder.u_skid.entry1[1], the sign-off command's
figure to the hundredth. On the routed database of a probe of 7ef1c7a
(before its repair stage, which holds the clock buffers and gates from the resizer) it
gave at most 144.06 ps, at the clock pin of the peak engine's clock gate,
and at most 140.72 ps at a register. The clocks rows were therefore taken
out of ``signoff/pending`` for both revisions (d697a11), and the run's
checkout was moved forward to that commit; no stage reads that file.

The I/O revision on run 015's base. ``eco.tcl`` and the repair stage with
the revision's budgets were run on a copy of run 015's final base database
(``/var/cache/kohat_acq/ecoprobe``, six threads, scripts of d697a11):

=======  =====================  ==========  ========
Round    Pins over slew or cap  Setup, ss   Hold, ff
=======  =====================  ==========  ========
1        65                     -6.073 ns   +0.096
2        37                     -1.239 ns   +0.101
3        5                      -0.474 ns   +0.101
4        4                      +0.053 ns   +0.101
5        0                      +0.053 ns   +0.101
=======  =====================  ==========  ========

Every round's route ended with no router violation and no antenna net.
So the revision's script and repair stage reach no miss on a base of this
flow; fill, views and sign-off were not run on that probe.

The stop in the repair stage
============================

The base reached the repair stage as the probe of 7ef1c7a had: 16 wide
leaves parted, 8 left whose far part lies on a macro or its halo; global
route with no overflow; the detailed route clean after its antenna rounds.
The first repair round started from 376 pins over their limits, setup at
-0.152 ns and hold at +0.087 ns, added 48 cells and routed 539 nets again
with no router violation. Its antenna repair then stopped the stage on
DPL-0036: the detailed placer could not place two of 34 new diodes.

A diagnostic repeat of that round (``/var/cache/kohat_acq/diag``, the
same eight threads, with the failing call caught and its diodes listed)
showed both on net18, a tie net from a conb_1 in the north band, at
(930, 1318) um, to addr1[1] of g_memory[1], a pin of the unused second
port on the north tier's top edge at (944, 1746) um. Its met4 piece to the
pin had a side-area ratio of 2,172 against 400. repair_antennas puts a
diode beside the gate pin and legalizes within 500 sites and 100 rows; at
that pin the nearest row lies 430 um away, across the macro. A tie cell's
output has no diffusion, and the met4 piece joins the rest of the net at
the tie cell's end, so a diode there serves the pin.

Fix (2780dd1): ``repair_antennas_placed`` in ``route_eco.tcl``, used by
the base route and by every reroute of the repair stage and the revision,
catches DPL-0036, moves each new diode that stands outside every row to
its net's driver, legalizes it with every other cell held, and routes all
the call's diodes again globally. On the diagnostic round's stopped
database it moved the two diodes, legalized them, and the next detailed
route left no router violation and net18 without an antenna violation;
nine other nets were left for the round's next antenna repairs, as in
every round. The run's checkout was moved forward to 2780dd1 and ``make
signoff`` was started again in the same build folder: its stages up to
global routing were kept, their sources being unchanged, and the detailed
route and every later stage were made again.

The second stop
===============

The detailed route was made again with the same outcome (no router
violation; its antenna rounds left one net, net15868, which took two
diodes at its gate pins and routed clean). The repair stage's first round
again started from 376 pins, setup -0.152 ns and hold +0.087 ns, added 48
cells, and its antenna repair again failed on net18's two diodes; this
time they were moved to the tie cell, legalized within 3 um, and the
round's route ended with no router violation and no antenna net. The
second round started from 304 pins over their limits, setup -0.031 ns and
hold +0.103 ns, split 21 nets, and then stopped on DPL-0033:
check_placement found 21 cells overlapping their neighbours and two
outside the rows, all of them resized or new cells that the legalizer had
left in place.

The diagnostic database showed why: the failed repair_antennas call leaves
81,739 cells FIRM. It holds every cell FIRM while it legalizes its diodes
and gives them back their status only when that succeeds, and the
detailed placer moves no FIRM cell. Fix (9a6f310): the recovery gives
every older cell back the placement status it had before the call, and
the call's diodes are FIRM, as a successful call leaves them. The
checkout was moved forward to 9a6f310 and ``make signoff`` was started a
third time in the same build folder at 17:24; the detailed route and
every later stage are made again.

The fix was run first on the diagnostic copy (the repair stage from the
same routed database at six threads, scripts of 9a6f310): its first round
failed on net18's diodes in the same way, moved them to the tie cell,
gave 88,443 cells back their status, and routed with no router violation
and no antenna net; its second round started from 304 pins, setup -0.031
ns and hold +0.103 ns, added 30 cells and passed check_placement, and went
on to its route. By 18:36 the copy's second round had routed with no
router violation and no antenna net, and its third round started from 18
pins over their limits, setup +0.625 ns and hold +0.102 ns, added 2 cells
and routed clean. The copy ran at six threads, so its figures after the
first round need not equal the run's.

Where the run stands
====================

At 18:36, the time of this record, the third start was in the repair
stage: its first round again moved net18's two diodes to the tie cell and
routed with no router violation and no antenna net, and its second round
started from 304 pins over their limits, setup -0.031 ns and hold +0.103
ns, added 30 cells and passed check_placement. It had not reached the
final database, the views, the I/O revision or either sign-off run; none
of the README's figures is this run's, and its later stages are not
recorded here.
