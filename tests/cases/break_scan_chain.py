#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "netlist"))
from chains import read_chains
from netlist import Netlist


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the scan input of one chain flop tied low")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--position", type=int, help="flop in the chain, the middle one unless given")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flops = read_chains(args.chains)[args.chain]
    position = len(flops) // 2 if args.position is None else args.position
    netlist = Netlist(args.netlist)
    flop = netlist.by_name[flops[position]]
    print("%s: SI of %s (chain %d, position %d of %d) cut from %s and tied low"
          % (args.out, flop.name, args.chain, position, len(flops), flop.pins["SI"]))
    netlist.write(args.out, [(flop, "SI", "1'b0")])


if __name__ == "__main__":
    main()
