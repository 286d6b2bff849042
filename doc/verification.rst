=====================================
Kohat-ACQ top-level verification
=====================================

1. Testbench
============

The testbench ``tb/kohat_acq_tb.sv`` drives ``kohat_acq`` only through its
ports and checks it against the Kohat-ACQ interface and register map and
against the result packets of the reference model in ``tests/cases/``. It
holds ``test_mode`` and ``scan_en`` at 0. Verilator builds it with
``--binary --timing``, and every run is selected by ``+test=NAME``. The
clock period is taken from ``+period_ns``. A run ends with ``BENCH PASS``
or ``BENCH FAIL``, and a watchdog ends a run that hangs.

The bench acts on the falling edge of ``clk``. It drives the three input
links there and reads the registered outputs, which tells it exactly which
words the next rising edge transfers. ``rst_n`` changes a quarter period
after a falling edge, and the bench counts rising edges to know when the
block is in reset (from the second edge with ``rst_n`` low to the second
edge with it high).

Every run checks the following on the packet-out link, from the first
reset on:

- every word is a resync word or belongs to a packet with a valid header
  (marker, check byte, outbound opcode) and the length of its opcode
- after each reset, at least 520 resync words and then the reset notice
  come before any other packet
- a word on offer stays unchanged until it is taken
- result packets hold arrival counts of 0 to 4, arrivals in descending
  power, fields in range, consistent saturation flags and zero unused slots
- ``sample_ready``, ``pkt_in_ready`` and ``pkt_out_valid`` are low in
  reset and never unknown afterwards
- ``sample_ready`` is never low for 400 cycles while a stream runs
- after a MEM_DATA header, the next word is offered in every cycle in
  which ``pkt_out_ready`` is high (interface, section 2.1). A ring0 or
  ring1 packet during which the sample stream runs is exempt and its
  gaps are only counted, because a stream write takes the ring bank's
  port first (interface, sections 4.5 and 6).

2. Runs
=======

The runs are listed in the next table with the findings of the Kohat-ACQ
design review (section 1) that each covers. The data runs follow the
scenario of the case files: a resync run, the case's configuration,
``CONTROL`` = 1, and then the sample stream at the case's interval.

============  ==============================================================  ========
Run           Checks                                                          Finding
============  ==============================================================  ========
workload      Real-time stream of five blocks. Results of blocks 2 to 4 are   R1, R2,
              compared word by word with the case, and BLOCKS and OVERRUNS    R3
              are read. Prints ``FIGURE block_cycles``, the largest number
              of cycles from the last sample of a block to the header of
              its result packet.
memories      A 24-word burst to coef0 after the resync run, read back
              with ``pkt_out_ready`` high: the 26 words of the MEM_DATA
              packet must leave in consecutive cycles and match the burst.
              Reset values, writes and readback of every register, ignored
              writes to read-only registers, BAD_INDEX, BAD_VALUE at both
              scale bounds. All ten memories written and read back whole,
              partial bursts at the first and last rows, BAD_RANGE on reads
              and writes, and a final readback showing that refused packets
              changed nothing. Reads of both ring banks while the halted
              block takes one sample per cycle, each sample carrying its
              own index: every word must belong to the row that was read.
reset_in      Four resets while a MEM_WRITE burst to plane0 arrives: after    R6, R10,
              the header and after the first, a middle and the last data      C, D
              word. The rest of the burst is sent from the first cycle
              after reset. The DISCARDED count, the dropped write of the
              unaligned payload, and a readback in which the burst words
              form a prefix of those sent and no other row changed. A
              reset while reads against a stopped packet-out link stall the
              decoder with words in its input skid buffer: after the resync
              run no DISCARDED report, and THRESHOLD at its reset value.
reset_out     Reset while a 514-word MEM_DATA packet leaves and samples       R6
              arrive. The packet is cut, the resync run and reset notice
              follow, a read in the first cycle after reset is served,
              and the stream restarts at sample 0 in ring0 and ring1.
backpressure  Single-cycle ready pulses on packet-out and gaps on packet-in   R4
              during read responses and a result packet. A read response
              offered within 40 cycles while ``pkt_out_ready`` is low.
              Twelve reads against a stopped packet-out link stall
              packet-in and are then answered in order. Three errors, two
              memory reads and a register read queued behind a stopped
              link come out with each class in its own order. A read
              response, an error and the result packet waiting together
              leave in that order.
malformed     Bad marker, bad check byte, four unknown opcodes, a resync      R6, D
              run one word short, header-shaped payload while unaligned,
              resync words between packets, and a DISCARDED count that
              saturates at 65,535. Each is followed by recovery and a
              register read.
race          Run bit and MEM_WRITE back to back (BUSY, result unchanged),    R7, B,
              configuration writes and a memory read during a block           E
              (BUSY), a run bit cleared during a block, and a coefficient
              burst followed at once by the run bit. The burst replaces a
              wrong image, and blocks 3 to 5 repeat blocks 0 to 2, so the
              result of block 5 must equal that of block 2.
empty         Noise only, no arrival, then the cases ``ranking`` and
              ``ridge_lower``. Results compared with the cases.
edges         Arrivals at hypotheses 0 and 11 and lags 1 and 254, and the     R8, A
              span limit, then the case ``ridge_upper``. Results compared
              with the cases. Then ``span_first``, ``span_second`` and
              ``span_third``, where every hypothesis reports one arrival
              at a lag k less than 32 k below the span bound of section
              3.9, with scale bit 5 at 0, so setting that bit drops it.
boundary      Real-time stream with an arrival beyond block 3's span that     R8, A
              block 4 reports. Results compared with the case.
saturated     Flat-topped saturated peak, then the case ``ridge_mixed``.      R5
              Results compared with the cases.
overrun       The workload's samples at one per cycle, so block 3 is          R9, B
              skipped. Overrun flag, OVERRUNS, and the result of block 4
              compared. A packet is compared only when at most one block
              completed while it was processed, because a second one
              overwrites ring data that it still reads.
============  ==============================================================  ========

A run that processes more than one case resets the block between them
and sends the configuration again. The case ``many`` (six arrivals, four
reported) supplies the configuration and the expected result of block 2
in the backpressure and race runs.

Four cases test the peak search beyond the planted arrivals themselves.
In ``ranking`` six candidates arrive in an order that places them at the
head, in the middle and at the end of the list of four, and one finds
the list full. The second entry and the candidate placed ahead of it
first differ in power bit 13, so forcing that bit of the entry to 1
reverses their order. In ``ridge_upper``, ``ridge_mixed``
and ``ridge_lower`` a strong arrival is planted next to a weaker one in
the adjacent hypothesis, one lag away. The weaker cell passes every test
of the specification, section 3.9, except the comparison with its strong
diagonal neighbor. The three cases hold eight such cells, one for each
diagonal neighbor and lag parity. The generator checks with the model
that each of them would be reported if that one comparison were dropped.

3. Limits of the bench
======================

The bench cannot tell which accepted words of a cut burst reached the
memory, so it accepts any prefix of the words sent. Gaps inside a packet
are checked for MEM_DATA packets only, and only in cycles in which
``pkt_out_ready`` is high. The bench does not test the priority of the
reset notice over other packets, the hold of the engine by an occupied
result class, a reset during a result packet, or a run bit cleared while
the engine waits for blocks, which the interface leaves open. Every reset
that it applies holds ``rst_n`` low for the four cycles or more that the
interface requires, so state that only a shorter reset
would leave behind is not tested. The case files do not drive the transforms into saturation or the
plane shift to its extremes. Unknown values are only seen by a four-state
simulator, because Verilator has two states.

4. Results after the SRAM clock tie-off
=======================================

Commit 8bdcb4d ties ``clk1`` of the eight single-port macros high in the
SRAM wrapper. The RTL verification was run again on it, without the layout
flow, in a build folder of its own and with two cores for every job. The
sign-off command ran with ``-j 2`` and an ``--out`` folder for each group.
The next table gives each result beside that of release 1.0 (run 017).
Times are wall-clock times.

============  =====================================  =====================================  ======
Check         Release 1.0                            Commit 8bdcb4d                         Time
============  =====================================  =====================================  ======
synthesis     47,899 cells without the macros        47,899 cells without the macros        46 s
                                                     (47,909 with them), 6,379 flops,
                                                     2,808,428 um2; the netlist equals
                                                     that of the commit before, except
                                                     the eight ``clk1`` pins, which are
                                                     on the ``conb_1`` HI net with
                                                     ``csb1``
early, on     not run on this netlist                lock, sdc, constrained, exceptions     31 s
synthesis                                            pass; 16,513 timed endpoints, 8
                                                     exceptions, 2,796 excepted
                                                     endpoints, the same as the netlist
                                                     before the change
lock, design  pass                                   pass (3 and 14 items)                  532 s
bench         12 runs pass, 91,071 cycles a block    12 runs pass, 91,071 cycles a block
coverage      pass (3 of 3 items)                    pass, lines 98.78% (1,625 of 1,645),
                                                     branches 97.97% (771 of 787)
mutants       30 of 30 caught (2 more                30 of 30 caught (2 more
              equivalent), 18 of 20 in control       equivalent), 18 of 20 in control,
                                                     the same two survivors
gatesim       pass on the synthesized and the        synthesized netlist: 12 runs pass      259 s
              final netlist                          from 3 random starts and all ones,
                                                     91,071 cycles a block; final
                                                     netlist: error, no final database
rtl           pass; 186 of 19,745 compare points     error, no final database               1 s
              on random cycles only
rtl, on the   not run                                pass (7 of 7 items); 6,236 of 6,420    265 s
synthesized                                          registers, 35 outputs and 582 macro
netlist                                              inputs proved; 184 of 19,745 compare
                                                     points on random cycles only
model tests   pass                                   18 passed                              1 s
case check    pass                                   13 cases match                         5 s
unit benches  pass                                   FFT 9 cases, magnitude 15 runs,        74 s
                                                     resampler 14 cases at 2, 3 and 4
                                                     columns, peak engine 60 cases,
                                                     control and sequencer pass
four-state    control outputs known from cycle 3     control outputs known from cycle 3,    1 s
simulation                                           output equal to that of the commit
                                                     before
============  =====================================  =====================================  ======

The function groups (lock, design, bench, coverage and mutants) ran as one
job of 532 s. The ``rtl`` row on the synthesized netlist used a database
made by reading the synthesized netlist into OpenROAD and linking it, with
no floorplan or placement, given to the command through ``-D layout``. It
is not the check that sign-off needs, which compares the final netlist.

Two checks failed because they could not run. ``gatesim`` on the final
netlist and ``rtl`` need the final database, and no layout was built for
this commit. The flow through global placement and the early check on the
placed database (``make ci-flow`` and ``make early``) were not run either.
Whether the clock tree leaves the eight ``clk1`` pins out, the clock slew
at the remaining macro clock pins, and the routing of the longer tie net
are therefore unchecked until the next whole ``make signoff``.

A layout trial of the tie-off together with the port registers held at
their pins (commit 86591db, ``make signoff`` with six threads in a clean
clone and an empty build folder) ran from synthesis to the detailed route
and stopped there. What it showed, read in its logs:

- The flow's constraint check passed the eight tied ``clk1`` pins as held
  at a constant (``check_constraints`` in ``flow/scripts/load.tcl``),
  and the sign-off command's early run on the power-grid database passed
  lock, exceptions, constrained (19 of 19 items), sdc and placement.
- The clock tree took twelve macro clock pins (``clk0`` of each macro and
  ``clk1`` of the two working banks) against twenty before; 780 clock
  buffers against 782; 8 leaves wider than 200 um parted and 1 left
  (the clock pin's own branch) against 16 and 8 in run 019.
- Global placement set 153 port registers at their pins, and the
  floorplan check on the placed database measured at most 97.1 um
  (``pkt_out_data[29]``'s register from the ``pkt_out_ready`` pin).
- Global routing had no overflow; its worst setup slack at ss_100C_1v60
  after repair was -0.18 ns (total -1.25 ns) against -5.95 ns total in
  run 019 at the same step, and hold +0.10 ns at ff_n40C_1v95.
- The first trial of the port registers (commit 3e0d44e) stopped at
  global routing: the repair there sized ``pkt_out_data[0]``'s register
  up over the tap cell beside it, which the legalizer could not move
  (DPL-0033). Commit 86591db leaves each port register room for its
  widest drive strength.
- The detailed route of 86591db ended with no router violation and one
  antenna net, left after the diodes at the gate pins of the net before
  it, and the stage stopped. Commit 300b4e7 repeats that step up to three
  times; it has not been run through the detailed route since.

Run 020, the whole ``make signoff`` of commit 319b10e, then built the
layout of both changes (``runs/020-release-run.rst``). Its clock tree left
the eight tied ``clk1`` pins out and holds twelve macro clock pins, the
sign-off command's constrained and clocks groups passed, and bench,
coverage, mutants, gatesim and rtl passed on the final database. The
route stage's gate-pin diodes were needed twice, at the same two gates,
before the last antenna net routed clean. The floorplan check measured
every port register within 97.1 um of its pins on the base's final
database. Run 021, the whole ``make signoff`` of commit db92ca8
(``runs/021-release-run.rst``), made both revisions' final databases
again byte for byte, the revision in the same run with its final script,
and passed the same checks.

The reason for the tie-off was simulated at transistor level by ``make
sram-port1-sim``. For each macro the script reads the kit's SPICE netlist
in place with the ``tt`` section of the combined sky130 model library and
runs ``control_logic_r`` alone, its outputs unloaded, in ngspice for 50 ns
at 1.8 V and 27 C with ``csb`` at vdd. Initial conditions on both latches
of the chip-select flop set its power-up state. ``rbl_bl`` is held at 0 V,
a discharged replica bitline, because that level puts the delay chain's
input to ``s_en`` at its enabling side. The check passes only when
``wl_en`` and ``s_en`` stay below 0.18 V (10% of vdd) in every case, and a
missing or unparsed measurement fails it. Its bad input, group ``sram`` of
the backend checks' tests, holds ``clk1`` low with the flop powered up
selected (cs = 1), and it was rejected. The next table gives the maxima,
which were the same for both macros.

=====  ============  ==========  ==========  =========================
clk    cs at start   wl_en max   s_en max    Outcome
=====  ============  ==========  ==========  =========================
1.8 V  0             0.17 uV     0.17 uV     pass
1.8 V  1             0.17 uV     0.17 uV     pass
0 V    0             0.17 uV     0.17 uV     not a check case
0 V    1             1.800 V     1.800 V     fail, the bad input
=====  ============  ==========  ==========  =========================

The check took about 15 s of wall-clock time with the two macros on one
core each, of which about 10 s per macro went to reading the models and
the netlist before the analysis. Other corners, a supply ramp
from 0 V, the wordline drivers and the array that ``wl_en`` and ``s_en``
drive were not simulated.


5. The refined span rule
========================

The refined span rule of the fixed levels is verified on a copy of the
sources to which ``make fix-src`` applies ``eco/kohat_acq_fix.patch``. The
copy's model selects the refined rule, its cases are generated from it,
and its testbench expects the identification word 0x4B410101, the scale
bound and reset value 0x8123, and the repeat flags of every report. The
checks and their results, run in this order when the patch was written
(run 022), are given in the next table.

============================  =====================================================  ==============
Check                         What it holds                                          Result
============================  =====================================================  ==============
``model/span_sweep.py``       no arrival lost and every double report flagged, at    pass; the grid
                              every hypothesis of three scale sets, clean and        rule loses 7
                              saturated, in steps of 1/16 lag                        and 7
``model/test_model.py``       the rule's arithmetic, D*, the flags and the bounds    29 passed
peak unit bench (copy)        the patched peak engine against the model on           79 of 79 cases
                              directed and random planes, legal scales only
``span_refined`` on           two arrivals that the grid rule loses, two double      fails (the
release 1.2's RTL             reports and the plateau at 0x9D2F                      intended
                                                                                     result)
``span_refined`` on the copy  the same case on the patched RTL                       pass
bench (copy, twelve runs)     the whole testbench through the command                pass, 28.5 s
coverage (copy)               lines and branches                                     99.18%, 98.42%
mutants (copy)                the command's draw                                     30 of 30; 18
                                                                                     of 20
equiv, rtl (spliced base)     the command's checks on the spliced database           pass
============================  =====================================================  ==============

Each new check of the copy's testbench was seen to fail on a bad input:
the identification word, the reset value and the refused write on
release 1.2's RTL, the refused write on an RTL copy whose bound was
0x8122, and the flags on release 1.2's RTL (``span_refined``). The
sweep's bad input is the grid rule (``--rule grid``), which it fails
with arrivals lost, and ``model/test_span_sweep.py`` runs it. A second
draw of mutants (``--seed 2``), not the command's own, left five
survivors in the peak engine for which no test was added.
