#!/usr/bin/env python3
"""Write zero-delay Verilog models of standard cells from their Liberty functions."""

import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def parse_cells(text):
    """Return each cell's attributes, pins and state groups, skipping the tables."""
    cells = {}
    stack = []
    cell = None
    for line in text.splitlines():
        opened = GROUP.match(line)
        if opened:
            kind, args = opened.group(1), opened.group(2).strip().strip('"')
            stack.append((kind, args))
            if kind == "cell":
                cell = {"name": args, "pins": {}, "state": [], "attributes": {}}
                cells[args] = cell
            elif cell and len(stack) == 3 and kind == "pin":
                cell["pins"][args] = {}
            elif cell and len(stack) == 3 and kind in ("ff", "latch", "statetable"):
                cell["state"].append({"kind": kind, "vars": [v.strip().strip('"') for v in args.split(",")]})
        elif cell and stack:
            attribute = ATTRIBUTE.match(line)
            if attribute:
                name, value = attribute.group(1), attribute.group(2).strip()
                kind, args = stack[-1]
                if len(stack) == 2:
                    cell["attributes"][name] = value
                elif len(stack) == 3 and kind == "pin":
                    cell["pins"][args][name] = value
                elif len(stack) == 3 and kind in ("ff", "latch"):
                    cell["state"][-1][name] = value
            if stack[-1][0] == "statetable" and "table" in line:
                cell["state"][-1]["table"] = ""
            if stack[-1][0] == "statetable" and "table" in cell["state"][-1]:
                cell["state"][-1]["table"] += line
        closes = line.count("}") - (line.count("{") if opened else 0)
        for _ in range(max(closes, 0)):
            if stack:
                kind, _ = stack.pop()
                if kind == "cell":
                    cell = None
    return cells


def expression(text):
    """Liberty Boolean expression to Verilog; anything outside the kit's subset stops the run."""
    text = text.strip()
    if text in ("0", "1"):
        return "1'b" + text
    if re.search(r"[^\w\s!*+&|^()]", text) or re.search(r"[\w)]\s+[\w(!]", text):
        raise ValueError("unsupported function: " + text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def statetable_rows(table):
    body = table.split('"')[1].replace("\\", "")
    return [[field.split() for field in row.split(":")] for row in body.split(",") if row.strip()]


def check_precontrol_table(cell, table):
    """The ICG's statetable must be a latch open while CLK is low that holds ENA | SE."""
    for row in statetable_rows(table):
        inputs, _, output = row
        clock, enable, test = inputs
        if clock == "H":
            ok = output == ["N"]
        else:
            ok = output == (["H"] if "H" in (enable, test) else ["L"])
        if not ok:
            raise ValueError(cell["name"] + ": statetable row " + str(row) + " is not a precontrol latch")


def cell_model(cell):
    pins = cell["pins"]
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
    if not outputs:
        return None
    ports = ", ".join(["input " + name for name in inputs] + ["output " + name for name in outputs])
    body = []

    for state in cell["state"]:
        first, second = state["vars"][0], state["vars"][1] if len(state["vars"]) > 1 else None
        if state["kind"] == "ff":
            body.append(f"  reg {first};")
            clock = expression(state["clocked_on"])
            edge = f"negedge {clock[1:]}" if clock.startswith("~") else f"posedge {clock}"
            clear = expression(state["clear"]) if "clear" in state else None
            preset = expression(state["preset"]) if "preset" in state else None
            events = [edge]
            if clear:
                body.append(f"  wire clear_{first} = {clear};")
                events.append(f"posedge clear_{first}")
            if preset:
                body.append(f"  wire preset_{first} = {preset};")
                events.append(f"posedge preset_{first}")
            body.append(f"  always @({' or '.join(events)})")
            chain = []
            if clear and preset:
                both = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}.get(state.get("clear_preset_var1", "X"), "1'bx")
                chain.append(f"if (clear_{first} && preset_{first}) {first} <= {both};")
            if clear:
                chain.append(f"if (clear_{first}) {first} <= 1'b0;")
            if preset:
                chain.append(f"if (preset_{first}) {first} <= 1'b1;")
            chain.append(f"{first} <= {expression(state['next_state'])};")
            body.append("    " + "\n    else ".join(chain))
        elif state["kind"] == "latch":
            if "clear" in state or "preset" in state:
                raise ValueError(cell["name"] + ": latch with clear or preset")
            body.append(f"  reg {first};")
            body.append(f"  always @*")
            body.append(f"    if ({expression(state['enable'])}) {first} <= {expression(state['data_in'])};")
        elif state["kind"] == "statetable":
            if cell["attributes"].get("clock_gating_integrated_cell") != "latch_posedge_precontrol":
                raise ValueError(cell["name"] + ": statetable of an unknown kind")
            check_precontrol_table(cell, state["table"])
            node = state["vars"][1]
            clock, enable, test = state["vars"][0].split()
            body.append(f"  reg {node};")
            body.append(f"  always @*")
            body.append(f"    if (!{clock}) {node} <= {enable} | {test};")
            second = None
        if second:
            body.append(f"  wire {second} = ~{first};")

    for name in outputs:
        function = pins[name].get("function") or pins[name].get("state_function")
        if function is None:
            raise ValueError(cell["name"] + ": output " + name + " has no function")
        body.append(f"  assign {name} = {expression(function)};")
    return f"module {cell['name']} ({ports});\n" + "\n".join(body) + "\nendmodule\n"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: liberty_cells.py OUTPUT LIBERTY...")
    models = {}
    for path in sys.argv[2:]:
        for name, cell in parse_cells(read_text(path)).items():
            if name in models:
                continue
            model = cell_model(cell)
            if model:
                models[name] = model
    if not models:
        sys.exit("no cell models written")
    with open(sys.argv[1], "w") as handle:
        handle.write("// Generated by tests/scan_shift/liberty_cells.py from the kit's Liberty; not to be edited\n")
        handle.write("`timescale 1ps/1ps\n\n")
        handle.write("\n".join(models[name] for name in sorted(models)))
    print(f"liberty_cells: {len(models)} cell models in {sys.argv[1]}")


if __name__ == "__main__":
    main()
