#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINVDC)[^_]*_ASAP7")
INVERTING = re.compile(r"^(INV|CKINVDC)[^_]*_ASAP7")
SCAN_FLOP = re.compile(r"^SDFH[^_]*_ASAP7")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"SCAN FAIL no module in {path}")
    body = module.group(3)

    ports = {}
    for direction, bus, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = plain(name)
            if bus:
                high, low = (int(value) for value in bus[1:-1].split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction

    # write_verilog joins a port to the net that drives it by an assign when the net keeps a
    # name of its own (the gated scan outputs, scan_out_N_gated). Such a net is read as the
    # port; any other assign stops the trace.
    aliases = {}
    for statement_text in re.findall(r"^\s*assign\s+([^;]*);", body, re.M):
        alias = re.fullmatch(r"\s*(\\\S+\s|[\w$\[\].]+)\s*=\s*(\\\S+\s|[\w$\[\].]+)\s*", statement_text)
        if not alias or plain(alias.group(1)) not in ports or "'" in alias.group(2):
            sys.exit(f"SCAN FAIL an assign that this trace does not follow: assign {statement_text.strip()};")
        aliases[plain(alias.group(2))] = plain(alias.group(1))

    instances = {}
    loads = defaultdict(list)
    drivers = {}
    statement = re.compile(r"^\s*([A-Za-z][\w]*)\s+(\\\S+\s|[\w$\[\].]+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for cell, name, body_text in statement.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        name = plain(name)
        pins = {}
        for pin, net in connection.findall(body_text):
            if not net:
                continue
            net = plain(net)
            net = aliases.get(net, net)
            pins[pin] = net
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
        instances[name] = (cell, pins)
    return ports, instances, loads, drivers


def generated_clocks(sdc_path):
    """Instance name endings and pins of the generated clocks, from the SDC."""
    with open(sdc_path) as handle:
        text = handle.read().replace("\\\n", " ")
    clocks = {}
    pattern = r"create_generated_clock\s+-name\s+(\S+).*?\[get_pins\s+(?:-hierarchical\s+)?\*?([^\]\s]+)/(\w+)\]"
    for name, instance, pin in re.findall(pattern, text):
        clocks[(instance, pin)] = name
    return clocks


class Netlist:
    def __init__(self, path, sdc_path):
        self.ports, self.instances, self.loads, self.drivers = read_netlist(path)
        self.generated = generated_clocks(sdc_path)
        self.roots = {}

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def forward(self, net):
        """Nets reached from net through buffers and inverters, with their inversion."""
        reached = [(net, 0)]
        seen = {net}
        position = 0
        while position < len(reached):
            here, parity = reached[position]
            position += 1
            for name, pin in self.loads.get(here, []):
                if pin == "A" and PASS_THROUGH.match(self.cell(name)):
                    output = self.pin(name, "Y")
                    if output and output not in seen:
                        seen.add(output)
                        reached.append((output, parity ^ bool(INVERTING.match(self.cell(name)))))
        return reached

    def backward(self, net):
        """Nets that drive net through buffers and inverters, net first."""
        found = [net]
        while net in self.drivers and len(found) < 1000:
            name, _ = self.drivers[net]
            if not PASS_THROUGH.match(self.cell(name)):
                break
            net = self.pin(name, "A")
            found.append(net)
        return found

    def next_stage(self, net):
        """The scan cell whose SI the net reaches, or the net's path to a scan_out port."""
        cells = []
        ends = []
        for here, parity in self.forward(net):
            for name, pin in self.loads.get(here, []):
                if pin == "SI" and SCAN_FLOP.match(self.cell(name)):
                    cells.append((name, parity))
            if here in self.ports and self.ports[here] == "output":
                ends.append((here, parity))
        return cells, ends

    def clock_root(self, net):
        """The clock that reaches a clock net: a port, or a generated clock of the SDC."""
        start = net
        if start in self.roots:
            return self.roots[start]
        root = None
        for _ in range(10000):
            if net in self.ports:
                root = net
                break
            if net not in self.drivers:
                root = "undriven"
                break
            name, pin = self.drivers[net]
            cell = self.cell(name)
            for (ending, clock_pin), clock in self.generated.items():
                if pin == clock_pin and (name == ending or name.endswith("." + ending)):
                    root = clock
                    break
            if root:
                break
            if PASS_THROUGH.match(cell):
                net = self.pin(name, "A")
            elif cell.startswith("ICG"):
                net = self.pin(name, "CLK")
            elif cell.startswith("AO22") and name.endswith("_mux.u_mux"):
                # Test clock mux: A1 carries the functional clock, B1 clk_scan.
                net = self.pin(name, "A1")
            else:
                root = f"cell:{name}"
                break
        self.roots[start] = root
        return root


def trace(netlist, index):
    net = f"scan_in[{index}]"
    flops = []
    seen = set()
    inversions = []
    while True:
        cells, ends = netlist.next_stage(net)
        if len(cells) > 1:
            raise ValueError(f"chain {index} branches after {net} into {[name for name, _ in cells]}")
        if not cells:
            break
        name, parity = cells[0]
        if name in seen:
            raise ValueError(f"chain {index} loops at {name}")
        seen.add(name)
        flops.append(name)
        inversions.append(parity)
        net = netlist.pin(name, "QN")
        if net is None:
            raise ValueError(f"chain {index} stops at {name}, whose QN is open")

    # The last QN reaches scan_out through buffers, or through an AND gate with test_mode
    # that holds scan_out at 0 in functional mode.
    for here, parity in netlist.forward(net):
        for name, pin in netlist.loads.get(here, []):
            if netlist.cell(name).startswith("AND2") and pin in ("A", "B"):
                other = netlist.pin(name, "B" if pin == "A" else "A")
                if other is not None and "test_mode" in netlist.backward(other):
                    ends.extend((out_net, parity ^ out_parity)
                                for out_net, out_parity in netlist.forward(netlist.pin(name, "Y"))
                                if netlist.ports.get(out_net) == "output")
    # The last flop of a chain can also drive a functional output.
    ends = [(port, parity) for port, parity in ends if port.startswith("scan_out[")]
    if len(ends) != 1:
        raise ValueError(f"chain {index} reaches {len(ends)} scan outputs after {net}: {ends}")
    out_port, out_parity = ends[0]
    if out_port != f"scan_out[{index}]":
        raise ValueError(f"chain {index} ends at {out_port}")
    return flops, inversions, out_parity


def stil_name(name):
    return '"' + name.replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True, help="functional SDC, for the names of the generated clocks")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--chains", type=int, default=32)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.sdc)
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    failures = []
    chains = []
    chained = defaultdict(list)
    for index in range(arguments.chains):
        try:
            flops, inversions, out_parity = trace(netlist, index)
        except ValueError as error:
            failures.append(str(error))
            continue
        domains = sorted({netlist.clock_root(netlist.pin(name, "CLK")) for name in flops})
        if len(domains) != 1:
            failures.append(f"chain {index} mixes clock domains {domains}")
        if not flops:
            failures.append(f"chain {index} is empty")
        for name in flops:
            chained[name].append(index)
        # Each cell stores its SI and drives its QN, so the data inverts once per cell.
        parity = (sum(inversions) + len(flops) + out_parity) % 2
        chains.append((index, flops, inversions, domains, parity))

    for name in sorted(scan_flops - set(chained)):
        failures.append(f"scan flop {name} is in no chain")
    for name, indices in sorted(chained.items()):
        if len(indices) > 1:
            failures.append(f"scan flop {name} is in chains {indices}")
    if failures:
        for failure in failures[:50]:
            print(f"SCAN FAIL {failure}")
        print(f"SCAN FAIL {len(failures)} problems in the scan chains of {arguments.netlist}")
        return 1

    with open(arguments.stil, "w") as out:
        out.write("STIL 1.0;\n\n")
        out.write("Header {\n")
        out.write('  Title "moreen_rob scan chains";\n')
        out.write(f'  Source "{os.path.basename(arguments.netlist)}";\n')
        out.write('  Ann {* Generated by scripts/handoff/scan_chains.py, traced from the netlist. *}\n')
        out.write("  Ann {* ScanCells run from scan-in to scan-out. A ! before a cell marks an inversion *}\n")
        out.write("  Ann {* between the previous cell (or the scan input) and that cell. *}\n")
        out.write("}\n\n")
        out.write("Signals {\n")
        for name in ("clk_scan", "test_mode", "scan_enable"):
            out.write(f"  {stil_name(name)} In;\n")
        for index, *_ in chains:
            out.write(f"  {stil_name(f'scan_in[{index}]')} In; {stil_name(f'scan_out[{index}]')} Out;\n")
        out.write("}\n\n")
        out.write("SignalGroups {\n")
        out.write("  _si = '" + " + ".join(stil_name(f"scan_in[{index}]") for index, *_ in chains) + "' { ScanIn; };\n")
        out.write("  _so = '" + " + ".join(stil_name(f"scan_out[{index}]") for index, *_ in chains) + "' { ScanOut; };\n")
        out.write("}\n\n")
        out.write("ScanStructures {\n")
        for index, flops, inversions, domains, parity in chains:
            out.write(f'  ScanChain "chain{index}" {{\n')
            out.write(f"    Ann {{* clock domain {domains[0]} in functional mode, shifted on clk_scan *}}\n")
            out.write(f"    ScanLength {len(flops)};\n")
            out.write(f"    ScanIn {stil_name(f'scan_in[{index}]')};\n")
            out.write(f"    ScanOut {stil_name(f'scan_out[{index}]')};\n")
            out.write(f"    ScanInversion {parity};\n")
            out.write(f"    ScanMasterClock {stil_name('clk_scan')};\n")
            out.write("    ScanCells\n")
            for position, (name, link) in enumerate(zip(flops, inversions)):
                # Cell k holds the inverse of cell k-1 unless the link between them inverts again.
                inverted = link if position == 0 else (1 ^ link)
                out.write(f"      {'! ' if inverted else ''}{stil_name(name)}\n")
            out.write("    ;\n")
            out.write("  }\n")
        out.write("}\n")

    lengths = [len(flops) for _, flops, *_ in chains]
    print(f"{'chain':>5} {'length':>6} {'inversion':>9}  clock domain")
    for index, flops, inversions, domains, parity in chains:
        print(f"{index:>5} {len(flops):>6} {parity:>9}  {domains[0]}")
    print(f"SCAN PASS {len(chains)} chains from scan_in to scan_out, {sum(lengths)} scan flops "
          f"(every one in exactly one chain), length {min(lengths)} to {max(lengths)}, one clock domain each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
