#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
import tkinter
import tomllib
from pathlib import Path

BUFFERS = re.compile(r"^(BUF|INV|HB|CKINV)")
INVERTERS = re.compile(r"^(CK)?INV")
ORIENTATIONS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
SEQUENTIAL = re.compile(r"^(SDF|DFF)")


def read_settings(paths):
    tcl = tkinter.Tcl()
    for path in paths:
        tcl.evalfile(str(path))
    names = tcl.eval("info globals").split()
    return {name: tcl.getvar(name) for name in names if not name.startswith(("tcl", "auto_", "env", "errorInfo", "errorCode", "argv", "argc"))}


def tcl_list(value):
    return tkinter.Tcl().splitlist(value) if isinstance(value, str) else list(value)


def read_lefs(paths):
    masters = {}
    master = None
    pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"pins": {}, "class": ""}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and not master["class"]:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin] = words[1]
            elif words[0] == "USE" and pin:
                master.setdefault("use", {})[pin] = words[1]
            elif words[0] == "RECT" and pin and pin not in master.setdefault("shapes", {}):
                master["shapes"][pin] = tuple(float(value) for value in words[1:5])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        points = [int(value) for value in re.search(r"DIEAREA (.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
        self.die_points = list(zip(points[0::2], points[1::2]))
        xs = [x for x, _ in self.die_points]
        ys = [y for _, y in self.die_points]
        self.die = (min(xs), min(ys), max(xs), max(ys))
        self.components = {}
        for item in statements(text, "COMPONENTS"):
            words = item.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
            self.components[unescape(words[1])] = {
                "master": words[2],
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else 0,
                "y": int(place.group(3)) if place else 0,
                "orient": place.group(4) if place else "N",
            }
        self.pins = {}
        for item in statements(text, "PINS"):
            words = item.split()
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
            direction = re.search(r"\+ DIRECTION (\w+)", item)
            self.pins[unescape(words[1])] = {
                "net": unescape(re.search(r"\+ NET (\S+)", item).group(1)),
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "direction": direction.group(1) if direction else "INPUT",
                "special": "+ SPECIAL" in item,
            }
        self.nets = {}
        for item in statements(text, "NETS"):
            name = unescape(item.split()[1])
            self.nets[name] = [(unescape(owner), pin) for owner, pin in re.findall(r"\( (\S+) (\S+) \)", item)]
        self.special_layers = set()
        for item in statements(text, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", item))
        self.pin_layers = {pin["layer"] for pin in self.pins.values() if pin["layer"]}


class Checker:
    def __init__(self, layout, masters, settings, limits):
        self.layout = layout
        self.masters = masters
        self.settings = settings
        self.limits = limits
        self.failed = 0
        self.micron = layout.units

    def report(self, name, faults, summary):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {len(faults)} faults, first: " + "; ".join(faults[:5]))
        else:
            print(f"PASS {name}: {summary}")

    def setting(self, name, default=None):
        return self.settings.get(name, default)

    def size(self, component):
        width, height = self.masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return width * self.micron, height * self.micron

    def box(self, component):
        width, height = self.size(component)
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def is_block(self, component):
        return self.masters[component["master"]]["class"].startswith("BLOCK")

    def core(self):
        margin = float(self.setting("core_margin", 0)) * self.micron
        x0, y0, x1, y1 = self.layout.die
        return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)

    def check_masters(self):
        unknown = sorted({c["master"] for c in self.layout.components.values() if c["master"] not in self.masters})
        self.report("masters", [f"no LEF for {name}" for name in unknown], f"{len(self.layout.components)} instances")
        return not unknown

    def check_utilization(self):
        if "core_utilization" not in self.settings:
            return
        x0, y0, x1, y1 = self.core()
        core_area = (x1 - x0) * (y1 - y0)
        used = 0.0
        for component in self.layout.components.values():
            if self.masters[component["master"]]["class"] == "CORE SPACER":
                continue
            width, height = self.size(component)
            used += width * height
        percent = 100.0 * used / core_area
        target = float(self.setting("core_utilization"))
        ceiling = float(self.setting("max_utilization"))
        faults = []
        if percent < target - 1.0:
            faults.append(f"{percent:.2f}% is under the {target}% that sized the outline")
        if percent > ceiling:
            faults.append(f"{percent:.2f}% is over the {ceiling}% allowed after placement")
        self.report("utilization", faults, f"{percent:.2f}% of the core (outline sized at {target}%, ceiling {ceiling}%)")

    def check_halos(self):
        halo = float(self.setting("macro_halo", 0)) * self.micron
        blocks = [(name, self.box(c)) for name, c in self.layout.components.items() if self.is_block(c)]
        faults = []
        for name, component in self.layout.components.items():
            if self.is_block(component):
                continue
            x0, y0, x1, y1 = self.box(component)
            for block, (bx0, by0, bx1, by1) in blocks:
                if x0 < bx1 + halo and bx0 - halo < x1 and y0 < by1 + halo and by0 - halo < y1:
                    faults.append(f"{name} within {halo / self.micron} um of {block}")
        for index, (name, (x0, y0, x1, y1)) in enumerate(blocks):
            for other, (bx0, by0, bx1, by1) in blocks[index + 1:]:
                if x0 < bx1 and bx0 < x1 and y0 < by1 and by0 < y1:
                    faults.append(f"{name} overlaps {other}")
        self.report("keep-outs", faults, f"{len(blocks)} macros, no cell within {halo / self.micron} um of one")

    def side_of(self, pin):
        x0, y0, x1, y1 = self.layout.die
        tolerance = 0.2 * self.micron
        if abs(pin["y"] - y0) < tolerance:
            return "bottom"
        if abs(pin["y"] - y1) < tolerance:
            return "top"
        if abs(pin["x"] - x0) < tolerance:
            return "left"
        if abs(pin["x"] - x1) < tolerance:
            return "right"
        return "notch"

    def check_pins(self):
        sides = tcl_list(self.setting("pin_sides", "* bottom"))
        rules = list(zip(sides[0::2], sides[1::2]))
        faults = []
        signal = {name: pin for name, pin in self.layout.pins.items() if not pin["special"]}
        for name, pin in signal.items():
            if pin["x"] is None:
                faults.append(f"{name} is not placed")
                continue
            want = next((side for pattern, side in rules if fnmatch.fnmatchcase(name, pattern)), None)
            side = self.side_of(pin)
            if want and side != want:
                faults.append(f"{name} on the {side} edge, not the {want}")
            layers = tcl_list(self.setting("pin_layers", self.setting("pin_layer", "")))
            if layers and pin["layer"] not in layers:
                faults.append(f"{name} on {pin['layer']}, not {' or '.join(layers)}")
        for port in tcl_list(self.setting("slice_ports", "")):
            bits = sorted((int(re.search(r"\[(\d+)\]$", name).group(1)), pin["x"]) for name, pin in signal.items()
                          if name.startswith(port + "[") and pin["x"] is not None)
            for (index, x), (_, next_x) in zip(bits, bits[1:]):
                if next_x <= x:
                    faults.append(f"{port}[{index + 1}] stands west of {port}[{index}]")
        self.report("pin sides", faults, f"{len(signal)} pins on their edges and layers, buses in bit order")

    def macros_of(self, master, pattern):
        found = []
        for name, component in self.layout.components.items():
            if component["master"] != master:
                continue
            match = re.search(pattern, name)
            indices = tuple(int(value) for value in match.groups()) if match else None
            found.append((indices, name, component))
        return found

    def check_macros(self):
        faults = []
        checked = 0
        if "data_macro_pattern" in self.settings:
            x0, y0, x1, y1 = self.core()
            slices = {}
            for indices, name, component in self.macros_of(self.setting("data_macro_master"), self.setting("data_macro_pattern")):
                checked += 1
                if indices is None:
                    faults.append(f"{name} does not match the data macro pattern")
                    continue
                group, slice_index = indices
                slices.setdefault(slice_index, {})[group] = component
                want = "FN" if group == 0 else "N"
                if component["orient"] != want:
                    faults.append(f"{name} is {component['orient']}, not {want}")
                if y1 - self.box(component)[3] > 0.1 * self.micron:
                    faults.append(f"{name} is not on the north edge")
            previous = None
            for slice_index in sorted(slices):
                pair = slices[slice_index]
                if set(pair) != {0, 1}:
                    faults.append(f"slice {slice_index} lacks a macro of its pair")
                    continue
                west, east = self.box(pair[0]), self.box(pair[1])
                if not west[2] < east[0]:
                    faults.append(f"slice {slice_index}: the mirrored macro is not west of its partner")
                if previous is not None and west[0] < previous:
                    faults.append(f"slice {slice_index} stands west of slice {slice_index - 1}")
                previous = east[2]
            buffers = sorted(self.macros_of(self.setting("reqbuf_macro_master"), self.setting("reqbuf_macro_pattern")),
                             key=lambda item: item[0] or ())
            for (indices, name, component), (_, next_name, next_component) in zip(buffers, buffers[1:]):
                if next_component["x"] <= component["x"]:
                    faults.append(f"{next_name} stands west of {name}")
            for indices, name, component in buffers:
                checked += 1
                if component["orient"] != "N":
                    faults.append(f"{name} is {component['orient']}, not N")
        for pattern, want in zip(*[iter(tcl_list(self.setting("macro_orientations", "")))] * 2):
            for name, component in self.layout.components.items():
                if self.is_block(component) and fnmatch.fnmatchcase(name, pattern):
                    checked += 1
                    if component["orient"] != ORIENTATIONS.get(want, want):
                        faults.append(f"{name} is {component['orient']}, not {ORIENTATIONS.get(want, want)}")
        for name, component in self.layout.components.items():
            if self.is_block(component) and component["status"] != "FIXED":
                faults.append(f"{name} is {component['status']}, not FIXED")
        self.report("macro orientation", faults, f"{checked} macros in place and orientation")

    def check_channels(self):
        if "plain_channels" not in self.settings:
            return
        limit = float(self.setting("channel_max")) * self.micron
        points = self.layout.die_points
        edges = list(zip(points, points[1:] + points[:1]))
        faults = []
        widths = []
        for name, side in zip(*[iter(tcl_list(self.setting("plain_channels")))] * 2):
            component = self.layout.components.get(name)
            if component is None:
                faults.append(f"{name} not found")
                continue
            x0, y0, x1, y1 = self.box(component)
            gaps = []
            for (ax, ay), (bx, by) in edges:
                if ay == by and min(ax, bx) < x1 and x0 < max(ax, bx):
                    if side == "north" and ay >= y1:
                        gaps.append(ay - y1)
                    if side == "south" and ay <= y0:
                        gaps.append(y0 - ay)
                if ax == bx and min(ay, by) < y1 and y0 < max(ay, by):
                    if side == "east" and ax >= x1:
                        gaps.append(ax - x1)
                    if side == "west" and ax <= x0:
                        gaps.append(x0 - ax)
            gap = min(gaps) if gaps else float("inf")
            widths.append(gap / self.micron)
            if gap > limit:
                faults.append(f"{name} leaves {gap / self.micron:.2f} um to the outline on its {side}")
        self.report("channels", faults, f"{len(widths)} plain channels, widest {max(widths, default=0):.2f} um")

    def check_outline(self):
        """The outline is a rectangle less its north-east corner, of the planned share of width and height."""
        if "notch_share" not in self.settings:
            return
        share = float(self.setting("notch_share"))
        x0, y0, x1, y1 = self.layout.die
        inner = [(x, y) for x, y in self.layout.die_points if x0 < x < x1 and y0 < y < y1]
        faults = []
        if len(self.layout.die_points) != 6 or len(inner) != 1:
            faults.append(f"the outline has {len(self.layout.die_points)} corners and {len(inner)} inside its box, not a rectangle less one corner")
            self.report("outline", faults, "")
            return
        x, y = inner[0]
        if (x1, y1) in self.layout.die_points:
            faults.append("the north-east corner of the box is part of the outline")
        across = (x1 - x) / (x1 - x0)
        down = (y1 - y) / (y1 - y0)
        for name, value in (("width", across), ("height", down)):
            if abs(value - share) > 0.1 * share:
                faults.append(f"the notch takes {value:.3f} of the {name}, not {share} within a tenth")
        self.report("outline", faults, f"notch of {across:.3f} of the width and {down:.3f} of the height in the north-east corner")

    def check_pin_faces(self):
        """Every signal pin of a partition lies on an edge that faces the spine, not the outline."""
        if "plain_channels" not in self.settings or "bank_master" not in self.settings:
            return
        plain = set(zip(*[iter(tcl_list(self.setting("plain_channels")))] * 2))
        master = self.masters.get(self.setting("bank_master"))
        faults = []
        counted = 0
        if master is None or not master.get("shapes"):
            self.report("pins facing the spine", [f"no pin shapes for {self.setting('bank_master')}"], "")
            return
        width, height = master["size"]
        flips = {"N": (False, False), "FS": (False, True), "FN": (True, False), "S": (True, True)}
        instances = [(name, c) for name, c in self.layout.components.items() if c["master"] == self.setting("bank_master")]
        for name, component in sorted(instances):
            flip_x, flip_y = flips.get(component["orient"], (None, None))
            if flip_x is None:
                faults.append(f"{name} is {component['orient']}, which the check does not know")
                continue
            for pin, (x0, y0, x1, y1) in sorted(master["shapes"].items()):
                if master.get("use", {}).get(pin) in ("POWER", "GROUND"):
                    continue
                edges = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
                side = min(edges, key=edges.get)
                if flip_x:
                    side = {"west": "east", "east": "west"}.get(side, side)
                if flip_y:
                    side = {"south": "north", "north": "south"}.get(side, side)
                counted += 1
                if (name, side) in plain:
                    faults.append(f"{name}/{pin} is on its {side} edge, which faces the outline")
        self.report("pins facing the spine", faults, f"{counted} partition pins in {len(instances)} instances on edges toward the spine")

    def drivers(self):
        owner_of = {}
        for net, terminals in self.layout.nets.items():
            for owner, pin in terminals:
                if owner == "PIN":
                    if self.layout.pins.get(pin, {}).get("direction") == "INPUT":
                        owner_of[net] = ("PIN", pin)
                    continue
                component = self.layout.components.get(owner)
                if component and self.masters[component["master"]]["pins"].get(pin) == "OUTPUT":
                    owner_of[net] = (owner, pin)
        return owner_of

    def clock_gate(self, net, driver):
        """The clock gate that drives a clock net before the tree is built, or None for the root."""
        owner, _ = driver.get(net, (None, None))
        component = self.layout.components.get(owner)
        if component and component["master"].startswith("ICG"):
            return owner
        return None

    def check_scan(self):
        if "scan_chains" not in self.settings:
            return
        chains = int(self.setting("scan_chains"))
        scan_in = self.setting("scan_in_port")
        scan_out = self.setting("scan_out_port")
        net_of = {}
        for net, terminals in self.layout.nets.items():
            for owner, pin in terminals:
                net_of[(owner, pin)] = net
        driver = self.drivers()
        flops = {name for name, c in self.layout.components.items()
                 if c["master"].startswith("SDF")}
        plain = [name for name, c in self.layout.components.items()
                 if SEQUENTIAL.match(c["master"]) and not c["master"].startswith("SDF")]
        faults = [f"{name} is no scan flop" for name in plain]

        def source(net):
            for _ in range(64):
                owner, pin = driver.get(net, (None, None))
                if owner is None:
                    return None
                if owner == "PIN" or owner in flops:
                    return owner, pin
                if not BUFFERS.match(self.layout.components[owner]["master"]):
                    return owner, pin
                net = net_of.get((owner, "A"))
            return None

        follower = {}
        for flop in flops:
            net = net_of.get((flop, "SI"))
            origin = source(net) if net else None
            if origin is None:
                faults.append(f"{flop}/SI is driven by nothing")
                continue
            if origin in follower:
                faults.append(f"{origin[0]} feeds both {follower[origin]} and {flop}")
            follower[origin] = flop
        placed = set()
        lengths = []
        hops = []
        centers = []
        changes = 0
        for chain in range(chains):
            head = ("PIN", f"{scan_in}[{chain}]")
            order = []
            node = follower.get(head)
            while node is not None and node not in placed:
                placed.add(node)
                order.append(node)
                node = follower.get((node, "QN"))
            port = f"{scan_out}[{chain}]"
            net = self.layout.pins.get(port, {}).get("net")
            tail = source(net) if net else None
            if not order:
                faults.append(f"chain {chain} has no flop behind {head[1]}")
                continue
            if tail != (order[-1], "QN"):
                faults.append(f"chain {chain} ends at {order[-1]}, but {port} is fed by {tail}")
            points = [(self.layout.components[name]["x"], self.layout.components[name]["y"]) for name in order]
            steps = [abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(points, points[1:])]
            hops.extend(steps)
            lengths.append(len(order))
            centers.append(sum(x for x, _ in points) / len(points))
            gates = [self.clock_gate(net_of.get((name, "CLK")), driver) for name in order]
            changes += sum(1 for before, after in zip(gates, gates[1:]) if before != after)
        missing = flops - placed
        if missing:
            faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
        if lengths and max(lengths) - min(lengths) > 1:
            faults.append(f"chains are unbalanced: {lengths}")
        if "scan_gate_change_share" in self.settings:
            share = changes / len(hops) if hops else 0.0
            limit = float(self.setting("scan_gate_change_share"))
            if share > limit:
                faults.append(f"{changes} of {len(hops)} hops change clock gate ({share:.1%}), over {limit:.0%}")
            summary = f", {changes} hops change clock gate ({share:.1%})"
        else:
            summary = ""
            if centers != sorted(centers):
                faults.append("chains do not follow their strips from west to east")
        mean = sum(hops) / len(hops) / self.micron if hops else 0.0
        limit = float(self.setting("scan_hop_limit"))
        if mean > limit:
            faults.append(f"mean hop {mean:.2f} um is over {limit} um, so the order does not follow the placement")
        self.report("scan chains", faults, f"{len(lengths)} chains of {lengths} flops, mean hop {mean:.2f} um{summary}")
        self.check_scan_enable(flops, net_of)

    def check_scan_enable(self, flops, net_of):
        limit = int(self.setting("scan_enable_fanout"))
        outputs = {owner: net for (owner, pin), net in net_of.items() if pin in ("Y",)}
        faults = []
        reached = {}
        port = self.layout.pins.get(self.setting("scan_enable_port"))
        frontier = [(port["net"], 0)] if port else []
        if not port:
            faults.append(f"no port {self.setting('scan_enable_port')}")
        depth = 0
        widest = 0
        while frontier:
            depth += 1
            following = []
            for net, inversions in frontier:
                loads = [(owner, pin) for owner, pin in self.layout.nets[net] if owner != "PIN"
                         and self.masters[self.layout.components[owner]["master"]]["pins"].get(pin) == "INPUT"]
                widest = max(widest, len(loads))
                if len(loads) > limit:
                    faults.append(f"{net} drives {len(loads)} pins")
                for owner, pin in loads:
                    master = self.layout.components[owner]["master"]
                    if BUFFERS.match(master) and owner in outputs:
                        following.append((outputs[owner], inversions + bool(INVERTERS.match(master))))
                    elif pin == "SE":
                        reached[owner] = inversions
            frontier = following
        for flop in flops:
            if flop not in reached:
                faults.append(f"{flop}/SE is not on the scan enable tree")
            elif reached[flop] % 2:
                faults.append(f"{flop}/SE gets the enable inverted")
        self.report("scan enable", faults, f"{len(reached)} SE pins, {depth} levels, at most {widest} loads a net")

    def check_layers(self):
        order = [f"M{index}" for index in range(1, 10)]
        top = self.limits.get("routing", {}).get("top_layer")
        supply = self.limits.get("routing", {}).get("top_supply_layer")
        faults = []
        low, high = self.setting("signal_layers").split("-")
        if top and order.index(high) > order.index(top):
            faults.append(f"signals route up to {high}, over {top}")
        signal_pins = {pin["layer"] for pin in self.layout.pins.values() if not pin["special"] and pin["layer"]}
        for layer in signal_pins:
            if top and order.index(layer) > order.index(top):
                faults.append(f"a pin on {layer}, over {top}")
        for layer in self.layout.special_layers:
            if layer in order and supply and order.index(layer) > order.index(supply):
                faults.append(f"supply wires on {layer}, over {supply}")
        self.report("routing layers", faults, f"signals {low} to {high}, supplies up to {max(self.layout.special_layers, default='-', key=lambda name: order.index(name) if name in order else -1)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    limits = tomllib.loads(Path(args.limits).read_text())
    layout = Layout(args.def_file)
    checker = Checker(layout, read_lefs(args.lef), settings, limits)
    if checker.check_masters():
        checker.check_utilization()
        checker.check_halos()
        checker.check_pins()
        checker.check_macros()
        checker.check_channels()
        checker.check_outline()
        checker.check_pin_faces()
        checker.check_scan()
        checker.check_layers()
    print(f"{args.def_file}: {'FAIL' if checker.failed else 'PASS'}")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
