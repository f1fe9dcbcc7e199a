import re
from collections import defaultdict

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = plain(name)
        self.pins = pins
        self.start = start
        self.end = end

    def is_scan_flop(self):
        return self.cell.startswith("SDFH")

    def is_cell(self):
        return "_ASAP7_75t_" in self.cell


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.instances = []
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.instances.append(Instance(cell, name, pins, match.start(3), match.end(3)))
        self.by_name = {instance.name: instance for instance in self.instances}
        self.driver = {}
        self.loads = defaultdict(list)
        for instance in self.instances:
            if not instance.is_cell():
                continue
            for pin, net in instance.pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = instance
                else:
                    self.loads[net].append((instance, pin))

    # a register by its name with or without the suffix that synthesis adds after $
    def find(self, name):
        if name in self.by_name:
            return self.by_name[name]
        found = [instance for instance in self.instances if instance.name.split("$")[0] == name]
        if len(found) != 1:
            raise SystemExit("%s: %d instances named %s" % (self.path, len(found), name))
        return found[0]

    def scan_flops(self):
        return [instance for instance in self.instances if instance.is_scan_flop()]

    def write(self, path, changes):
        # each change is (instance, pin, net)
        pins = defaultdict(dict)
        for instance, pin, net in changes:
            pins[instance][pin] = net
        pieces = []
        position = 0
        for instance in sorted(pins, key=lambda instance: instance.start):
            body = self.text[instance.start:instance.end]
            for pin, net in pins[instance].items():
                body, count = re.subn(r"\.%s\([^()]*\)" % pin, lambda match: ".%s(%s)" % (pin, net), body)
                if count != 1:
                    raise SystemExit("%s: pin %s of %s not found" % (self.path, pin, instance.name))
            pieces.append(self.text[position:instance.start])
            pieces.append(body)
            position = instance.end
        pieces.append(self.text[position:])
        with open(path, "w") as out:
            out.write("".join(pieces))
