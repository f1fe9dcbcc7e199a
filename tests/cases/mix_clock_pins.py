#!/usr/bin/env python3
import argparse
import hashlib
import re


def main():
    parser = argparse.ArgumentParser(description="Copy a placed DEF with the gated flops' clock pins dealt out again among the gates' nets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)

    # the flops on each clock gate's net
    gated = []
    for block in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets.group(1), re.S | re.M):
        pins = re.findall(r"\( (\S+) (\S+) \)", block.group(2))
        if any(pin == "GCLK" and masters.get(inst, "").startswith("ICG") for inst, pin in pins):
            flops = [inst for inst, pin in pins if pin == "CLK" and masters.get(inst, "").startswith("SDF")]
            gated.append((block, flops))
    if len(gated) < 2:
        raise SystemExit("%s: fewer than two gated clock nets with flops" % args.def_file)

    # In an order fixed by the names' digests, each flop takes the net of the next one, so every net
    # keeps its number of loads and nearly every flop changes gate.
    net_of = {flop: index for index, (_, flops) in enumerate(gated) for flop in flops}
    shuffled = sorted(net_of, key=lambda name: hashlib.md5(name.encode()).hexdigest())
    loads = [[] for _ in gated]
    for flop, following in zip(shuffled, shuffled[1:] + shuffled[:1]):
        loads[net_of[following]].append(flop)

    body = nets.group(1)
    for (block, flops), new in sorted(zip(gated, loads), key=lambda item: item[0][0].start(), reverse=True):
        dealt = iter(new)
        replaced = re.sub(r"\( (\S+) CLK \)", lambda match: "( %s CLK )" % next(dealt) if match.group(1) in net_of else match.group(0),
                          block.group(0))
        body = body[:block.start()] + replaced + body[block.end():]
    open(args.out, "w").write(text[:nets.start(1)] + body + text[nets.end(1):])
    moved = sum(1 for flop, following in zip(shuffled, shuffled[1:] + shuffled[:1]) if net_of[flop] != net_of[following])
    print("%s: %d of %d gated flops moved to another gate's clock net" % (args.out, moved, len(net_of)))


if __name__ == "__main__":
    main()
