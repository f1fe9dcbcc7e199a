#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "netlist"))
from netlist import Netlist  # noqa: E402


def sink_kind(instance, pin):
    if pin == "SI":
        return "scan input (SI)"
    if pin == "SE":
        return "scan enable (SE)"
    if not instance.is_cell():
        return "partition or memory pin"
    if pin == "D":
        return "flop data (D)"
    return "logic input"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold repair's buffers")
    args = parser.parse_args()
    netlist = Netlist(args.netlist)

    def is_hold(instance):
        return instance.is_cell() and instance.name.startswith(args.prefix)

    # the parser keeps loads of library cells only, so partitions' and memories' pins are added here
    loads = {net: list(items) for net, items in netlist.loads.items()}
    for instance in netlist.instances:
        if not instance.is_cell():
            for pin, nets in instance.pins.items():
                for net in nets.strip("{}").split(","):
                    loads.setdefault(net.strip(), []).append((instance, pin))

    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", netlist.text, re.M):
        outputs.update(name.strip() for name in match.group(1).split(","))

    hold = [instance for instance in netlist.instances if is_hold(instance)]
    if not hold:
        raise SystemExit("%s: no instance named %s*" % (args.netlist, args.prefix))
    masters = Counter(instance.cell for instance in hold)

    # chains of hold buffers, from the first one behind a driver that is not one
    sinks = Counter()
    buffers_by_kind = Counter()
    lengths = Counter()
    for head in hold:
        driver = netlist.driver.get(head.pins.get("A"))
        if driver is not None and is_hold(driver):
            continue
        count = 0
        ends = []
        frontier = [head]
        while frontier:
            instance = frontier.pop()
            count += 1
            net = instance.pins.get("Y")
            if re.sub(r"\[\d+\]$", "", net.lstrip("\\")).strip() in outputs:
                ends.append("output port")
            for load, pin in loads.get(net, []):
                if is_hold(load):
                    frontier.append(load)
                else:
                    ends.append(sink_kind(load, pin))
        if not ends:
            raise SystemExit("%s: hold buffer %s drives nothing" % (args.netlist, head.name))
        for kind in ends:
            sinks[kind] += 1
        buffers_by_kind[ends[0] if len(set(ends)) == 1 else "mixed"] += count
        lengths[count] += 1

    # scan hops back through hold buffers to the flop before
    hops = Counter()
    hop_buffers = Counter()
    for flop in netlist.scan_flops():
        net = flop.pins.get("SI")
        buffers = 0
        driver = netlist.driver.get(net)
        while driver is not None and is_hold(driver):
            buffers += 1
            driver = netlist.driver.get(driver.pins.get("A"))
        if driver is None or not driver.is_scan_flop():
            continue
        kind = "same leaf net" if driver.pins.get("CLK") == flop.pins.get("CLK") else "other leaf net"
        hops[kind] += 1
        hop_buffers[kind] += buffers

    print("hold buffers: %d (%s)" % (len(hold), ", ".join("%s %d" % item for item in masters.most_common())))
    print("chains: %d, by length %s" % (sum(lengths.values()), dict(sorted(lengths.items()))))
    for kind, count in buffers_by_kind.most_common():
        print("buffers on chains ending at %s: %d" % (kind, count))
    for kind, count in sinks.most_common():
        print("chain ends at %s: %d" % (kind, count))
    for kind in ("same leaf net", "other leaf net"):
        print("scan hops, %s: %d, hold buffers on them %d" % (kind, hops[kind], hop_buffers[kind]))


if __name__ == "__main__":
    main()
