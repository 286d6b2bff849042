==============================================================
Run 020: the release run of release 1.2
==============================================================

This run is ``make signoff`` in a clean clone (``/work/run10``) of commit
319b10e with an empty build folder (``/var/cache/kohat_acq/run10``), eight
threads throughout (``THREADS`` in ``flow/config.mk``), started at 19:02
and left alone: its checkout was not moved while it ran. The locked limits
were copied into the clone before the start, as in CI.

The release commit differs from 319b10e only in docs, ``runs/`` and
``signoff/pending``, and in two scripts that print figures for this
record and no flow stage reads: ``scripts/clock_tree_stats.py`` (the
clock tree's sinks, buffers and wire) and ``doc/release_table.py`` (the
before-and-after table below).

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




Before and after
================

The table follows once the revision has been made again.

The next table sets run 019 (release 1.1) beside this run, printed by
``doc/release_table.py`` from the two build folders. The clock tree's
sinks, buffers and wire come from ``scripts/clock_tree_stats.py`` and the
register-to-pin distances from ``scripts/check_floorplan.tcl``, each run
on the final database of each revision of both runs (for run 019 with
this commit's scripts, since its own floorplan check had no such item);
skew and insertion from the project's clock reports, power and slack from
the sign-off command's reports.



Not run
=======

Flat timing across a hierarchy (the block is one flat level; the levels
group says N/A). Density in DRC, and the SRAMs' insides in DRC and LVS,
which the command does not check. The views at a top level: the timing
models were compared with the block only in sta with each model in a
wrapper.
