# Kohat-ACQ acquisition engine

`kohat_acq` is the acquisition engine of a subsea acoustic modem SoC. It
finds the arrival time and Doppler scale of a preamble in a 200 kS/s stream
of complex samples by testing twelve scale hypotheses per 256-sample block:
a polyphase resampler, a 512-point block-floating-point FFT correlation
against a stored replica spectrum, a scale-delay power plane and a 3x3 peak
search with parabolic interpolation. It is one flat block in sky130hd with
an 80 MHz core clock, ten OpenRAM SRAM macros and about 48,000 synthesized
cells, and its configuration and results travel as packets on two 32-bit
valid/ready links.

![layout](runs/layout.png)

The picture shows the routed base revision of run 019, the release run of
release 1.1 (metals met1 to met5): three tiers of SRAM macros, the logic
in the two bands between them, and the met4 and met5 supply straps.

## Release 1.1

Release 1.1 is tag `v1.1`. Its figures come from run 019
(`runs/019-release-run.rst`): one `make signoff` in a clean clone of
commit a7cda29 with an empty build folder and eight threads, left alone
from start to end. The release commit differs from a7cda29 only in docs
(the README, the integration notes, the specification's section on the
late change, the review table and `doc/arc_table.py`, which prints the
integration notes' tables), `runs/` and `signoff/pending`; no flow stage
reads any of them.

**The design is not signed off.** Both revisions read SIGNOFF OPEN: every
group that measures them passes, and the one open item of each is the
die-area goal (4,811,480 um2 against at most 3,700,000 um2), with the 45%
utilization target beside it; both stand in `signoff/pending` with their
cause, the width bound (see Status). `signoff run --release`, whose bars
count a pending row as a failure, says SIGNOFF FAIL for the base (29 groups pass;
goals fail on the die area) and SIGNOFF FAIL for the revision (30 groups pass;
goals fail on the die area; it ended after release 1.1's commit). Of the project's
own checks 8 of 9 passed; the one that failed is a test that could not
run (see Status).

Release 1.1 changes two things against release 1.0 (tag `v1.0`, run
017). The I/O revision keeps the packet-out registers in place on their
clock leaves and moves only the port buffers to the new pins, which
closes the clock slew that failed it in run 017 (266.61 ps). The
hand-off views give a pair of timing models at each corner, a max model
with the late derates for setup and a min model with the early derates
for hold, each compared with the block's own timing in `make views` and
`make eco-views` (integration notes, section 10.2). The base's layout
did not change: every figure of run 019's base equals run 017's.

## Targets and results

The table gives each target of the specification against the figure
measured on the routed design of run 019, commit a7cda29. The sign-off
command's figures are in `runs/signoff.csv`; "own checks" are the
project's scripts, which `make signoff` runs after both sign-off runs.

| Target | Specification | Measured, base revision | Source |
|---|---|---|---|
| Core clock | 80 MHz at ss_100C_1v60 with 5% OCV, hold also at ff_n40C_1v95 | setup +0.625 ns, hold +0.102 ns, in both modes at all three corners | run 019, slack |
| All sign-off checks | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 28 groups pass; goals open on the die area (pending) | run 019 |
| Throughput | a block within 102,400 cycles | 91,071 cycles (FIGURE block_cycles), also on the final netlist | run 019, bench, gatesim |
| Cells | about 37,000 (bar 74,000) | 47,899 synthesized; 501,271 um2 of cells at the end | run 019, size |
| Scan | eight chains, 20 MHz shift | eight chains, one of 798 and seven of 797 flops, stitched by placement; the shift simulation of the final netlist passes, and the four-state simulation has the control outputs known from cycle 3 | run 019, own checks |
| Clock gating | resampler, FFT and peak engine | three sdlclkp gates, SCE on scan_en | RTL |
| Clock tree | one tree, root near the die centre | insertion 3.735 ns mean for the registers at ss_100C_1v60 (2.098 at tt, 1.384 at ff), register skew 0.904 ns at ss; every clock pin within the slew limits at the three corners (the clocks group passes) | run 019, clocks, own checks |
| Uncertainty | setup 375 ps, hold 50 ps | in both modes' SDC; the sdc check passes | run 019, sdc |
| Port budgets | 4.4 ns sample, 5.0 ns packet links | in the SDC through at_mean_arrival; met | run 019, sdc, slack |
| SRAM pin registers | within 100 um of their pins | 828 pins, mean 19 um, worst 40 um, on the final database | run 019, floorplan check |
| Rectangle | about 1.6:1 | die 2,713.08 x 1,773.44 um, core 2,672.60 x 1,729.92 um, 1.545:1 | run 019 |
| Utilization | 45% of the area macros and halos leave | 19.1% at the floorplan: open | runs 002, 004 to 019 |
| Signal layers | met1 to met4, met5 for the grid | met1 to met4, 3.29 m of wire, no router violation, no antenna violation | run 019, routing, antenna |
| Electrical | the SDC's 1 ns slew and Liberty's limits | no pin over its limit at the three corners | run 019, electrical |
| Static IR drop | within 3% per rail, SRAMs at 8 mW | 1.03 mV on VPWR and 1.10 mV on VGND, 0.06%, with the grid fed over all its top straps | run 019, ir |
| Power | reported | 157.7 mW on the workload | run 019, power |
| DRC and LVS | clean | clean (SRAMs as black boxes; density not checked) | run 019, drc, lvs |
| Coverage | 90% of lines and branches | the coverage group passes (3 of 3 items) | run 019, coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30 caught (2 more equivalent), 18 of 20 in control logic | run 019, mutants |

The I/O revision moves the 34 packet-out pins into the reserved slots at
the west end of the north edge, with the revision's budgets (5.6 ns
sample, 6.25 ns packet in, 6.8 ns packet out), on the frozen base of the
same run (`flow/scripts/eco.tcl`). A pin move needs no RTL or test
change, so the repository has no `eco/` patch, and the flow has no step
that applies one: a patch would be applied with `git apply` to a copy of
the checkout, and `make eco-views` run in that copy; that step is not
written.

| Target | Revision's bar | Measured, I/O revision | Source |
|---|---|---|---|
| Pin order | packet out in the 34 reserved slots (`flow/pins/eco.pins`) | 34 pins moved, 49 port buffers with them, no register moved (bound 40); the floorplan check passes the order | run 019, own checks |
| Frozen base | ports, clock tree, logic and outline kept | the frozen check passes; 89 cells touched (22 added, 18 resized, 49 moved), bound 800; listed in `kohat_acq.touched` | run 019, frozen |
| Port budgets | 5.6 ns sample, 6.25 ns packet in, 6.8 ns packet out | met: setup +0.285 ns, hold +0.105 ns | run 019, slack, sdc |
| Clock tree | the base's tree, frozen | every clock pin within the slew limits at the three corners (the clocks group passes) | run 019, clocks |
| All sign-off checks | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 29 groups pass, frozen among them; goals open on the die area (pending) | run 019 |

## Status

The design is not signed off. In run 019 the base revision passes every
group that measures it: setup +0.625 ns and hold +0.102 ns in both modes
at the three corners, no pin over its slew or capacitance limit, the
clock tree within its slew and skew bars (the tree step parts every leaf
wider than 200 um), clean DRC, LVS, antenna and routing. Every one of its
figures equals run 017's. The I/O revision, remade on that base by script,
passes every group that measures it too: it moves the 34 packet-out pins
and their 49 port buffers and no register, meets its port budgets (setup
+0.285 ns, hold +0.105 ns), touches 89 cells (bound 800) and changes no
clock buffer or gate; the clock slew that failed it in run 017 (266.61 ps
on the moved registers' leaves) is gone. The one open item of each
revision is the die-area goal, with the utilization target beside it;
both stand in `signoff/pending` with their cause. The views of both
revisions pass their checks, the max and min timing models of each corner
among them (integration notes, section 10.2).

The project's own checks, run after both sign-off runs, passed 8 of 9:
the backend checks' own tests rejected 13 of their 14 bad inputs, and one
of them, `views_no_derates`, could not run, because make had removed the
plain timing models that it reads as intermediate files. That test is a
listed miss of release 1.1, so `make signoff` ended with an error; the
fix came after the release (`runs/019-release-run.rst`).

The flow runs: synthesis, scan insertion, floorplan (three tiers of SRAMs
with 240 um logic bands), power grid, placement with the SRAM pin
registers held at their pins, scan stitching by placement, the clock tree
(every register on a leaf, a register that the tree builder leaves on a
branch net given a leaf buffer of its own, and every leaf wider than
200 um parted), global route with the edge strips closed and repair on
wire parasitics fitted to the sign-off extraction (`flow/scripts/rc.tcl`,
fitted by `fit_rc.py` to run 011's SPEFs) and antenna diodes, detailed
route with its antenna rounds, and one post-route repair stage
(`flow/scripts/route_fix.tcl`). That stage runs up to six rounds, each
timed on a fresh extraction of the routed database in sessions of its
own (`extract.tcl`, whose SPEF of run 011's final database was byte for
byte the command's own), and routes the changed nets again after each
round; in run 019, as in run 017, it ended after three rounds with no miss. Fill, GDS and
the hand-off views follow. The I/O revision is made by script on the
final base database (`flow/scripts/eco.tcl`): pins and port buffers move,
their nets are routed again by the same procedure (`route_eco.tcl`), and
the same repair stage follows with the revision's budgets.

The utilization target (45%) and the die-area goal (3,700,000 um2) are not
met, and the cause is the width bound (specification, section 8.5). Flat
macros stand in rows, and the six 2 kB and four 1 kB macros are 6,018 um
wide in all. A 3.7 mm2 die at 1.6:1 has a core about 2,393 um wide, so at
least 1,232 um of its width lies under all three tiers, where about 810
horizontal tracks on met1 to met4 remain (287.2 um of free height, run
013) against about 1,050 wires across the centre of the routed design
(run 011). Every macro's port-0 control and address pins on its west edge
need a channel too, which keeps a two-tier centre pocket to at most about
800 um. The attempts, named as they were: run 002 was the first placement
of the tiers, at 43.4%, and its global route overflowed by 46,191; run
012 grouped the units beside their macros on a 3.65 mm2 die, placed at
52.5% and overflowed by 26,898 with both bands full horizontally; run 013
put the 1 kB banks at the middle tier's ends on a 3.64 mm2 die, and its
global placement diverged at densities 0.60 to 0.70, so it was never
placed. The best outline that routes is 4,811,480 um2 (2,713.08 x
1,773.44 um, 240 um bands; runs 010, 011, 014, 017 and 019), at 19.1% of
the area that macros and halos leave. At about 1.6:1 the tiers could
reach a die about 1,705 to 1,725 um tall, 4.63 to 4.68 mm2 at the routed
width, only with bands of about 206 to 216 um, close to the 200 um bands
on which run 010's detailed route failed on met1 shorts; no smaller
outline is being attempted. The records
`runs/012-outline-a.rst` and `runs/013-outline-b.rst` describe those two
arrangements; their flow files stood on the branches `outline-A` and
`outline-B`, which this repository no longer holds. The review of the
arrangements is in `doc/design_review.rst`, sections 2 and 3.

Since release 1.1, the main branch holds the changes of release 1.2: the
unused second ports' clocks tied high in the SRAM wrapper, and every port
register held within 100 um of its pins in both revisions, with the
floorplan check measuring it. Run 020 (`runs/020-release-run.rst`), a
whole `make signoff` of commit 319b10e, is its release run. Its base
reads SIGNOFF OPEN with the die-area goal alone open (setup +0.638 ns,
hold +0.102 ns, 140.53 mW, twelve macro clock pins on the tree, every
port register within 97.1 um of its pins). Its first attempt at the
revision was stopped in detailed routing (4,305 violations in the fourth
iteration), and commit ab771d8 routes only the moved pins' nets; the
revision is being made again in the same checkout. The figures of this
README are release 1.1's until that run's record is complete.

## RTL freeze

The RTL is frozen at commit 148e041 ("RTL after the freeze: registers hold
no constant or repeated bit"). The freeze was first declared at 74e5a11,
and moved because the command's rtl check failed on registers that
synthesis removed (runs 010 and 011): nine carry-save bits of each Booth
product are constant or copies, and only the others are now registered.
That commit leaves every output unchanged; bench, coverage and mutants
passed on it. After the freeze an RTL change needs a reason from a report,
a review or a failing test, and its commit message gives that reason.

## Levels

The design is one flat level: the SRAMs are the kit's macros and no block
is hardened on its own. The sign-off's flat timing across a hierarchy of
hardened blocks therefore does not apply (the command's `levels` check
says N/A).

## Open items and known weaknesses

Open items are listed in `signoff/pending` with their figures; those that
the command does not measure stand under keys without a colon. Besides
them:

- The repair stage's rounds stop at six; a round can make setup worse
  before the next one mends it (run 015: +0.424 ns at the first round's
  start, -0.156 ns at the second's, +0.420 ns at the end; on run 011's
  database a first-round split took setup from -0.96 to -5.43 ns). In
  runs 017 and 019 it needed three rounds on the base, and in run 019 two on the
  revision.
- The clock tree builder bounds a leaf's load but not its span; the tree
  step parts every leaf wider than 200 um (`LEAF_SPAN`) with a copy of its
  buffer on the same parent net. In runs 017 and 019 it parted 16 leaves and left
  8 whose far part lies on a macro or its halo (the unused ports' clock
  pins); the clocks group passes on the base. Register skew is 0.904 ns
  and mean insertion 3.735 ns at ss_100C_1v60 (`make clock-report`):
  one tree from the die centre to the corners of a 2.7 mm die.
- A diode that repair_antennas cannot legalize (a gate pin on a macro edge
  that faces the die edge, with no row in reach) is moved to its net's
  driver. That serves a tie net, whose driver has no diffusion and where
  the piece of wire to the pin joins the rest of the net at the tie
  cell's end; on another net a diode there may not protect the pin, and
  the antenna check after the next detailed route is then what catches it
  (the stage stops on any antenna net).
- The command's rtl check passes, but says that 186 of its 19,745 compare
  points (u_fft_engine.full_ii[6], full_ir[6] and others) rest on 20,000
  random cycles rather than a proof (runs 017 and 019).
- Global routing keeps a lane of 6.9 um open along each macro that faces
  the die edge, for the unused ports' pins there; a long net can still
  take that lane, and legalization moved 21 cells more than 50 um
  (at most 438 um) from their place at global routing in runs 017 and 019.
- The output ports' registers are not at their pins in the base: on the
  final database of runs 017 and 019 (the same layout) the 33 packet-out registers stand 113 to 1,045 um
  (Manhattan) from their pins, and pkt_in_ready's 445 um (a probe of the
  database, not a check of the project). The port budgets are met with
  that wire. The architecture's plan put port flops at the pins; the
  placer drew these toward their logic, and no stage holds them, as one
  holds the SRAM pin registers.
- At scales well above 1 an arrival within about half a lag of a block
  boundary can be reported by two consecutive blocks
  (`doc/design_review.rst`, case A).
- Two mutants survive in control logic: the decoder's input skid buffer
  count without reset, which the four-cycle minimum reset drains, and a
  clock-gate enable term that only wastes power.
- The SRAMs have a typical-only Liberty view, used at every corner with a
  10% derate, so every SRAM timing figure is an estimate, and their power
  is only what that view and the configuration state.
- The IR-drop figure is taken with the grid fed over all its top straps,
  the command's default; the top level's real feed points are not known
  here, so it is a lower bound.
- The hand-off timing models are a max and a min model at each corner,
  made from write_timing_model's model, which drops the 5% derates, by
  moving each port arc to the block's own derated timing where it was
  optimistic (Kohat-ACQ integration notes, section 10.2). They were
  compared with the block only in sta, with the model in a wrapper;
  the arcs of the scan ports and rst_n are neither compared nor moved,
  and the models have not been used at a top level.
- The unused second ports of the eight single-port macros have their clock
  pins on the tree, each joined to a leaf up to 560 um away; tying them off
  in the wrapper takes that wire off the tree, a change that follows
  release 1.1. In runs 017 and 019 four of
  them (clk1 of g_memory[0], [1], [2] and [7]) see 187 to 221 ps of slew
  at tt_025C_1v80, over the 150 ps that register clock pins are held to;
  the clocks group counts the 6,379 register clock pins and does not
  judge these, and the ports behind them are never enabled.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `kohat_acq.sv` |
| `tb/` | the self-checking top-level testbench |
| `tests/` | generated bench cases (`cases/`, by `gen_cases.py`), unit benches (`unit/`), bad inputs of the project's own checks (`checks/`) |
| `model/` | the bit-exact Python reference model and its tests |
| `flow/` | constraints by mode, pin-order files, macro table, flow settings and one Tcl script per stage |
| `scripts/` | the project's own checks: floorplan and scan targets, clock skew, scan shift and four-state simulations, hand-off views |
| `signoff/` | sign-off configurations of both revisions, locked limits and open items (`pending`) |
| `doc/` | specification, interface and register map, design review, verification, integration notes |
| `runs/` | the run table, a record of each run that decided something, and the recorded sign-off figures (`signoff.csv`) |

## Tools

The project needs the installed `signoff` command (version 1.6), which is
its sign-off, together with Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog 13, KLayout with its Python module, Magic and
Netgen, Python 3 with numpy and pytest, and the sky130A kit with
`sky130_fd_sc_hd` and the `sky130_sram_macros` under `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test: model tests, case check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the project's own checks that need no routed design |
| `make place` | RTL to the placed database |
| `make views` | the base revision from RTL through scan stitching, clock tree, routing, the repair stage and fill to the GDS, and its hand-off views, checked: GDS, LEF, netlists with and without supply pins, SDC of both modes, a max and a min Liberty model and SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (each model compared with the block's own timing, at most 5 ps optimistic), pin order |
| `make eco-views` | the I/O revision on the base revision's final database, and its views, checked, with the list of cells that it touched |
| `make signoff` | everything from a clean checkout: both revisions and their views, `signoff run` on each (with `--record`), then the project's own checks on both routed designs |
| `make clock-report` | skew and insertion delay at the three corners, with the last sign-off run's extraction |
| `make npc-pairs` | the cell abutments that break npc.2, each of which the settings must hold off |
| `make groute picture unit-map` | congestion probe and pictures of the placed database |
