#!/usr/bin/env python3
import argparse
import glob
import itertools
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# SEQUENTIAL CELLS
# Kit cells and macros by name, with their clock pins and their asynchronous set and clear
# pins. Every other input of a sequential cell is on its data side (D, scan, enable).
KIT_SEQUENTIAL = [
    (re.compile(r"^DFFASRHQNx\d+_ASAP7_75t_\w+$"), {"CLK"}, {"SETN", "RESETN"}),
    (re.compile(r"^(DFFH|DFFL|SDFH|SDFL)\w*_ASAP7_75t_\w+$"), {"CLK"}, set()),
    (re.compile(r"^(DHL|DLL)x\w*_ASAP7_75t_\w+$"), {"CLK"}, set()),
    (re.compile(r"^ICGx\w*_ASAP7_75t_\w+$"), {"CLK"}, set()),
    (re.compile(r"^fakeram7_\w+$"), {"clk"}, set()),
    (re.compile(r"^fakeregfile_\w+$"), {"wclk", "rclk"}, set()),
]

INTERNAL_SEQUENTIAL = {
    "$dff": ({"CLK"}, set()),
    "$dffe": ({"CLK"}, set()),
    "$sdff": ({"CLK"}, set()),
    "$sdffe": ({"CLK"}, set()),
    "$sdffce": ({"CLK"}, set()),
    "$adff": ({"CLK"}, {"ARST"}),
    "$adffe": ({"CLK"}, {"ARST"}),
    "$aldff": ({"CLK"}, {"AD", "ALOAD"}),
    "$aldffe": ({"CLK"}, {"AD", "ALOAD"}),
    "$dffsr": ({"CLK"}, {"SET", "CLR"}),
    "$dffsre": ({"CLK"}, {"SET", "CLR"}),
    "$dlatch": ({"EN"}, set()),
    "$adlatch": ({"EN"}, {"ARST"}),
    "$dlatchsr": ({"EN"}, {"SET", "CLR"}),
    "$sr": (set(), {"SET", "CLR"}),
}

# Bitwise cells, whose output bit i depends on bit i of each operand only.
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$_AND_", "$_OR_"}

TIE = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_\w+$")

# A stage of rob_reset_sync, by the names of its generate blocks.
STAGE = re.compile(r"^(?P<synchronizer>.+)\.g_stage\[\d+\]\.g_\w+\.u_flop$")

# MASK PATHS
# While the dividers are held the rx and tx output registers see no clock edge, so these
# outputs are masked straight from the hold synchronizers (Moreen-ROB specification, Resets).
MASK_PATHS = {
    "crd_init": "u_rx_held",
    "crd_valid": "u_rx_held",
    "pkt_valid": "u_tx_held",
}

# CLOCKS
# Clock ports and ports held at a level in each mode, as the mode's constraints give them.
# Every judgement below is made on the functional clocks. In shift every register must
# run on clk_scan or stand still.
MODES = {
    "func": ({"clk_core", "clk_ring"}, {"test_mode": 0, "scan_enable": 0, "clk_scan": 0}),
    "shift": ({"clk_scan"}, {"test_mode": 1, "scan_enable": 1, "div_rst_n": 0, "clk_core": 0, "clk_ring": 0}),
}

# The output of each divider flop is a clock of its own, divided from the clock on its pin.
DIVIDERS = {
    "u_clocks.u_rx_divider": ("clk_rx", "clk_core"),
    "u_clocks.u_tx_divider": ("clk_tx", "clk_core"),
}

# Functions of the cells that a clock or a clock mux select may pass through. A clock
# through any other cell leaves its registers without a decided clock.
KIT_LOGIC = [
    (re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$"), ["A"], lambda v: v[0]),
    (re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$"), ["A"], lambda v: not v[0]),
    (re.compile(r"^AND2x\w*_ASAP7_75t_\w+$"), ["A", "B"], lambda v: v[0] and v[1]),
    (re.compile(r"^OR2x\w*_ASAP7_75t_\w+$"), ["A", "B"], lambda v: v[0] or v[1]),
    (re.compile(r"^NAND2x\w*_ASAP7_75t_\w+$"), ["A", "B"], lambda v: not (v[0] and v[1])),
    (re.compile(r"^NOR2x\w*_ASAP7_75t_\w+$"), ["A", "B"], lambda v: not (v[0] or v[1])),
    (re.compile(r"^XOR2x\w*_ASAP7_75t_\w+$"), ["A", "B"], lambda v: v[0] != v[1]),
    (re.compile(r"^XNOR2x\w*_ASAP7_75t_\w+$"), ["A", "B"], lambda v: v[0] == v[1]),
    (re.compile(r"^AO22x\w*_ASAP7_75t_\w+$"), ["A1", "A2", "B1", "B2"], lambda v: (v[0] and v[1]) or (v[2] and v[3])),
    (re.compile(r"^AOI22x\w*_ASAP7_75t_\w+$"), ["A1", "A2", "B1", "B2"],
     lambda v: not ((v[0] and v[1]) or (v[2] and v[3]))),
]

INTERNAL_LOGIC = {
    "$not": (["A"], lambda v: not v[0]),
    "$_NOT_": (["A"], lambda v: not v[0]),
    "$pos": (["A"], lambda v: v[0]),
    "$buf": (["A"], lambda v: v[0]),
    "$_BUF_": (["A"], lambda v: v[0]),
    "$and": (["A", "B"], lambda v: v[0] and v[1]),
    "$_AND_": (["A", "B"], lambda v: v[0] and v[1]),
    "$or": (["A", "B"], lambda v: v[0] or v[1]),
    "$_OR_": (["A", "B"], lambda v: v[0] or v[1]),
    "$_NAND_": (["A", "B"], lambda v: not (v[0] and v[1])),
    "$_NOR_": (["A", "B"], lambda v: not (v[0] or v[1])),
    "$xor": (["A", "B"], lambda v: v[0] != v[1]),
    "$_XOR_": (["A", "B"], lambda v: v[0] != v[1]),
    "$xnor": (["A", "B"], lambda v: v[0] == v[1]),
    "$_XNOR_": (["A", "B"], lambda v: v[0] == v[1]),
    "$mux": (["A", "B", "S"], lambda v: v[1] if v[2] else v[0]),
    "$_MUX_": (["A", "B", "S"], lambda v: v[1] if v[2] else v[0]),
}

ICG = re.compile(r"^ICGx\w*_ASAP7_75t_\w+$")
NEGATIVE_EDGE = re.compile(r"^(DFFL|SDFL|DLL)\w*_ASAP7_75t_\w+$")

# CROSSING STAGES
# A clocked last stage of a reset synchronizer is otherwise read only on its own clock. The
# core reads the rx reset into the flush through a synchronizer of its own (Moreen-ROB
# specification, Resets), whose first flop is listed here with the synchronizer it reads.
CROSSING_STAGES = {
    "u_rx_reset_sync.meta": "u_rx_reset",
}


class CheckError(Exception):
    pass


def asynchronous_reset_ports():
    with open(os.path.join(ROOT, "design.json")) as channel:
        design = json.load(channel)
    resets = [design["reset"]] + (design.get("more_resets") or [])
    ports = [reset["port"] for reset in resets if not reset["sync"]]
    if not ports:
        raise CheckError("design.json names no asynchronous reset")
    return ports


def run_yosys(script, work, name):
    script_file = os.path.join(work, name + ".ys")
    with open(script_file, "w") as channel:
        channel.write(script)
    log = os.path.join(work, name + ".log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script_file],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise CheckError(f"yosys failed (see {log}): {result.stdout.strip()[-400:]}")


# ELABORATION
def elaborate_rtl(rtl, work, num_banks):
    sources = sorted(glob.glob(os.path.join(rtl, "*.sv")))
    models = sorted(glob.glob(os.path.join(ROOT, "models", "*.sv")))
    if not sources:
        raise CheckError(f"no RTL in {rtl}")
    blackboxes = " ".join(f"--blackboxed-module {os.path.basename(model)[:-3]}" for model in models)
    json_file = os.path.join(work, "rtl.json")
    run_yosys(f"""read_slang {' '.join(sources)} {' '.join(models)} --top moreen_rob -G NUM_BANKS={num_banks} {blackboxes}
hierarchy -top moreen_rob
proc
rename -wire t:$*dff*
flatten
memory
opt_clean
write_json {json_file}
""", work, "rtl")
    return json_file


def read_netlist(netlist, work):
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    libraries = []
    for group in ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]:
        for vt in ["LVT", "RVT", "SLVT"]:
            found = glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if len(found) != 1:
                raise CheckError(f"expected one {group} {vt} SS Liberty file in {lib_dir}, found {len(found)}")
            libraries += found
    libraries += [os.path.join(lib_dir, "fakeram7_64x256.lib"), os.path.join(lib_dir, "fakeregfile_128x64.lib")]
    reads = "\n".join(f"read_liberty -lib -ignore_redef {library}" for library in libraries)
    json_file = os.path.join(work, "netlist.json")
    run_yosys(f"""{reads}
read_verilog {netlist}
hierarchy -top moreen_rob
write_json {json_file}
""", work, "netlist")
    return json_file


# NETLIST GRAPH
class Netlist:
    def __init__(self, json_file):
        with open(json_file) as channel:
            design = json.load(channel)
        if "moreen_rob" not in design["modules"]:
            raise CheckError("no module moreen_rob in the netlist")
        top = design["modules"]["moreen_rob"]
        self.ports = top["ports"]
        self.cells = top["cells"]
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.driver[bit] = ("port", name, 0)
        self.kind = {}
        for name, cell in self.cells.items():
            if "port_directions" not in cell:
                raise CheckError(f"cell {name} of type {cell['type']} has no port directions")
            self.kind[name] = self.classify(cell)
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][pin]):
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, index)
        # A net is named after its deepest alias, which is usually the register's own.
        self.bit_names = {}
        for name, net in top["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                if bit not in self.bit_names or label.count(".") > self.bit_names[bit].count("."):
                    self.bit_names[bit] = label

    @staticmethod
    def classify(cell):
        kind = cell["type"]
        if kind in INTERNAL_SEQUENTIAL:
            clocks, asynchronous = INTERNAL_SEQUENTIAL[kind]
            return ("register", clocks, asynchronous)
        if kind.startswith("$"):
            if re.search(r"dff|latch|mem|^\$_?sr", kind, re.IGNORECASE):
                raise CheckError(f"cell type {kind} is not handled")
            return ("logic", None, None)
        for pattern, clocks, asynchronous in KIT_SEQUENTIAL:
            if pattern.match(kind):
                return ("register", clocks, asynchronous)
        return ("logic", None, None)

    def is_register(self, name):
        return self.kind[name][0] == "register"

    # A pin tied to a constant, in the netlist by a tie cell, is not live.
    def constant(self, bit):
        if not isinstance(bit, int):
            return True
        driver = self.driver.get(bit)
        return driver is not None and driver[0] == "cell" and TIE.match(self.cells[driver[1]]["type"]) is not None

    def asynchronous_live(self, name):
        _, _, asynchronous = self.kind[name]
        connections = self.cells[name]["connections"]
        return any(not self.constant(bit) for pin in asynchronous for bit in connections.get(pin, []))

    def data_bits(self, name):
        _, clocks, asynchronous = self.kind[name]
        cell = self.cells[name]
        bits = []
        for pin, direction in cell["port_directions"].items():
            if direction == "input" and pin not in clocks and pin not in asynchronous:
                bits += cell["connections"][pin]
        return bits

    def logic_inputs(self, name, index):
        cell = self.cells[name]
        connections = cell["connections"]
        kind = cell["type"]
        if kind in BITWISE:
            width = len(connections["Y"])
            if all(len(connections[pin]) == width for pin in connections if pin != "Y"):
                return [connections[pin][index] for pin in connections if pin != "Y"]
        if kind in ("$mux", "$_MUX_"):
            return [connections["A"][index], connections["B"][index]] + connections["S"]
        bits = []
        for pin, direction in cell["port_directions"].items():
            if direction == "input":
                bits += connections[pin]
        return bits

    # The input bits of one output bit and its function of them, for the cells a clock may
    # pass. None for any other cell.
    def function(self, name, index):
        cell = self.cells[name]
        connections = cell["connections"]
        kind = cell["type"]
        if kind in INTERNAL_LOGIC:
            pins, function = INTERNAL_LOGIC[kind]
            width = len(connections["Y"])
            if any(len(connections[pin]) != (1 if pin == "S" else width) for pin in pins):
                return None
            return [connections[pin][0 if pin == "S" else index] for pin in pins], function
        for pattern, pins, function in KIT_LOGIC:
            if pattern.match(kind):
                return [connections[pin][0] for pin in pins], function
        return None

    def negative_edge(self, name, pin):
        cell = self.cells[name]
        if not cell["type"].startswith("$"):
            return NEGATIVE_EDGE.match(cell["type"]) is not None
        polarity = str(cell["parameters"].get("EN_POLARITY" if pin == "EN" else "CLK_POLARITY", "1"))
        if not re.fullmatch(r"[01]+", polarity):
            raise CheckError(f"register {name} has clock polarity {polarity}")
        return int(polarity, 2) == 0

    # Registers of the RTL are renamed after the nets they drive before flattening, as
    # NET$dff.
    def register_name(self, name):
        if not name.startswith("$"):
            return name.split("$")[0]
        cell = self.cells[name]
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    if bit in self.bit_names:
                        return self.bit_names[bit]
        return name


# CONES
# Each bit gets the set of reset sources in its combinational fan-in: a register with a live
# asynchronous set or clear and an asynchronous reset pin, which can change away from a clock
# edge, and a clocked stage of a reset synchronizer, which changes just after an edge of its
# own clock.
def cone_sources(netlist, reset_ports):
    done = {}
    open_bits = set()

    def own_sources(bit):
        driver = netlist.driver.get(bit)
        if driver is None:
            return frozenset(), []
        kind, name, index = driver
        if kind == "port":
            return (frozenset([("port", name)]) if name in reset_ports else frozenset()), []
        if netlist.is_register(name):
            if netlist.asynchronous_live(name):
                return frozenset([("register", name)]), []
            if synchronizer_of(name) is not None:
                return frozenset([("stage", name)]), []
            return frozenset(), []
        return None, [input_bit for input_bit in netlist.logic_inputs(name, index) if isinstance(input_bit, int)]

    def sources(bit):
        if not isinstance(bit, int):
            return frozenset()
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in done:
                stack.pop()
                continue
            known, inputs = own_sources(current)
            if known is not None:
                done[current] = known
                stack.pop()
                continue
            if current not in open_bits:
                open_bits.add(current)
                for input_bit in inputs:
                    if input_bit in open_bits:
                        raise CheckError(f"combinational loop through net {netlist.bit_names.get(input_bit, input_bit)}")
                    if input_bit not in done:
                        stack.append(input_bit)
                continue
            result = set()
            for input_bit in inputs:
                result |= done[input_bit]
            done[current] = frozenset(result)
            open_bits.discard(current)
            stack.pop()
        return done[bit]

    return sources


# CLOCK TRACE
# In one mode each bit is a constant, a clock (its root and whether it is inverted), data
# (with where it comes from), or undecided (with the reason).
def describe_value(value):
    if value[0] == "constant":
        return f"held at {value[1]}"
    if value[0] == "clock":
        return clock_name(value[1:])
    return value[1]


def clock_name(clock):
    root, inverted = clock
    return f"{root} falling" if inverted else root


class Clocks:
    def __init__(self, netlist, mode):
        self.netlist = netlist
        self.clock_ports, self.levels = MODES[mode]
        self.values = {}

    def inputs(self, bit):
        driver = self.netlist.driver.get(bit)
        if driver is None or driver[0] == "port":
            return []
        _, name, index = driver
        cell = self.netlist.cells[name]
        if ICG.match(cell["type"]):
            return [bit for pin in ("CLK", "ENA", "SE") for bit in cell["connections"][pin]]
        if name in DIVIDERS:
            return [bit for pin in self.netlist.kind[name][1] for bit in cell["connections"].get(pin, [])]
        if self.netlist.is_register(name) or TIE.match(cell["type"]):
            return []
        function = self.netlist.function(name, index)
        if function is not None:
            return function[0]
        return [bit for pin, direction in cell["port_directions"].items() if direction == "input"
                for bit in cell["connections"][pin]]

    def value(self, bit):
        if not isinstance(bit, int):
            if bit in ("0", "1"):
                return ("constant", int(bit))
            return ("undecided", f"constant {bit}")
        stack = [bit]
        open_bits = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in open_bits:
                open_bits.add(current)
                for input_bit in self.inputs(current):
                    if input_bit in open_bits:
                        raise CheckError(f"combinational loop through net {self.netlist.bit_names.get(input_bit, input_bit)}")
                    if isinstance(input_bit, int) and input_bit not in self.values:
                        stack.append(input_bit)
                continue
            self.values[current] = self.own_value(current)
            open_bits.discard(current)
            stack.pop()
        return self.values[bit]

    def own_value(self, bit):
        netlist = self.netlist
        driver = netlist.driver.get(bit)
        if driver is None:
            return ("undecided", f"net {netlist.bit_names.get(bit, bit)} has no driver")
        kind, name, index = driver
        if kind == "port":
            if name in self.levels:
                return ("constant", self.levels[name])
            if name in self.clock_ports:
                return ("clock", name, False)
            return ("data", f"port {name}")
        cell = netlist.cells[name]
        connections = cell["connections"]
        if TIE.match(cell["type"]):
            return ("constant", 1 if cell["type"].startswith("TIEHI") else 0)
        if ICG.match(cell["type"]):
            clock = self.value(connections["CLK"][0])
            if clock[0] == "constant":
                return ("constant", 0) if clock[1] == 0 else ("data", f"clock gate {name} with its clock held at 1")
            enables = [self.value(connections[pin][0]) for pin in ("ENA", "SE")]
            if clock[0] == "clock" and all(enable == ("constant", 0) for enable in enables):
                return ("constant", 0)
            return clock
        if name in DIVIDERS:
            divided, source = DIVIDERS[name]
            clock = self.register_clock(name)
            if clock == ("clock", source, False):
                return ("clock", divided, False)
            if clock[0] == "constant":
                return ("data", f"divider {name}, stopped")
            return ("undecided", f"divider {name} runs on {describe_value(clock)}, not {source}")
        if netlist.is_register(name):
            return ("data", f"register {netlist.register_name(name)}")
        function = netlist.function(name, index)
        if function is None:
            values = [self.value(bit) for pin, direction in cell["port_directions"].items()
                      if direction == "input" for bit in connections[pin]]
            for value in values:
                if value[0] == "clock":
                    return ("undecided", f"{clock_name(value[1:])} passes {name} ({cell['type']}), "
                                         f"whose function is not known")
            for value in values:
                if value[0] == "undecided":
                    return value
            return ("data", f"cell {name}")
        input_bits, logic = function
        return self.combine(name, logic, [self.value(bit) for bit in input_bits])

    # Each input that is not constant is tried at both levels. A clock whose level the output
    # follows, or follows inverted, for every level of the data inputs, passes; one that the
    # data inputs also block at times passes as a gated clock.
    def combine(self, name, logic, values):
        for value in values:
            if value[0] == "undecided":
                return value
        free = [position for position, value in enumerate(values) if value[0] in ("clock", "data")]

        def output(levels):
            return bool(logic([levels[position] if position in levels else bool(value[1])
                               for position, value in enumerate(values)]))

        def settings(others):
            for combination in itertools.product((False, True), repeat=len(others)):
                yield dict(zip(others, combination))

        live = []
        for position in free:
            if values[position][0] != "clock":
                continue
            others = [other for other in free if other != position]
            if any(output({**levels, position: False}) != output({**levels, position: True})
                   for levels in settings(others)):
                live.append(position)
        if not live:
            outputs = {output(levels) for levels in settings(free)}
            if len(outputs) == 1:
                return ("constant", int(outputs.pop()))
            origin = next(values[position] for position in free if values[position][0] == "data")
            return ("data", origin[1])
        if len(live) > 1:
            return ("undecided", f"{name} mixes " + ", ".join(clock_name(values[position][1:]) for position in live))

        position = live[0]
        shapes = set()
        for levels in settings([other for other in free if other != position]):
            shapes.add((output({**levels, position: False}), output({**levels, position: True})))
        if (False, True) in shapes and (True, False) in shapes:
            return ("undecided", f"{name} passes {clock_name(values[position][1:])} inverted or not, "
                                 f"as its data inputs select")
        root, inverted = values[position][1:]
        return ("clock", root, inverted != ((True, False) in shapes))

    # The clock of a register: one root and edge over all its clock pins.
    def register_clock(self, name):
        cell = self.netlist.cells[name]
        found = set()
        pins = sorted(self.netlist.kind[name][1])
        if not pins:
            return ("undecided", f"{cell['type']} has no clock pin")
        for pin in pins:
            for bit in cell["connections"].get(pin, []):
                value = self.value(bit)
                if value[0] != "clock":
                    return value
                found.add((value[1], value[2] != self.netlist.negative_edge(name, pin)))
        if len(found) != 1:
            return ("undecided", "clock pins on " + ", ".join(clock_name(clock) for clock in sorted(found)))
        root, inverted = found.pop()
        return ("clock", root, inverted)


def describe(netlist, sources):
    return ", ".join(f"{kind} {netlist.register_name(name) if kind == 'register' else name}" for kind, name in sources)


def synchronizer_of(name):
    match = STAGE.match(name)
    return match.group("synchronizer") if match else None


# CHECK
def check(netlist, reset_ports):
    for port in reset_ports:
        if port not in netlist.ports:
            raise CheckError(f"asynchronous reset {port} is not a port of moreen_rob")
    for port in MASK_PATHS:
        if port not in netlist.ports:
            raise CheckError(f"mask path output {port} is not a port of moreen_rob")
    sources = cone_sources(netlist, reset_ports)

    registers = [name for name in netlist.cells if netlist.is_register(name)]
    asynchronous = [name for name in registers if netlist.asynchronous_live(name)]
    synchronizers = sorted({synchronizer_of(name) for name in asynchronous} - {None})
    if not registers or not asynchronous:
        raise CheckError(f"{len(registers)} registers, {len(asynchronous)} of them set or cleared asynchronously")
    for synchronizer in set(MASK_PATHS.values()):
        if synchronizer not in synchronizers:
            raise CheckError(f"mask synchronizer {synchronizer} has no asynchronously set or cleared stage")

    # CLOCKS
    clocks = {}
    census = {mode: {} for mode in MODES}
    unclocked = []
    unclocked_registers = set()
    for mode in MODES:
        trace = Clocks(netlist, mode)
        for name in registers:
            value = trace.register_clock(name)
            reader = netlist.register_name(name)
            if value[0] == "clock" and (mode == "func" or value[1] == "clk_scan"):
                key = clock_name(value[1:])
                if mode == "func":
                    clocks[name] = value[1:]
            elif value[0] == "constant" and mode != "func":
                key = "stopped"
            elif value[0] == "clock":
                unclocked.append(f"{reader} runs on {describe_value(value)} in {mode}, not on clk_scan")
                unclocked_registers.add(name)
                continue
            else:
                unclocked.append(f"{reader} has no clock in {mode}: {describe_value(value)}")
                unclocked_registers.add(name)
                continue
            census[mode][key] = census[mode].get(key, 0) + 1

    # READERS
    # A stage may read the stages of its own synchronizer on its own clock. Any other register
    # may read a clocked stage only on that stage's clock, or as a listed crossing stage.
    faults = []
    reset_problems = []
    clock_problems = []
    crossings_used = set()
    stage_readers = set()
    for name in registers:
        found = set()
        for bit in netlist.data_bits(name):
            found |= sources(bit)
        own = synchronizer_of(name)
        reader = netlist.register_name(name)
        clock = clocks.get(name)
        wrong = []
        elsewhere = []
        for source in sorted(found):
            kind, source_name = source
            same = own is not None and kind != "port" and synchronizer_of(source_name) == own
            if kind == "port" or (kind == "register" and not same):
                wrong.append(source)
                continue
            source_clock = clocks.get(source_name)
            if clock is None or source_clock is None:
                continue
            if clock == source_clock:
                if kind == "stage":
                    stage_readers.add(name)
            elif kind == "stage" and CROSSING_STAGES.get(reader) == synchronizer_of(source_name):
                crossings_used.add(reader)
            else:
                elsewhere.append(source)
        if wrong:
            faults.append((reader, wrong))
            reset_problems.append(f"{reader} reads " + describe(netlist, wrong))
        if elsewhere:
            faults.append((reader, elsewhere))
            clock_problems.append(f"{reader} on {clock_name(clock)} reads " + ", ".join(
                f"{describe(netlist, [source])} on {clock_name(clocks[source[1]])}" for source in elsewhere))

    # OUTPUTS
    # An output is timed on its port's clock by the constraints, so only the asynchronous
    # sources are judged there.
    masks_used = set()
    outputs = 0
    for port, data in netlist.ports.items():
        if data["direction"] != "output":
            continue
        outputs += 1
        found = set()
        for bit in data["bits"]:
            found |= sources(bit)
        wrong = []
        for source in sorted(found):
            if source[0] == "stage":
                continue
            if source[0] == "register" and MASK_PATHS.get(port) == synchronizer_of(source[1]):
                masks_used.add(port)
            else:
                wrong.append(source)
        if wrong:
            faults.append((f"output {port}", wrong))
            reset_problems.append(f"output {port} reads " + describe(netlist, wrong))

    missing = [f"output {port} is not masked by {MASK_PATHS[port]}, as listed"
               for port in sorted(set(MASK_PATHS) - masks_used)]
    missing += [f"{reader} does not read the clocked stage of {CROSSING_STAGES[reader]}, as listed"
                for reader in sorted(set(CROSSING_STAGES) - crossings_used)]

    # REPORT
    problems = reset_problems + clock_problems + unclocked + missing
    for line in problems[:100]:
        print(line)
    if len(problems) > 100:
        print(f"... and {len(problems) - 100} more")
    by_source = {}
    for reader, wrong in faults:
        for source in wrong:
            by_source[source] = by_source.get(source, 0) + 1
    for (kind, name), count in sorted(by_source.items()):
        print(f"{count:6d} readers of {kind} {name}")
    print("register clocks: " + "; ".join(
        f"{mode} " + ", ".join(f"{key} {count}" for key, count in sorted(census[mode].items())) for mode in MODES))

    stages = sum(1 for name in asynchronous if synchronizer_of(name) is not None)
    if problems:
        print(f"RESETS FAIL {len(reset_problems)} registers or outputs read an asynchronously set or cleared flop "
              f"or a reset pin without a clocked stage between, {len(clock_problems)} registers read a "
              f"synchronizer stage on another clock, {len(unclocked_registers)} registers lack a decided clock, "
              f"{len(missing)} listed paths are missing")
        return False
    print(f"RESETS PASS {len(registers)} register cells and {outputs} outputs; {stages} asynchronous stages in "
          f"{', '.join(synchronizers)}; clocked stages read by {len(stage_readers)} registers on their own clock "
          f"and across clocks only by {', '.join(sorted(CROSSING_STAGES))}; mask paths " +
          ", ".join(f"{synchronizer} to {port}" for port, synchronizer in sorted(MASK_PATHS.items())))
    return True


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--rtl", help="folder of the RTL to elaborate (default rtl/)")
    source.add_argument("--netlist", help="synthesized netlist of moreen_rob")
    parser.add_argument("--work", required=True, help="folder for the Yosys script, log and JSON")
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.work, exist_ok=True)
        reset_ports = asynchronous_reset_ports()
        if arguments.netlist:
            if not os.path.isfile(arguments.netlist):
                raise CheckError(f"no netlist {arguments.netlist}")
            json_file = read_netlist(os.path.abspath(arguments.netlist), arguments.work)
        else:
            json_file = elaborate_rtl(os.path.abspath(arguments.rtl or os.path.join(ROOT, "rtl")), arguments.work,
                                      os.environ.get("NUM_BANKS", "8"))
        passed = check(Netlist(json_file), reset_ports)
    except (CheckError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"RESETS FAIL the check could not run: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
