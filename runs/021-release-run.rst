==============================================================
Run 021: the release run of release 1.2
==============================================================

This run is ``make signoff`` in a clean clone (``/work/run11``) of commit
db92ca8 with an empty build folder (``/var/cache/kohat_acq/run11``), eight
threads throughout (``THREADS`` in ``flow/config.mk``), started at 03:25
and left alone until it ended at 09:15: its checkout was not moved while
it ran. The locked limits were copied into the clone before the start, as
in CI. It built both revisions, ran the sign-off command on each and then
the project's own checks, as one ``make`` command.

Run 020 (``runs/020-release-run.rst``) was the first release run of
release 1.2. Its base was built and signed off in one run, but its
revision was made again in the same checkout at ab771d8 after the first
attempt had been stopped. Since ab771d8 no file that a flow stage reads
has changed: db92ca8 adds two probe scripts and a docs table printer that
no stage reads, and docs. The release commit differs from db92ca8 in docs,
``runs/``, the runs named in the reasons of ``signoff/pending``, and one
check that no flow stage reads, the ngspice run of the
SRAMs' port-1 control logic (``scripts/sram_port1_sim.sh``, ``make
sram-port1-sim``, with its bad input in ``tests/checks/run.sh``). That
check was not part of this run. It passed in CI on ec24f50 and is
described in ``doc/verification.rst``, section 4.

Against run 020
===============

Each checkpoint of the base, from ``2_scan.odb`` to the final database,
and each of the revision, from ``eco/1_moved.odb`` to its final
database, was compared with run 020's by md5 sum, and the GDS files
record by record. The logs of every stage were compared too, with the
lines that give times, memory and paths left out, and were the same. The
next table gives the outcome.

=============================  ================================================
Checkpoint                     Against run 020
=============================  ================================================
2_scan to 8_cts                the same bytes
9_groute                       60 bytes shorter; the stage's log the same
10_route_first, 10_route       the same bytes
11_fix, final/kohat_acq.odb    the same bytes
final/kohat_acq.gds            the same records but the dates of the library
                               and its 497 structures (BGNLIB, BGNSTR), which
                               hold the time of writing
eco/1_moved, eco/2_fix         the same bytes as run 020's second attempt at
                               the revision (commit ab771d8)
eco/kohat_acq.odb, .v, .def    the same bytes
kohat_acq.touched              the same bytes
eco/kohat_acq.gds              the same records but the dates
=============================  ================================================

The layout picture (``runs/layout.png``) made from this run's GDS by
``flow/scripts/gds_picture.py`` is the same file as run 020's. So every
figure of the stages equals run 020's: the clock tree parted 11 leaves
wider than 200 um and left one (``clknet_1_0__leaf_clk``), the detailed
route ended with no router violation and no antenna net after antenna
rounds of 379, 96 and 24 diodes, and the repair stage ran these rounds,
each timed on a fresh extraction:

=======  =====================  ==========  ========  ===========
Round    Pins over slew or cap  Setup, ss   Hold, ff  Cells added
=======  =====================  ==========  ========  ===========
1        292                    +0.573 ns   +0.063    30
2        22                     +0.141 ns   +0.100    5
3        14                     +0.636 ns   +0.099    3
4        0                      +0.638 ns   +0.102    --
=======  =====================  ==========  ========  ===========

Times: global placement ended at 03:47, the clock tree at 03:52, global
route at 04:09, the repair stage at 07:22 and the base's views at about
07:34.

Sign-off of both revisions
==========================

``signoff run signoff/kohat_acq.toml -j 8 --record``, 07:34 to 08:14,
and ``signoff run signoff/kohat_acq_eco.toml -j 8 --record``, 08:09 to
08:47, read::

    SIGNOFF OPEN kohat_acq (not signed off): 28 passed; open: goals;
    not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN kohat_acq_eco (not signed off): 29 passed; open: goals;
    not applicable: rebuilt, levels, faults, record

In each revision the goals group is open on the die area alone (4,811,480
um2 against at most 3,700,000), which stands in ``signoff/pending``.
Every other group that measures the revision passes, and in the I/O
revision frozen and clocks among them. Each of the 79 figures of both
reports equals run 020's but the time of the rtl check's simulation, so
``--record`` left ``runs/signoff.csv`` as it was. The main figures are
given in the next table.

===============================  ============  ============
Figure                           Base          I/O revision
===============================  ============  ============
setup slack, ss_100C_1v60        +0.638 ns     +0.193 ns
hold slack, ff_n40C_1v95         +0.102 ns     +0.103 ns
timed endpoints                  29,285        29,285
cell area                        498,297 um2   498,365 um2
wire                             3.20 m        3.20 m
power on the workload            140.53 mW     140.53 mW
register skew, ss_100C_1v60      0.812 ns      0.807 ns
worst register clock slew        91.1 ps       91.1 ps
block cycles                     91,071        91,071
===============================  ============  ============

The rtl group compares 185 of its 19,745 points on 20,000 random cycles
only, as in run 020, and the two control mutants that survive are the
same.

The revision
============

``make signoff-eco`` started on the base's final database at 07:34,
beside the base's sign-off. ``eco.tcl`` moved the 34 packet-out pins to
their reserved slots and routed their 34 nets again, with no cell moved.
The detailed route read 498, 7, 5 and 0 violations. Five nets then broke
the antenna rule and took 9 diodes, and the route after them read 98, 7,
4 and 0, with no antenna net left (07:50). The repair stage then
ran two rounds with the revision's budgets (07:59): the first, at
-0.631 ns on ``pkt_out_ready`` to ``u_packet_encoder.word_index[9]``,
sized up cells and added one hold buffer, and the second read +0.036 ns
on its own extraction. The revision touched 16 cells (10 added, 9 of
them antenna diodes and one a hold buffer, and 6 resized), bound 800,
listed in ``kohat_acq.touched``, and no register (bound 40).

The project's own checks
========================

``make signoff-checks`` ran the nine checks in the run, from 08:47 to
09:15, and its count read::

    own checks: 9 passed, 0 failed

- ``make views`` and ``make eco-views``: every check of both views
  folders passed (LEF with 114 signal pins, netlists of 184,566 and
  184,568 cells alike, both SDCs read alone, and at each corner 188 port
  arcs and the clock tree of the max and the min model within 0.05 ps of
  the block's own timing). The arc tables of the integration notes
  (section 10.2), printed by ``doc/arc_table.py``, are the same for both
  revisions as run 020's, and so are both clock reports.
- clock reports of both revisions: register skew 0.812, 0.485 and
  0.308 ns (revision 0.807, 0.481 and 0.308 ns) and mean insertion
  3.586, 2.022 and 1.340 ns (revision 3.590, 2.024 and 1.341 ns) at
  ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.
- scan shift simulation of the final netlist: eight chains, each pattern
  out after exactly its length (798 and seven of 797 flops).
- four-state simulation: control outputs known from cycle 3 to 1207.
- the backend checks' own tests: every bad input of the groups scan,
  clock, four_state, antenna, npc, views and eco rejected, among them
  ``views_no_derates`` (the plain model as both models, 412.2 ps
  optimistic at ss_100C_1v60) and ``eco_over_bound``.
- floorplan checks of both final databases: every item passed but
  utilization, which the check reports as open (26.8%), with port
  registers at most 97.1 um (base) and 98.1 um (revision) from their pins
  and the revision's pins in ``eco.pins`` order.

``make signoff`` then ended with an error, as it does while either
verdict is short of SIGNOFF PASS: both read SIGNOFF OPEN.

Release runs
============

``signoff run --release`` with an ``--out`` of its own for each
revision, on the run's databases, from the run's checkout, each started
once that revision's sign-off in the run had ended. They write only into
their own folders, outside the checkout and the build folder:

- base, seven jobs (``/var/cache/kohat_acq/release121_base``), 08:23 to
  09:05: ``SIGNOFF FAIL kohat_acq (not signed off): 29 passed; failed:
  goals; not applicable: frozen, rebuilt, levels, faults``.
- revision, four jobs (``/var/cache/kohat_acq/release121_eco``), 08:49
  to 09:48: ``SIGNOFF FAIL kohat_acq_eco (not signed off): 30 passed;
  failed: goals; not applicable: rebuilt, levels, faults``.

In each, every group passed but goals, on the pending die area, and the
record group passed its 16 figures.

Before and after
================

The next table sets run 019 (release 1.1) beside this run, printed by
``doc/release_table.py`` from the two build folders. The clock tree's
sinks, buffers and wire come from ``scripts/clock_tree_stats.py`` and the
register-to-pin distances from ``scripts/check_floorplan.tcl``, each run
on the final database of each revision, skew and insertion from the
project's clock reports, power and slack from the sign-off command's
reports. The two probes were run on this run's final databases from
another checkout with the same scripts while the run went on, and wrote
only into ``flow/reports/``, which no stage reads. Every figure equals
run 020's.

===============================================  ===================================  ========================
Figure                                           Run 019 (1.1)                        Run 021 (1.2)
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

Not run
=======

Flat timing across a hierarchy (the block is one flat level, and the
levels group says N/A). Density in DRC, and the SRAMs' insides in DRC and
LVS, which the command does not check. The views at a top level: the
timing models were compared with the block only in sta, with each model
in a wrapper. The port-1 simulation of the SRAMs was not part of this
run's ``make signoff``.
