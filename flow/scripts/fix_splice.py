# ============================================================================
# fix_splice.py : span rule patch spliced into the routed base by names
# ============================================================================

import json
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_tools as tools

import odb
from openroad import Design, Tech

BUILD     = os.environ.get("BUILD", "build/flow")
FIX_BUILD = os.environ.get("FIX_BUILD", "build/fix/flow")
DESIGN    = os.environ.get("DESIGN", "kohat_acq")
BASE      = os.path.join(BUILD, "final", DESIGN)
FRESH     = os.environ.get("FIX_SYNTH", os.path.join(FIX_BUILD, "1_synth.v"))
PATCH     = os.path.join(FIX_BUILD, "patch")
OUTPUT    = os.environ.get("FIX_SPLICE_OUT", os.path.join(FIX_BUILD, "1_spliced"))

started = time.time()


def log(message):
    print("[%6.1f s] %s" % (time.time() - started, message), flush=True)


# ---------------------------------------------------------------- names
# The database escapes the brackets of a flat name that is no port bus bit.
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


# ============================================================================
# Cut points, from the base netlist
# ============================================================================
library = tools.Library()
base = tools.load(BASE + ".v", library)
fresh = tools.load(FRESH, library)
generator = random.Random(7)
WIDTH = 2048

# ---------------------------------------------------------------- peak engine state
# The one-hot bit of each state of the peak engine, in the base and in the
# fresh synthesis, whose state encodings differ. Each table is checked
# against transitions that the RTL takes unconditionally.
STATE_ORDER = ["IDLE", "SCAN", "DRAIN", "CHECK", "FETCH", "FILL", "SETUP", "ADJUST", "DIVIDE", "STORE",
               "FINISH", "JUDGE"]
BASE_STATE  = {"IDLE": 0, "DIVIDE": 1, "FETCH": 2, "DRAIN": 3, "FINISH": 4, "SETUP": 5, "SCAN": 6,
               "STORE": 7, "FILL": 8, "CHECK": 9, "ADJUST": 10}
FRESH_STATE = {"IDLE": 0, "DIVIDE": 1, "FETCH": 2, "DRAIN": 3, "FINISH": 4, "SETUP": 5, "SCAN": 6,
               "STORE": 7, "FILL": 8, "CHECK": 9, "ADJUST": 10, "JUDGE": 11}
STATE = "u_peak_engine.state[%d]"


def successors(design, table, state):
    names = sorted(design.variable_names())
    values = tools.random_values(names, WIDTH, generator)
    for other, bit in table.items():
        values[STATE % bit] = (1 << WIDTH) - 1 if other == state else 0
    net_value = design.evaluate(values, WIDTH)
    found = {}
    for other, bit in table.items():
        count = bin(design.next_state(STATE % bit, net_value, WIDTH)).count("1")
        if count:
            found[other] = count
    return found


def check_states(design, table, checks):
    if sorted(bit for bit in table.values()) != list(range(len(table))):
        raise SystemExit("state table is no permutation: %s" % table)
    if design.reset_kind(STATE % table["IDLE"]) != "preset":
        raise SystemExit("IDLE is not the state that reset sets")
    for state, required, allowed in checks:
        found = successors(design, table, state)
        if not set(required) <= set(found) <= set(required) | set(allowed):
            raise SystemExit("%s leaves to %s, expected %s and at most %s" % (state, found, required, allowed))


# The span rule can send any state to SETUP, and DIVIDE to JUDGE.
check_states(base, BASE_STATE, [("SETUP", ["ADJUST"], []), ("ADJUST", ["DIVIDE"], []), ("FINISH", ["IDLE"], []),
                                ("FETCH", ["FETCH", "FILL"], []), ("DIVIDE", ["DIVIDE", "STORE"], [])])
check_states(fresh, FRESH_STATE, [("SETUP", ["ADJUST"], ["SETUP"]), ("ADJUST", ["DIVIDE"], ["SETUP"]),
                                  ("FINISH", ["IDLE"], ["SETUP"]), ("JUDGE", ["SCAN"], ["DRAIN", "SETUP"]),
                                  ("DIVIDE", ["DIVIDE", "STORE", "JUDGE"], ["SETUP"])])
log("peak engine states: base %s, fresh %s" % (BASE_STATE, FRESH_STATE))

# ---------------------------------------------------------------- tag 3
# The fields of tag 3 are the registers that window_tag loads.
tag3 = []
for bit in range(14):
    window = base.registers["u_peak_engine.window_tag[%d]" % bit]
    _, support = base.cone([window.pins["D"][0]])
    if len(support) != 1:
        raise SystemExit("window_tag[%d] loads %s, one register expected" % (bit, sorted(support)))
    tag3.append(support.pop())
log("tag 3, bit 0 first: %s" % " ".join(tag3))


# ---------------------------------------------------------------- functions of the glue's nets
def vectors(*specifications):
    return tools.parse_vectors(specifications)


WORD = ["e0=u_packet_decoder.u_skid.entry0[15:0]", "e1=u_packet_decoder.u_skid.entry1[15:0]",
        "rp=u_packet_decoder.u_skid.read_pointer"]
READ_DATA = WORD + ["run=run", "halted=halted", "bc=block_count[0]", "oc=overrun_count[0]", "th=threshold[0]",
                    "ps=plane_shift[0]", "sc=" + ",".join("scales[%d]" % (16 * h) for h in reversed(range(12)))]
READ_ZERO = ("(lambda i: ((sc >> (i & 15)) & 1 if (i >> 4) == 1 and (i & 15) < 12 else "
             "{0: run, 1: halted, 2: bc, 3: oc, 4: th, 5: ps}.get(i, 0)))(((e1 if rp else e0) >> 8) & 255)")
SCALE_WRITE = WORD + ["h=reg_wr_index[7:0]", "run=run", "halted=halted"]
NOTICE = ["c=u_packet_encoder.current[6:0]", "wi=u_packet_encoder.word_index[9:4],u_packet_encoder.result_index[3:0]",
          "ready=pkt_out_ready", "valid=pkt_out_valid"]

GLUE_NETS = {
    "net11935": (READ_DATA, "not " + READ_ZERO),
    "net12383": (WORD, "((e1 if rp else e0) >> 8) & 255 == 6"),
    "_27767_":  (NOTICE, "ready or not valid"),
    "_27624_":  (NOTICE, "(c >> 3) & 1 and wi != 0"),
    "_23918_":  (SCALE_WRITE, "(h >> 4) == 1 and (h & 15) < 12 and not run and halted "
                              "and not (0x8101 <= (e1 if rp else e0) <= 0xBE60)"),
    "_23866_":  (SCALE_WRITE, "(h >> 4) == 1 and (h & 15) < 12"),
    "_23841_":  (SCALE_WRITE, "not run and halted"),
}
WORD_NETS = ["_23776_", "_23785_", "_23766_", "_23760_", "_23817_", "_23806_", "_23751_", "_23741_",
             "_23727_", "_23886_", "_23892_", "_23895_", "_23889_", "_23880_", "_23914_", "_23902_"]
for bit, net in enumerate(WORD_NETS):
    inversion = "" if bit == 8 else "1 - "
    GLUE_NETS[net] = (WORD, "%s(((e1 if rp else e0) >> %d) & 1)" % (inversion, bit))

# Each net that the glue joins is checked against its function, exhaustively
# up to 16 inputs and on biased random patterns beyond. Bit 3 of the
# encoder's one-hot current is NOTICE; the equivalence check confirms it.
checked = {}
for net, (specification, expression) in GLUE_NETS.items():
    target = tools.Target(expression, vectors(*specification))
    if net not in base.driver:
        raise SystemExit("glue net %s is not in the base netlist" % net)
    cone, support = base.cone([net])
    joint = sorted(set(support) | set(target.support()))
    if len(joint) <= tools.EXHAUSTIVE_LIMIT:
        values, width = tools.exhaustive_values(joint)
        method = "exhaustive over %d inputs" % len(joint)
        rounds = [values]
    else:
        width = 4096
        rounds = [tools.random_values(joint, width, generator, bias) for bias in (None, "low", "high") * 8]
        method = "%d random patterns over %d inputs" % (width * len(rounds), len(joint))
    for values in rounds:
        if base.evaluate(values, width, cone)[net] != target.evaluate(values, width):
            raise SystemExit("glue net %s is not %s" % (net, expression))
    checked[net] = method
    log("glue net %-9s = %s (%s)" % (net, expression[:70], method))


# ---------------------------------------------------------------- span compare
# The compare's own input pins of position bit 15 are tied to the bit's value
# 0, which turns < 257 into < 258. Only pins whose fanout reaches the
# candidate registers and nothing else are tied; an inverter or buffer on
# the way is followed with the value it gives.
CANDIDATES = re.compile(r"^u_peak_engine\.candidate_(valid|power\[\d+\]|k\[\d+\]|h\[\d+\])$")


def tie_pins(design, net, value):
    ties = []
    for instance_name, pin, _ in sorted(design.loads.get(net, [])):
        stack = []
        reached = set(design.load_endpoints(instance_name, pin, stack))
        for following in stack:
            reached |= design.fanout(following)
        registers = {(name, end_pin) for kind, name, end_pin in reached}
        to_candidates = {entry for entry in registers if CANDIDATES.match(entry[0]) and entry[1] == "D"}
        if not to_candidates:
            continue
        if to_candidates == registers:
            ties.append((instance_name, pin, value))
            continue
        instance = design.netlist.instances[instance_name]
        cell = design.library.cells[instance.cell]
        if len(cell.outputs) == 1 and len(cell.inputs) == 1:
            output = cell.outputs[0]
            function = tools.compile_function(cell.functions[output], [pin])
            ties.extend(tie_pins(design, instance.pins[output][0], function(1, value)))
            continue
        raise SystemExit("%s/%s reaches the candidate registers and %s" % (
            instance_name, pin, sorted(registers - to_candidates)[:5]))
    return ties


span_ties = []
for register in ("u_peak_engine.odd_position[15]", "u_peak_engine.even_position[15]"):
    net = base.registers[register].pins["Q"][0]
    found = tie_pins(base, net, 0)
    if not found:
        raise SystemExit("no compare pin of %s found" % register)
    span_ties.extend(found)
log("span compare ties: %s" % span_ties)

# After the ties odd_position[15] must load nothing but its own next state
# and the scan chain.
odd_bit = base.registers["u_peak_engine.odd_position[15]"]
tied = {(instance, pin) for instance, pin, _ in span_ties}
for instance_name, pin, _ in base.loads[odd_bit.pins["Q"][0]]:
    if (instance_name, pin) in tied or pin == "SCD":
        continue
    stack = []
    reached = set(base.load_endpoints(instance_name, pin, stack))
    for following in stack:
        reached |= base.fanout(following)
    if {name for _, name, _ in reached} != {"u_peak_engine.odd_position[15]"}:
        raise SystemExit("odd_position[15] still loads %s/%s" % (instance_name, pin))

# ---------------------------------------------------------------- registers
# Reset value 0x8123 instead of 0x8101: bits 1 and 5 of each scale set.
scale_set = ["scales[%d]" % (16 * h + bit) for h in range(12) for bit in (1, 5)]
for register in scale_set:
    if base.reset_kind(register) != "clear" or fresh.reset_kind(register) != "preset":
        raise SystemExit("%s is not a cleared flop that becomes a set one" % register)

# ============================================================================
# Patch netlists
# ============================================================================
span_netlist = tools.Netlist(os.path.join(PATCH, "span_patch.v"))
constant_netlist = tools.Netlist(os.path.join(PATCH, "constant_patch.v"))

# Registers of the patch and their names in the fresh synthesis.
UPPER_FLAGS = {"flags[%d]" % (2 * j + 1): "arrival_words[%d]" % (64 * j + 18) for j in range(4)}


def fresh_register(name):
    if name == "judge":
        return STATE % FRESH_STATE["JUDGE"]
    if name == "hold":
        return "u_peak_engine.u_span_rule.band"
    if name in UPPER_FLAGS:
        return UPPER_FLAGS[name]
    if name.startswith("u_span_rule."):
        return "u_peak_engine." + name
    raise SystemExit("patch register %s has no name in the fresh synthesis" % name)


# ---------------------------------------------------------------- port map
# Each port bit of a patch module: ("net", base net), ("register", base
# register) read at its output, ("was", register) and ("next", register)
# for a D-pin cut, ("live", base net) for a net whose loads move.
def base_q(register):
    return base.registers[register].pins["Q"][0]


def span_port(port, bit):
    engine = "u_peak_engine."
    if port == "state":
        return ("register", STATE % BASE_STATE[STATE_ORDER[bit]])
    if port in ("state_was", "state_next"):
        return (port[6:], STATE % BASE_STATE[STATE_ORDER[bit]])
    if port == "tag3":
        return ("register", tag3[bit])
    if port == "tag3_live":
        return ("live", base_q(tag3[13]))
    if port == "start":
        return ("register", "peak_start")
    if port == "odd_peak":
        return ("net", engine + "odd_peak")
    if port == "beyond":
        return ("register", engine + ("even_position[23]", "odd_position[23]")[bit])
    if port == "offset_sign":
        return ("register", engine + ("negative", "saturated")[bit])
    if port == "send_index":
        return ("register", "u_result_link.send_index[%d]" % bit)
    if port == "arrival_words":
        return ("register", "arrival_words[%d]" % bit)
    if port in ("source_word_was", "source_word_next"):
        return (port[12:], "u_result_link.source_word_s[%d]" % (17 + bit))
    match = re.match(r"^(\w+?)_(was|next)$", port)
    if match:
        vector = engine + match.group(1)
        register = vector if vector in base.registers else "%s[%d]" % (vector, bit)
        return (match.group(2), register)
    vector = engine + port
    return ("register", vector if vector in base.registers else "%s[%d]" % (vector, bit))


def constant_port(port, bit):
    if port in ("pkt_out_data_was", "pkt_out_data_next"):
        return (port[13:], "pkt_out_data[0]")
    if port.endswith("_live"):
        return ("live", port[:-5])
    return ("net", port)


PATCHES = [("span", span_netlist, span_port), ("constant", constant_netlist, constant_port)]

# ============================================================================
# Database
# ============================================================================
tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
tech.readLef(os.environ["CELL_LEF"])
for cell in os.environ["SRAM_CELLS"].split():
    tech.readLef(os.path.join(os.environ["SRAM_DIR"], "lef", cell + ".lef"))
design = Design(tech)
design.readDb(BASE + ".odb")
db = tech.getDB()
block = design.getBlock()
log("read %s.odb" % BASE)


def find_net(name):
    net = block.findNet(escaped(name)) or block.findNet(name)
    if net is None:
        raise SystemExit("net %s is not in the database" % name)
    return net


def find_inst(name):
    inst = block.findInst(escaped(name)) or block.findInst(name)
    if inst is None:
        raise SystemExit("instance %s is not in the database" % name)
    return inst


def register_inst(register):
    return find_inst(base.registers[register].name)


def master(name):
    found = db.findMaster(name)
    if found is None:
        raise SystemExit("no master %s" % name)
    return found


# ---------------------------------------------------------------- start state
# The fill goes, as in the I/O revision, and every other cell is listed with
# its master and place, against which the change is counted.
removed_fill = 0
for inst in list(block.getInsts()):
    if inst.getName().startswith("FILLER_"):
        odb.dbInst_destroy(inst)
        removed_fill += 1
os.makedirs(os.path.dirname(OUTPUT), exist_ok=True)


# A net's pins with their cells' masters, as route_eco.tcl's net_signatures
# sees them: a net whose signature changes is routed again.
def net_signatures():
    signatures = {}
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        signatures[net.getName()] = sorted((iterm.getInst().getName(), iterm.getMTerm().getName(),
                                            iterm.getInst().getMaster().getName()) for iterm in net.getITerms())
    return signatures


start_signatures = net_signatures()
start_cells = {}
for inst in block.getInsts():
    location = inst.getLocation()
    start_cells[inst.getName()] = (inst.getMaster().getName(), location[0], location[1])
log("fill removed: %d cells, %d cells at the start" % (removed_fill, len(start_cells)))

# ---------------------------------------------------------------- peak engine clock
# Every flop under the peak engine's clock gate, with its place: a new flop
# takes the clock leaf, reset and scan enable nets of the nearest of them.
def clock_root(net):
    while net is not None:
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None:
            return None
        if "dlclkp" in driver.getMaster().getName():
            return driver
        net = driver.findITerm("A").getNet()
    return None


gate = find_inst("u_peak_gate.u_cell")
roots = {}
peak_flops = []
for inst in block.getInsts():
    clock_pin = inst.findITerm("CLK") if inst.getMaster().isSequential() else None
    if clock_pin is None or clock_pin.getNet() is None or inst.findITerm("SCE") is None:
        continue
    leaf = clock_pin.getNet()
    if leaf.getName() not in roots:
        roots[leaf.getName()] = clock_root(leaf)
    if roots[leaf.getName()] == gate:
        reset = inst.findITerm("RESET_B")
        peak_flops.append((inst.getLocation(), leaf, reset.getNet() if reset is not None else None,
                           inst.findITerm("SCE").getNet()))
log("%d flops on %d leaves of the peak engine's gated branch" % (
    len(peak_flops), len({leaf.getName() for _, leaf, _, _ in peak_flops})))

SCAN_TWIN = {"sky130_fd_sc_hd__dfxtp_1": "sky130_fd_sc_hd__sdfxtp_1",
             "sky130_fd_sc_hd__dfrtp_1": "sky130_fd_sc_hd__sdfrbp_1",
             "sky130_fd_sc_hd__dfstp_1": "sky130_fd_sc_hd__sdfstp_1"}

# ---------------------------------------------------------------- state names
# The base's ADJUST flop takes the fresh synthesis's name for ADJUST, so that
# JUDGE can take its own; the Q net follows. Base registers are looked up by
# their names in the base netlist from here on.
renamed = []
renamed_inst = {}
for state, bit in BASE_STATE.items():
    if bit == FRESH_STATE[state]:
        continue
    old_register = STATE % bit
    renamed_inst[old_register] = register_inst(old_register)
for old_register, inst in renamed_inst.items():
    inst.rename("eco_rename_" + inst.getName())
for old_register, inst in renamed_inst.items():
    state = [name for name, value in BASE_STATE.items() if STATE % value == old_register][0]
    new_register = STATE % FRESH_STATE[state]
    suffix = inst.getName()[len("eco_rename_" + escaped(old_register)):]
    old_name = escaped(old_register) + suffix
    if block.findInst(escaped(new_register) + suffix) is not None:
        raise SystemExit("renaming %s to %s would collide" % (old_register, new_register))
    inst.rename(escaped(new_register) + suffix)
    inst.findITerm("Q").getNet().rename(escaped(new_register))
    renamed.append((plain(old_name), plain(inst.getName())))
    log("renamed %s to %s" % renamed[-1])


# The start list for the final stage's count names each renamed flop as it
# is now, so that the count sees JUDGE as the only new state flop.
renamed_names = {escaped(new): escaped(old) for old, new in renamed}
with open(os.path.join(os.path.dirname(OUTPUT), "base_cells.txt"), "w") as handle:
    for name, (cell, x, y) in start_cells.items():
        for new, old in renamed_names.items():
            if old == name:
                name = new
        handle.write("{%s} %s %d %d\n" % (name, cell, x, y))


def register_db(register):
    """The database instance of a register named as in the base netlist."""
    if register in renamed_inst:
        return renamed_inst[register]
    return register_inst(register)


# ---------------------------------------------------------------- splice
added = []
new_nets = []
moved_loads = []
d_cuts = []
# The state flops take the fresh synthesis's next-state logic further down,
# so the patch's state outputs are left without loads.
unused_outputs = []


def create_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        raise SystemExit("net %s exists already" % name)
    new_nets.append(name)
    return net


def functional_loads(net, keep):
    loads = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal() or iterm.getMTerm().getName() == "SCD" or iterm.getInst() in keep:
            continue
        loads.append(iterm)
    return loads


for prefix, netlist, port_of in PATCHES:
    instances = [inst for inst in netlist.instances.values() if inst.cell != "$buffer"]
    aliases = {inst.pins["X"][0]: inst.pins["A"][0] for inst in netlist.instances.values()
               if inst.cell == "$buffer"}
    port_nets = {}
    for port, direction in netlist.ports.items():
        if port in netlist.vectors:
            high, low = netlist.vectors[port]
            bits = [("%s[%d]" % (port, bit), bit) for bit in range(low, high + 1)]
        else:
            bits = [(port, 0)]
        for name, bit in bits:
            port_nets[name] = (port, bit, direction)

    # Nets of the patch: an input port bit is a base net, an output port bit
    # a new net (or, for a D-pin cut passed through unchanged, none).
    created = {}
    patch_cells = {}
    flop_outputs = {}
    for instance in instances:
        if instance.cell in SCAN_TWIN:
            flop_outputs[instance.pins["Q"][0]] = fresh_register(tools.register_name(instance.name))
    counter = [0]

    def resolve(name):
        if name in aliases:
            return resolve(aliases[name])
        if name in created:
            return created[name]
        if name in port_nets:
            port, bit, direction = port_nets[name]
            kind, target = port_of(port, bit)
            if direction == "input":
                if kind == "net":
                    net = find_net(target)
                elif kind == "register":
                    net = register_db(target).findITerm("Q").getNet()
                elif kind == "was":
                    net = register_db(target).findITerm("D").getNet()
                else:
                    raise SystemExit("input %s maps to %s" % (name, kind))
            else:
                net = create_net("eco_%s.%s" % (prefix, escaped(name)))
            created[name] = net
            return net
        if name in flop_outputs:
            net = create_net(escaped(flop_outputs[name]))
        else:
            counter[0] += 1
            net = create_net("eco_%s.net_%d" % (prefix, counter[0]))
        created[name] = net
        return net

    for instance in instances:
        cell = instance.cell
        is_flop = cell in SCAN_TWIN
        if is_flop:
            register = fresh_register(tools.register_name(instance.name))
            if register not in fresh.registers:
                raise SystemExit("%s is not a register of the fresh synthesis" % register)
            name = escaped(fresh.registers[register].name)
            cell = SCAN_TWIN[cell]
        else:
            name = "eco_%s.cell_%d" % (prefix, len(patch_cells))
        inst = odb.dbInst_create(block, master(cell), name)
        if inst is None:
            raise SystemExit("instance %s exists already" % name)
        added.append(name)
        patch_cells[instance.name] = inst
        for pin, nets in instance.pins.items():
            if not nets or (is_flop and pin in ("CLK", "RESET_B", "SET_B")):
                continue
            inst.findITerm(pin).connect(resolve(nets[0]))

    # Output port bits: the new net replaces a register's D net, or takes
    # the functional loads of a base net.
    own = set(patch_cells.values())
    for name, (port, bit, direction) in sorted(port_nets.items()):
        if direction != "output":
            continue
        kind, target = port_of(port, bit)
        if port == "state_next":
            unused_outputs.append(resolve(name))
            continue
        source = name
        while source in aliases:
            source = aliases[source]
        if source in port_nets and port_nets[source][2] == "input":
            if kind == "next" and port_of(*port_nets[source][:2]) == ("was", target):
                continue
            raise SystemExit("output %s is the input %s" % (name, source))
        net = resolve(name)
        if kind == "next":
            pin = register_db(target).findITerm("D")
            old = pin.getNet()
            pin.disconnect()
            pin.connect(net)
            d_cuts.append((target, old.getName(), net.getName()))
        elif kind == "live":
            old = find_net(target)
            for iterm in functional_loads(old, own):
                moved_loads.append((iterm.getInst().getName(), iterm.getMTerm().getName(), old.getName(),
                                    net.getName()))
                iterm.disconnect()
                iterm.connect(net)
        else:
            raise SystemExit("output %s maps to %s" % (name, kind))
    log("%s patch: %d cells" % (prefix, len(patch_cells)))

# ---------------------------------------------------------------- span compare ties
tie = odb.dbInst_create(block, master(os.environ.get("TIE_CELL", "sky130_fd_sc_hd__conb_1")), "eco_span.tie")
added.append("eco_span.tie")
tie_nets = {0: create_net("eco_span.tie_low"), 1: create_net("eco_span.tie_high")}
tie.findITerm("LO").connect(tie_nets[0])
tie.findITerm("HI").connect(tie_nets[1])
tied_pins = []
for instance_name, pin, value in span_ties:
    iterm = find_inst(instance_name).findITerm(pin)
    old = iterm.getNet().getName()
    iterm.disconnect()
    iterm.connect(tie_nets[value])
    tied_pins.append((instance_name, pin, old, value))

# ---------------------------------------------------------------- scale reset values
resized = []
set_master = master("sky130_fd_sc_hd__sdfstp_1")
for register in scale_set:
    inst = register_inst(register)
    name, old_master = inst.getName(), inst.getMaster().getName()
    location, orient, status = inst.getLocation(), inst.getOrient(), inst.getPlacementStatus()
    pins = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")}
    if "Q_N" in pins:
        raise SystemExit("%s uses Q_N, which sdfstp_1 does not have" % name)
    odb.dbInst_destroy(inst)
    inst = odb.dbInst_create(block, set_master, name)
    inst.setOrient(orient)
    inst.setLocation(*location)
    inst.setPlacementStatus(status)
    for pin, net in pins.items():
        inst.findITerm("SET_B" if pin == "RESET_B" else pin).connect(net)
    resized.append((plain(name), old_master, set_master.getName()))

# ---------------------------------------------------------------- peak engine state logic
# The state flops take the fresh synthesis's next-state logic, which also
# holds outside the one-hot states. Every net of that logic that the
# database already computes, or its complement, is taken from the database,
# and only the rest is copied. The base's own state logic then loses its
# loads and goes with the cleanup below, as do the patch's state muxes.
scratch = OUTPUT + ".state_search.v"
design.evalTclString("write_verilog %s" % scratch)
current = tools.load(scratch, library)
os.remove(scratch)

roots = [fresh.registers[STATE % bit].pins["D"][0] for bit in range(len(FRESH_STATE))]
rebuild = tools.Rebuild(current, fresh, roots, generator)
state_cells = {}
state_nets = {}


def state_cell(cell):
    name = "eco_state.cell_%d" % len(state_cells)
    inst = odb.dbInst_create(block, master(cell), name)
    added.append(name)
    state_cells[name] = inst
    return inst


def state_net(net):
    if net in state_nets:
        return state_nets[net]
    source = rebuild.sources[net]
    if source[0] == "alias":
        made = state_net(source[1])
    elif source[0] == "net":
        made = find_net(source[1])
    elif source[0] == "constant":
        made = tie_nets[int(net[-1])]
    else:
        made = create_net("eco_state.net_%d" % len(state_nets))
        if source[0] == "inverted":
            inverter = state_cell("sky130_fd_sc_hd__inv_1")
            inverter.findITerm("A").connect(find_net(source[1]))
            inverter.findITerm("Y").connect(made)
        else:
            copies[source[1]].findITerm(source[2]).connect(made)
    state_nets[net] = made
    return made


copies = {name: state_cell(fresh.netlist.instances[name].cell) for name in rebuild.copies}
for name, inst in copies.items():
    instance = fresh.netlist.instances[name]
    cell = library.cells[instance.cell]
    for pin in cell.inputs:
        inst.findITerm(pin).connect(state_net(instance.pins[pin][0]))

for bit, root in enumerate(roots):
    register = STATE % bit
    pin = find_inst(current.registers[register].name).findITerm("D")
    old = pin.getNet()
    net = state_net(root)
    if net == old:
        continue
    pin.disconnect()
    pin.connect(net)
    unused_outputs.append(old)
    d_cuts.append((register, old.getName(), net.getName()))

for net, database_net in sorted(rebuild.rejected):
    log("state logic: fresh %-10s matched %s on signatures and failed its check" % (net, database_net))
reused = {}
for (net, database_net), method in sorted(rebuild.checked.items()):
    kind = rebuild.sources[net][0]
    reused[net] = (database_net, kind, method)
    log("state logic: fresh %-10s = %s%s (%s)" % (net, "~" if kind == "inverted" else "", database_net, method))
log("state logic: %d cells copied, %d inverters, %d nets taken from the database" % (
    len(rebuild.copies), len(state_cells) - len(rebuild.copies), len(reused)))

# ---------------------------------------------------------------- scan chains
chains = []
with open(os.path.join(BUILD, "scan_chains.txt")) as handle:
    for line in handle:
        fields = line.split()
        if line.startswith("#") or not fields:
            continue
        if fields[0] == "chain":
            chains.append({"index": int(fields[1]), "in": fields[2], "out": fields[3], "flops": []})
        else:
            chains[-1]["flops"].append(fields[0])

# odd_position[15] goes and its chain closes around it.
removed = []
odd_name = odd_bit.name
odd_inst = find_inst(odd_name)
previous_net = odd_inst.findITerm("SCD").getNet()
odd_q = odd_inst.findITerm("Q").getNet()
for iterm in list(odd_q.getITerms()):
    if iterm.getMTerm().getName() == "SCD" or iterm.getInst().getName().startswith("scan_out_buffer"):
        iterm.disconnect()
        iterm.connect(previous_net)
seeds = [odd_inst.findITerm("D").getNet()]
odb.dbInst_destroy(odd_inst)
removed.append(odd_name)
for chain in chains:
    if escaped(odd_name) in chain["flops"]:
        chain["flops"].remove(escaped(odd_name))

# Cells that the cuts leave without loads go, repeatedly, new ones too.
# Diodes on such a net go with it.
seeds += [find_net(old) for _, _, old, _ in tied_pins] + [find_net(old) for _, _, old, _ in moved_loads]
seeds += unused_outputs
dropped = []


def unloaded(net):
    for iterm in net.getITerms():
        if iterm.isInputSignal() and "diode" not in iterm.getInst().getMaster().getName():
            return False
    return not net.getBTerms()


while seeds:
    net = seeds.pop()
    if net is None or not unloaded(net):
        continue
    driver = None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = iterm.getInst()
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        if "diode" in inst.getMaster().getName():
            removed.append(plain(inst.getName()))
            odb.dbInst_destroy(inst)
    if driver is not None and (driver.getMaster().isSequential() or driver.getMaster().isBlock()):
        continue
    if driver is not None:
        if any(iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet() != net
               and not unloaded(iterm.getNet()) for iterm in driver.getITerms()):
            continue
        inputs = [iterm.getNet() for iterm in driver.getITerms() if iterm.isInputSignal()]
        if driver.getName() in added:
            added.remove(driver.getName())
            dropped.append(driver.getName())
        else:
            removed.append(plain(driver.getName()))
        odb.dbInst_destroy(driver)
        seeds.extend(inputs)
    if not net.getITerms() and not net.getBTerms():
        odb.dbNet_destroy(net)
log("removed cells: %s" % " ".join(removed))
log("new cells left without loads: %d" % len(dropped))

# ---------------------------------------------------------------- expected places
# fix_route.tcl starts each new cell at the mean place of the placed cells on
# its signal nets of at most 40 pins, in three passes; the same estimate
# chooses each new flop's clock leaf and scan chain here.
new_cells = [find_inst(name) for name in added]
places = {}
for _ in range(3):
    for inst in new_cells:
        xs, ys = [], []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL" or len(net.getITerms()) > 40:
                continue
            for other in net.getITerms():
                cell = other.getInst()
                if cell == inst:
                    continue
                if cell.getName() in places:
                    x, y = places[cell.getName()]
                elif cell.isPlaced():
                    x, y = cell.getLocation()
                else:
                    continue
                xs.append(x)
                ys.append(y)
        if xs:
            places[inst.getName()] = (sum(xs) / len(xs), sum(ys) / len(ys))
unplaced = [inst.getName() for inst in new_cells if inst.getName() not in places]
if unplaced:
    raise SystemExit("no placed neighbour for %s" % unplaced[:5])


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# A leaf takes at most LEAF_ADDED new flops, so that no leaf of the frozen
# tree gains much load; the leaves hold 8 flops on average.
LEAF_ADDED = 4
leaves = {}
for inst in new_cells:
    if not inst.getMaster().isSequential():
        continue
    place = places[inst.getName()]
    for _, leaf, _, scan_enable in sorted(peak_flops, key=lambda flop: distance(flop[0], place)):
        if leaves.get(leaf.getName(), 0) < LEAF_ADDED:
            break
    inst.findITerm("CLK").connect(leaf)
    inst.findITerm("SCE").connect(scan_enable)
    if inst.findITerm("RESET_B") is not None:
        _, _, reset, _ = min((flop for flop in peak_flops if flop[2] is not None),
                             key=lambda flop: distance(flop[0], place))
        inst.findITerm("RESET_B").connect(reset)
    leaves[leaf.getName()] = leaves.get(leaf.getName(), 0) + 1
log("new flops on clock leaves: %s" % leaves)


# New flops are shared out so that the chains stay within one flop of each
# other. The chains run in strips from west to east, so the new flops are
# handed out in that order by their expected places; each chain's share
# follows its flop nearest to the share, in nearest-neighbour order.
new_flops = [name for name in added if find_inst(name).getMaster().isSequential()]
total = sum(len(chain["flops"]) for chain in chains) + len(new_flops)
base_length, extra = divmod(total, len(chains))
order = sorted(chains, key=lambda chain: -len(chain["flops"]))
targets = {chain["index"]: base_length + (1 if rank < extra else 0) for rank, chain in enumerate(order)}
shares = {chain["index"]: targets[chain["index"]] - len(chain["flops"]) for chain in chains}
if min(shares.values()) < 0:
    raise SystemExit("a chain is already longer than its target: %s" % shares)


def chain_x(chain):
    points = [block.findInst(name).getLocation()[0] for name in chain["flops"]]
    return sum(points) / len(points)


new_flops.sort(key=lambda name: places[name][0])
position = 0
stitched = {}
for chain in sorted(chains, key=chain_x):
    share = new_flops[position:position + shares[chain["index"]]]
    position += len(share)
    if not share:
        continue
    centre = (sum(places[name][0] for name in share) / len(share),
              sum(places[name][1] for name in share) / len(share))
    # The share goes between two flops whose Q and SCD share a net, since
    # the last flop of a chain reaches scan_out through repair buffers.
    links = [i for i in range(len(chain["flops"]) - 1)
             if block.findInst(chain["flops"][i + 1]).findITerm("SCD").getNet()
             == block.findInst(chain["flops"][i]).findITerm("Q").getNet()]
    index = min(links, key=lambda i: distance(block.findInst(chain["flops"][i]).getLocation(), centre))
    after = block.findInst(chain["flops"][index])
    ordered = []
    point = after.getLocation()
    remaining = list(share)
    while remaining:
        following = min(remaining, key=lambda name: distance(places[name], point))
        remaining.remove(following)
        ordered.append(following)
        point = places[following]
    follower = block.findInst(chain["flops"][index + 1]).findITerm("SCD")
    previous = after.findITerm("Q").getNet()
    for name in ordered:
        inst = find_inst(name)
        inst.findITerm("SCD").connect(previous)
        previous = inst.findITerm("Q").getNet()
    follower.disconnect()
    follower.connect(previous)
    chain["flops"][index + 1:index + 1] = ordered
    stitched[chain["index"]] = (plain(chain["flops"][index]), len(share))

lengths = [len(chain["flops"]) for chain in chains]
if max(lengths) - min(lengths) > 1:
    raise SystemExit("chains are not balanced: %s" % lengths)
with open(OUTPUT + ".scan_chains.txt", "w") as handle:
    handle.write("# chain scan_in scan_out length, then its flops from scan_in to scan_out\n")
    for chain in chains:
        handle.write("chain %d %s %s %d\n" % (chain["index"], chain["in"], chain["out"], len(chain["flops"])))
        for name in chain["flops"]:
            handle.write(name + "\n")
log("chains %s, new flops stitched: %s" % (lengths, stitched))

# ---------------------------------------------------------------- checks
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isInputSignal() and iterm.getNet() is None and inst.getName() in added:
            raise SystemExit("%s/%s is open" % (inst.getName(), iterm.getMTerm().getName()))
for net in block.getNets():
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) > 1:
        raise SystemExit("net %s has %d drivers" % (net.getName(), len(drivers)))

# ---------------------------------------------------------------- outputs
# New cells stay unplaced here; fix placement puts them in free rows.
design.evalTclString("global_connect")
design.writeDb(OUTPUT + ".odb")
design.evalTclString("write_verilog %s.v" % OUTPUT)

counts = {"added": 0, "removed": 0, "resized": 0, "moved": 0}
final_cells = {}
for inst in block.getInsts():
    location = inst.getLocation()
    final_cells[inst.getName()] = (inst.getMaster().getName(), location[0], location[1])
added_names = set(added)
with open(OUTPUT + ".touched", "w") as handle:
    handle.write("# cell change base_master master, of the splice against the base database without fill\n")
    for name, (cell, x, y) in sorted(final_cells.items()):
        was = None if name in added_names else start_cells.get(renamed_names.get(name, name))
        if was is None:
            change = "added"
        elif was[0] != cell:
            change = "resized"
        elif (was[1], was[2]) != (x, y):
            change = "moved"
        elif name in renamed_names:
            change = "renamed"
        else:
            continue
        counts[change] = counts.get(change, 0) + 1
        handle.write("%s %s %s %s\n" % (plain(name), change, was[0] if was else "-", cell))
    for name in sorted(start_cells):
        if (name not in final_cells or name in added_names) and name not in renamed_names.values():
            counts["removed"] += 1
            handle.write("%s removed %s -\n" % (plain(name), start_cells[name][0]))

end_signatures = net_signatures()
changed_nets = sorted(name for name, pins in end_signatures.items() if start_signatures.get(name) != pins)
with open(OUTPUT + ".changed_nets", "w") as handle:
    handle.write("\n".join(changed_nets) + "\n")

by_type = {}
for name in added:
    cell = find_inst(name).getMaster().getName()
    by_type[cell] = by_type.get(cell, 0) + 1
summary = {
    "counts": counts,
    "total": counts["added"] + counts["removed"] + counts["resized"] + counts["moved"],
    "added_by_master": dict(sorted(by_type.items())),
    "renamed": renamed,
    "state_bits": {"base": {k: v for k, v in BASE_STATE.items()}, "fresh": FRESH_STATE},
    "tag3": tag3,
    "glue_nets": checked,
    "span_ties": tied_pins,
    "d_cuts": d_cuts,
    "moved_loads": moved_loads,
    "resized": resized,
    "removed": removed,
    "state_logic": {"copied": len(rebuild.copies), "inverters": len(state_cells) - len(rebuild.copies),
                    "reused": reused},
    "new_cells_without_loads": dropped,
    "chains": lengths,
    "changed_nets": len(changed_nets),
    "stitched": stitched,
    "clock_leaves": leaves,
}
with open(OUTPUT + ".json", "w") as handle:
    json.dump(summary, handle, indent=1)
log("touched cells: %s, %d in all (bound 800)" % (counts, summary["total"]))
if summary["total"] > 800:
    raise SystemExit("the splice touches more than 800 cells")
