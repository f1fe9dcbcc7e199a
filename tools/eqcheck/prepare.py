#!/usr/bin/env python3
"""Copy a netlist for eqcheck without the ports that the reference lost, and write its job.

eqcheck refuses paths through symbolic links and inputs in its working folder, so every path is
resolved and the inputs stay in in/, one folder below the job.
"""

import argparse
import gzip
import os
import re
import sys


def library_cells(paths):
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                if match:
                    cells.add(match.group(1))
    return cells


def drop_ports(text, top, ports):
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit("prepare: no module %s in the netlist" % top)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("prepare: the netlist has no port %s" % ", ".join(missing))
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)\\?%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(lambda m: m.group(1) + "wire" + m.group(2).replace("wire", "") + port + ";", text, count=1)
        if count != 1:
            sys.exit("prepare: no output declaration of %s" % port)
    return text


def cell_types(text):
    return set(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?[^\s(]+\s*\(", text, re.M)) - {"module", "input", "output", "wire", "assign"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs, exist_ok=True)
    reference = os.path.join(inputs, "ref.v")
    if not os.path.exists(reference):
        sys.exit("prepare: %s is missing" % reference)

    with open(args.netlist) as source:
        text = source.read()
    text = drop_ports(text, args.top, args.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(text)

    # physical cells (taps, fill, decap) have no Liberty and nothing to compare
    known = library_cells(args.libraries)
    unknown = sorted(cell for cell in cell_types(text) if cell not in known and cell != args.top)
    physical = [cell for cell in unknown if re.search(r"TAP|FILL|DECAP", cell)]
    strange = [cell for cell in unknown if cell not in physical]
    if strange:
        sys.exit("prepare: cells without Liberty: %s" % ", ".join(strange))

    libraries = ", ".join("'%s'" % os.path.realpath(path) for path in args.libraries)
    hints = ", ".join("'%s'" % os.path.realpath(path) for path in args.hints if os.path.isdir(path))
    constants = ", ".join("%s: %s" % tuple(item.split("=")) for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % libraries,
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [%s]" % ", ".join(args.clock),
        "constants: {%s}" % constants,
        "report_json: 'report.json'",
        "log_file: 'job.log'",
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.wall,
    ]
    if hints:
        lines.append("hints: [%s]" % hints)
    if physical:
        lines.append("ignored_cells: [%s]" % ", ".join(physical))
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
