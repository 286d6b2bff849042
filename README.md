# Kohat-ACQ acquisition engine

`kohat_acq` is the acquisition engine of a subsea acoustic modem SoC. It
finds the arrival time and Doppler scale of a preamble in a 200 kS/s stream
of complex samples by testing twelve scale hypotheses per 256-sample block:
a polyphase resampler, a 512-point block-floating-point FFT correlation
against a stored replica spectrum, a scale-delay power plane and a 3x3 peak
search with parabolic interpolation. It is one flat block in sky130hd with
an 80 MHz core clock, ten OpenRAM SRAM macros and about 45,000 cells, and
its configuration and results travel as packets on two 32-bit valid/ready
links.

![layout](runs/layout.png)

The picture shows run 007 after placement: macros in dark blue, flops
coloured by unit (FFT engine red, resampler blue, peak engine green,
magnitude unit yellow, packet and control units purple) and other cells
grey.

## Targets and results

The table gives each target of the specification against the figure
measured so far, with the run that measured it (`runs/`). Placement
figures come from run 007, on the flow of the commit "Placement density
0.35, which spreads the logic over the bands"; the bench, coverage and
mutant figures from the RTL of the same commit.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 80 MHz at ss_100C_1v60 with 5% OCV, hold also at ff_n40C_1v95 | placed setup WNS -0.11 ns; after the clock tree and repair +0.04 ns setup, +0.10 ns hold (placement parasitics) | run 007 |
| All sign-off checks | SIGNOFF PASS | not reached: the whole command has not run on a routed database | `signoff/pending` |
| Throughput | a block within 102,400 cycles | 91,071 cycles (FIGURE block_cycles) | bench, workload run |
| Cells | about 37,000 (bar 74,000) | 44,902 synthesized at two resampler columns | run 001 |
| Scan | eight chains, 20 MHz shift | eight chains of 798 and 797 flops; shift simulation passed on run 003's netlist | runs 003, 007 |
| Clock gating | resampler, FFT and peak engine | three sdlclkp gates, SCE on scan_en | RTL |
| Uncertainty | setup 375 ps, hold 50 ps | in both modes' SDC; the sdc check passes | early run |
| Port budgets | 4.4 ns sample, 5.0 ns packet links | in the SDC through at_mean_arrival; the sdc check passes | early run |
| Rectangle | about 1.6:1 | 2,672.6 x 1,651.0 um core, 1.62:1 | run 007 |
| Utilization | 45% of the area macros and halos leave | 26.2%, open: the first floorplan at 43.4% did not route | runs 002, 004 to 007 |
| Signal layers | met1 to met4, met5 for the grid | met1 to met4 set for routing; global route overflow 382 after 50 rounds | run 007 |
| Static IR drop | within 3% per rail, SRAMs at 8 mW | not run | none |
| Coverage | 90% of lines and branches | 98.8% and 98.0% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30 (2 equivalent), 18 of 20 | signoff mutants |

## Status

The design is not signed off. The RTL, the reference model, the
testbench and the flow through placement are complete, and the function
checks of the sign-off command pass (design, bench, coverage, mutants),
as do its early constraint checks on the placed database and the
project's own floorplan, four-state and bad-input checks. Open items are
listed in `signoff/pending`, with their figures.

The first floorplan, with 115 um bands at 43.4% utilization, did not
route on met1 to met4: its global-route probe overflowed by 46,191 (run
002). Narrower cross-die buses in the RTL, 200 um bands, wider channels
in the middle tier and a lower placement density brought the full global
route down to 382 of overflow (runs 004 to 007), at 26% utilization,
which stands open against the 45% target. Scan stitching, the clock tree
and global routing run on that floorplan; the detailed routing,
finishing, GDS and view scripts exist, but a routed database has not been
completed, so the sign-off command has not run in full, and the I/O ECO
revision has not started.

The design is one flat level, so the sign-off's flat timing across a
hierarchy does not apply. The RTL is not frozen yet.

Known weaknesses, besides the open items:

- At scales well above 1 an arrival within about half a lag of a block
  boundary can be reported by two consecutive blocks
  (`doc/design_review.rst`, case A).
- Two mutants survive in control logic: the decoder's input skid buffer
  count without reset, which the four-cycle minimum reset drains, and a
  clock-gate enable term that only wastes power.
- The SRAMs have a typical-only Liberty view, used at every corner with a
  10% derate, so every SRAM timing figure is an estimate.
- CI runs the flow through global placement only; the scan shift
  simulation and its bad-input tests need the routed netlist and run in
  `make signoff`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `kohat_acq.sv` |
| `tb/` | the self-checking top-level testbench |
| `tests/` | generated bench cases (`cases/`, by `gen_cases.py`), unit benches (`unit/`), bad inputs of the project's own checks (`checks/`) |
| `model/` | the bit-exact Python reference model and its tests |
| `flow/` | constraints by mode, pin-order files, macro table, flow settings and one Tcl script per stage |
| `scripts/` | the project's own checks: floorplan and scan targets, clock skew, scan shift and four-state simulations |
| `signoff/` | sign-off configurations, locked limits and open items (`pending`) |
| `doc/` | specification, interface and register map, design review, verification, integration notes |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (version 1.6), which is
its sign-off, together with Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog 13, KLayout, Magic and Netgen, Python 3 with
numpy and pytest, and the sky130A kit with `sky130_fd_sc_hd` and the
`sky130_sram_macros` under `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test: model tests, case check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the project's own checks |
| `make place` | RTL to the placed database |
| `make gds` | RTL through scan stitching, clock tree, routing and finishing to the GDS |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC (scripted; not yet produced, since the design does not route) |
| `make groute picture unit-map` | congestion probe and pictures of the placed database |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the project's own checks |
