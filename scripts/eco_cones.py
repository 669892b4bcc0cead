#!/usr/bin/env python3
"""Cones of an ECO's registers, taken from the resynthesized netlist.

eco_cones.py NEW.v OLD.v ROUTED.v REGISTERS OUT.tcl LEF...

For each register named in REGISTERS (one base name a line, such as
u_apb/cmd_busy), the logic that drives its data pin in NEW.v is written to
OUT.tcl as Tcl lists for the ECO stage. The cone stops at flops, clock gates,
macros and ports, and at any net whose logic NEW.v and OLD.v build alike from
the same flops and ports and whose driver ROUTED.v (the layout's netlist, made
from OLD.v) still holds, because the routed design then has that net.
Registers in NEW.v that OLD.v lacks are added together with their cones.
"""

import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeregfile)")
TIE = re.compile(r"^TIE(HI|LO)")


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro] = set()
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def clean(name):
    """Verilog name as the routed database's dictionary keys hold it."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    """Cells as name -> (master, {pin: net}), and the top's ports."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    cells = {}
    ports = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output"):
            declaration = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            for port in declaration.group(5).split(","):
                port = port.strip()
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f"{port}[{bit}]")
                else:
                    ports.add(port)
            continue
        if keyword == "wire":
            continue
        if keyword == "assign":
            raise SystemExit(f"eco_cones: {path} holds an assign, which this script does not read")
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise SystemExit(f"eco_cones: unread statement in {path}: {statement[:80]}")
        master, name, connections = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            if net.strip():
                pins[pin] = clean(net)
        cells[clean(name)] = (master, pins)
    return cells, ports


class Netlist:
    def __init__(self, path, outputs):
        self.cells, self.ports = read_netlist(path)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            if master not in outputs:
                raise SystemExit(f"eco_cones: no LEF view of {master}")
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)
        self.outputs = outputs
        self.signatures = {}

    def inputs(self, name):
        master, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if pin not in self.outputs[master])

    def is_logic(self, name):
        master = self.cells[name][0]
        return not SEQUENTIAL.match(master) and not TIE.match(master)

    def signature(self, net):
        """The net's logic from flops, macros, ties and ports, with drive strength and flavour
        left out, as a number that both netlists share."""
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if current not in self.driver:
                kind = "port" if current in self.ports else "open"
                self.signatures[current] = intern((kind, current))
                stack.pop()
                continue
            name, pin = self.driver[current]
            master = self.cells[name][0]
            function = re.sub(r"x\d*(p\d+)?_ASAP7_75t_\w+$", "", master)
            if not self.is_logic(name):
                key = "" if TIE.match(master) else base(name)
                self.signatures[current] = intern(("cell", function, key, pin))
                stack.pop()
                continue
            pending = [n for _, n in self.inputs(name) if n not in self.signatures]
            if pending:
                stack.extend(pending)
                continue
            self.signatures[current] = intern(("logic", function, pin,
                                               tuple((p, self.signatures[n]) for p, n in self.inputs(name))))
            stack.pop()
        return self.signatures[net]


SIGNATURES = {}


def intern(key):
    return SIGNATURES.setdefault(key, len(SIGNATURES))


def base(name):
    return name.split("$")[0]


def main():
    new_path, old_path, routed_path, register_path, out_path = sys.argv[1:6]
    outputs = read_lef_outputs(sys.argv[6:])
    new = Netlist(new_path, outputs)
    old = Netlist(old_path, outputs)
    routed_cells, _ = read_netlist(routed_path)
    routed_flops = {base(n) for n, (m, _) in routed_cells.items() if m.startswith("SDF")}

    # Nets of the old netlist by their logic
    old_nets = {}
    for net in old.driver:
        old_nets.setdefault(old.signature(net), net)

    old_flops = {base(n): n for n, (m, _) in old.cells.items() if m.startswith("DFF")}
    new_flops = {base(n): n for n, (m, _) in new.cells.items() if m.startswith("DFF")}
    changed = [line.split("#")[0].strip() for line in open(register_path)]
    changed = [name for name in changed if name]
    for name in changed:
        if name not in new_flops:
            raise SystemExit(f"eco_cones: register {name} is not in {new_path}")
        if name not in old_flops:
            raise SystemExit(f"eco_cones: register {name} is not in {old_path}; list only changed ones")
    added = sorted(set(new_flops) - set(old_flops))
    removed = sorted(set(old_flops) - set(new_flops))
    if removed:
        raise SystemExit(f"eco_cones: registers removed by the change: {' '.join(removed)}")

    # Cones, from each data pin back to flops, ports and nets that the old netlist has
    cone = []
    boundary = {}
    seen = set()
    stack = [new.cells[new_flops[name]][1]["D"] for name in changed + added]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = new.driver.get(net)
        if driver is None:
            if net not in new.ports:
                raise SystemExit(f"eco_cones: net {net} has no driver")
            boundary[net] = ("port", net, "")
            continue
        name, pin = driver
        master = new.cells[name][0]
        if base(name) in added and master.startswith("DFF"):
            boundary[net] = ("added", base(name), pin)
            continue
        if not new.is_logic(name) and not TIE.match(master):
            if master.startswith("DFF"):
                if base(name) not in routed_flops:
                    raise SystemExit(f"eco_cones: flop {base(name)} is not in {routed_path}")
                boundary[net] = ("flop", base(name), pin)
            else:
                if name not in routed_cells:
                    raise SystemExit(f"eco_cones: cell {name} is not in {routed_path}")
                boundary[net] = ("cell", name, pin)
            continue
        match = old_nets.get(new.signature(net)) if new.is_logic(name) else None
        if match is not None and old.driver[match][0] in routed_cells:
            old_name, old_pin = old.driver[match]
            boundary[net] = ("cell", old_name, old_pin)
            continue
        cone.append(name)
        stack.extend(n for _, n in new.inputs(name))

    with open(out_path, "w") as out:
        out.write(f"# Generated by scripts/eco_cones.py from {new_path}, {old_path} and {routed_path}\n")
        out.write("# Cells of the new cones: name master {pin net ...}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cone):
            master, pins = new.cells[name]
            out.write(f"  {{{{{name}}} {master} {{{' '.join(f'{p} {{{n}}}' for p, n in sorted(pins.items()))}}}}}\n")
        out.write("}\n")
        out.write("# Nets that the routed design has: net, kind (port, flop, cell, added), name, pin\n")
        out.write("set eco_boundary {\n")
        for net in sorted(boundary):
            kind, name, pin = boundary[net]
            out.write(f"  {{{{{net}}} {kind} {{{name}}} {{{pin}}}}}\n")
        out.write("}\n")
        out.write("# Registers whose data pin takes a new cone: base name, new net\n")
        out.write("set eco_registers {\n")
        for name in changed:
            out.write(f"  {{{{{name}}} {{{new.cells[new_flops[name]][1]['D']}}}}}\n")
        out.write("}\n")
        out.write("# Added registers: name master {pin net ...}\n")
        out.write("set eco_added {\n")
        for name in added:
            master, pins = new.cells[new_flops[name]]
            out.write(f"  {{{{{new_flops[name]}}} {master} {{{' '.join(f'{p} {{{n}}}' for p, n in sorted(pins.items()))}}}}}\n")
        out.write("}\n")
    print(f"eco_cones: {len(changed)} changed and {len(added)} added registers, "
          f"{len(cone)} cone cells, {len(boundary)} nets taken from the routed design")


if __name__ == "__main__":
    main()
