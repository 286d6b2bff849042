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

The picture shows the routed base revision of @RUN@ (metals met1 to met5):
three tiers of SRAM macros, the logic in the two bands between them, and
the met4 and met5 supply straps.

## Targets and results

The table gives each target of the specification against the figure
measured on the routed design, with the run that measured it (`runs/`).
Figures of the base revision come from @RUN@, made by `make signoff` from
a clean checkout on the flow of commit @COMMIT@; the I/O revision's are
in the second table.

@TARGETS@

## Status

@STATUS@

## RTL freeze

The RTL is frozen at commit 74e5a11 ("Peak engine takes its hypothesis's
scale on 16 wires, not all twelve"), the last commit that changed `rtl/`
or `design.json`. Every sign-off figure above comes from that RTL. After
the freeze an RTL change needs a reason from a report, a review or a
failing test, and its commit message gives that reason.

## Levels

The design is one flat level: the SRAMs are the kit's macros and no block
is hardened on its own. The sign-off's flat timing across a hierarchy of
hardened blocks therefore does not apply (the command's `levels` check
says N/A).

## Open items and known weaknesses

Open items are listed in `signoff/pending` with their figures; those that
the command does not measure stand under keys without a colon. Besides
them:

@WEAKNESSES@

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `kohat_acq.sv` |
| `tb/` | the self-checking top-level testbench |
| `tests/` | generated bench cases (`cases/`, by `gen_cases.py`), unit benches (`unit/`), bad inputs of the project's own checks (`checks/`) |
| `model/` | the bit-exact Python reference model and its tests |
| `flow/` | constraints by mode, pin-order files, macro table, flow settings and one Tcl script per stage |
| `scripts/` | the project's own checks: floorplan and scan targets, clock skew, scan shift and four-state simulations |
| `signoff/` | sign-off configurations of both revisions, locked limits and open items (`pending`) |
| `doc/` | specification, interface and register map, design review, verification, integration notes |
| `runs/` | the run table, a record of each run that decided something, and the recorded sign-off figures (`signoff.csv`) |

## Tools

The project needs the installed `signoff` command (version 1.6), which is
its sign-off, together with Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog 13, KLayout with its Python module, Magic and
Netgen, Python 3 with numpy and pytest, and the sky130A kit with
`sky130_fd_sc_hd` and the `sky130_sram_macros` under `$PDK_ROOT`. The flow
also runs `signoff run --only parasitics` itself, to repair the routed
design on the command's own extraction.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test: model tests, case check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the project's own checks that need no routed design |
| `make place` | RTL to the placed database |
| `make views` | the base revision from RTL through scan stitching, clock tree, routing, two repair rounds and fill to the GDS, and its hand-off views: LEF, Liberty per corner, netlist, SPEF, SDC |
| `make eco-views` | the I/O revision on the base revision's final database, and its views |
| `make signoff` | everything from a clean checkout: both revisions and their views, `signoff run` on each (with `--record`), then the project's own checks on both routed designs |
| `make clock-report` | skew and insertion delay at both corners, with the last sign-off run's extraction |
| `make groute picture unit-map` | congestion probe and pictures of the placed database |
