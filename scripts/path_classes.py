#!/usr/bin/env python3
"""Sort the endpoint tables of scripts/period_classes.tcl into path classes."""

import argparse
import re
import sys
from collections import defaultdict

COLUMNS = ["check", "role", "slack_ps", "endpoint", "startpoint", "launch", "capture"]

GRADIENT = {
    "square_f": "gradient squares",
    "square_b": "gradient squares",
    "cross_1": "gradient squares",
    "sum": "gradient power steps",
    "diff_f": "gradient power steps",
    "diff_b": "gradient power steps",
    "dpf_3": "gradient power steps",
    "dpb_3": "gradient power steps",
    "ks": "gradient k*S product",
    "num": "gradient numerator",
    "product": "gradient num*recip product",
    "dk": "gradient shift and saturate",
}

LATTICE_PRODUCTS = {"q1a", "q1b", "q2a", "q2b"}
STEP_UP_PRODUCTS = {"product_12", "g_order_3.product_32", "g_order_3.product_31"}
STEP_UP_TAPS = {"a1p", "g_order_3.t1", "g_order_3.tap1_19", "g_order_3.tap3", "tap_port", "tap3_port"}
MERGE_SELECT = {"preselected", "take_own", "write_init", "add_step", "history"}
CONFIGURATION = {"cfg_step", "cfg_freeze", "cfg_init_power", "cfg_enable"}
STAGE_ENABLES = {"u_datapath/valid", "u_step_up/valid", "u_store/valid_q", "u_store/kind_q"}


class TableError(Exception):
    pass


def split_pin(name):
    """Instance and pin of a pin name, or (None, port) for a port."""
    if "/" not in name:
        return None, name
    instance, pin = name.rsplit("/", 1)
    return instance, pin


def register(instance):
    """A register's name without its bit indices and the synthesis suffix."""
    return re.sub(r"(\[\d+\])*(\$.*)?$", "", instance)


def port(name):
    return re.sub(r"(\[\d+\])+$", "", name)


def classify(row):
    end_instance, end_pin = split_pin(row["endpoint"])
    start_instance, start_pin = split_pin(row["startpoint"])
    end_port = port(end_pin) if end_instance is None else None
    start_port = port(start_pin) if start_instance is None else None
    end = register(end_instance) if end_instance else ""
    start = register(start_instance) if start_instance else ""

    # Test and reset
    if end_pin in ("SI", "SE") or end_port == "scan_out" or start_port in ("scan_in", "scan_en"):
        return "scan"
    if start_port in ("rst_n", "presetn", "test_mode") or re.match(r"u_(core|apb)_reset", start):
        return "resets"

    # Ports and clock domains
    if row["launch"] != row["capture"] and "-" not in (row["launch"], row["capture"]):
        return "crossings"
    if start_port and start_port.startswith("det_"):
        return "detector inputs"
    if end_port and end_port.startswith("tap_"):
        return "tap outputs"
    if (start_port or "").startswith("apb_") or (end_port or "").startswith("apb_") or \
            row["launch"] == row["capture"] == "pclk":
        return "APB"

    # Macro pins
    if end.endswith("/u_macro"):
        return "SRAM inputs"
    if re.search(r"/u_[rw]clk_gate/", end):
        return "SRAM clock gates"

    # Registers that fan out across the band
    if start.startswith("u_ctrl/") and start.split("/")[-1] in CONFIGURATION and not end.startswith("u_ctrl/"):
        return "configuration fan-out"
    if start in STAGE_ENABLES and end != start:
        return "stage enables"

    # Context store
    if end == "u_store/rd_word":
        return "SRAM read and 8-to-1 mux"
    if end == "u_store/u_merge/merge_word" or re.fullmatch(r"u_store/g_stage\[\d\]\.write_data", end):
        return "merge loop"
    if end.startswith("u_store/u_merge/") and end.split("/")[-1] in MERGE_SELECT or end == "u_store/bypass_q":
        return "merge select"
    if end.startswith("u_store/u_hazard/") or \
            re.fullmatch(r"u_store/g_stage\[\d\]\.(g_bank\[\d\]\.(read|write)_enable|(read|write)_address)", end):
        return "hazard and bank control"

    # Adaptation datapath
    match = re.fullmatch(r"u_datapath/(g_stage_3\.)?u_gradient_\d/(\w+)", end)
    if match and match.group(2) in GRADIENT:
        return GRADIENT[match.group(2)]
    if re.fullmatch(r"u_datapath/(g_stage_3\.)?u_recip_\d/\w+", end) or \
            re.fullmatch(r"u_datapath/(g_stage_3\.)?(recip|shift)_\d", end):
        return "reciprocal"
    if end.startswith("u_datapath/u_lattice/"):
        return "lattice products" if end.split("/")[-1] in LATTICE_PRODUCTS else "lattice errors"
    if end.startswith("u_step_up/"):
        name = end[len("u_step_up/"):]
        if name in STEP_UP_PRODUCTS:
            return "step-up products"
        if name in STEP_UP_TAPS:
            return "step-up taps"
    if end.startswith(("u_datapath/", "u_store/", "u_step_up/")):
        return "pipeline registers"

    # Front end and control
    if end.startswith("u_selector/"):
        return "input selector"
    if end.startswith("u_ctrl/"):
        return "slot issue and control"

    # Spare flops that a metal-only fix has wired in
    if end.startswith("spare_"):
        return "fix registers"
    return "unclassified"


def read_table(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: cannot read: {error.strerror}")
    if not lines:
        raise TableError(f"{path}: empty")
    header = {"period": {}, "worst": {}}
    rows = []
    columns = None
    ended = False
    for number, line in enumerate(lines, 1):
        if ended:
            raise TableError(f"{path}:{number}: text after the end line")
        if line.startswith("#"):
            fields = line[1:].strip().split("\t")
            if fields == ["end"]:
                ended = True
            elif fields[0] in ("sdc", "corner") and len(fields) == 2:
                header[fields[0]] = fields[1]
            elif fields[0] in ("period", "worst") and len(fields) == 3 and re.fullmatch(r"[-+]?[\d.]+", fields[2]):
                header[fields[0]][fields[1]] = float(fields[2])
            else:
                raise TableError(f"{path}:{number}: unknown header line")
            continue
        fields = line.split("\t")
        if columns is None:
            if fields != COLUMNS:
                raise TableError(f"{path}:{number}: expected the columns {' '.join(COLUMNS)}")
            columns = fields
            continue
        if len(fields) != len(columns):
            raise TableError(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
        row = dict(zip(columns, fields))
        if row["check"] not in ("setup", "hold"):
            raise TableError(f"{path}:{number}: unknown check {row['check']}")
        try:
            row["slack"] = float(row["slack_ps"])
        except ValueError:
            raise TableError(f"{path}:{number}: slack {row['slack_ps']} is no number")
        rows.append(row)
    if not ended:
        raise TableError(f"{path}: no end line, the run was cut short")
    for key in ("sdc", "corner"):
        if key not in header:
            raise TableError(f"{path}: no '{key}' line")
    if set(header["worst"]) != {"setup", "hold"} or not header["period"]:
        raise TableError(f"{path}: the worst slacks or the clock periods are missing")
    for check in ("setup", "hold"):
        slacks = [row["slack"] for row in rows if row["check"] == check]
        if not slacks:
            raise TableError(f"{path}: no {check} endpoint")
        if abs(min(slacks) - header["worst"][check]) > 0.011:
            raise TableError(f"{path}: the least {check} slack of the rows, {min(slacks):.2f} ps, is not the timer's "
                             f"worst slack {header['worst'][check]:.2f} ps")
    match = re.search(r"(func|shift)\.sdc$", header["sdc"])
    header["mode"] = match.group(1) if match else header["sdc"]
    return header, rows


def worst_by_endpoint(rows, check):
    worst = {}
    for row in rows:
        if row["check"] == check and (row["endpoint"] not in worst or row["slack"] < worst[row["endpoint"]]["slack"]):
            worst[row["endpoint"]] = row
    return worst


def report(header, rows, windows, shown):
    failing_total = 0
    unclassified = []
    periods = "  ".join(f"{clock} {period:g} ps" for clock, period in header["period"].items())
    for check in ("setup", "hold"):
        window = windows[check]
        ends = worst_by_endpoint(rows, check)
        classes = defaultdict(list)
        for row in ends.values():
            row["class"] = classify(row)
            classes[row["class"]].append(row)
            if row["class"] == "unclassified":
                unclassified.append(row)
        failing = [row for row in ends.values() if row["slack"] < 0]
        failing_total += len(failing)
        print(f"{header['mode']} {header['corner']} {check}  {periods}  worst {header['worst'][check]:+.1f} ps  "
              f"endpoints {len(ends)}  failing {len(failing)}  TNS {sum(row['slack'] for row in failing):.1f} ps")

        near = {name: members for name, members in classes.items() if min(r["slack"] for r in members) < window}
        if near:
            print(f"  {'class':30s} {'failing':>7s} {'worst ps':>9s} {'TNS ps':>9s} {'under +' + format(window, 'g') + ' ps':>14s}")
            for name, members in sorted(near.items(), key=lambda item: min(r["slack"] for r in item[1])):
                slacks = [r["slack"] for r in members]
                negative = [s for s in slacks if s < 0]
                print(f"  {name:30s} {len(negative):7d} {min(slacks):+9.1f} {sum(negative):9.1f} "
                      f"{sum(1 for s in slacks if s < window):14d}")
        others = sorted((min(r["slack"] for r in members), name) for name, members in classes.items() if name not in near)
        if others:
            print("  others, worst ps: " + ", ".join(f"{name} {slack:+.0f}" for slack, name in others))

        for name, members in sorted(near.items(), key=lambda item: min(r["slack"] for r in item[1])):
            print(f"  worst of {name}:")
            for row in sorted(members, key=lambda r: r["slack"])[:shown]:
                print(f"    {row['slack']:+8.1f}  {row['startpoint']} -> {row['endpoint']}  ({row['role']}, "
                      f"{row['launch']} to {row['capture']})")
    print(f"  unclassified endpoints: {len(unclassified)}")
    for row in unclassified:
        print(f"    {row['check']} {row['slack']:+.1f}  {row['startpoint']} -> {row['endpoint']}")
    print()
    return failing_total, len(unclassified)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="TSV files of period_classes.tcl")
    parser.add_argument("--window", type=float, default=100.0,
                        help="also count setup endpoints with less slack than this, in ps (default 100)")
    parser.add_argument("--hold-window", type=float, default=0.0,
                        help="the same for hold, in ps (default 0)")
    parser.add_argument("--shown", type=int, default=3, help="worst endpoints listed for each class (default 3)")
    arguments = parser.parse_args()

    try:
        tables = [read_table(path) for path in arguments.tables]
    except TableError as error:
        print(f"path_classes: {error}", file=sys.stderr)
        return 1
    failing = 0
    unclassified = 0
    for header, rows in tables:
        counts = report(header, rows, {"setup": arguments.window, "hold": arguments.hold_window}, arguments.shown)
        failing += counts[0]
        unclassified += counts[1]
    print(f"path_classes: {len(tables)} tables, {failing} failing endpoints, {unclassified} unclassified")
    return 0


if __name__ == "__main__":
    sys.exit(main())
