==============================================================
Run 021: the release run of release 1.2
==============================================================

This run is ``make signoff`` in a clean clone (``/work/run11``) of commit
db92ca8 with an empty build folder (``/var/cache/kohat_acq/run11``), eight
threads throughout (``THREADS`` in ``flow/config.mk``), started at 03:25
and left alone: its checkout was not moved while it ran. The locked limits were copied into the clone before the start, as
in CI. It built both revisions, ran the sign-off command on each and then
the project's own checks, as one ``make`` command.

Run 020 (``runs/020-release-run.rst``) was the first release run of
release 1.2. Its base was built and signed off in one run, but its
revision was made again in the same checkout at ab771d8 after the first
attempt had been stopped. Since ab771d8 no file that a flow stage reads
has changed: db92ca8 adds two probe scripts and a docs table printer that
no stage reads, and docs. The release commit differs from db92ca8 in docs,
``runs/``, and one check that no flow stage reads, the ngspice run of the
SRAMs' port-1 control logic (``scripts/sram_port1_sim.sh``, ``make
sram-port1-sim``, with its bad input in ``tests/checks/run.sh``). That
check was not part of this run. It passed in CI on ec24f50 and is
described in ``doc/verification.rst``, section 4.

Every database equals run 020's
===============================

Each checkpoint of the base, from ``2_scan.odb`` to the final database,
and each of the revision, from ``eco/1_moved.odb`` to its final database,
was compared with run 020's by md5 sum. Next to the sums, the logs of each
stage were compared with the lines that give times and memory left out.

=============================  ================================================
Checkpoint                     Against run 020
=============================  ================================================
2_scan to 8_cts                the same bytes
9_groute                       60 bytes shorter; the stage's log the same
10_route_first, 10_route       the same bytes
11_fix, final/kohat_acq.odb    the same bytes
final/kohat_acq.gds            not the same bytes (the GDS header holds the
                               time of writing); the picture of it the same
eco/1_moved, eco/2_fix       the same bytes as run 020's second attempt at
                               the revision (commit ab771d8)
eco/kohat_acq.odb, .v, .def    the same bytes
kohat_acq.touched              the same bytes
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
register skew, ss_100C_1v60     0.812 ns      0.807 ns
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
The detailed route read 498, 7, 5 and 0 violations, and the antenna round
98, 7, 4 and 0, with no antenna net left (07:50). The repair stage then
ran two rounds with the revision's budgets (07:59): the first, at
-0.631 ns on ``pkt_out_ready`` to ``u_packet_encoder.word_index[9]``,
sized up cells and added one hold buffer, and the second read +0.036 ns
on its own extraction. The revision touched 16 cells (10 added, 9 of
them antenna diodes and one a hold buffer, and 6 resized), bound 800,
listed in ``kohat_acq.touched``, and no register (bound 40).

The project's own checks
========================

``make signoff-checks`` was still running when this record was written,
and its outcome is not given here yet.

Release runs
============

``signoff run --release`` was started for each revision with an
``--out`` of its own, and its verdicts are not given here yet.

Before and after
================

The next table sets run 019 (release 1.1) beside this run, printed by
``doc/release_table.py`` from the two build folders. The clock tree's
sinks, buffers and wire come from ``scripts/clock_tree_stats.py`` and the
register-to-pin distances from ``scripts/check_floorplan.tcl``, each run
on the final database of each revision, skew and insertion from the
project's clock reports, power and slack from the sign-off command's
reports. Every figure equals run 020's.

The table is printed once the run's clock reports of both revisions
exist.

Not run
=======

Flat timing across a hierarchy (the block is one flat level, and the
levels group says N/A). Density in DRC, and the SRAMs' insides in DRC and
LVS, which the command does not check. The views at a top level: the
timing models were compared with the block only in sta, with each model
in a wrapper. The port-1 simulation of the SRAMs was not part of this
run's ``make signoff``.
