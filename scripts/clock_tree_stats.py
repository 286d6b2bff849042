# ============================================================================
# clock_tree_stats.py : sinks, buffers and wire of the clock tree
# ============================================================================
#
# Run as: CLOCK_ODB=<database> openroad -python -exit scripts/clock_tree_stats.py
#
# From the clk port the tree is followed through every buffer, inverter and
# clock gate; each other clock pin that it reaches is a sink, counted as a
# register's or a macro's; antenna diodes and the tree builder's dummy loads
# are counted apart. Wire is the drawn length of every net of the tree
# (routed databases only). The figures are a probe of the database, printed
# for the run records; nothing compares them with a bar. The script stops
# when the port is missing, when it meets a cell that it cannot class, or
# when a net of the tree has no wire.
import os
import re
import sys

import odb

path = os.environ["CLOCK_ODB"]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
port = block.findBTerm("clk")
if port is None:
    sys.exit(f"no clk port in {path}")



def follow(inst, kind):
    """Counts a buffer or inverter and queues the net on its one output; one
    whose output is open is a dummy load that the tree builder added."""
    outs = [i for i in inst.getITerms() if i.isOutputSignal()]
    if len(outs) != 1:
        sys.exit(f"{inst.getName()} ({inst.getMaster().getName()}): not one output")
    if outs[0].getNet() is None:
        count["loads"] += 1
        return
    count[kind] += 1
    masters[inst.getMaster().getName()] = masters.get(inst.getMaster().getName(), 0) + 1
    nets.append(outs[0].getNet())


nets = [port.getNet()]
seen = set()
count = {"loads": 0, "diodes": 0, "buffers": 0, "inverters": 0, "gates": 0, "registers": 0, "macros": 0}
masters = {}
wire = 0
while nets:
    net = nets.pop()
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    w = net.getWire()
    if w is None:
        sys.exit(f"clock net {net.getName()} has no wire")
    wire += w.getLength()
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if inst.isBlock():
            count["macros"] += 1
        elif re.search(r"__diode", master):
            count["diodes"] += 1
        elif re.search(r"__(clkbuf|buf|clkdlybuf|dlygate)", master):
            follow(inst, "buffers")
        elif re.search(r"__(clkinv|inv)", master):
            follow(inst, "inverters")
        elif re.search(r"__s?dlclkp", master) and pin == "CLK":
            count["gates"] += 1
            nets.append(inst.findITerm("GCLK").getNet())
        elif re.search(r"__(s?df|s?edf|dlx)", master) and pin in ("CLK", "CLK_N", "GATE", "GATE_N"):
            count["registers"] += 1
        else:
            sys.exit(f"clock pin {pin} of {inst.getName()} ({master}): not a buffer, gate, register or macro")

dbu = block.getDefUnits()
print(f"clock tree of {os.path.basename(path)}")
print(f"sinks {count['registers'] + count['macros']} (registers {count['registers']}, macro clock pins {count['macros']})")
print(f"buffers {count['buffers']}, inverters {count['inverters']}, clock gates {count['gates']}, nets {len(seen)}, antenna diodes {count['diodes']}, dummy loads {count['loads']}")
print(f"wire {wire / dbu:.1f} um")
for master in sorted(masters):
    print(f"  {master:<34} {masters[master]:5d}")
