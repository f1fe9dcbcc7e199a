#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict

from netlist import Netlist


def read_chains(path):
    chains = defaultdict(dict)
    with open(path) as rows:
        header = rows.readline().split()
        if header[:3] != ["chain", "position", "instance"]:
            raise SystemExit("%s: not a chain list" % path)
        for row in rows:
            chain, position, instance = row.rstrip("\n").split("\t")[:3]
            chains[int(chain)][int(position)] = instance
    return chains


def main():
    parser = argparse.ArgumentParser(description="Expected scan chain lengths for the scan shift simulation")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the netlist's level")
    parser.add_argument("--bank-chains", help="chain list of the bank, whose chains the top passes through")
    parser.add_argument("--banks", type=int, default=4)
    parser.add_argument("--out", required=True, help="plusargs for the simulation")
    args = parser.parse_args()

    errors = []
    chains = read_chains(args.chains)
    netlist = Netlist(args.netlist)

    # every scan flop of the netlist sits once in a chain of the list
    listed = defaultdict(int)
    for chain, flops in sorted(chains.items()):
        if sorted(flops) != list(range(len(flops))):
            errors.append("chain %d: positions are not 0 to %d" % (chain, len(flops) - 1))
        for instance in flops.values():
            listed[instance] += 1
    for instance, count in listed.items():
        if count > 1:
            errors.append("%s is listed %d times" % (instance, count))
        found = netlist.by_name.get(instance)
        if found is None or not found.is_scan_flop():
            errors.append("%s is listed but is no scan flop of the netlist" % instance)
    unlisted = [flop.name for flop in netlist.scan_flops() if flop.name not in listed]
    if unlisted:
        errors.append("%d scan flops are on no chain, such as %s" % (len(unlisted), unlisted[0]))

    lengths = [(len(flops), "%s chain %d" % (args.chains, chain)) for chain, flops in sorted(chains.items())]
    if args.bank_chains:
        bank_chains = read_chains(args.bank_chains)
        for bank in range(args.banks):
            for chain, flops in sorted(bank_chains.items()):
                lengths.append((len(flops), "u_bank%d, %s chain %d" % (bank, args.bank_chains, chain)))

    with open(args.out, "w") as out:
        for pin, (length, source) in enumerate(lengths):
            out.write("+length%d=%d\n" % (pin, length))
            print("scan_in[%d]: %d flops (%s)" % (pin, length, source))
    print("%s: %d scan flops, %d listed" % (args.netlist, len(netlist.scan_flops()), len(listed)))

    for error in errors:
        print("error: " + error)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
