==========================================
Run 003: clock tree on the first placement
==========================================

The scan, clock-tree and routing scripts were run on a copy of run 002's
placed database, to shake them out while the floorplan was reworked.

Scan stitching made eight chains of 753 and 752 flops (6,017 in all) by
placement, with both reset-synchronizer flops off the chains, and added
69 buffers for slew and capacitance. The clock tree was built with the
three clock gates at their branch roots and the SRAM clock pins hung on
their nearest ungated leaves, then the functional SDC was read again with
``clock_tree_built`` set and setup and hold were repaired (325 hold
buffers).

The clock report (``scripts/clock_report.tcl``, placement parasitics) gave
the figures in the next table.

=========================  ===============  ===============
Figure                     ss_100C_1v60     ff_n40C_1v95
=========================  ===============  ===============
Mean insertion delay       4.22 ns          1.64 ns
Register skew              0.685 ns         0.30 ns
SRAM clock pins            4.02 to 4.61 ns  not reported
Setup WNS after repair     -0.05 ns         --
Hold WNS after repair      --               +0.10 ns
=========================  ===============  ===============

The scan shift simulation passed on this netlist (every chain shifts a
random pattern out after exactly its length, 54 s). Global routing of
this database overflowed (55,416 after five rounds) and was not taken
further, as in run 002. The 0.69 ns register skew at the slow corner is
above the sign-off bound for registers at ports (300 ps, or 500 ps with
macros) and must be watched once the design routes.
