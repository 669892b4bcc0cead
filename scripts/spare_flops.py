#!/usr/bin/env python3
"""Replace each free spare flop of a gate netlist by a wire from its SI net to its QN net.

A register-by-register equivalence proof with scan_en held low has no partner for a
spare flop. A free spare flop holds its D on its island's tie net and drives only
scan inputs, so with scan_en low it is the wire that replaces it. A spare flop that
a metal-only fix uses takes the name of the register that it holds in the golden
netlist. Any other spare flop that is not free stops the script.

usage: spare_flops.py NETLIST_IN NETLIST_OUT [USED_SPARES GOLDEN_NETLIST]
USED_SPARES lines: spare name, name in the fix, register of the RTL or -
"""
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)?\s*\)")
SPARE_FLOP = re.compile(r"^spare_(.+)_SDFHx1_(clk|pclk)_\d+$")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def plain(name):
    return name.strip().lstrip("\\")


def match_name(statement):
    return STATEMENT.match(statement).group(2)


def main():
    source, target = sys.argv[1:3]
    used = {}
    golden_names = []
    if len(sys.argv) == 5:
        for line in open(sys.argv[3]):
            fields = line.split()
            if len(fields) == 3 and fields[2] != "-":
                used[fields[0]] = fields[2]
        golden_names = [plain(name) for name in re.findall(r"^\s*\S+\s+(\\\S+\s|\S+)\s*\(", open(sys.argv[4]).read(), re.M)]
    text = open(source).read()
    start = text.index(";", text.index("module")) + 1
    end = text.rindex("endmodule")
    statements = text[start:end].split(";")

    # Instances with their pins, and the loads of every net
    instances = {}
    loads = {}
    drivers = {}
    for index, statement in enumerate(statements):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {pin: net.strip() for pin, net in PIN.findall(body) if net}
        instances[name] = (master, pins, index)
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "L", "H"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    ports = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+)", text[:end], re.M))

    def scan_loads(net):
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            if current.split("[")[0] in ports:
                found.append("port " + current)
            for name, pin in loads.get(current, []):
                master, pins, _ = instances[name]
                if PASS_THROUGH.match(master) and "Y" in pins:
                    pending.append(pins["Y"])
                else:
                    found.append(f"{name}/{pin}")
        return found

    replaced = []
    renamed = []
    errors = []
    for name, (master, pins, index) in sorted(instances.items()):
        match = SPARE_FLOP.match(name)
        if not match:
            continue
        island = match.group(1)
        if name in used:
            register = used.pop(name)
            partners = [golden for golden in golden_names if golden == register or golden.startswith(register + "$")]
            if len(partners) != 1:
                errors.append(f"{name}: {len(partners)} registers named {register} in the golden netlist, one expected")
                continue
            statements[index] = statements[index].replace(match_name(statements[index]), f"\\{partners[0]} ", 1)
            renamed.append(name)
            continue
        tie = drivers.get(pins.get("D", ""), ("", ""))[0]
        if tie != f"spare_{island}_TIELOx1_0":
            errors.append(f"{name}: D is not on its island's tie net")
            continue
        if "SI" not in pins or "QN" not in pins:
            errors.append(f"{name}: SI or QN is unconnected")
            continue
        reached = scan_loads(pins["QN"])
        scan_only = len(reached) == 1 and (reached[0].endswith("/SI") or reached[0].startswith("port scan_out"))
        if not scan_only:
            errors.append(f"{name}: QN reaches {', '.join(reached) or 'nothing'}, one scan input expected")
            continue
        statements[index] = f"\n assign {pins['QN']} = {pins['SI']} "
        replaced.append(name)

    errors += [f"{name}: listed as used but not in the netlist" for name in used]
    if errors:
        for error in errors:
            print(f"spare_flops: FAIL {error}")
        sys.exit(1)
    with open(target, "w") as out:
        out.write(text[:start] + ";".join(statements) + text[end:])
    print(f"spare_flops: {len(replaced)} free spare flops replaced by wires"
          + (f", {len(renamed)} used ones renamed to their registers" if renamed else ""))


if __name__ == "__main__":
    main()
