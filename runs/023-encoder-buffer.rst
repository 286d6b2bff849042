==============================================================
Run 023: both levels laid out anew with the 16-word encoder buffer
==============================================================

Commit 7fdaa34 changes the packet encoder's read buffer from four to 16
words, so that MEM_DATA words leave in consecutive cycles while
``pkt_out_ready`` is high (interface, section 2.1). The change after the
RTL freeze is laid out by a new run of the whole flow, not by an ECO of
run 021's database, since it adds about 1,800 cells to the encoder (more
than the 800 that an ECO may touch).

The run is ``make view-files eco-view-files`` in a clean clone
(``/work/run12``) of commit 240e991 with an empty build folder
(``/var/cache/kohat_acq/run12``) and eight threads, started at 02:36. Its
repair stage stopped at 05:00 (below); the checkout was then moved to
commit 0bd7baf, whose only change to a flow stage's sources is
``route_fix.tcl``, and make went on from the repair stage at 05:05.

Synthesis and placement
=======================

Synthesis counts 49,704 cells (47,899 in run 021), 2,822,670 um2 of
synthesized area. Global placement held 828 SRAM pin registers at their
macros and 155 port registers at their pins (153 in run 021):

.. code-block:: text

   828 SRAM pin registers placed at their macros
   155 port registers placed at their pins, farthest pin 101.0 um away

The two new port registers are the packet word count's low bits
(``u_packet_encoder.result_index[0]`` and ``[1]``), which
``pkt_out_ready`` now reaches within three gates. With them 35 registers
must stand within 100 um of both ``pkt_out_ready``'s base pin and its slot
86.5 um west, each with room for its drive strength 4 variant beside it,
and the last of them stood 101.0 um from a pin (100.7 um as the floorplan
check measures it; the same figure failed CI's placement check at four
threads on commit 0bd7baf). Placing the most constrained register first
gave 101.0 um as well. With room for drive strength 2 only, the same
floorplan places all 155 within 97.9 um, so commit 399c01e keeps room for
drive strength 2 and sizes any FIRM port register wider back to 2 after
each repair. This run started before that commit and keeps the miss.

The clock tree parted 20 leaves wider than 200 um and left one
(``clknet_1_0__leaf_clk``). Global routing ended with no overflow.

Detailed route
==============

The first detailed route ended at 03:37 with no violation. Its antenna
rounds inserted 497, 74 and 6 diodes, and diodes at the pins of three
nets (one of them a clock leaf, ``clknet_leaf_5_clk_regs``) cleared the
rest; ``10_route.odb`` was written at 04:50:

.. code-block:: text

   router violations 0, antenna nets 0

Repair stage
============

The first round started from 356 pins over their slew or capacitance
limits, setup -0.008 ns and hold +0.028 ns on the extraction of the
routes. Its timing repair sized four FIRM port registers up from
sdfxtp_1 to sdfxtp_2 in place (``pkt_out_data[12]``, ``[28]`` and two
sample skid entries), each over a locked neighbour, and the stage stopped:

.. code-block:: text

   pkt_out_data\[12\]$_SDFFCE_PN0P_ (sky130_fd_sc_hd__sdfxtp_2) overlaps ANTENNA_7686 (sky130_fd_sc_hd__diode_2)
   [ERROR DPL-0033] detailed placement checks failed.

Commit 0bd7baf leaves the cells that overlap a grown FIRM register
movable for the round's legalization. On the restart the round resized
177 cells and added 24 repeaters, 7 hold buffers and the clock pin's
buffer:

.. code-block:: text

   4 port registers sized up, 5 cells to give way
   round 1: 32 cells added
   475 nets to route again

Routing the 475 nets again took 30 iterations and left 25 violations
(met1 shorts), and its antenna rounds inserted 99 and 27 diodes, each
followed by a detailed route of the changed nets.

``runs/023-units.png`` shows the routed database (``10_route.odb``) with
its cells coloured by unit (``make unit-map``): purple the packet links,
load bus, register file, sequencer and result link, blue the resampler,
red the FFT engine, green the peak engine, yellow the magnitude unit,
dark grey the SRAM wrappers' registers and grey the rest.

The violations that the round's routes leave lie together in the pin
channel's west end, at x 86 to 108 um and y 1,665 to 1,692 um, among the
packet decoder's skid buffer entries (port registers), their diodes and
the round's new buffers, on met1 and met2 (``reports/11_fix_1_drc.rpt``,
33 violations at 07:36):

.. code-block:: text

   net:u_packet_decoder.u_skid.entry0\[12\]  net:VGND  bbox = (88.8600, 1675.3350) - (88.9800, 1675.7050) on Layer met2
   net:net17933  net:net18226  bbox = (86.6400, 1676.6400) - (86.7800, 1676.7800) on Layer met1

Commit 399c01e packs the port registers closer in that channel, so the
next run has to show whether the repair stage's routes there get harder.

A second run of commit 4f20909 (room for drive strength 2 beside each port
register, ``cap_port_registers``) in a clean build folder at eight threads
placed the port registers within 97.9 um and passed CI's placement check
(96.7 um at four threads), but its global route judged the change badly,
and it was stopped in detailed route:

=============================  ====================  ======================
At global route                Run 023               Commit 4f20909
=============================  ====================  ======================
setup, ss_100C_1v60            -0.51 ns              -16.32 ns
TNS                            -15.10 ns             -2,031.54 ns
hold, ff_n40C_1v95             +0.08 ns              +0.10 ns
worst slew                     2.61 ns (a diode)     14.95 ns
overflow                       0                     0
=============================  ====================  ======================

.. code-block:: text

   u_packet_decoder.u_skid.entry1[11]$_DFFE_PP_/D    1.00   14.95  -13.95 (VIOLATED)
   _64658_/Y                               1.00   14.93  -13.93 (VIOLATED)
   u_packet_decoder.u_skid.entry1[21]$_DFFE_PP_/D    1.00   14.54  -13.54 (VIOLATED)
   pkt_out_valid$_DFFE_PN0P_/D             1.00    8.50   -7.50 (VIOLATED)

The slews are on the pin channel's nets into the port registers, whose
rows the narrower room packs tighter: ``_64658_`` (o21ai_1) drives one
register 62 um away. Why such a net reads 15 ns of slew was not found.

Commit 03eab1b keeps the narrower room for the packet-out registers only.
A run of that form (``/work/exp``, clean build folder, eight threads)
placed the port registers within 97.9 um and read at global routing:

=============================  ====================  ======================
At global route                Run 023               Commit 03eab1b's form
=============================  ====================  ======================
setup, ss_100C_1v60            -0.51 ns              -1.58 ns
TNS                            -15.10 ns             -13.23 ns
hold, ff_n40C_1v95             +0.08 ns              -0.11 ns
worst slew                     2.61 ns (a diode)     2.85 ns (a diode)
overflow                       0                     0
=============================  ====================  ======================

Its detailed route was started and had not ended when this record was
written.

Where the run stands
====================

At 08:20 run 023's repair stage was still in its first round, in the
detailed routes of the round's changed nets and their antenna rounds,
three hours and a quarter after its restart. No final database, GDS,
views, sign-off run or own check of either level exists yet, so the
figures of the README's tables are still run 021's. The reset assertion
check was run on the round's starting database (``parasitics/11_fix/0``,
the routed database before repair, with the flow's own extraction):
setup +2.234 ns at ss_100C_1v60 over 444 SRAM pin registers, recovery
+5.330 ns at 1,403 cleared registers, hold +1.207 ns and removal
+0.450 ns at ff_n40C_1v95; with the clear arcs left out it finds no path,
and with a 1 ns clock its setup fails (-9.266 ns), as its bad inputs
require.
