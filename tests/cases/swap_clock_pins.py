#!/usr/bin/env python3
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description="Copy a placed DEF with the clock pins of two flops behind different clock gates swapped")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)

    # the middle flop of the first two gated clock nets
    picked = []
    for block in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets.group(1), re.S | re.M):
        pins = re.findall(r"\( (\S+) (\S+) \)", block.group(2))
        if not any(pin == "GCLK" and masters.get(inst, "").startswith("ICG") for inst, pin in pins):
            continue
        loads = [inst for inst, pin in pins if pin == "CLK" and masters.get(inst, "").startswith("SDF")]
        if loads:
            picked.append((block, loads[len(loads) // 2]))
        if len(picked) == 2:
            break
    if len(picked) < 2:
        raise SystemExit("%s: fewer than two gated clock nets with flops" % args.def_file)

    (first, first_flop), (second, second_flop) = picked
    body = nets.group(1)
    swapped = []
    for block, own, other in ((first, first_flop, second_flop), (second, second_flop, first_flop)):
        swapped.append((block.start(), block.end(), block.group(0).replace("( %s CLK )" % own, "( %s CLK )" % other)))
    for start, end, replacement in sorted(swapped, reverse=True):
        body = body[:start] + replacement + body[end:]
    open(args.out, "w").write(text[:nets.start(1)] + body + text[nets.end(1):])
    print("%s: clock pins of %s (net %s) and %s (net %s) swapped"
          % (args.out, first_flop, first.group(1), second_flop, second.group(1)))


if __name__ == "__main__":
    main()
