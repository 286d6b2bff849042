=====================================================================
Run 015: edge strips closed, and the closing run of both revisions
=====================================================================

Run 014 reached its first repair round with 678 pins over their slew or
capacitance limit and setup at -2.156 ns on the extraction of the routed
database, and the round's detailed route of 1,079 nets did not converge.
This run first finds why the routed database had so many misses, fixes
that cause at global routing, and then runs ``make signoff`` in a clean
clone with an empty build folder, eight threads throughout.

The cause: repeaters over the macros
====================================

The misses were read on run 014's routed database with the extraction of
its repair stage (``/var/cache/kohat_acq/fix3``, a diagnostic session, not
committed). 73 nets carry all 678 pins; 50 of them hold antenna diodes. The
worst are nets between two repair buffers (``wire*``, repair_design's names
for wire repair) that stand at the die's edges: ``wire17361`` at
(2259, 397) drives ``wire17359`` at (763, 54) over 1,844 um, on a net whose
driver and loads all lie in the south band near y = 630 um.

A session that repeated the global-route stage's first repair_design on
run 014's clock-tree database and compared each new cell's place before and
after legalization showed how they got there. Of 457 new buffers, 67 were
moved more than 50 um, up to 441 um: repair_design puts a wire repeater on
the net's global route, and those routes ran along the strips between the
die edge and the macros that stand against it (under the south tier at
y = 21 to 24 um, over the north tier at y = 1,748 to 1,751 um, and west of
replica and plane0). No row stands in a strip, so each repeater was
legalized to the nearest free site, at the end of the macro or inside the
band, and the wire between two such repeaters stayed unbuffered. The
global route used the strips as extra horizontal tracks around the
crowded bands: its demand was 488,669 units.

Global-route experiments
========================

Each was the global-route stage (``make do-groute``) on run 014's
clock-tree database in a build folder of its own, judged by overflow, by
cells that legalization moved more than 50 um (now logged by the stage),
and by the estimate after the stage.

============================================  ========  =======  =========  ========================================
Strips                                        Overflow  Demand   Moved >50  Outcome
============================================  ========  =======  =========  ========================================
open (run 014)                                0         488,669  67         setup -3.09 ns, 822 slew pins at the end
                                                                            of the stage
closed entirely                               948       --       --         the unused ports' pins that face the
                                                                            strips (2 to 6 a macro: clk1, csb1,
                                                                            addr1) unreachable
a fifth of capacity, region adjustment        --        --       --         stopped: the router's resource table
                                                                            gave met2 to met4 twenty times their
                                                                            capacity
lane of 6.9 um, met1 at 0.45                  92        --       --         overflow of 1 or 2 along work0's east
                                                                            edge
lane of 6.9 um, met1 at 0.45, 100 iterations  8         --       --         stopped after 83 iterations
lane of 13.8 um, met1 at 0.45                 0         485,332  66         no gain
lane of 6.9 um, met1 at 0.40                  0         461,455  18         setup -0.30 ns, 648 slew pins (most on
                                                                            diodes), worst 2.24 ns
============================================  ========  =======  =========  ========================================

A lane is the part of each strip left open along its macro.

The last became the flow (0649991): ``obstruct_edge_strips`` in
``groute.tcl`` closes each strip over its macro's span on met1 to met4 but
for a lane of one routing cell along the macro, and met1 keeps 60% of its
tracks at global routing (``ROUTE_ADJUSTMENT``, was 55%). Its first
repair_design found 1,030 slew pins (run 014: 1,158) and inserted 332
buffers (457); the stage's total negative setup slack at ss fell from
-144.20 to -4.32 ns. The same settings routed in detail with no violation
at six threads; the antenna rounds then left one net (a met3 wire to an
o21ai_2 at a side-area ratio of 455 against 400), which repair_antennas no
longer takes once a net holds a diode (GRT-0243). ``route.tcl`` now puts a
diode beside each gate pin that the antenna report names and routes those
nets again (``diode_at_pins``, 3069418); on that database it left no
antenna net and no router violation.

The repair stage on that database
=================================

The repair stage (``make do-route_fix``, six threads) was run on that routed
database before the closing run reached it, with four rounds:

=======  =====================  ==========  ========  ==============  ===========
Round    Pins over slew or cap  Setup, ss   Hold, ff  Cells added     Nets routed
=======  =====================  ==========  ========  ==============  ===========
1        463                    +0.424 ns   +0.063    44              537
2        209                    -1.296 ns   +0.100    24 (14 splits)  91
3        28                     +0.412 ns   +0.098    5               35
4        7 (worst 1.08 ns)      +0.412 ns   +0.101    0               12
after    2                      +0.418 ns   +0.101    --              --
=======  =====================  ==========  ========  ==============  ===========

Each round's detailed route converged, in 11 iterations for the first
(run 014's first round: 1,079 nets, no convergence in 100 minutes). The
second round's setup miss was a clkbuf_2 repeater of the first round on
0.465 pF of routed wire (3.8 ns of slew), which the second round sized on
its extraction. Since four rounds left two pins, the stage now runs up to
six (a850ade).

The closing run
===============

``make signoff`` in a clean clone (``/work/run3``) with an empty build
folder, eight threads.

========  ========  ===========================================================
Start     Commit    Outcome
========  ========  ===========================================================
first     0649991   Moved to 7abc8f1 before global routing, which added a
                    repair_design after the antenna diodes; it stopped there
                    on EST-0104 (inconsistent parasitics state).
second    42902d5   The same with the parasitics estimated again first: the
                    same stop. The repair was taken out (696e5b0).
third     696e5b0   This record.
========  ========  ===========================================================

The third start's checkout was moved forward while it ran: to 3069418
(``diode_at_pins`` in ``route.tcl``) and a850ade (six repair rounds, and
the README) before the stages that read them, and to 2373042 and 0e9a996
(``signoff/pending``) before the sign-off runs. make reads ``fix.mk`` once,
at its start, so the repair stage ran with four rounds at most, not six;
it ended with no miss after its fourth round, where a fifth would have
stopped at once, so its database is the one that six rounds give.

Stages to the final database
============================

Synthesis gave 47,899 cells; the floorplan is run 011's, at 19.1%
utilization of the area that macros and halos leave. The tree step gave
three registers on branch nets a leaf buffer each. Global routing closed
ten edge strips and met no overflow (demand 461,455); the detailed route
met no violation, its antenna rounds found 255, 29 and 9 violations, and
the one net left (net16742) took three diodes at its gate pins and routed
clean. The repair stage:

=======  =====================  ==========  ========  ==============  ===========
Round    Pins over slew or cap  Setup, ss   Hold, ff  Cells added     Nets routed
=======  =====================  ==========  ========  ==============  ===========
1        463                    +0.424 ns   +0.063    44              537
2        275                    -0.156 ns   +0.100    23 (16 splits)  123
3        14                     +0.344 ns   +0.098    6               31
4        28                     +0.412 ns   +0.101    2               19
after    0                      +0.420 ns   +0.101    --              --
=======  =====================  ==========  ========  ==============  ===========

The stage's log was lost when a later ``make`` began the stage again (it
was stopped within a minute, before any database was written); the figures
above were read from the log while the run went on, and the extractions of
every round remain in the build folder.

Sign-off of the base
====================

The first ``signoff run`` of the base revision read the pending list of
a850ade, which still held the electrical rows and no clocks row. It said
SIGNOFF FAIL: 27 groups passed (electrical, slack, rtl, drc, lvs, antenna,
routing, ir among them), clocks failed and goals stayed open. Electrical
passed with its pending row present, which the command counts as a
failure; that run was stopped before its end, the rows were removed
(2373042), and it was started again.

The clocks group failed on slew at tt_025C_1v80: 157.24 ps against at most
150 ps at u_packet_decoder.u_skid.entry1[1] and one other pin, in both
modes; ss and ff pass. The leaf buffer clkbuf_leaf_163_clk_regs
(clkbuf_16) drives three registers spread over 535 um of the north band on
0.12 pF of wire: the tree builder bounds a leaf's load but not its span,
and no stage splits a leaf after the tree. The fix belongs in the tree
step (a second leaf buffer at the far sinks of a leaf that spans more than
about 200 um, as for a register left on a branch net); it would rebuild
both revisions, which this session could not fit, so the row
``kohat_acq:clocks`` stands in ``signoff/pending`` (0e9a996).

The second ``signoff run`` of the base, on the same database with the
pending rows of 0e9a996, said SIGNOFF OPEN: 27 groups passed, clocks and
goals open, frozen, rebuilt, levels, faults and record not applicable.
Its figures: setup +0.420 ns, hold +0.101 ns, 29,290 timed endpoints,
497,810 um2 of cells, 3.29 m of wire, 157.44 mW, 91,071 cycles a block,
IR drop 1.03 mV on VPWR and 1.10 mV on VGND (0.06%). The project's clock
report on that run's extraction (``make clock-report``):

==============  ==========  =========  =========  ========  ===========
Corner          Mean        Earliest   Latest     Skew      Macros mean
==============  ==========  =========  =========  ========  ===========
ss_100C_1v60    3.649 ns    3.305 ns   4.140 ns   0.835 ns  3.832 ns
tt_025C_1v80    2.058 ns    1.848 ns   2.333 ns   0.484 ns  2.177 ns
ff_n40C_1v95    1.358 ns    1.224 ns   1.531 ns   0.307 ns  1.435 ns
==============  ==========  =========  =========  ========  ===========

(registers; the macros' twenty clock pins in the last column). The
report places the pin buffer 35 um inside the pin and the tree's two roots
13 and 183 um from the die centre. The stage count of the tree was not
read in this run. Insertion is set by the distance from the centre to the
corners of a 2.7 mm die through one tree; the unused second-port clock
pins of the single-port macros hang on leaves up to 560 um away (run 011,
listed in the README).

The I/O revision
================

The revision's script stopped in its first reroute on ODB-0373: a moved
port register's clock leaf (clknet_leaf_162_clk_regs) was routed again, an
antenna diode for it was due, and the revision holds every clock net from
the resizer. The hold is now lifted for the antenna repair alone
(``repair_antennas_held`` in ``route_eco.tcl``, e656b8f). That change
altered the base repair stage's sources as well, and a ``make
signoff-eco`` began the base repair stage again; it was stopped within a
minute, before it wrote anything, and the outputs of the build folder were
touched so that make took them as current. The base's repair stage holds
no net from the resizer, so the change does nothing there and the base
database is the one that e656b8f gives. ``make signoff-eco`` then made the
revision on the base's final database.

The revision's script then moved 34 pins and 82 port cells (33 of them
registers), routed 142 nets again with no violation and no antenna net,
and its repair stage started from 65 pins over their limits, setup at
-6.073 ns and hold at +0.096 ns on the extraction (run 011's revision met
setup at +0.065 ns). The worst path runs from pkt_out_ready through an
o21ai_0 that drives seven loads on 0.167 pF at 8.8 ns of slew into the
moved pkt_out_data registers. The first round added 15 cells and routed
121 nets again with no router violation, but its antenna rounds left one
net, and the stage stopped (``eco_2_fix_1``). The fallback that clears
such a net in the base's detailed route (``diode_at_pins``) lived in
``route.tcl`` only; it is now shared by both through ``route_eco.tcl``
and runs in every reroute of the repair stage and the revision. Run on
the revision's stopped database (``eco_2_fix_1_failed.odb``), it gave the
net two diodes and left no antenna net and no router violation; its first
try there stopped because the base's diodes already held the names it
chose, which it now skips. The revision was not rebuilt again in this
session, so it has no database,
views or sign-off from run 015, and its figures stay run 011's.

``signoff run --release`` on the base (``--out`` of its own, on the same
database) said SIGNOFF FAIL: 28 groups passed, clocks and goals failed,
since the release bars count a pending row as a failure.

The project's own checks on the base
====================================

Run by hand on the base's final database and netlist in the run's build
folder: ``make scan-shift-sim`` (eight chains, each pattern out after
exactly its length), ``make final-floorplan`` (every check passes; the
SRAM pin registers stand at a mean of 19 um and at most 38 um from their
828 pins, against 100 um; chains of 798 and seven of 797, 6,377 scan
flops), ``make four-state-sim`` (control outputs known from cycle 3) and
``make clock-report`` (above).

Not run yet
===========

The revision's repair stage after its first round, its views, sign-off
run, own checks and ``signoff run --release``; the backend checks' tests
(``make test-backend-checks``). Release 1.0 was not made: run 015 is not
one whole ``make signoff`` of a single commit, and the revision is not
built on its base.
