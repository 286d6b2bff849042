==============================================================
Run 018: the I/O revision with its port registers kept in place
==============================================================

Run 017's I/O revision failed the clocks group: it moved the 33
packet-out port registers to their new pins, up to 673 um west, each kept its
clock leaf under the frozen tree, and the leaves' wires followed, so 21
register clock pins saw up to 266.61 ps of slew at tt_025C_1v80 against
150 ps (``runs/017-release-run.rst``). This run remakes the revision on
run 017's final base database with the registers kept where they are.

Change
======

``flow/scripts/eco.tcl`` moves only the port buffers of each moved pin
to its new x; the port registers stay on their leaves and in their
places, and the wire from a register to its moved buffer is left to the
repair stage, within the 6.8 ns packet-out budget. Nothing else changed.

How it was run
==============

A clean clone (``/work/run7``) of 2a0ff3d, the commit of run 017, with
the change to ``eco.tcl`` in its working tree (the change that the next
commit after release 1.0 holds), and a copy of run 017's build folder
(``/var/cache/kohat_acq/run7``, every file with its date); ``make
eco-views`` then made the revision's stages again and nothing else,
since only the revision's sources differed. Eight threads. The sign-off
run was ``signoff run signoff/kohat_acq_eco.toml -j 8`` with an ``--out``
of its own, without ``--record``; its checkout's ``signoff/pending`` was
that of 2a0ff3d, which has no clocks row. This is not a whole ``make
signoff``, and its figures are not release 1.0's.

Stages
======

``eco.tcl``: 34 pins moved, 49 port cells moved with them, no register
(bound 40); 83 nets routed again with no router violation and no
antenna net (8 diodes). The repair stage, with the revision's budgets:

=======  =====================  ==========  ========  ==============  ===========
Round    Pins over slew or cap  Setup, ss   Hold, ff  Cells added     Nets routed
=======  =====================  ==========  ========  ==============  ===========
1        0                      -0.919 ns   +0.102    1, 24 resized   37
2        15                     +0.066 ns   +0.100    1 (hold)        4
3        0                      +0.066 ns   +0.105    --              --
=======  =====================  ==========  ========  ==============  ===========

The first round's setup miss ran from ``pkt_out_ready``, whose pin moved
to the west end of the north edge with the packet-out bus, to the packet
encoder's word index and the packet-out registers' enables, which stayed
in the north band; resizing 24 cells took it from -0.919 ns to +0.047 ns
on the estimate and +0.066 ns on the next extraction. The revision
touched 89 cells (22 added, 18 resized, 49 moved), bound 800. Its views
passed every check: 183,534 cells alike in the netlists, both SDCs read
alone, 178 model arcs at each corner within 41, 25 and 18 ps of the
block without derates. The floorplan check of the revision's database
passed every item but utilization, which it reports as open (pin order
as ``eco.pins`` orders it; SRAM pin registers at most 40 um from their
pins; chains of 798 and seven of 797 flops).

Sign-off
========

    SIGNOFF FAIL kohat_acq_eco (not signed off): 29 passed; failed:
    record; open: goals; not applicable: rebuilt, levels, faults

The clocks group passed, in both modes at the three corners: the moved
pins' leaves are the base's. The frozen group passed (no clock buffer
or gate changed, macros in place). Every other group that measures the
design passed as well. The goals group is open on the die area, as in
the base. The record group failed because the run was made without
``--record`` in a checkout of 2a0ff3d, whose ``runs/signoff.csv`` still
held run 011's figures of the revision: excepted endpoints 2,810 against
2,800 recorded and wire 3.298 m against 3.380 m. ``make signoff`` runs
with ``--record``, which writes the figures instead of comparing them.
The command's figures: setup +0.285 ns, hold +0.105 ns, about 501,410 um2 of
cells, 3.30 m of wire, 157.67 mW, 29,290 timed endpoints.

What follows
============

The change is committed after release 1.0, and the pending row
``kohat_acq_eco:clocks`` that release 1.0 carries is taken out with it,
since the group passes on the revision that the change makes. The
revision's figures in the README's second table stay run 017's, the
release's; the next whole ``make signoff`` of a commit that holds the
change is what can sign them. The project's clock report of this
revision, its scan shift and four-state simulations were not run; its
netlist is the base's but for the touched cells, which the command's
equivalence and gate-level groups passed.
