#!/usr/bin/env python3
import argparse
import glob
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
# Each bit gets the set of sources in its combinational fan-in that can change away from a
# clock edge: a register with a live asynchronous set or clear, or an asynchronous reset pin.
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
            return (frozenset([("register", name)]) if netlist.asynchronous_live(name) else frozenset()), []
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


def describe(netlist, sources):
    return ", ".join(f"register {netlist.register_name(name)}" if kind == "register" else f"port {name}"
                     for kind, name in sources)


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

    faults = []
    problems = []
    for name in registers:
        found = set()
        for bit in netlist.data_bits(name):
            found |= sources(bit)
        own = synchronizer_of(name)
        wrong = sorted(source for source in found
                       if not (own is not None and source[0] == "register" and synchronizer_of(source[1]) == own))
        if wrong:
            faults.append((netlist.register_name(name), wrong))
            problems.append(f"{netlist.register_name(name)} reads " + describe(netlist, wrong))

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
            if source[0] == "register" and MASK_PATHS.get(port) == synchronizer_of(source[1]):
                masks_used.add(port)
            else:
                wrong.append(source)
        if wrong:
            faults.append((f"output {port}", wrong))
            problems.append(f"output {port} reads " + describe(netlist, wrong))

    for port in sorted(set(MASK_PATHS) - masks_used):
        problems.append(f"output {port} is not masked by {MASK_PATHS[port]}, as listed")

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

    stages = sum(1 for name in asynchronous if synchronizer_of(name) is not None)
    if problems:
        print(f"RESETS FAIL {len(problems)} registers or outputs read an asynchronously set or cleared flop "
              f"or a reset pin without a clocked stage between, or lack their listed mask")
        return False
    print(f"RESETS PASS {len(registers)} register cells and {outputs} outputs; {stages} asynchronous stages in "
          f"{', '.join(synchronizers)}; mask paths " +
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
