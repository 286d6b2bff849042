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

The picture shows the routed base revision of run 011 (metals met1 to met5):
three tiers of SRAM macros, the logic in the two bands between them, and
the met4 and met5 supply straps.

## Targets and results

The table gives each target of the specification against the figure
measured on the routed design, with the run that measured it (`runs/`).
These figures come from run 011, on the flow and RTL of commit 84ea4d4;
the fixes since then are not in them, because run 014, the closing run on
them, stopped in its first repair round (see Status).

| Target | Specification | Measured, base revision | Source |
|---|---|---|---|
| Core clock | 80 MHz at ss_100C_1v60 with 5% OCV, hold also at ff_n40C_1v95 | setup +0.064 ns, hold +0.096 ns, in both modes at all three corners | run 011, slack |
| All sign-off checks | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 26 checks pass, electrical, clocks, rtl and drc stay open, 4 do not apply (a second whole run on run 011's database with the landed pending rows; run 011 itself said FAIL only because it still listed rows that it cleared) | run 011 |
| Throughput | a block within 102,400 cycles | 91,071 cycles (FIGURE block_cycles), also on the final netlist | run 011, bench, gatesim |
| Cells | about 37,000 (bar 74,000) | 47,944 synthesized, 62,613 placed with taps, diodes and repair | run 011, size |
| Scan | eight chains, 20 MHz shift | eight chains, five of 798 and three of 797 flops; the shift simulation of the final netlist passes | run 011, own checks |
| Clock gating | resampler, FFT and peak engine | three sdlclkp gates, SCE on scan_en | RTL |
| Clock tree | one tree, root near the die centre | insertion 3.62 ns mean at ss_100C_1v60, register skew 0.90 ns; one port register 0.62 ns early (bar 0.5) | run 011, clocks |
| Uncertainty | setup 375 ps, hold 50 ps | in both modes' SDC; the sdc check passes | run 011, sdc |
| Port budgets | 4.4 ns sample, 5.0 ns packet links | in the SDC through at_mean_arrival; met | run 011, sdc, slack |
| Rectangle | about 1.6:1 | die 2,713.08 x 1,773.44 um, core 2,672.60 x 1,729.92 um, 1.545:1 | run 011 |
| Utilization | 45% of the area macros and halos leave | 19.2% at the floorplan, 23.8% placed, 26.9% final without fill: open | runs 002, 004 to 011 |
| Signal layers | met1 to met4, met5 for the grid | met1 to met4, 3.37 m of wire, no router violation, no antenna violation | run 011, routing, antenna |
| Electrical | the SDC's 1 ns slew and Liberty's limits | 11 pins over the slew limit at ss_100C_1v60 (worst 1.82 ns), one over its capacitance limit: open | run 011, electrical |
| Static IR drop | within 3% per rail, SRAMs at 8 mW | 1.1 mV, 0.06%, with the grid fed over all its top straps | run 011, ir |
| Power | reported | 157.5 mW on the workload, 119.0 mW of it in the SRAMs | run 011, power |
| DRC and LVS | clean | LVS clean (SRAMs as black boxes); one npc.2 fault: open | run 011, drc, lvs |
| Coverage | 90% of lines and branches | 98.8% and 98.0% | run 011, coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30 (2 equivalent), 18 of 20 | run 011, mutants |

The I/O revision moves the 34 packet-out pins into the reserved slots at
the west end of the north edge and meets the revision's budgets (5.6 ns
sample, 6.25 ns packet in, 6.8 ns packet out) on the frozen base:

| Target | Revision's bar | Measured, I/O revision | Source |
|---|---|---|---|
| Pin order | packet out in the 34 reserved slots (`flow/pins/eco.pins`) | 34 pins moved, 95 port cells with them (33 registers, bound 40); the floorplan check passes the order | run 011 |
| Frozen base | ports, clock tree, logic and outline kept | the frozen check passes; 141 cells touched (7 added, 40 resized, 94 moved), bound 800 | run 011, frozen |
| Port budgets | 5.6 ns sample, 6.25 ns packet in, 6.8 ns packet out | met: setup +0.065 ns, hold +0.096 ns | run 011, slack, sdc |
| All sign-off checks | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 27 checks pass; electrical (10 pins over the slew limit), clocks, rtl and drc, as in the base, are open | run 011 |

## Status

The design is not signed off. Run 011 routed both revisions to GDS with
setup and hold met and left four sign-off items open in each, with the
utilization target and the die-area goal. Each has since been treated at
its cause: the RTL registers only the informative bits of each Booth
product (rtl; the check passes on the scan-inserted netlist), a register
that the tree builder leaves on a branch net gets a leaf buffer of its own
(clocks), and2_0 is kept out of use, since its npc shape faults against
eleven masters and decap_12 that abut it (drc; `make npc-pairs`), and the
post-route repair is one stage of rounds on a fresh extraction each, after
a global-route repair on fitted wire parasitics (electrical). Run 014 is
`make signoff` on those fixes from a clean checkout with an empty build
folder. It routed with no overflow and no violation, but the first repair
round's detailed route of 1,079 nets kept one violation for an hour of
iterations and was stopped, so it reached no final database and no
verdict (`runs/014-closing-run.rst`). The repair stage now stops the
router at 30 iterations and routes the nets of what remains again from
new guides; that change has not yet run to its end. `signoff/pending`
still lists the electrical rows, which only a verdict can clear.

The flow runs: synthesis, scan insertion, floorplan (three tiers of SRAMs
with 240 um logic bands), power grid, placement with the SRAM pin
registers held at their pins, scan stitching by placement, the clock tree
(every register on a leaf, and a register that the tree builder leaves on
a branch net gets a leaf buffer of its own), global route with repair on
wire parasitics fitted to the sign-off extraction (`flow/scripts/rc.tcl`,
fitted by `fit_rc.py` to run 011's SPEFs) and antenna diodes, detailed
route, and one post-route repair stage (`flow/scripts/route_fix.tcl`). That
stage runs up to six rounds, each timed on a fresh extraction of the
routed database in sessions of its own (`extract.tcl`, whose SPEF of run
011's final database was byte for byte the command's own), and routes the
changed nets again after each round. Fill, GDS and the hand-off views
follow. The I/O revision is made by script on the final base database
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
carries about 1,050 horizontal wires. Their flow files are kept on the
branches `outline-A` and `outline-B`; the review of the arrangements is in
`doc/design_review.rst`, section 2.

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
  before the next one mends it (on run 011's database the first round took
  setup from -0.96 to -5.43 ns when it also split long nets).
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
