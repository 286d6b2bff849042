===============================
Kohat-ACQ integration notes
===============================

1. Block
========

``kohat_acq`` is a hard block in sky130hd that finds the arrival time and
Doppler scale of a preamble in a 200 kS/s sample stream. It holds ten
OpenRAM SRAM macros and about 48,000 synthesized standard cells on a
core of 2,672.60 by 1,729.92 um, placed 20 um inside the die, so the die
is 2,713.08 by 1,773.44 um (run 010). This is the outline on which the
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
port budgets of that floorplan. Both are signed off against their own
budgets, and the top level uses the one that matches its floorplan.


2. Ports and edges
==================

The ports, their edges and their slots in the north-edge pin field are
given in the next table. Slots are counted from 0 at the west end of the
field and lie about 1 um apart.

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
revised one. The south-edge pins lie in a channel near the middle of the
edge.

The pin orders are kept in ``flow/pins/base.pins`` and
``flow/pins/eco.pins``, west to east, and the floorplan script places the
pins from them. The neighbor's pins must face the block in the same
order, because the abutting edges leave no channel in which to reorder
the buses.


3. Port timing
==============

All links are synchronous to ``clk``. Each budget in the next table is
the delay outside the block, counted from the mean clock arrival at the
block's port registers, with a minimum delay of 0 ns.

====================================  ==========  ==========
Ports                                 Base        Revision
====================================  ==========  ==========
sample_data, sample_valid (in)        4.4 ns      5.6 ns
sample_ready (out)                    5.0 ns      6.25 ns
pkt_in_data, pkt_in_valid (in)        5.0 ns      6.25 ns
pkt_in_ready (out)                    5.0 ns      6.25 ns
pkt_out_data, pkt_out_valid (out)     5.0 ns      6.8 ns
pkt_out_ready (in)                    5.0 ns      6.8 ns
====================================  ==========  ==========

The Kohat-ACQ block implementation specification gives no budget for
``sample_ready``. It is a ready output toward the same neighbor as
``pkt_in_ready`` and takes that port's budget, which the neighbor should
confirm. Unless the integrator gives
other figures, every input is taken as driven by a
``sky130_fd_sc_hd__buf_4`` and every output as loaded by 10 fF.

Every port except ``pkt_out_ready`` has a register beside its pin and no
logic between. ``pkt_out_ready`` acts in the cycle in which it is sampled
and drives the load enables of the 33 packet-out registers through one mux
level, because a ready that the block registered first would lose or
repeat a word. The neighbor must therefore deliver it within its budget
in the same cycle as it accepts the word.

The scan ports are timed in the shift mode only, with the delays of the
shift-mode SDC.


4. Clock
========

The block has one clock port, ``clk``, on the south edge. It carries the
80 MHz core clock (12.5 ns) in functional mode and the 20 MHz shift clock
(50 ns) in scan shift. A clkbuf_16 15 um inside the pin drives one
clock tree with its roots near the middle of the die, which serves every
register and macro clock pin. The block gates the clocks of three of its
units internally and has no generated clock and no clock output. Its
insertion delay is given in the Liberty views; in run 011 the mean clock
arrival at the registers was 3.62 ns at ss_100C_1v60 and the register
skew 0.90 ns.


5. Reset
========

``rst_n`` is active low and may change at any time relative to ``clk``.
The block synchronizes it in both assertion and release, so ``clk`` must
run while ``rst_n`` is low, and ``rst_n`` must stay low for at least four
cycles. The block is in reset from the second rising edge of ``clk``
after ``rst_n`` falls until the second rising edge after it rises. While
the block is in reset, ``sample_ready``, ``pkt_in_ready`` and
``pkt_out_valid`` are low. Memory contents survive a reset, and the
register values after it are those of the interface document, section 5.

In ``test_mode`` the raw ``rst_n`` drives the reset tree, so ``rst_n``
must be held high during scan shift.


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

Every flip-flop lies on one of eight scan chains, which run from
``scan_in[i]`` to ``scan_out[i]`` and are balanced within one flop. The
modes are set as follows.

=====================  =========  =======  ======================
Operation              test_mode  scan_en  clk
=====================  =========  =======  ======================
functional             0          0        80 MHz
scan shift             1          1        20 MHz
scan capture           1          0        up to 20 MHz
=====================  =========  =======  ======================

The clock gates of the block are open while ``scan_en`` is 1. The SRAM
macros are not on the chains, but the registers at their pins and the
registers that capture their read data are.


8. Power
========

The block's supply pins are its met5 straps, one set for power and one
for ground, which run across the whole block and are shared with the top
level's met5 straps. The top level's straps must therefore continue over
the block at the position and pitch of the block's straps, as the LEF view
gives them. Inside the block the grid uses met1 rails and met4 straps, and
signals use met1 to met4.

The static IR drop inside the block is held within 3% of the supply on
each rail, measured from the met5 straps, with each SRAM taken at 8 mW
and the standard cells at the activity of the sustained workload. The
top level's own drop up to the block's straps adds to that figure, so the
chip's IR budget must leave 3% to the block.


9. Hand-off views
=================

``make views`` builds the base revision's views and ``make eco-views``
the revision's, from a clean checkout, as listed in the next table.

===========  =================================================================
View         Content
===========  =================================================================
GDS          full layout, SRAM macros included
LEF          abstract with outline, pins, obstructions and met5 supply straps
Liberty      timing model at each sign-off corner (ss_100C_1v60, ff_n40C_1v95)
Netlist      Verilog netlist of the routed block
SPEF         parasitics of the routed block
SDC          constraints of the func and shift modes
===========  =================================================================

The pin-order files of section 2 and, for the revision, the list of cells
that the late change added, resized or moved are delivered with the
views. The kit gives the SRAM macros a typical view only, so their timing
carries a 10% derate, and timing figures that rest on it are estimates.
