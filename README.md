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

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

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
| `make final` | RTL to the routed database and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the project's own checks |
