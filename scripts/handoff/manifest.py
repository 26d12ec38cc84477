#!/usr/bin/env python3

import argparse
import fnmatch
import hashlib
import os
import re
import sys

# File pattern, the steps that read it back, and how.
READERS = [
    ("moreen_rob.gds", ["handoff-gds"], "KLayout: top cell, macro cells, bounding box against the die"),
    ("moreen_rob.lef", ["handoff-layout"], "OpenROAD read_lef: outline, pins, supply pins, obstructions against the layout"),
    ("moreen_rob.v", ["handoff-readback-func-slow", "handoff-scan"], "OpenSTA link, and the scan trace"),
    ("moreen_rob.spef", ["handoff-readback-func-slow", "handoff-readback-func-fast",
                         "handoff-readback-shift-slow", "handoff-readback-shift-fast"], "OpenSTA read_spef"),
    ("moreen_rob_slow.lib", ["handoff-liberty"], "OpenSTA read_liberty"),
    ("moreen_rob_typical.lib", ["handoff-liberty"], "OpenSTA read_liberty"),
    ("moreen_rob_fast.lib", ["handoff-liberty"], "OpenSTA read_liberty"),
    ("moreen_rob_func_slow.sdc", ["handoff-readback-func-slow"], "OpenSTA read_sdc, slacks against sign-off"),
    ("moreen_rob_func_fast.sdc", ["handoff-readback-func-fast"], "OpenSTA read_sdc, slacks against sign-off"),
    ("moreen_rob_shift_slow.sdc", ["handoff-readback-shift-slow"], "OpenSTA read_sdc, slacks against sign-off"),
    ("moreen_rob_shift_fast.sdc", ["handoff-readback-shift-fast"], "OpenSTA read_sdc, slacks against sign-off"),
    ("moreen_rob_func_signoff.sdc", ["handoff-sdc-func"], "sign-off form, needs a procedure of the sign-off installation; read by the sign-off session"),
    ("moreen_rob_shift_signoff.sdc", ["handoff-sdc-shift"], "sign-off form, needs a procedure of the sign-off installation; read by the sign-off session"),
    ("moreen_rob_scan.stil", ["handoff-scan"], "written from the netlist trace; no STIL reader on this machine"),
    ("moreen_rob_pin_order.cfg", ["handoff-pin-order"], "compared pin by pin with the layout's order"),
    ("moreen_rob_pin_order_layout.cfg", ["handoff-pin-order"], "compared pin by pin with the stated order"),
    ("moreen_rob_clock_report.txt", ["handoff-clock-report"], "checked for both corners and their verdicts"),
]

RESULT_LINE = re.compile(r"^(GDS|LEF|PIN|SCAN|LIBERTY|SDC|CLOCK REPORT) (PASS|FAIL)\b.*$", re.M)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def step_result(results_dir, step):
    """The step's PASS or FAIL, and the last result line of its log."""
    try:
        with open(os.path.join(results_dir, f"{step}.result")) as handle:
            result = handle.read().strip()
        with open(os.path.join(results_dir, f"{step}.log"), errors="replace") as handle:
            matches = [match.group(0) for match in RESULT_LINE.finditer(handle.read())]
    except OSError:
        return "NOT RUN", ""
    return result, matches[-1] if matches else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--source", required=True, help="database and commit the views come from")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    names = sorted(name for name in os.listdir(arguments.handoff)
                   if os.path.isfile(os.path.join(arguments.handoff, name))
                   and name != os.path.basename(arguments.out))
    rows = []
    unlisted = []
    for name in names:
        path = os.path.join(arguments.handoff, name)
        reader = next((entry for entry in READERS if fnmatch.fnmatch(name, entry[0])), None)
        if reader is None:
            unlisted.append(name)
            rows.append((name, os.path.getsize(path), digest(path), "NONE", "no read-back for this file", []))
            continue
        _, steps, how = reader
        outcomes = [(step, *step_result(arguments.results, step)) for step in steps]
        verdict = "PASS" if all(result == "PASS" for _, result, _ in outcomes) else "FAIL"
        rows.append((name, os.path.getsize(path), digest(path), verdict, how, outcomes))

    missing = [pattern for pattern, _, _ in READERS if not any(fnmatch.fnmatch(name, pattern) for name in names)]

    with open(arguments.out, "w") as out:
        out.write("Moreen-ROB hand-off views\n")
        out.write(f"Written by scripts/handoff/manifest.py from {arguments.source}\n\n")
        for name, size, sha, verdict, how, outcomes in rows:
            out.write(f"{name}\n")
            out.write(f"  size    {size} bytes\n")
            out.write(f"  sha256  {sha}\n")
            out.write(f"  read    {verdict}: {how}\n")
            for step, result, line in outcomes:
                out.write(f"          {step} {result}{': ' + line if line else ''}\n")
            out.write("\n")
        for pattern in missing:
            out.write(f"MISSING {pattern}\n")

    failed = [row[0] for row in rows if row[3] != "PASS"]
    print(f"manifest: {len(rows)} files, {len(rows) - len(failed)} read back, "
          f"{len(failed)} not ({', '.join(failed) or 'none'}), {len(missing)} missing")
    return 1 if failed or missing else 0


if __name__ == "__main__":
    sys.exit(main())
