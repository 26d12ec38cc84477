# THRESHOLD-VOLTAGE ECO: NOTHING BUT FLAVOURS CHANGED
# Compares the routed database that the threshold-voltage ECO read (VT_ECO_BEFORE) with the one
# it wrote (VT_ECO_AFTER). It passes only if both hold the same instances at the same places and
# orientations, each with a master of the same outline whose name differs at most in the kit's
# flavour suffix (_R, _L, _SL), and if every net keeps the same pins and the same wire. Then the
# ECO needed no new route and the extraction of the routed layout still holds for it.
# Run with: openroad -exit -no_init -python scripts/check_vt_eco.py
import os
import re
import sys

import odb

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def load(path):
    if not os.path.exists(path):
        print(f"VT-ECO FAIL missing database {path}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def wire_signature(net):
    # The wire's whole encoding: every opcode with its datum (points, layers, vias, patch
    # rectangles, rules and the pins that it joins).
    wire = net.getWire()
    if wire is None:
        return None
    encoding = tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))
    return (len(encoding), hash(encoding))


def pins(net):
    names = [f"{t.getInst().getName()}/{t.getMTerm().getName()}" for t in net.getITerms()]
    names += [t.getName() for t in net.getBTerms()]
    return sorted(names)


def main():
    before = load(os.environ["VT_ECO_BEFORE"])
    after = load(os.environ["VT_ECO_AFTER"])
    problems = {}

    def problem(kind, name):
        problems.setdefault(kind, []).append(name)

    swapped = 0
    after_insts = {inst.getName(): inst for inst in after.getInsts()}
    for inst in before.getInsts():
        other = after_insts.pop(inst.getName(), None)
        if other is None:
            problem("removed", inst.getName())
            continue
        master, other_master = inst.getMaster(), other.getMaster()
        if inst.getLocation() != other.getLocation() or inst.getOrient() != other.getOrient():
            problem("moved", inst.getName())
        if (master.getWidth(), master.getHeight()) != (other_master.getWidth(), other_master.getHeight()):
            problem("resized", inst.getName())
        if master.getName() != other_master.getName():
            if FLAVOUR.sub("", master.getName()) != FLAVOUR.sub("", other_master.getName()) \
                    or not FLAVOUR.search(master.getName()) or not FLAVOUR.search(other_master.getName()):
                problem("changed function", inst.getName())
            else:
                swapped += 1
    for name in after_insts:
        problem("added", name)

    after_nets = {net.getName(): net for net in after.getNets()}
    wires = 0
    for net in before.getNets():
        other = after_nets.pop(net.getName(), None)
        if other is None:
            problem("net removed", net.getName())
            continue
        if pins(net) != pins(other):
            problem("net reconnected", net.getName())
        signature = wire_signature(net)
        if signature != wire_signature(other):
            problem("wire changed", net.getName())
        elif signature is not None:
            wires += 1
    for name in after_nets:
        problem("net added", name)

    print(f"Threshold-voltage ECO: {os.environ['VT_ECO_BEFORE']} -> {os.environ['VT_ECO_AFTER']}")
    print(f"cells swapped to another flavour: {swapped}; routed nets compared: {wires}")
    if not wires:
        problem("no routed net", "(neither database has detailed wires)")
    for kind, names in problems.items():
        print(f"{kind}: {len(names)}, such as {' '.join(names[:5])}")
    if problems:
        print("VT-ECO FAIL " + ", ".join(f"{len(names)} {kind}" for kind, names in problems.items()))
        sys.exit(1)
    print(f"VT-ECO PASS {swapped} cells changed flavour only; no cell moved or resized, no wire changed")


# A crash or an unreadable database fails the check.
try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"VT-ECO FAIL the check stopped: {error!r}")
    sys.exit(1)
