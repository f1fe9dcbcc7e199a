#!/usr/bin/env python3
import argparse
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "netlist"))
from netlist import Netlist


def reset_tree(netlist, port):
    # net and its value while the port is low, through buffers and inverters only
    level = {port: 0}
    pending = deque([port])
    while pending:
        net = pending.popleft()
        for instance, pin in netlist.loads[net]:
            if instance.cell.startswith(("BUF", "HB", "INV")) and pin == "A":
                output = instance.pins["Y"]
                if output not in level:
                    level[output] = level[net] ^ instance.cell.startswith("INV")
                    pending.append(output)
    return level


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the reset of one flop tied inactive")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flop", required=True, help="instance name of the flop")
    parser.add_argument("--reset", default="rst_n", help="reset port, active low")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    tree = reset_tree(netlist, args.reset)
    flop = netlist.find(args.flop)

    # the gate nearest to D that takes the reset
    seen = set()
    pending = deque([flop.pins["D"]])
    while pending:
        gate = netlist.driver.get(pending.popleft())
        if gate is None or gate.is_scan_flop() or gate.name in seen:
            continue
        seen.add(gate.name)
        taps = [(pin, net) for pin, net in gate.pins.items() if net in tree and net != gate.pins.get("Y")]
        if taps:
            changes = []
            for pin, net in taps:
                inactive = "1'b1" if tree[net] == 0 else "1'b0"
                print("%s: %s of %s (%s, in the D cone of %s) cut from reset net %s and tied to %s"
                      % (args.out, pin, gate.name, gate.cell, flop.name, net, inactive))
                changes.append((gate, pin, inactive))
            netlist.write(args.out, changes)
            return 0
        pending.extend(net for pin, net in gate.pins.items() if pin != "Y")
    raise SystemExit("%s: no reset from %s found in the D cone of %s" % (args.netlist, args.reset, flop.name))


if __name__ == "__main__":
    sys.exit(main())
