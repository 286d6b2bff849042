=========================
Kohat-ACQ design review
=========================

1. Findings
===========

The plan of ``kohat_acq``, now the Kohat-ACQ acquisition engine
specification, was read against the Kohat-ACQ block implementation
specification (the requirements) by readers who had no part in writing it.
They worked concrete cases through the plan, recomputed its budgets and
reported only faults that they could show with a failing case. Findings R1
to R16 come from that review. A second reading of the corrected plan found
cases A to E. The plan was changed for each fault.

The next table gives each failing case, its severity, the fix or the
reason for none, and the testbench run or check that covers it. The runs
are those of the top-level testbench, and the checks are those of the
sign-off flow and of ``scripts/check_floorplan``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The forward transform was planned as decimation in frequency, whose
       butterfly subtracts before it multiplies. The seven-cycle loop
       multiplies first, so the forward butterfly needed an eighth stage
       or a second multiplier.
     - serious
     - Both transforms use one multiply-first (decimation-in-time)
       butterfly. The forward one goes from natural to bit-reversed order
       and reads its twiddles in bit-reversed order.
     - workload (bit-exact), RTL assertion of the seven-cycle loop in
       ``fft_engine``
   * - R2
     - At two columns a resampling pass lasts 2,064 cycles, in which six
       samples can arrive. The ingress held four and wrote only between
       hypotheses, so ``sample_ready`` stayed low for 464 cycles twelve
       times a block.
     - serious
     - A stream write takes the ring bank's port in the cycle that it
       needs, and the tap feeder fetches ahead and retries. A two-entry
       skid buffer sits behind ``sample_ready``.
     - workload, with a bench assertion that ``sample_ready`` is never low
       for 400 cycles at 200 kS/s
   * - R3
     - An 8-tap filter reads 511 s + 8 samples for 512 outputs, 519 at
       s = 1, but the ring held two blocks after the run bit. The first
       result depended on memory that the stream had never written.
     - serious
     - Every hypothesis starts at the first sample of block N - 2, and
       processing starts once three complete blocks have arrived.
     - workload, first result compared bit-exact on RTL and netlist from
       random memory contents
   * - R4
     - With ``pkt_out_ready`` registered before use, a ready that falls
       for one cycle lets the encoder move past a word that was not taken,
       and the next word is sent twice.
     - serious
     - ``pkt_out_ready`` drives the load enables of the 33 output
       registers through one mux level. The two ready outputs stay
       registered, each with a two-entry skid buffer.
     - backpressure, and the ``pkt_out_ready`` port path in the timing of
       both revisions
   * - R5
     - A strong arrival saturates its neighbors at 65,535. A strict test
       drops it, a greater-or-equal test reports it several times, and
       the parabola's denominator is zero.
     - serious
     - A cell must be strictly greater than its four earlier neighbors in
       scan order and at least equal to its four later ones. A saturated
       cell is flagged and gets both offsets 0.
     - saturated
   * - R6
     - A reset of the block in mid-burst leaves the decoder reading
       payload as headers with nothing to bring it back into step. A reset
       during an outgoing packet leaves the neighbor in the same state.
     - serious
     - Headers carry a marker and a check field. After a reset or a bad
       header the decoder discards and counts words and reports them in
       an error packet, and the block's first packet after a reset is a
       reset notice. Case D tightens the rule.
     - reset_in, reset_out (first, middle and last word of a burst, with
       an access in the first cycle after release), malformed
   * - R7
     - A memory burst decoded one cycle after the run bit was set found
       the engine still halted and wrote a coefficient bank while the
       resampler read it.
     - serious
     - A memory packet is accepted only while the run bit is 0 and the
       engine is halted. The engine leaves the halted state only when the
       memory load bus is empty.
     - race (run bit and burst back to back, in both orders)
   * - R8
     - An arrival between lag 255 of one block and lag 0 of the next had
       no right neighbor in one block and no left neighbor in the next.
       Row h - 1 of hypothesis 0 wrapped to hypothesis 11.
     - serious
     - Rows outside 0 to 11 count as lower. The review's fix kept the last
       two lags of each hypothesis from the previous block, which was
       later replaced by the accepted-span rule of case A.
     - boundary, edges
   * - R9
     - The plan both processed the newest complete block and skipped it.
     - minor
     - An overrun is a complete block that is never processed.
     - overrun (stream faster than 200 kS/s)
   * - R10
     - A reset during a memory load changed ``csb0``, ``web0`` and the
       address asynchronously within the macro's setup window.
     - minor
     - The registers at the SRAM pins have no reset and load their
       sources' reset values at the next edge. Case C completes the fix.
     - reset_in (reset in mid-burst, then readback of the other words),
       memories
   * - R11
     - The SRAM outputs may drive 27.56 fF. In the first arrangement the
       coefficient read-data nets ran 179 to 374 um through a channel
       filled by 40 um halos, 26 to 52 fF, and 60 nets broke the limit.
     - serious
     - Registers within about 100 um of every macro's data pins, 10 um
       halos, and rows in every channel between facing pin edges.
     - electrical check at placement, ``scripts/check_floorplan``
   * - R12
     - The 1 kB banks stood turned by 90 degrees, so their two met4 supply
       bars ran parallel to the horizontal met5 straps and got no via.
     - serious
     - Every macro lies flat (R0, MX, MY or R180).
     - ``scripts/check_floorplan`` (fails on a turned macro), power grid
       check at routing
   * - R13
     - A 4.225 mm2 core less 2.47 mm2 of macros and 0.54 mm2 of halos left
       1.22 mm2, which at 45% needs 14.8 um2 a cell. At the 6 to 11 um2
       a cell that sky130hd designs typically reach, the utilization is
       at most 33%, and the arrangement could not shrink.
     - serious
     - Three tiers of flat macros with logic bands between them, and a
       core of about 2,450 by 1,530 um set from the first synthesis.
     - utilization figure of ``scripts/check_floorplan`` at placement
   * - R14
     - The ``addr1`` pins of the 1 kB macro lie on three edges, so one
       register could not sit beside all of them.
     - minor
     - A register beside each address pin group, all loaded in the same
       cycle.
     - timing of the placed butterfly loop, routing checks
   * - R15
     - Several tied-off port 1 inputs lie on macro edges flush with the
       core and could not be reached.
     - minor
     - The core sits 20 um inside the die.
     - routing checks (no open net)
   * - R16
     - The sign-off command's help seemed to take the throughput only as a
       figure named ``cycles``.
     - none
     - No fault. The command reads every line of the form
       ``FIGURE name number``, so ``FIGURE block_cycles N`` gives
       ``bench_block_cycles``, which the limits bound at 102,400.
     - workload
   * - A
     - Lag k lies at input delay k s while blocks advance by 256 samples.
       With lags kept between blocks, arrivals near a block boundary were
       lost at scales below 1 and reported twice at scales above 1.
     - serious
     - Scales are limited to 0x8101 to 0xBE60 (s >= 257/255), lags 1 to
       254 are scanned, and a cell is accepted only if k s(h) < 257, so
       each input delay belongs to exactly one block. No lags are kept
       between blocks. A residue remains open: the rule is applied to the
       lag grid of each block, and the two blocks' grids are offset by a
       fraction of a lag. At scales well above 1 an arrival within about
       half a lag of the boundary can be reported by both blocks (the
       model shows it at hypothesis 11, s = 1.228, for an arrival at lags
       209.25 to 209.4 of block 3), and for some scales one can be lost in
       a band narrower than s - 1 samples. Applying the rule to the
       interpolated delay would narrow that band to the interpolation
       error, and is not built.
     - boundary, edges (neither case lies in the residual band)
   * - B
     - Lags kept from an older block produced a false arrival after a
       restart or an overrun.
     - serious
     - None needed any more, because no lags are kept (case A).
     - overrun, and the restart in race
   * - C
     - An asynchronous reset assertion could reach the sources of the
       unreset SRAM pin registers at different times, and the pin
       registers could capture a partly cleared write address.
     - serious
     - ``rst_n`` is synchronized in assertion as well as release in
       functional mode. The path from the synchronizer through the reset
       tree and the clear-to-output arcs to the pin registers must meet
       one cycle; the project's reset assertion script times it on each
       final database, since the sign-off timing leaves clear-to-output
       arcs out.
     - recovery and removal in the func mode timing, the reset assertion
       script (``make reset-assert``, ``make reset-assert-eco``), reset_in
   * - D
     - After a reset of the block in mid-packet, a payload word that
       passes the header check could be executed as a header, and the
       neighbor could take the reset notice as payload of the cut packet.
     - serious
     - A resync run is 520 resync words, longer than the longest packet
       (514 words). The block sends one before its reset notice, and a
       decoder that has lost alignment accepts a header only after such a
       run.
     - reset_in, reset_out, malformed
   * - E
     - A scale register written while a block was processed changed the
       hypotheses of that block partway through.
     - serious
     - The configuration registers (scales, threshold and plane shift)
       accept a write only while the run bit is 0 and the engine is
       halted, and refuse it with BUSY otherwise.
     - race


2. Arrangements for the 45% outline
===================================

Two new macro arrangements were drawn for the outline that the
specification's utilization gives (a die of at most 3,700,000 um2), each
aimed at a different cause of the congestion of runs 002 to 010.
Arrangement A groups each unit with the macros that it reads and writes
and stands the single-port banks against the core edges, so that few nets
cross a tier. Arrangement B keeps the routed tiers, shrunk to the outline,
and treats local pin density. Before any placement run, each was read
against the requirements by a reader who had no part in it, on the
floorplan and power-grid databases of its branch and on run 011's routed
database. That reading found no fault in pin-edge access (a row within
13 um of every used pin), facing edges (80 um or more), tied pins in the
20 um back-to-back gaps (addr1 and csb1 only), supply straps (every macro
flat with 28 to 30 met4-to-met5 vias a rail), the north pin field with
the revision's 34 slots, or the layers. Its findings are given in the
next table.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - Arrangement A, horizontal capacity. Every cut through three tiers
       has 289.9 um of free height, 816 horizontal tracks at the flow's
       layer adjustment, over 1,690 of the 2,359 um width. Run 011 carried
       1,044 to 1,071 horizontal crossings at x = 1,010 to 1,210 um, with
       978 to 994 nets spanning those lines, which a uniform shrink does
       not reduce.
     - serious
     - Run only to the global-route probe on the placed outline, and go
       further only without overflow at x = 900 to 1,500 um. Flat macros
       put at least 1,299 um of the width under three tiers; that width
       belongs at the die ends, where run 011 carried 160 to 620
       crossings.
     - run 012 (probe)
   * - F2
     - Arrangement A, placement density. PLACE_DENSITY stayed at 0.35,
       which the placer replaces with a uniform 0.52 (GPL-0302).
     - minor
     - Density set explicitly on the branch.
     - run 012
   * - F3
     - Arrangements A and B, utilization as the floorplan check measures
       it. A reads 46.9% and B 47.6% on the power-grid database; run 011's
       growth through placement and repair gives about 53% placed and 61%
       final, over the check's 45 +/- 5% band.
     - minor
     - The utilization row stays pending; the figure is given both on
       synthesized and on placed cells.
     - floorplan check
   * - F4
     - Arrangement B, horizontal capacity at x = 853 to 1,263 um, where it
       keeps run 011's column of ring1, work0 and plane1: 773 tracks
       against 978 to 994 spanning nets. Its treatment of pin density adds
       no horizontal track.
     - serious
     - Not run as drawn. The arrangement is revised to keep the centre
       columns at two tiers (case F5).
     - run 013
   * - F5
     - Arrangement B, revised (the ring and coefficient banks in the
       west, the centre kept at two tiers where it can be). Every
       three-tier cut has 287.2 um of free height and 810 tracks over
       1,403.6 um of the width; at run 011's crossings 682 um of it
       carries more than 810, up to 1.65 times capacity at x = 1,258 to
       1,536 um. Any three-tier order needs at least 1,304 um, and only
       1,010 um of this die's width stayed at 810 or below in run 011.
       Carrying 1,071 crossings at 80% needs 197 um more height, a die of
       4.11 mm2.
     - serious
     - Run only to the global-route probe; an overflow there ends the
       arrangement in a 3.7 mm2 die, and the die-area goal or the 45%
       target then stands open with its figure.
     - run 013 (probe)
   * - F6
     - Arrangement B, revised: ring1's 75 used nets all lead west of the
       FFT pocket and cross the centre cuts, so the grouping removes less
       centre traffic than drawn.
     - minor
     - Counted among the crossing nets.
     - run 013
   * - F7
     - Arrangement B, revised: 85,000 um2 of cells planned in 122,971 um2
       of rows west of the pocket (0.69) against a placement density of
       0.60.
     - minor
     - The region is planned at 0.55 or less.
     - run 013
   * - F8
     - Arrangement B, revised: a plain global placement at a density of
       0.60 diverged (GPL-0324) and kept an unspread placement
       (GPL-0999), which the flow does not stop on.
     - minor
     - The run reads its log for both messages and stops on either.
     - run 013


3. Review after release 1.0
===========================

The outline section of the plan and the work after release 1.0 were read
against the requirements, the released records and the macro views by a
reader who had no part in them, by reading only. The next table gives
its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R17
     - Every macro carries port-0 pins on its west edge, so a row of 1 kB
       banks in a centre pocket needs 1,040 to 1,100 um with its channels,
       against 967 to 1,027 um of pocket. The outline had been argued from
       vertical routing, with run 002, a band-height run, counted as an
       arrangement.
     - serious
     - The outline rests on the width bound: at least 1,232 um of the
       width under three tiers and a two-tier pocket of at most about
       800 um (section 8.5 of the specification), with runs 012 and 013
       named as they were.
     - the utilization and die-area rows of ``signoff/pending``
   * - R19
     - One timing model per corner cannot serve setup and hold. Scaled by
       the late derate, a clock-to-output arc of about 1.8 ns at
       ff_n40C_1v95 is 0.18 ns slower than the block's early timing,
       beyond its 0.102 ns of hold slack; scaled by the early derate,
       setup is optimistic.
     - serious
     - A max model with late timing and a min model with early timing at
       each corner, read with ``-max`` and ``-min``, each compared with
       the block's own timing for its own check and padded by the
       measured error.
     - the model comparison of ``make views`` and ``make eco-views``,
       which fails above 5 ps of optimism (run 019)
   * - R20
     - The routed arrangement's area estimate kept run 013's width and a
       1.40:1 die. At about 1.6:1 the centre cut needs about 475 um of
       free height, a die about 1,705 to 1,725 um tall.
     - serious
     - No smaller outline is attempted. The estimate is given in
       section 8.5.3 of the specification and in the die-area row.
     - section 8.5.3 of the specification
   * - R18
     - The port-1 control logic of each macro (``control_logic_r`` in the
       kit's netlist) drives its wordline enable from the inverted clock
       and a chip select held in a flop clocked by ``clk1``. With
       ``clk1`` tied low and never clocked, the enable follows the flop's
       power-up state and can hold a port-1 wordline on.
     - serious
     - ``clk1`` of the eight single-port macros is tied high, with
       ``csb1`` high and ``addr1`` fixed (``rtl/sram_wrapper.sv``;
       specification, section on the memories).
     - bench, coverage, mutants and the rtl check after the tie-off, on
       the synthesized netlist (``doc/verification.rst``, section 4) and
       on the final database of run 021, whose tree holds twelve macro
       clock pins and whose constrained and clocks groups pass, and the
       ngspice run of ``control_logic_r`` (``make sram-port1-sim``) and
       its bad input with ``clk1`` low
   * - R21
     - A packet-out pin moves 86.5 um west in the late change, and the
       revision moves only buffers, so a register within 100 um of its
       base pin can stand 186 um from its new one.
     - serious
     - Global placement sets each packet-out register within 100 um of
       both its base slot and its slot in the late change, and holds it
       there (``flow/scripts/ports.tcl``, ``global_place.tcl``).
     - the floorplan check's register-to-pin distance on the final
       database of each revision, which fails above 100 um and rejects
       a register moved away (``tests/cases/check_floorplan``); run 021:
       at most 97.1 um in the base and 98.1 um in the revision


4. Review for release 1.3
=========================

Section 15 of the plan, the span rule on the refined lag made as a
functional ECO, was read against the requirements, the specification, the
model, the peak engine's RTL, the ECO scripts and the run records by one
reader with no part in it, by reading only. Its peak-shape figures were
worked by hand on an ideal peak and are checked here by the model's sweep
(``model/span_sweep.py``). The next table gives its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R23
     - The lower end of a block's span is exact, but the parabolic estimate
       is pulled toward the cell centre by up to about 0.21 lag. An exact
       division on the refined lag therefore loses arrivals: at
       S = 0x86AF, lags 243.59 to 243.80 are reported by neither block.
     - serious
     - The refined rule errs toward reporting twice by a margin of 1/4
       lag, ``(256 k + D* - 192) S < 2^31``, and flags every report that
       the next or the previous block may repeat (specification, sections
       3.9.1 and 3.9.2). The scale's lower bound rises to 0x8123.
     - the model's sweep (no arrival lost, every double report flagged,
       worst estimator error 0.213 lag) and the bench case
       ``span_refined``
   * - R24
     - A saturated cell has offset 0 and is the first of its plateau. At
       S = 0x9D2F a plateau whose left edge lies at lags 208.0 to 208.47
       is rejected by a refined rule that judges it with offset 0, and
       the next block cannot find it.
     - serious
     - A saturated candidate is judged with D* = -128. The sweep shows
       that the grid rule of release 1.2 reports this plateau as well
       (cell 209 at 0x9D2F lies below 257 samples), so the loss belongs
       to a refined rule without this term.
     - the model's sweep on saturated plateaus, and the plateau at
       0x9D2F in the bench case ``span_refined``
   * - R25
     - Synthesis is flat, so a fresh synthesis renumbers every gate, and
       a comparison of flat netlists finds thousands of changed cells
       against the 800-cell bound.
     - serious
     - The new logic is a module of its own (``rtl/span_rule.sv`` in the
       copy), synthesized alone and spliced into the routed database at
       named registers and nets (``eco/span_patch.sv``). It judges a band
       candidate with the peak engine's own divider.
     - the frozen check's cell figures and the equiv and rtl checks of
       ``kohat_acq_fix``
   * - R26
     - Four levels in one whole run take about 6 h 53 min without
       contention.
     - serious
     - ``kohat_acq_eco`` leaves the release run and stays buildable by
       ``make eco-views``. The patch is synthesized beside the base, each
       level's own checks run as soon as it is built, and the base's
       sign-off runs beside the fix's build.
     - the release run's timeline
   * - R27
     - At 0x8101 one 1/256-lag step at lag 255 is owned but never scanned.
       New registers on an ungated leaf would change their clock against
       the RTL.
     - minor
     - The raised bound closes the step. The new registers take a leaf of
       the peak engine's gated clock.
     - the model's tests of the bound, and the clocks and equiv checks of
       ``kohat_acq_fix``
