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

The picture shows the routed base revision of run 015 (metals met1 to met5):
three tiers of SRAM macros, the logic in the two bands between them, and
the met4 and met5 supply straps.

## Targets and results

The table gives each target of the specification against the figure
measured on the routed design, with the run that measured it (`runs/`).
The base revision's figures come from run 015 (`runs/015-closing-run.rst`),
`make signoff` in a clean clone with an empty build folder on commit
696e5b0, whose checkout moved forward while it ran to e656b8f; every stage
of the base ran on the files that commit holds (the record says how).
Four flow changes came after it: the tree step parts every leaf wider
than 200 um (704ec90), the antenna fallback serves every reroute
(5390fb5), and a diode that repair_antennas cannot legalize goes beside
its net's driver with every other cell's placement status restored
(2780dd1, 9a6f310). Run 016 (`runs/016-release-run.rst`), `make signoff`
on them in a clean clone with an empty build folder, stopped twice in the
repair stage on the last two causes and was started a third time in the
same folder; it had not reached sign-off when these figures were written,
so none of them is its.

| Target | Specification | Measured, base revision | Source |
|---|---|---|---|
| Core clock | 80 MHz at ss_100C_1v60 with 5% OCV, hold also at ff_n40C_1v95 | setup +0.420 ns, hold +0.101 ns, in both modes at all three corners | run 015, slack |
| All sign-off checks | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 27 groups pass, clocks and goals open (a second sign-off run on the same database with the pending rows landed then, clocks among them; the first said FAIL only because it still listed the electrical rows, which passed, and not yet the clocks row) | run 015 |
| Throughput | a block within 102,400 cycles | 91,071 cycles (FIGURE block_cycles), also on the final netlist | run 015, bench, gatesim |
| Cells | about 37,000 (bar 74,000) | 47,899 synthesized; 497,810 um2 of cells at the end | run 015, size |
| Scan | eight chains, 20 MHz shift | eight chains, one of 798 and seven of 797 flops, stitched by placement; the shift simulation of the final netlist passes, and the four-state simulation has the control outputs known from cycle 3 | run 015, own checks |
| Clock gating | resampler, FFT and peak engine | three sdlclkp gates, SCE on scan_en | RTL |
| Clock tree | one tree, root near the die centre | insertion 3.649 ns mean for the registers at ss_100C_1v60 (2.058 at tt, 1.358 at ff), register skew 0.835 ns at ss; two clock pins at tt_025C_1v80 at 157 ps of slew against 150: open. With the leaves parted, a probe extraction of run 016's routed database (before repair) gives at most 144 ps; not signed off | run 015, clocks; run 016 probe |
| Uncertainty | setup 375 ps, hold 50 ps | in both modes' SDC; the sdc check passes | run 015, sdc |
| Port budgets | 4.4 ns sample, 5.0 ns packet links | in the SDC through at_mean_arrival; met | run 015, sdc, slack |
| SRAM pin registers | within 100 um of their pins | 828 pins, mean 19 um, worst 38 um, on the final database | run 015, floorplan check |
| Rectangle | about 1.6:1 | die 2,713.08 x 1,773.44 um, core 2,672.60 x 1,729.92 um, 1.545:1 | run 015 |
| Utilization | 45% of the area macros and halos leave | 19.1% at the floorplan: open | runs 002, 004 to 015 |
| Signal layers | met1 to met4, met5 for the grid | met1 to met4, 3.29 m of wire, no router violation, no antenna violation | run 015, routing, antenna |
| Electrical | the SDC's 1 ns slew and Liberty's limits | no pin over its limit at the three corners | run 015, electrical |
| Static IR drop | within 3% per rail, SRAMs at 8 mW | 1.03 mV on VPWR and 1.10 mV on VGND, 0.06%, with the grid fed over all its top straps | run 015, ir |
| Power | reported | 157.4 mW on the workload | run 015, power |
| DRC and LVS | clean | clean (SRAMs as black boxes; density not checked) | run 015, drc, lvs |
| Coverage | 90% of lines and branches | the coverage group passes (3 of 3 items) | run 015, coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30 caught (2 more equivalent), 18 of 20 in control logic | run 015, mutants |

The I/O revision moves the 34 packet-out pins into the reserved slots at
the west end of the north edge, with the revision's budgets (5.6 ns
sample, 6.25 ns packet in, 6.8 ns packet out), on the frozen base. Its
figures below are still run 011's, on the base of that run: in run 015 the
revision's script first stopped on an antenna diode due on a held clock
net, and in its second make the repair stage's first round left one antenna
net and stopped (`runs/015-closing-run.rst`). With the shared antenna
fallback, the revision's script and repair stage were run on a copy of
run 015's final base database as a probe: five rounds took it from 65
pins over their limits and setup at -6.073 ns to none, setup +0.053 ns and
hold +0.101 ns, each route clean; fill, views and sign-off were not run on
it (`runs/016-release-run.rst`).

| Target | Revision's bar | Measured, I/O revision | Source |
|---|---|---|---|
| Pin order | packet out in the 34 reserved slots (`flow/pins/eco.pins`) | 34 pins moved, 95 port cells with them (33 registers, bound 40); the floorplan check passes the order | run 011 |
| Frozen base | ports, clock tree, logic and outline kept | the frozen check passes; 141 cells touched (7 added, 40 resized, 94 moved), bound 800 | run 011, frozen |
| Port budgets | 5.6 ns sample, 6.25 ns packet in, 6.8 ns packet out | met: setup +0.065 ns, hold +0.096 ns | run 011, slack, sdc |
| All sign-off checks | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 27 checks pass; electrical (10 pins over the slew limit), clocks, rtl and drc, as in the base, are open | run 011 |


## Status

The design is not signed off. Run 015 routed the base revision to GDS with
setup and hold met, no pin over its slew or capacitance limit, and every
sign-off group passing but two: the clock slew at tt_025C_1v80 on two pins
of one long leaf (157 ps against 150 ps), and the die-area goal, with the
utilization target beside it. The die-area goal and the utilization
target stand in `signoff/pending` with their cause. The clocks rows were
taken out of it (d697a11): on run 016's routed database, with every leaf
wider than 200 um parted, a probe extraction at tt_025C_1v80 gives the
clock pins at most 144 ps (on run 015's final database the same probe
gives the command's 157.24 ps). No sign-off run has judged that tree yet,
so the clocks group is open until one does.

Run 016, the closing run on that tree, stopped twice in the repair stage.
First, repair_antennas could not legalize two diodes for a tie net to an
unused SRAM address pin on the north tier's top edge, where no row lies
within the legalizer's reach (DPL-0036): such a diode now goes beside its
net's driver, the tie cell, which serves the pin since a tie output has no
diffusion (2780dd1). Second, the failed call had left 81,739 cells FIRM,
so the next round's resized cells were not legalized (DPL-0033): the
recovery now gives every cell back its status (9a6f310). At the time of
writing the third start had passed both points: its second repair round
(304 pins, setup -0.031 ns) had placed its cells, and the run had reached
neither the final database nor sign-off.

Run 014's routed database started its repair rounds with 678 pins over
their limits and setup at -2.156 ns; the cause was global routing, which
sent long nets of the bands along the strips between the die edge and the
macros against it, where no row stands, so repair_design's repeaters on
them were legalized up to 440 um away and left millimetres of unbuffered
wire. Those strips are now closed to routing but for a lane of one routing
cell along each macro (`obstruct_edge_strips` in `flow/scripts/groute.tcl`),
and met1 keeps 60% of its tracks at global routing. Run 015's routed
database then started the repair stage with 463 pins and setup at +0.424
ns, and four rounds ended with none, setup +0.420 ns and hold +0.101 ns.
The antenna rounds of the detailed route leave no net behind: a net that
repair_antennas no longer takes gets a diode beside each named gate pin.

The I/O revision is not signed off either. In run 015 its script stopped
when an antenna diode was due on a clock leaf that the revision holds from
the resizer (ODB-0373); the hold is now lifted for the antenna repair
alone. Rebuilt, its repair stage's first round then left one antenna net
and stopped: the fallback that gives such a net diodes at its gate pins
served only the base's detailed route, and is now shared with every
reroute (`route_eco.tcl`). On a copy of run 015's base its script and
repair stage now reach no miss in five rounds (a probe; see the first
table's notes), but the revision has not been rebuilt in a run since; its
figures in the second table are run 011's. `signoff run --release` on
run 015's base says SIGNOFF FAIL (28 groups pass; clocks and goals, then
pending, fail under the release bars). Release 1.0 is not made: neither
run 015 nor run 016 is one whole `make signoff` of a single commit, and
run 016 had not reached sign-off.

The flow runs: synthesis, scan insertion, floorplan (three tiers of SRAMs
with 240 um logic bands), power grid, placement with the SRAM pin
registers held at their pins, scan stitching by placement, the clock tree
(every register on a leaf, and a register that the tree builder leaves on
a branch net gets a leaf buffer of its own), global route with the edge
strips closed and repair on wire parasitics fitted to the sign-off
extraction (`flow/scripts/rc.tcl`, fitted by `fit_rc.py` to run 011's
SPEFs) and antenna diodes, detailed route with its antenna rounds, and one
post-route repair stage (`flow/scripts/route_fix.tcl`). That stage runs up
to six rounds, each timed on a fresh extraction of the routed database in
sessions of its own (`extract.tcl`, whose SPEF of run 011's final database
was byte for byte the command's own), and routes the changed nets again
after each round. Fill, GDS and the hand-off views follow. The I/O
revision is made by script on the final base database
(`flow/scripts/eco.tcl`): pins and port cells move, their nets are routed
again by the same procedure (`route_eco.tcl`), and the same repair stage
follows with the revision's budgets.

The utilization target (45%) and the die-area goal (3,700,000 um2) are not
met. The block routes on met1 to met4 only with 240 um logic bands, at
19.1% of the area that macros and halos leave, on a die of 4,811,480 um2.
Three arrangements were tried at the 45% outline: the routed tiers with
their bands varied (runs 002 and 004 to 011), the units grouped with the
macros that they read and write (run 012, 26,898 of global-route overflow
with both bands full horizontally), and two tiers at the centre (run 013,
global placement diverged at every density tried). In each the cause is
the same: three tiers of flat macros in a 3.7 mm2 die leave about 290 um
of free height, about 810 horizontal tracks, where the routed design
carries about 1,050 horizontal wires. Run 015 adds to that: with the edge
strips closed, the bands at 240 um needed met1 at 60% of its tracks to
route. Their flow files are kept on the branches `outline-A` and
`outline-B`; the review of the arrangements is in `doc/design_review.rst`,
section 2.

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
  database a first-round split took setup from -0.96 to -5.43 ns).
- The clock tree builder bounds a leaf's load but not its span: in run 015
  one leaf drives three registers over 535 um, and two clock pins see
  157 ps of slew at tt_025C_1v80 (bar 150 ps). The tree step now parts
  every leaf wider than 200 um (`LEAF_SPAN`) with a copy of its buffer on
  the same parent net; in run 016 it parted 16 leaves, that one among
  them, and left 8 whose far part lies on a macro or its halo (the unused
  ports' clock pins). A probe extraction of run 016's routed database
  gives at most 144 ps at tt; no sign-off run has judged it, and the
  clocks rows are no longer in `signoff/pending`.
- A diode that repair_antennas cannot legalize (a gate pin on a macro edge
  that faces the die edge, with no row in reach) is moved to its net's
  driver. That serves a tie net, whose driver has no diffusion and where
  the piece of wire to the pin joins the rest of the net at the tie
  cell's end; on another net a diode there may not protect the pin, and
  the antenna check after the next detailed route is then what catches it
  (the stage stops on any antenna net).
- The command's rtl check passes, but says that 184 of its 19,745 compare
  points (u_fft_engine.full_ii[6], full_ir[7] and others) rest on 20,000
  random cycles rather than a proof (run 015).
- Global routing keeps a lane of 6.9 um open along each macro that faces
  the die edge, for the unused ports' pins there; a long net can still
  take that lane, and legalization moved 18 cells more than 50 um
  from their place at global routing in run 015.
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
- The hand-off timing models leave out the 5% derates, which
  write_timing_model drops, so their port arcs are up to 0.34 ns
  optimistic at ss_100C_1v60 against the block's own timing; without the
  derates they match it within 41 ps (Kohat-ACQ integration notes,
  section 10.2). They have not been used at a top level.
- The unused second ports of the eight single-port macros have their clock
  pins on the tree, each joined to a leaf up to 560 um away; tying them off
  in the wrapper would take that wire off the tree.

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
| `make views` | the base revision from RTL through scan stitching, clock tree, routing, the repair stage and fill to the GDS, and its hand-off views, checked: GDS, LEF, netlists with and without supply pins, SDC of both modes, Liberty and SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, pin order |
| `make eco-views` | the I/O revision on the base revision's final database, and its views, checked, with the list of cells that it touched |
| `make signoff` | everything from a clean checkout: both revisions and their views, `signoff run` on each (with `--record`), then the project's own checks on both routed designs |
| `make clock-report` | skew and insertion delay at the three corners, with the last sign-off run's extraction |
| `make npc-pairs` | the cell abutments that break npc.2, each of which the settings must hold off |
| `make groute picture unit-map` | congestion probe and pictures of the placed database |
