#!/usr/bin/env python3
"""Missed-edge check of the release 1.1 RTL.

SIM_CMD=COMMAND missed_edge.py [options]

The testbench runs with synchronizer models whose first flop misses an edge at random,
and a monitor bound into the design counts the latencies. The bench's command-request rule
is bound too. The script prints the counts and fails on a broken response or bound, on a
latency that the specification allows but that never occurred (at 1.25 ns also the tie of
the acknowledge with the end of the count in test mode), on a crash and on a line it cannot
read. At any other period it prints which counts it does not require there, and why.
SIM_CMD is the simulator's run command with its options, the top module npa_tb included;
the files and plusargs follow it.
"""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile
import time
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

SYNCHRONIZERS = {
    "u_core_reset": "rst_n to clk",
    "u_core_reset_pclk": "rst_n to pclk",
    "u_apb_reset": "presetn to pclk",
    "u_apb_reset_clk": "presetn to clk",
    "u_ctrl.u_cfg_req_sync": "configuration request to clk",
    "u_ctrl.u_cmd_req_sync": "command request to clk",
    "u_apb.u_cfg_ack_sync": "configuration acknowledge to pclk",
    "u_apb.u_cmd_ack_sync": "command acknowledge to pclk",
}
RESET_SYNCHRONIZERS = ("u_core_reset", "u_core_reset_pclk", "u_apb_reset", "u_apb_reset_clk")

SYNC_LINE = re.compile(r"MISSED-EDGE sync npa_tb\.dut\.(\S+)\.u_missed_edge_monitor "
                       r"bypass=(\d+) two=(\d+) three=(\d+) other=(\d+) short=(\d+)$")
COMMAND_LINE = re.compile(r"MISSED-EDGE command op=([123]) mode=(func|test) response=(OKAY|pslverr) "
                          r"finished=([01]) refused=([01]) end=(\d+) seen=(\d+) margin=(\d+|-)$")
PLAIN_LINE = re.compile(r"MISSED-EDGE commands without reset: okay=(\d+) pslverr=(\d+) wrong=(\d+) aborted=(\d+)$")
FAULT_LINE = re.compile(r"MISSED-EDGE (odd|wrong|lost) ")
TEST_LINE = re.compile(r"INFO test (\S+) seed (\d+) clk ([\d.]+) ns pclk ([\d.]+) ns$")
WAIT_LINE = re.compile(r"INFO first access after presetn: (\d+) wait states$")
AIM_LINE = re.compile(r"INFO acknowledge against the end of the count in test mode: (\d+) trials")
NO_AIM_LINE = re.compile(r"INFO no pclk edge in \d+ puts the end of a command just after a pclk edge")

# Ends of a COMMAND write across a fall of rst_n (specification, "Timing argument")
LONGEST_WAIT = 8
SEEN = {"func": (3, 4), "test": (1,)}
ERROR_EDGES = {"func": (7, 8), "test": (5,)}
LATEST_ACK = 4
# The models may miss an acknowledge that rose well before P2, which a real flop takes
LATEST_OKAY = LATEST_ACK + 1
# clk period at which the test_mode run can aim an acknowledge at the end of the count (ns)
TIE_PERIOD = 1.25
PCLK_PERIOD = 10.0
# Clock-to-output and internal delay behind the edge that raises the acknowledge (ns)
ACK_DELAY = 0.5
# Last write of a readback, an initialize-set and an initialize-all, in clk periods after
# the first edge that sees the request (one, 32 and 1024 slots, the write at t+17)
COMMAND_ENDS = {"readback": 17, "initialize-set": 48, "initialize-all": 1040}
# Wait states of an access that starts as presetn rises (interface, "Resets")
MOST_WAITS = 3


def design_files(rtl, tb):
    files = [rtl / "npa_pkg.sv"]
    models = {"npa_sync.sv": HERE / "npa_sync_model.sv", "npa_reset_sync.sv": HERE / "npa_reset_sync_model.sv"}
    for path in sorted(rtl.glob("*.sv")):
        if path.name != "npa_pkg.sv":
            files.append(models.get(path.name, path))
    if not all((rtl / name).is_file() for name in models):
        sys.exit(f"missed_edge: {rtl} lacks the synchronizers that the models replace")
    files += [tb / "models" / name for name in ("fakeregfile_128x64.sv", "asap7_icg.sv", "asap7_logic.sv")]
    files += [tb / "npa_model.sv", tb / "npa_tb.sv", tb / "npa_request_rule.sv", HERE / "missed_edge_monitor.sv"]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit("missed_edge: missing " + ", ".join(missing))
    return [str(path) for path in files]


def run_one(command, log):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=600).returncode
        except subprocess.TimeoutExpired:
            out.write("\nmissed_edge: time-out after 600 s\n")
            return -1


class Counts:
    def __init__(self):
        self.sync = {name: Counter() for name in SYNCHRONIZERS}
        self.ends = Counter()
        self.seen = Counter()
        self.margins = Counter()
        self.aimed_ties = 0
        self.plain = Counter()
        self.waits = Counter()
        # Test-mode runs by clk and pclk period: runs, runs that aimed at the tie, writes aimed
        self.aims = defaultdict(Counter)
        self.errors = []

    def fail(self, text, log=""):
        self.errors.append((text, log))

    def read(self, log, job, code):
        lines = log.read_text(errors="replace").splitlines()
        tests = [TEST_LINE.match(line) for line in lines if line.startswith("INFO test ")]
        if len(tests) != 1 or not tests[0] or tests[0].group(1) != job["test"] or int(tests[0].group(2)) != job["seed"]:
            self.fail(f"no start line for test {job['test']} seed {job['seed']}", log.name)
        if code != 0:
            self.fail(f"simulator exit code {code}", log.name)
        if sum(line.strip() == "BENCH PASS" for line in lines) != 1 or any("BENCH FAIL" in line for line in lines):
            self.fail("the testbench did not pass", log.name)

        synchronizers = set()
        plain = 0
        clocks = (float(tests[0].group(3)), float(tests[0].group(4))) if len(tests) == 1 and tests[0] else None
        for line in lines:
            if (match := AIM_LINE.match(line)) and clocks:
                self.aims[clocks]["runs"] += 1
                self.aims[clocks]["aimed"] += int(match.group(1)) > 0
                self.aims[clocks]["trials"] += int(match.group(1))
                if int(match.group(1)) == 0 and not any(NO_AIM_LINE.match(other) for other in lines):
                    self.fail("no write aimed at the tie, and no line that says why", log.name)
            if match := WAIT_LINE.match(line):
                self.waits[int(match.group(1))] += 1
                if int(match.group(1)) > MOST_WAITS:
                    self.fail(f"{match.group(1)} wait states in the first access after presetn", log.name)
            if not line.startswith("MISSED-EDGE"):
                continue
            if match := SYNC_LINE.match(line):
                name = match.group(1)
                if name not in SYNCHRONIZERS or name in synchronizers:
                    self.fail(f"unexpected synchronizer line: {line}", log.name)
                    continue
                synchronizers.add(name)
                for key, value in zip(("bypass", "two", "three", "other", "short"), match.groups()[1:]):
                    self.sync[name][key] += int(value)
                if int(match.group(5)):
                    self.fail(f"{name} took a change after a latency other than 2 or 3 edges", log.name)
                if int(match.group(2)) and name not in RESET_SYNCHRONIZERS:
                    self.fail(f"{name} passed a change with no edge", log.name)
            elif match := COMMAND_LINE.match(line):
                self.command(log.name, *match.groups())
                if match.group(2) == "test" and match.group(8) == "0" and float(job["period"]) == TIE_PERIOD:
                    self.aimed_ties += 1
            elif match := PLAIN_LINE.match(line):
                plain += 1
                for key, value in zip(("okay", "pslverr", "wrong", "aborted"), match.groups()):
                    self.plain[key] += int(value)
                if int(match.group(3)):
                    self.fail(f"{match.group(3)} COMMAND writes without a core reset ended with a "
                              "response that does not match the command's end", log.name)
            elif FAULT_LINE.match(line):
                self.fail(line, log.name)
            else:
                self.fail(f"line not understood: {line}", log.name)
        if synchronizers != set(SYNCHRONIZERS):
            self.fail(f"no counts of {', '.join(sorted(set(SYNCHRONIZERS) - synchronizers))}", log.name)
        if plain != 1:
            self.fail(f"{plain} summary lines of the command monitor, expected 1", log.name)

    def command(self, name, op, mode, response, finished, refused, end, seen, margin):
        end, seen, okay = int(end), int(seen), response == "OKAY"
        where = f"COMMAND op {op} ({mode}) ended at P{end} with {response}"
        if okay != (finished == "1"):
            self.fail(f"{where}, but the command {'finished' if finished == '1' else 'did not finish'}", name)
        if refused == "1":
            self.ends[(mode, "refused at start", end)] += 1
            if okay or seen != end:
                self.fail(f"{where}, refused at its start with CORE_RESET first seen at P{seen}", name)
            return
        self.ends[(mode, response, end)] += 1
        self.seen[(mode, seen)] += 1
        if end > LONGEST_WAIT:
            self.fail(f"{where}, later than P{LONGEST_WAIT}", name)
        if seen not in SEEN[mode]:
            self.fail(f"{where}: CORE_RESET first seen at P{seen}", name)
        if not okay and end != seen + 4:
            self.fail(f"{where}: the count started at P{seen}, so the error belongs at P{seen + 4}", name)
        if okay:
            self.margins[(mode, int(margin))] += 1
            if int(margin) < 0:
                self.fail(f"{where}, after the count ended at P{seen + 4}", name)
            if end > LATEST_OKAY:
                self.fail(f"{where}, later than the acknowledge can arrive (P{LATEST_OKAY} after a missed edge)", name)

    def require(self, tests, periods):
        modes = ["func"] + (["test"] if "test_mode" in tests else [])
        for name in SYNCHRONIZERS:
            for key in ("two", "three"):
                if self.sync[name][key] == 0:
                    self.fail(f"{name}: no change took {key} edges")
            if name in RESET_SYNCHRONIZERS and "test" in modes and self.sync[name]["bypass"] == 0:
                self.fail(f"{name}: no change passed the test-mode bypass")
        for mode in modes:
            for edge in ERROR_EDGES[mode]:
                if self.ends[(mode, "pslverr", edge)] == 0:
                    self.fail(f"no COMMAND write across a core reset ended with pslverr at P{edge} ({mode})")
            for edge in SEEN[mode]:
                if self.seen[(mode, edge)] == 0:
                    self.fail(f"CORE_RESET never first seen at P{edge} by a waiting write ({mode})")
            if self.ends[(mode, "OKAY", LATEST_ACK)] == 0:
                self.fail(f"no COMMAND write across a core reset ended with OKAY at P{LATEST_ACK} ({mode})")
        if not any(count for (mode, margin), count in self.margins.items() if mode == "func" and margin < 4):
            self.fail("no COMMAND write across a core reset ended with OKAY while the count ran")
        if "test" in modes and TIE_PERIOD in periods and self.aimed_ties == 0:
            self.fail(f"no acknowledge met the end of the count at one edge (test, clk {TIE_PERIOD} ns)")


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    print(f"\n{title}")
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).rjust(width) if i else str(cell).ljust(width)
                               for i, (cell, width) in enumerate(zip(row, widths))))


def print_tables(counts):
    rows = [[name, SYNCHRONIZERS[name], c["two"], c["three"], c["bypass"], c["short"]]
            for name, c in counts.sync.items()]
    table("Synchronizer latency (changes taken after n destination edges; short: a pulse ended before it was taken)",
          ["instance", "crossing", "2", "3", "bypass", "short"], rows)

    keys = sorted({(mode, response) for mode, response, _ in counts.ends})
    rows = [[mode, response] + [counts.ends[(mode, response, edge)] or "." for edge in range(1, LONGEST_WAIT + 1)]
            for mode, response in keys]
    table("COMMAND writes across a fall of rst_n, by the pclk edge that ended them",
          ["mode", "response"] + [f"P{edge}" for edge in range(1, LONGEST_WAIT + 1)], rows)

    rows = [[mode, f"P{edge}", count] for (mode, edge), count in sorted(counts.seen.items())]
    table("First edge at which a waiting write saw CORE_RESET", ["mode", "edge", "writes"], rows)

    rows = [[mode, margin, count] for (mode, margin), count in sorted(counts.margins.items())]
    table("OKAY across a core reset: edges from the acknowledge to the end of the count (0 is the tie)",
          ["mode", "margin", "writes"], rows)

    p = counts.plain
    print(f"\nCOMMAND writes without a core reset: {p['okay']} OKAY, {p['pslverr']} pslverr, "
          f"{p['wrong']} with a response that does not match the command's end, {p['aborted']} ended by presetn")
    waits = ", ".join(f"{count} with {waits}" for waits, count in sorted(counts.waits.items())) or "none"
    print(f"Wait states of the first access after presetn: {waits}")


def print_tie(counts, periods):
    ties = sum(count for (mode, margin), count in counts.margins.items() if margin == 0)
    smallest = {}
    for (mode, margin), count in counts.margins.items():
        if count:
            smallest[mode] = min(margin, smallest.get(mode, margin))
    seen = ", ".join(f"{margin} edge{'' if margin == 1 else 's'} ({mode})"
                     for mode, margin in sorted(smallest.items())) or "none"
    print(f"\nTie (acknowledge and end of the count at one edge, won by the acknowledge): {ties} writes; "
          f"smallest margin seen {seen}.")
    print("Only test mode can tie: there the count ends at P5, and an acknowledge that rises just after P1 reaches "
          "the transfer logic at P5 when its synchronizer misses P2. In functional mode the count ends at P7 at the "
          "earliest and the acknowledge arrives by P5 even after a miss.")
    for period in sorted(set(periods), reverse=True):
        aims = Counter()
        for (clk, _), counter in counts.aims.items():
            if clk == period:
                aims.update(counter)
        if aims["runs"]:
            print(f"Aimed at the tie at clk {period:g} ns: {aims['trials']} COMMAND writes in {aims['aimed']} of "
                  f"{aims['runs']} test_mode runs.")


# A command whose last write lands end ns, plus up to one clk period, after a pclk edge
def aimable(period, pclk, end):
    window = (0.05 * period, 0.5 * period)
    return any(end + shift < window[1] and end + shift + period >= window[0] for shift in (-pclk, 0.0))


def print_aim(counts, period):
    kinds = list(COMMAND_ENDS)
    print(f"The test_mode run aims the tie by ending a {kinds[0]}, an {kinds[1]} or an {kinds[2]} 0.05 to "
          "0.5 clk periods after a pclk edge. Their last writes come "
          + ", ".join(f"{COMMAND_ENDS[kind] * period:.3f}" for kind in kinds)
          + " ns after the first clk edge that follows the pclk edge of the request. The bench draws the pclk "
          "period by seed, and for each period the table gives how far after a pclk edge the writes land, plus up "
          "to one clk period, and which can land in the window.")
    pclks = sorted(pclk for clk, pclk in counts.aims if clk == period)
    rows = []
    for pclk in pclks:
        ends = {kind: (edges * period) % pclk for kind, edges in COMMAND_ENDS.items()}
        reachable = [kind for kind in kinds if aimable(period, pclk, ends[kind])]
        aims = counts.aims[(period, pclk)]
        rows.append([f"{pclk:.3f}"] + [f"{ends[kind]:.3f}" for kind in kinds]
                    + [", ".join(reachable) or "none", aims["runs"], aims["aimed"]])
    table(f"Ends of the aimed commands at clk {period:g} ns (ns after a pclk edge)",
          ["pclk (ns)"] + kinds + ["can end in the window", "runs", "runs that aimed"], rows)

    exact = [pclk for pclk in pclks if abs(pclk / period - round(pclk / period)) < 1e-6]
    if exact:
        print(f"At pclk {', '.join(f'{pclk:g}' for pclk in exact)} ns the ratio is exactly "
              f"{round(exact[0] / period)}, so the phase between the clocks stays fixed for the whole run. Such a run "
              "finds a start only where that phase puts the end inside the window.")
    print("A run that finds no start says so in an INFO line.")


def print_requirements(tests, periods, counts):
    test = "test_mode" in tests
    required = ["2 and 3 edges at every synchronizer", "CORE_RESET first seen at P3 and P4", "pslverr at P7 and P8",
                "OKAY at P4", "OKAY while the count ran (functional mode)"]
    if test:
        required[1:4] = ["the test-mode bypass of every reset synchronizer",
                         "CORE_RESET first seen at P3 and P4 (P1 in test mode)", "pslverr at P7 and P8 (P5 in test mode)",
                         "OKAY at P4 in both modes"]
        if TIE_PERIOD in periods:
            required.append(f"a tie in test mode at clk {TIE_PERIOD:g} ns")
    print("\nRequired: " + ", ".join(required) + ".")

    for period in sorted(set(periods), reverse=True):
        acknowledge = 4 * period + ACK_DELAY
        print(f"At clk {period:g} ns the acknowledge rises before t0 + {acknowledge:.2f} ns in functional mode (four "
              f"clk periods and {ACK_DELAY:g} ns). Where rst_n falls less than that ahead of P1 it can rise after P1, "
              "so it is taken at P2 and ends the write at P4, one edge after the count started at P3. OKAY at P4 "
              "and while the count ran are therefore required.")
        if period == TIE_PERIOD or not test:
            continue

        acknowledge = period + ACK_DELAY
        print(f"Not required at clk {period:g} ns: a tie in test mode. The design never needs one. In test mode "
              f"the acknowledge rises before t0 + {acknowledge:.2f} ns, so one that rises after P1 leads P2 by more "
              f"than {PCLK_PERIOD - acknowledge:.2f} ns. A real flop takes it at P2 and it reaches the transfer logic "
              "at P4, one edge before the error at P5. Only a model that misses a change that far from its edge "
              "makes a tie, and which of the two wins is decided in the pclk domain alone, which the check requires "
              f"at {TIE_PERIOD:g} ns.")

        print_aim(counts, period)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--tests", nargs="+", default=["review", "commands", "registers", "core_reset",
                                                      "apb_reset", "test_mode"])
    parser.add_argument("--seeds", type=int, default=12, help="seeds per test")
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--periods", nargs="+", default=["1.25"], help="clk periods in ns, taken in turn")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--rtl", type=Path, default=ROOT / "build/eco/rtl")
    parser.add_argument("--tb", type=Path, default=ROOT / "build/eco/tb")
    parser.add_argument("--fault", type=Path, help="patch (-p1, against build/eco/rtl) applied to a scratch copy")
    parser.add_argument("--out", type=Path, default=ROOT / "build/missed_edge")
    args = parser.parse_args()

    simulator = shlex.split(os.environ.get("SIM_CMD", ""))
    if not simulator:
        sys.exit("missed_edge: SIM_CMD is not set (the simulator's run command with its options)")

    start = time.monotonic()
    args.out.mkdir(parents=True, exist_ok=True)
    rtl = args.rtl.resolve()
    scratch = None
    if args.fault:
        scratch = Path(tempfile.mkdtemp(prefix="missed_edge_"))
        shutil.copytree(rtl, scratch / "build/eco/rtl")
        with open(args.fault) as patch:
            if subprocess.run(["patch", "-s", "-p1", "-d", str(scratch)], stdin=patch).returncode != 0:
                sys.exit(f"missed_edge: {args.fault} does not apply to a copy of {rtl}")
        rtl = scratch / "build/eco/rtl"
    files = design_files(rtl, args.tb.resolve())

    jobs = []
    for seed in range(args.first_seed, args.first_seed + args.seeds):
        for test in args.tests:
            period = args.periods[len(jobs) % len(args.periods)]
            jobs.append({"test": test, "seed": seed, "period": period,
                         "log": args.out / f"{test}_{seed}_{period}.log"})
    def command(job):
        return simulator + files + [f"+test={job['test']}", f"+seed={job['seed']}", f"+period_ns={job['period']}",
                                    "+missed_edges"]

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        codes = list(pool.map(lambda job: run_one(command(job), job["log"]), jobs))
    if scratch:
        shutil.rmtree(scratch)

    counts = Counts()
    for job, code in zip(jobs, codes):
        counts.read(job["log"], job, code)
    counts.require(args.tests, [float(period) for period in args.periods])

    print(f"Missed-edge check: {len(jobs)} runs ({', '.join(args.tests)}), seeds {args.first_seed} to "
          f"{args.first_seed + args.seeds - 1}, clk {', '.join(args.periods)} ns"
          + (f", fault {args.fault}" if args.fault else ""))
    print_tables(counts)
    print_tie(counts, [float(period) for period in args.periods])
    print_requirements(args.tests, [float(period) for period in args.periods], counts)
    print(f"\nWall time {time.monotonic() - start:.0f} s, logs in {args.out}")
    if counts.errors:
        logs = defaultdict(list)
        for text, log in counts.errors:
            logs[text].append(log)
        for text, where in logs.items():
            print(f"FAIL {text}" + (f" ({len(where)} times, first in {where[0]})" if where[0] else ""))
        print("MISSED-EDGE CHECK FAIL")
        return 1
    print("MISSED-EDGE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
