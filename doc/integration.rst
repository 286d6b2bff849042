===============================
Kohat-ACQ integration notes
===============================

1. Block
========

``kohat_acq`` is a hard block in sky130hd that finds the arrival time and
Doppler scale of a preamble in a 200 kS/s sample stream. It holds ten
OpenRAM SRAM macros and about 50,000 synthesized standard cells on a
core of 2,672.60 by 1,729.92 um, placed 20 um inside the die, so the die
is 2,713.08 by 1,773.44 um (runs 011 to 024). This is the outline on which the
block routes on met1 to met4; it is larger than the 45% utilization of the
specification gives (section 8.5 of the Kohat-ACQ acquisition engine
specification). The exact outline and pin positions are those of the LEF
view. The block runs from one clock port and faces one neighbor, the
front-end and packet fabric, on its north edge. Its function is given in
the Kohat-ACQ acquisition engine specification, and its ports, packets
and registers in the Kohat-ACQ interface and register map.

Two revisions are delivered. The base revision has the pin order of the
current top-level floorplan. The revision for the late change moves the
packet-out link to the west end of the north edge and meets the tighter
port budgets of that floorplan. The top level uses the revision that
matches its floorplan. Neither revision is signed off. The figures in
these notes come from run 024 (``runs/024-pocket-run.rst``), the layout
that ``make signoff`` builds from these sources, unless a section names
another run. In run 024 each revision passes every sign-off group but the
die area. The revision moves the packet-out pins 86.48 um (94 slots) west
and resizes 32 logic gates (section 10); the port registers and their
buffers keep their places. The packet-out registers stand a mean 70 um
from their pins in the base revision and 82 um in the revised one, and
every port register stands within 100 um of its pin in both revisions
(worst 96.7 um and 97.9 um).


2. Ports and edges
==================

The ports, their edges and their slots in the north-edge pin field are
given in the next table. Slots are counted from 0 at the west end of the
field.

=================  =====  =========  ====  ===========  =============
Port               Width  Direction  Edge  Base slots   Revised slots
=================  =====  =========  ====  ===========  =============
sample_data[i]     24     in         N     34 + i       34 + i
sample_valid       1      in         N     58           58
sample_ready       1      out        N     59           59
pkt_in_data[i]     32     in         N     60 + i       60 + i
pkt_in_valid       1      in         N     92           92
pkt_in_ready       1      out        N     93           93
pkt_out_data[i]    32     out        N     94 + i       i
pkt_out_valid      1      out        N     126          32
pkt_out_ready      1      in         N     127          33
clk                1      in         S
rst_n              1      in         S
test_mode          1      in         S
scan_en            1      in         S
scan_in            8      in         S
scan_out           8      out        S
=================  =====  =========  ====  ===========  =============

Slots 0 to 33 are empty in the base revision and slots 94 to 127 in the
revised one. Every pin of both revisions is a met2 rectangle 0.28 um wide
that reaches 2.0 um into the block from its edge. The slots lie 0.92 um
apart, and slot 0 begins at x = 26.31 um. The south-edge pins lie in the
same pitch from x = 1,507.51 um in the order ``scan_in[0]`` to
``scan_in[7]``, ``test_mode``, ``scan_en``, ``clk``, ``rst_n``,
``scan_out[0]`` to ``scan_out[7]``.

The pin orders are kept in ``flow/pins/base.pins`` and
``flow/pins/eco.pins``, west to east, and the floorplan script places the
pins from them. Each views folder holds a copy of its revision's file. The
neighbor's pins must face the block in the same order, because the
abutting edges leave no channel in which to reorder the buses.


3. Port timing
==============

All links are synchronous to ``clk``. Each budget in the next table is
the delay outside the block in the functional mode, counted from the mean
clock arrival at the block's registers, with a minimum delay of 0 ns.

====================================  ==========  ==========
Ports                                 Base        Revision
====================================  ==========  ==========
sample_data, sample_valid (in)        4.4 ns      5.6 ns
sample_ready (out)                    5.0 ns      6.25 ns
pkt_in_data, pkt_in_valid (in)        5.0 ns      6.25 ns
pkt_in_ready (out)                    5.0 ns      6.25 ns
pkt_out_data, pkt_out_valid (out)     5.0 ns      6.8 ns
pkt_out_ready (in)                    5.0 ns      6.8 ns
scan_in (in), scan_out (out)          5.0 ns      5.0 ns
====================================  ==========  ==========

The Kohat-ACQ block implementation specification gives no budget for
``sample_ready``. It is a ready output toward the same neighbor as
``pkt_in_ready`` and takes that port's budget, which the neighbor should
confirm. In the functional mode ``scan_en`` is 0, so the scan inputs
select nothing and each scan output follows the last register of its
chain; both are timed like the packet links. In the scan shift mode every
data port, scan ports included, has 10 ns on either side, a fifth of the
shift period. Unless the integrator gives other figures, every input is
taken as driven by a ``sky130_fd_sc_hd__buf_4`` and every output as loaded
by 10 fF.

Every output comes from a register through buffers only. Every input but
``pkt_out_ready`` is captured in the cycle in which it arrives by a
register of the port's skid buffer. The data bits pass only buffers, hold
delay cells and their register's load-enable mux, and the valid inputs a
few gates of the write pointer's logic. ``pkt_out_ready`` acts in the
cycle in which it is sampled: it drives the load enables of the 33
packet-out registers and the encoder's word count, packet state and
read-buffer credit count, because a ready that the block registered
first would lose or repeat a word. The neighbor must therefore deliver
it within its budget in the same cycle as it accepts the word.

The SDC views give these constraints for each mode as plain SDC. The
budgets are numbers, and the mean clock arrival is given as a
``-reference_pin`` on the register nearest it, whose latency the reader
computes at each corner. The SDC names the block's own ports and
pins, so a top level reads it in the block's scope.


4. Clock
========

The block has one clock port, ``clk``, on the south edge. It carries the
80 MHz core clock (12.5 ns) in functional mode and the 20 MHz shift clock
(50 ns) in scan shift. A clkbuf_16 34 um inside the pin drives the two
roots of one clock tree near the middle of the die, which serves every
register and macro clock pin. The block gates the clocks of three of its
units internally and has no generated clock and no clock output.

The clock's insertion delay at the three sign-off corners is given in the
next table, as the project's clock report measured it on run 024's final
base database with the sign-off command's extraction. Each sink's latency
is taken midway between its early and late arrival, as the port budgets
count it. The registers' figures are in the first five columns, and the
twelve macro clock pins on the tree (``clk0`` of every macro and ``clk1``
of the two working banks) in the last. The eight unused ``clk1`` pins are
tied high and carry no clock.

==============  ==========  =========  =========  ========  ===========
Corner          Mean        Earliest   Latest     Skew      Macros mean
==============  ==========  =========  =========  ========  ===========
ss_100C_1v60    3.815 ns    3.323 ns   4.330 ns   1.008 ns  3.858 ns
tt_025C_1v80    2.150 ns    1.856 ns   2.456 ns   0.600 ns  2.183 ns
ff_n40C_1v95    1.418 ns    1.233 ns   1.609 ns   0.376 ns  1.443 ns
==============  ==========  =========  =========  ========  ===========

The revision keeps the base's tree: no clock buffer or gate changes,
and no register or port buffer moves. In run 024 the revision's clocks
group passes at the three corners, and its clock report gives the base's
insertion within 1 ps. The revision's own clock report is
``reports/clock_eco.rpt`` of the run.

The top level balances its registers that talk to the block against the
mean, from which the port budgets count. The max model carries the tree
as ``max_clock_tree_path`` on ``clk``, the latest late arrival at a
register clock pin with the derates, and the min model as
``min_clock_tree_path``, the earliest early one (run 024, both revisions:
max 4.449, 2.526 and 1.655 ns, min 3.068, 1.715 and 1.140 ns at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95). Note that
OpenSTA takes that tree out of the model's arcs when the top's clock is
ideal, and keeps it when the clock is propagated.


5. Reset
========

``rst_n`` is active low and may change at any time relative to ``clk``.
The block synchronizes it in both assertion and release, so ``clk`` must
run while ``rst_n`` is low, and ``rst_n`` must stay low for at least four
cycles. The block is in reset from the second rising edge of ``clk``
after ``rst_n`` falls until the second rising edge after it rises. While
the block is in reset, ``sample_ready``, ``pkt_in_ready`` and
``pkt_out_valid`` are low. Memory contents survive a reset, and the
register values after it are those of the Kohat-ACQ interface and
register map, section 5. The wire from the pin to the synchronizer is
bounded to 6 ns, so the top level needs no timing relation between
``rst_n`` and ``clk``.

In ``test_mode`` the raw ``rst_n`` drives the reset tree, within 20 ns of
the pin, so ``rst_n`` must be held high during scan shift.


6. Links after a reset
======================

A reset of the block alone can cut a packet on either link. After its
reset the block sends a resync run (520 words of ``0x5A5A5A5A``) and
then a reset notice, before any other packet. The neighbor's receiver
should discard words until it has seen such a run followed by a valid
header, so that it never takes the reset notice as payload of a cut
packet.

On the packet-in link the block is unaligned after every reset. The host
must send a resync run after each reset of the block and before its first
packet. Until the run arrives the block discards every word, and it
reports the number of discarded words in an error packet once it is
aligned again.

After a reset of the host alone, the block is still aligned and takes the
host's resync run as the rest of the cut packet. A cut MEM_WRITE then
fills its remaining rows with ``0x5A5A5A5A``, and a cut REG_WRITE writes
that value to its register. The run is longer than the rest of any
packet, so the block is aligned again before the run ends, and the host
should repeat the cut packet.

The framing has one known limitation. A payload word that passes the
header check is read as a header only if it follows a full resync run,
and no payload can contain one, because the longest packet (514 words)
is shorter than a run.


7. Scan
=======

Every flip-flop but the two of the reset synchronizer lies on one of eight
scan chains, which run from ``scan_in[i]`` to ``scan_out[i]``. In run 024
the chains hold 6,769 flops, one of 847 and seven of 846. The order of
the flops on each chain is written by scan stitching to
``scan_chains.txt`` in the build folder; the revision keeps the base's
chains. The modes are set as follows.

=====================  =========  =======  ======================
Operation              test_mode  scan_en  clk
=====================  =========  =======  ======================
functional             0          0        80 MHz
scan shift             1          1        20 MHz
scan capture           1          0        up to 20 MHz
=====================  =========  =======  ======================

The clock gates of the block are open while ``scan_en`` is 1. The SRAM
macros are not on the chains, but the registers at their pins and the
registers that capture their read data are. Capture is not a timed mode of
its own. Its paths are the functional ones, which meet 80 MHz, with
``rst_n`` driving the reset tree directly as in shift.


8. Power
========

The block's supply pins are its met5 straps, which run east to west
across the whole core and are shared with the top level's met5 straps.
The next table gives their positions in the block's coordinates, as the
LEF view carries them.

=======  =======  ============================  ==========  ===============
Net      Straps   Centre lines (y)              Width       Extent (x)
=======  =======  ============================  ==========  ===============
VGND     64       35.36 + 27.2 k um, k = 0..63  1.6 um      20.24 to
                                                            2,692.84 um
VPWR     63       48.96 + 27.2 k um, k = 0..62  1.6 um      20.24 to
                                                            2,692.84 um
=======  =======  ============================  ==========  ===============

The top level's straps must continue the block's at the same positions.
Inside the block the grid uses met1 rails and met4 straps, and signals use
met1 to met4.

The specification limits the static IR drop to 3% per rail, and the
top's drop up to the block's straps adds to the block's own drop. The 3%
is shared as follows. The block takes 0.5% (9 mV at 1.8 V), measured from
its met5 straps. In run 024 it dropped 0.92 mV (0.05%) with the straps
held at the supply along their whole length, each SRAM at its share of
the workload's power (9.5 to 11.1 mW, 102.6 mW in all) and the standard
cells at the workload's activity. The top takes the other 2.5%
(45 mV) to every point of the block's straps. A strap fed only at its two
ends drops about 7.6 mV (0.42%) at its middle on its own, which then
counts to the top's share. That figure is an estimate for 1,670 squares
of met5 at 0.0285 ohm carrying an even share of the workload's 145.4 mW
(run 024) on 63 straps.


9. Keep-outs and halos
======================

The top level places no cell and routes no wire over the block. The LEF
view obstructs nwell, pwell, li1 and met1 to met5 over the whole outline,
from x = 0 to x = 2,713.08 um and from y = 0 to y = 1,773.44 um, so no
strip along any edge is free. The met5 straps lie inside the met5
obstruction and end 20.24 um inside the west and east edges, so a
top-level strap that joins one end-on enters the obstruction for 20.24 um
at either end. The pins lie inside the met2 obstruction as well and are
reached through the block's edge.

The block needs no halo of its own around its outline. Its cells lie in
the core, at least 20.24 um inside every edge, and its ten SRAMs keep
10 um halos without rows inside the core. The north edge abuts the
neighbor without a channel, and the south edge needs room for the 20
routes of its clock, reset and scan pins.


10. Hand-off views
==================

``make views`` builds the base revision's views in ``views_out`` of the
build folder, and ``make eco-views`` the revision's in ``eco/views_out``,
with the file names of the next table. Each timing model and SPEF is
written in an OpenROAD session of its own, from the final database.

==================================  ============================================================
File                                Content
==================================  ============================================================
kohat_acq.gds                       full layout, SRAM macros included
kohat_acq.lef                       abstract with outline, pins, obstructions and met5 supply
                                    straps
kohat_acq.v                         netlist of the routed block without fill and tap cells
kohat_acq_pg.v                      netlist with supply pins and every cell, for the top's LVS
kohat_acq_func.sdc                  constraints of the functional mode
kohat_acq_shift.sdc                 constraints of the scan shift mode
kohat_acq_CORNER_max.lib            timing model for setup at ss_100C_1v60, tt_025C_1v80,
                                    ff_n40C_1v95, with the late derates (section 10.2)
kohat_acq_CORNER_min.lib            timing model for hold at the same corners, with the early
                                    derates (section 10.2)
kohat_acq_CORNER.spef               parasitics at the same corners (max, nominal, min rules)
base.pins, eco.pins                 the revision's pin order
kohat_acq.touched                   revision only: the cells that the late change added,
                                    resized or moved (run 024: 32 cells, all resized,
                                    14 of them moved by at most 19.2 um in x plus y),
                                    a line each with the name, the change, the master and
                                    place in the base and the master and place in the
                                    revision, in um
checks/report.txt                   the checks of section 10.1
checks/kohat_acq_CORNER_plain.lib   the model as write_timing_model gives it, without the
                                    derates, from which the pair is made; not for use
checks/arcs_CORNER_SIDE.txt         the comparison of each model with the block (section 10.2)
==================================  ============================================================

The timing models are written from the functional SDC without its input
driving cells, because write_timing_model would count the driver of the
clock port into every arc. Each corner's plain model is written in an
OpenROAD session that loads that corner alone. The SRAMs are read in the
kit's typical view at every corner, as the top level reads them, so that
the SDC's 10% SRAM derate names that library.

10.1 Checks
-----------

``make views`` and ``make eco-views`` check each folder with
``scripts/check_views.sh`` and keep ``checks/report.txt`` only when every
check passes. Every check rejected a bad input (``tests/checks/run.sh``,
group ``views``). The next table gives what was checked on run 024's
databases and what was not.

==========  ===============================================  ===============================================
View        Checked                                          Not checked
==========  ===============================================  ===============================================
LEF         every signal pin has the database's shape, and   read by a top-level floorplan, power grid or
            the supply pins are exactly the met5 straps      router
            (64 VGND, 63 VPWR)
Netlists    the netlist with supply pins holds every cell    run through LVS against the GDS
            of the plain one with the same connections,
            adds only fill and tap cells, and ties every
            supply pin to VPWR or VGND
SDC         each mode's SDC read alone by sta with the       read at a top level
            netlist and Liberty, with no message, the
            sign-off helper refused
Liberty     every arc of the sample, packet and scan data    ``scan_en`` and ``test_mode``, which carry no
            ports (data, valid and ready), the setup of      arc; the maximum-delay bound of ``rst_n``;
            ``rst_n`` and the clock tree figures of both     use at a top level
            models of each corner against the block's own
            timing in both modes, at most 5 ps optimistic
            (section 10.2)
SPEF        read by the arc comparison with every driven     compared with the sign-off command's extraction
            net annotated
GDS         a copy of the GDS that run 024's sign-off        nothing further in make views
            command checked (DRC, LVS), the same SHA-256
Pin orders  the floorplan check finds each final database's  nothing further
            pins in its file's order, and the LEF matches
            the database
==========  ===============================================  ===============================================

10.2 Timing models against the block
------------------------------------

write_timing_model leaves out the SDC's 5% derates, and one model cannot
carry both: scaled by the late derate it is optimistic for the top
level's hold check (at ff_n40C_1v95 a ``pkt_out_data`` clock-to-output
arc of about 2.0 ns comes out about 0.22 ns later than the block's early
timing, beyond the block's 0.1 ns of hold slack), and scaled by the early
derate it is optimistic for setup. Each corner therefore has a pair, made by
``flow/scripts/model_pair.sh`` and ``model_pair.py`` from the plain model:

- the max model, for setup: its setup constraints and its clock-to-output
  arcs are moved up to the block's late timing, and its
  ``max_clock_tree_path`` on ``clk`` up to the latest late register
  clock pin;
- the min model, for hold: its hold constraints are moved up to the
  block's hold requirement, its clock-to-output arcs down to the block's
  early timing, and its ``min_clock_tree_path`` down to the earliest
  early register clock pin.

Each arc and edge moves by its own measured difference, every value of
its table alike; slew tables do not move. A top level reads the pair with
``read_liberty -max kohat_acq_CORNER_max.lib`` and ``read_liberty -min
kohat_acq_CORNER_min.lib`` at each corner, and applies no derate of its
own to the block's arcs, which already carry the block's.

``make views`` and ``make eco-views`` time each model's arcs in sta with
the model in a wrapper, the clock propagated and 10 fF on each output,
and the block's own arcs in sta on the netlist, the same corner's SPEF and
the SDC that the model was written from, with the derates; both sides
leave out the clock uncertainty (``scripts/view_arcs.tcl``). The setup
and hold figures are the latest and earliest arrival at the port after
the clock edge at ``clk`` that the port still accepts, and the
clock-to-output figures the latest and earliest arrival at the port. The
max model is compared on setup and late arrivals, the min model on hold
and early arrivals, each bit and edge of every sample, packet and scan
data port and the setup of ``rst_n`` (``scripts/compare_arcs.py``), and
the check fails when any arc is optimistic by more than 5 ps. Each model
is compared with the block timed in the functional mode and again in the
shift mode, where ``rst_n`` is left out because it is held inactive and
reaches every clear through the test-mode bypass. ``scan_en`` and
``test_mode`` carry no arc in any model, because both modes hold them by
case analysis.

The ``rst_n`` arc is the setup of the reset synchronizer's first stage,
which write_timing_model makes of the end of the pin's maximum-delay
bound. The bound itself (6 ns in the functional mode, 20 ns in the shift
mode) cannot be carried by a Liberty model and is the top level's to
meet, and ``rst_n`` must be held inactive while scan shifts.

On run 024's base views at ss_100C_1v60 the comparison rejected each
bad model of ``tests/checks/run.sh``, group ``views``: the plain model
as both models (432.1 ps optimistic in the max model, on the setup of
``pkt_out_ready``, and 411.6 ps in the min model, on the early arrival
of ``scan_out[6]``); a max model with the setup of ``sample_data[5]``
or of ``rst_n`` lowered by 0.1 ns, and a min model with the hold of
``scan_in[3]`` lowered or the clock-to-output arc of ``scan_out[6]``
raised by 0.1 ns, each 100.0 ps optimistic; and a max model without an
arc of ``scan_out[5]``.

The next tables give each bus's binding bit and the clock tree, the
model's and the block's figure at ss_100C_1v60, and the model's optimism
at the three corners (negative: the model is the more pessimistic), for
run 024. They are printed by ``doc/arc_table.py`` from the views
folders' ``checks``. After padding, no arc of either revision is more
than 0.5 ps from the block on its own side. The pads that the plain
model needed were up to 432 ps (max model) and 412 ps (min model) at
ss_100C_1v60, 235 and 224 ps at tt_025C_1v80, and 151 and 147 ps at
ff_n40C_1v95 in the base, and 387 and 412 ps, 214 and 224 ps, and 141
and 147 ps in the revision (the largest moves that
``flow/scripts/model_pair.sh`` logs).

Base revision:

=====  =============  =====  =========  =========  =======  =======  =======
Model  Port           Arc    Model ss   Block ss   Opt. ss  Opt. tt  Opt. ff
=====  =============  =====  =========  =========  =======  =======  =======
max    sample_data    setup  -0.643 ns  -0.643 ns  0 ps     0 ps     0 ps
max    sample_valid   setup  -0.391 ns  -0.391 ns  0 ps     0 ps     0 ps
max    pkt_in_data    setup  -0.536 ns  -0.536 ns  0 ps     0 ps     0 ps
max    pkt_in_valid   setup  0.598 ns   0.598 ns   0 ps     0 ps     0 ps
max    pkt_out_ready  setup  2.227 ns   2.227 ns   0 ps     0 ps     0 ps
max    scan_in        setup  -0.072 ns  -0.072 ns  0 ps     0 ps     0 ps
max    rst_n          setup  -3.023 ns  -3.023 ns  0 ps     0 ps     0 ps
max    pkt_out_data   late   5.910 ns   5.910 ns   0 ps     0 ps     0 ps
max    pkt_out_valid  late   6.036 ns   6.036 ns   0 ps     0 ps     0 ps
max    pkt_in_ready   late   5.832 ns   5.832 ns   0 ps     0 ps     0 ps
max    sample_ready   late   5.455 ns   5.455 ns   0 ps     0 ps     0 ps
max    scan_out       late   7.850 ns   7.850 ns   0 ps     0 ps     0 ps
max    clk            tree   4.449 ns   4.449 ns   0 ps     0 ps     0 ps
min    sample_data    hold   2.429 ns   2.429 ns   0 ps     0 ps     0 ps
min    sample_valid   hold   2.900 ns   2.899 ns   0 ps     0 ps     0 ps
min    pkt_in_data    hold   2.291 ns   2.291 ns   0 ps     0 ps     0 ps
min    pkt_in_valid   hold   2.745 ns   2.745 ns   0 ps     0 ps     0 ps
min    pkt_out_ready  hold   2.795 ns   2.795 ns   0 ps     0 ps     0 ps
min    scan_in        hold   3.010 ns   3.010 ns   0 ps     0 ps     0 ps
min    pkt_out_data   early  4.599 ns   4.599 ns   0 ps     0 ps     0 ps
min    pkt_out_valid  early  5.372 ns   5.372 ns   0 ps     0 ps     0 ps
min    pkt_in_ready   early  5.266 ns   5.266 ns   0 ps     0 ps     0 ps
min    sample_ready   early  4.852 ns   4.852 ns   0 ps     0 ps     0 ps
min    scan_out       early  5.337 ns   5.337 ns   0 ps     0 ps     0 ps
min    clk            tree   3.068 ns   3.068 ns   0 ps     0 ps     0 ps
=====  =============  =====  =========  =========  =======  =======  =======

I/O revision:

=====  =============  =====  =========  =========  =======  =======  =======
Model  Port           Arc    Model ss   Block ss   Opt. ss  Opt. tt  Opt. ff
=====  =============  =====  =========  =========  =======  =======  =======
max    sample_data    setup  -0.643 ns  -0.643 ns  0 ps     0 ps     0 ps
max    sample_valid   setup  -0.391 ns  -0.391 ns  0 ps     0 ps     0 ps
max    pkt_in_data    setup  -0.545 ns  -0.545 ns  0 ps     0 ps     0 ps
max    pkt_in_valid   setup  0.600 ns   0.600 ns   0 ps     0 ps     0 ps
max    pkt_out_ready  setup  1.247 ns   1.247 ns   0 ps     0 ps     0 ps
max    scan_in        setup  -0.072 ns  -0.072 ns  0 ps     0 ps     0 ps
max    rst_n          setup  -3.023 ns  -3.023 ns  0 ps     0 ps     0 ps
max    pkt_out_data   late   5.850 ns   5.850 ns   0 ps     0 ps     0 ps
max    pkt_out_valid  late   6.099 ns   6.099 ns   0 ps     0 ps     0 ps
max    pkt_in_ready   late   5.833 ns   5.833 ns   0 ps     0 ps     0 ps
max    sample_ready   late   5.456 ns   5.456 ns   0 ps     0 ps     0 ps
max    scan_out       late   7.850 ns   7.850 ns   0 ps     0 ps     0 ps
max    clk            tree   4.449 ns   4.449 ns   0 ps     0 ps     0 ps
min    sample_data    hold   2.430 ns   2.430 ns   0 ps     0 ps     0 ps
min    sample_valid   hold   2.900 ns   2.900 ns   0 ps     0 ps     0 ps
min    pkt_in_data    hold   2.278 ns   2.278 ns   0 ps     0 ps     0 ps
min    pkt_in_valid   hold   2.745 ns   2.745 ns   0 ps     0 ps     0 ps
min    pkt_out_ready  hold   2.797 ns   2.797 ns   0 ps     0 ps     0 ps
min    scan_in        hold   3.010 ns   3.010 ns   0 ps     0 ps     0 ps
min    pkt_out_data   early  4.620 ns   4.620 ns   0 ps     0 ps     0 ps
min    pkt_out_valid  early  5.410 ns   5.410 ns   0 ps     0 ps     0 ps
min    pkt_in_ready   early  5.267 ns   5.267 ns   0 ps     0 ps     0 ps
min    sample_ready   early  4.853 ns   4.853 ns   0 ps     0 ps     0 ps
min    scan_out       early  5.337 ns   5.337 ns   0 ps     0 ps     0 ps
min    clk            tree   3.068 ns   3.068 ns   0 ps     0 ps     0 ps
=====  =============  =====  =========  =========  =======  =======  =======

10.3 Estimates
--------------

The kit gives the SRAM macros a typical view only, which every corner
uses with a 10% derate. The figures that rest on it are estimates: the
block's internal slack on every path through an SRAM, its power and the
SRAMs' share of it, and the IR drop and the strap estimate of section 8.
The port arcs of the models and the insertion delays of section 4 pass
through no SRAM arc; only the SRAMs' clock pin capacitance comes from the
typical view there.
