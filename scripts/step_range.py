#!/usr/bin/env python3
"""Step sizes in the worst case: one context adapted in every slot.

A bit-exact model of the arithmetic of the specification (sections "Arithmetic" and
"Merge") and of the slot views of the interface (section "Slots": a slot reads the
context after the writes up to 14 slots back and merges onto the write of the slot
before it) runs one context that every slot adapts, from its initialized word onward,
and counts the adaptations whose merge clamps k (the event that sets STATUS.K_SAT).

  step_range.py run [--slots N] [--seeds S] [--jobs J]   the table of the run record
  step_range.py check LOG STEP                            the model against a bench log

'check' reads the reference model's slot lines of a testbench run made with +debug
(window, read word and latest word of every adaptation slot) and recomputes each
slot's write from its read and latest words. The write must be the latest word of the
next slot on the same context, and the read of a later slot must be the write of the
youngest slot on its context at least 14 slots before it. The bench compares its
reference model with the RTL's tap port at every update, so a pass ties this model to
the RTL. STEP is the STEP register value that the test uses for all its slots.
"""

import argparse
import math
import random
import re
import sys
from concurrent.futures import ProcessPoolExecutor

K_BITS = 18
P_MAX = (1 << 20) - 1
RECIP = [32768 // (129 + 2 * i) for i in range(64)]
SCALE = (5, 1, 1)  # power scale G of stages 1 to 3
READ_DISTANCE = 14  # read(t) holds the writes up to slot t-14


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def lattice(x, k1, k2):
    """Stage inputs (ef, eb) of stages 1 to 3 from the window x(n) .. x(n-3)."""
    x0, x1, x2, x3 = x
    q1a = rnd(k1 * x1, 16)
    q1b = rnd(k1 * x2, 16)
    ef2 = 2 * x0 - q1a
    eb2 = 2 * x2 - q1a
    f1m = 2 * x1 - q1b
    b1m = 2 * x3 - q1b
    q2a = rnd(k2 * eb2, 17)
    q2b = rnd(k2 * f1m, 17)
    ef3 = sat(ef2 - q2a, 10)
    eb3 = sat(b1m - q2b, 10)
    return ((x0, x1), (ef2, eb2), (ef3, eb3))


def gradient(ef, eb, word, mu, lam, g):
    k, pf, pb = word
    sf = ef * ef
    sb = eb * eb
    dpf = rnd((sf << g) - pf, lam)
    dpb = rnd((sb << g) - pb, lam)
    ks = rnd(k * (sf + sb), 17)
    num = 2 * ef * eb - ks
    ptot = pf + pb
    lead = ptot.bit_length() - 1
    index = ((ptot << 6) >> lead) - 64
    p = num * RECIP[index]
    s = lead + mu - 9 - g
    dk = sat(rnd(p, s), K_BITS) if s > 0 else sat(p << -s, K_BITS)
    return dk, dpf, dpb


def merge(latest, dk, dpf, dpb):
    """Merged word and whether k was clamped."""
    k, pf, pb = latest
    k_sum = k + dk
    k_new = sat(k_sum, K_BITS)
    pf_new = min(max(pf + dpf, 1), P_MAX)
    pb_new = min(max(pb + dpb, 1), P_MAX)
    return (k_new, pf_new, pb_new), k_new != k_sum


def adapt(read, latest, x, mu, lam):
    """One adaptation: the three merged words and whether any stage clamped k."""
    inputs = lattice(x, read[0][0], read[1][0])
    words = []
    clamped = False
    for m in range(3):
        dk, dpf, dpb = gradient(inputs[m][0], inputs[m][1], read[m], mu[m], lam, SCALE[m])
        word, clamp = merge(latest[m], dk, dpf, dpb)
        words.append(word)
        clamped |= clamp
    return tuple(words), clamped


# Worst case ----------------------------------------------------------------------------

INPUTS = {
    # name: (description, generator of one sample from the state list)
    "white": "white, sigma 10",
    "ar1": "AR(1), x(n) = 0.6 x(n-1) + e(n), sigma(e) 8",
    "ar2": "AR(2), x(n) = 1.6 x(n-1) - 0.9 x(n-2) + e(n), sigma(e) 10",
}

# Reflection coefficients of each process in this lattice's sign (ef(n|m) = ef - k eb)
OPTIMUM = {
    "white": (0.0, 0.0, 0.0),
    "ar1": (0.6, 0.0, 0.0),
    "ar2": (1.6 / 1.9, -0.9, 0.0),
}


def clip8(value):
    v = int(math.floor(value + 0.5)) if value >= 0 else -int(math.floor(-value + 0.5))
    return max(-128, min(127, v))


def samples(kind, count, rng):
    out = []
    s1 = s2 = 0.0
    for _ in range(count):
        if kind == "white":
            v = rng.gauss(0.0, 10.0)
        elif kind == "ar1":
            s1 = 0.6 * s1 + rng.gauss(0.0, 8.0)
            v = s1
        else:
            v = 1.6 * s1 - 0.9 * s2 + rng.gauss(0.0, 10.0)
            s2 = s1
            s1 = max(-128.0, min(127.0, v))
            v = s1
        out.append(clip8(v))
    return out


def worst_case(kind, mu, lam, slots, seed, init_power=0x400, warm=1000):
    """One context adapted in every slot from its initialized word on.

    Deliveries stream without gaps, delivery d has phase d mod 4 and adapts on its
    own sample of that phase, and delivery 0 adapts nothing (section "Detector input").
    The first 'warm' samples of the process are dropped so that the input is stationary.
    """
    rng = random.Random(seed)
    stream = samples(kind, warm + 4 * (slots + 1), rng)[warm:]
    init = (0, init_power, init_power)
    written = []  # the merged words of every slot
    clamps = []
    k_sum = [0.0, 0.0, 0.0]
    k_count = 0
    mus = (mu, mu, mu)
    for j in range(slots):
        d = j + 1
        n = 4 * d + d % 4
        x = (stream[n], stream[n - 1], stream[n - 2], stream[n - 3])
        read = written[j - READ_DISTANCE] if j >= READ_DISTANCE else (init, init, init)
        latest = written[j - 1] if j >= 1 else (init, init, init)
        words, clamped = adapt(read, latest, x, mus, lam)
        written.append(words)
        if clamped:
            clamps.append(j)
        if j >= slots // 2:
            for m in range(3):
                k_sum[m] += words[m][0] / 2 ** 17
            k_count += 1
    return {
        "clamps": clamps,
        "mean_k": [v / k_count for v in k_sum],
    }


SETTINGS = [(4, 4), (5, 4), (5, 5), (6, 4), (6, 6), (7, 7), (8, 8)]


def run_case(args):
    kind, mu, lam, slots, seed = args
    result = worst_case(kind, mu, lam, slots, seed)
    return kind, mu, lam, seed, result


def longest_gap(clamps, start, end):
    """Most consecutive slots from start to end - 1 without a clamp."""
    marks = [start - 1] + [c for c in clamps if start <= c < end] + [end]
    return max(b - a - 1 for a, b in zip(marks, marks[1:]))


def percent(count, total):
    return 100.0 * count / total


def report(slots, seeds, jobs):
    cases = [(kind, mu, lam, slots, 1000 * s + 7) for kind in INPUTS for mu, lam in SETTINGS
             for s in range(seeds)]
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(run_case, cases))
    quarter = slots // 4
    print(f"One context adapted in every slot, {slots:,} slots from the initialized word "
          f"(k = 0, Pf = Pb = 0x400), MU1 = MU2 = MU3 = MU, {seeds} seeds a row.")
    print("Clamped: adaptations that clamp k in any stage, the lowest and highest share over"
          " the seeds, over the whole run and over its last quarter. First and last: the"
          " earliest first clamp and the latest last clamp over the seeds (slot numbers"
          " from 0). Longest gap: the most slots in a row without a clamp in the last quarter,"
          " the largest over the seeds. Mean k: stages 1 to 3 over the second half, mean of the seeds.")
    print()
    header = ("input", "MU", "LAMBDA", "clamped, all %", "clamped, last quarter %",
              "first", "last", "longest gap", "mean k1, k2, k3")
    rows = []
    for kind in INPUTS:
        for mu, lam in SETTINGS:
            group = [r for r in results if r[0] == kind and r[1] == mu and r[2] == lam]
            shares = [percent(len(r[4]["clamps"]), slots) for r in group]
            late = [percent(sum(1 for c in r[4]["clamps"] if c >= slots - quarter), quarter)
                    for r in group]
            firsts = [r[4]["clamps"][0] for r in group if r[4]["clamps"]]
            lasts = [r[4]["clamps"][-1] for r in group if r[4]["clamps"]]
            gaps = [longest_gap(r[4]["clamps"], slots - quarter, slots) for r in group]
            mean_k = [sum(r[4]["mean_k"][m] for r in group) / len(group) for m in range(3)]
            rows.append((
                kind, str(mu), str(lam),
                f"{min(shares):.3f} to {max(shares):.3f}",
                f"{min(late):.3f} to {max(late):.3f}",
                f"{min(firsts):,}" if firsts else "none",
                f"{max(lasts):,}" if lasts else "none",
                f"{max(gaps):,}",
                ", ".join(f"{v:+.3f}" for v in mean_k),
            ))
    widths = [max(len(header[i]), *(len(r[i]) for r in rows)) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for r in rows:
        print("  ".join(v.ljust(w) for v, w in zip(r, widths)).rstrip())
    print(rule)
    print()
    for kind, text in INPUTS.items():
        print(f"{kind}: {text}; reflection coefficients "
              + ", ".join(f"{v:+.3f}" for v in OPTIMUM[kind]))


# Check against the bench -------------------------------------------------------------

SLOT_LINE = re.compile(
    r"DEBUG slot (\d+) context ([0-9a-f]+) window (-?\d+) (-?\d+) (-?\d+) (-?\d+) "
    r"read ([0-9a-f]+) ([0-9a-f]+) ([0-9a-f]+) latest ([0-9a-f]+) ([0-9a-f]+) ([0-9a-f]+)$")
WRITE_LINE = re.compile(r"DEBUG write ([0-9a-f]+) to ([0-9a-f]+) from edge (\d+) to (\d+)$")
CONFIG_LINE = re.compile(r"DEBUG configuration taken before edge (\d+)$")
COMMAND_LINE = re.compile(r"DEBUG command op (\d) context ([0-9a-f]+) from edge (\d+) to (\d+): "
                          r"pslverr (\d) aborted (\d), first slot (-?\d+)$")
ADDR_STEP = 0x004
ADDR_INIT_POWER = 0x00C


def unpack(text):
    value = int(text, 16)
    if value >> 58:
        raise ValueError(f"word {text} has bits above 57")
    k = value & ((1 << K_BITS) - 1)
    if k >> (K_BITS - 1):
        k -= 1 << K_BITS
    return (k, (value >> 18) & P_MAX, (value >> 38) & P_MAX)


def read_log(log):
    """Adaptation slots, configuration loads and initialization slots of a bench log."""
    slots = {}
    loads = []  # (edge, STEP, INIT_POWER) of each load, in order
    inits = []  # (slot, context, INIT_POWER)
    step, power = 0x6666, 0x400  # the reset values
    pending_step, pending_power = step, power
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith("DEBUG "):
                continue
            m = SLOT_LINE.match(line)
            if m:
                t = int(m.group(1))
                x = tuple(int(m.group(i)) for i in range(3, 7))
                read = tuple(unpack(m.group(i)) for i in range(7, 10))
                latest = tuple(unpack(m.group(i)) for i in range(10, 13))
                slots[t] = (int(m.group(2), 16), x, read, latest)
                continue
            if line.startswith("DEBUG slot ") and " window " in line:
                raise ValueError(f"unparsed slot line: {line}")
            m = WRITE_LINE.match(line)
            if m:
                address = int(m.group(2), 16)
                if address == ADDR_STEP:
                    pending_step = int(m.group(1), 16)
                elif address == ADDR_INIT_POWER:
                    pending_power = int(m.group(1), 16)
                continue
            m = CONFIG_LINE.match(line)
            if m:
                step, power = pending_step, pending_power
                loads.append((int(m.group(1)), step, power))
                continue
            m = COMMAND_LINE.match(line)
            if m:
                op, context, first = int(m.group(1)), int(m.group(2), 16), int(m.group(7))
                if op in (2, 3) and (m.group(5) == "1" or m.group(6) == "1" or first < 0):
                    raise ValueError(f"initialization that did not finish in place: {line}")
                if op == 2:
                    inits += [(first + i, (context & 0x3E0) + i, power) for i in range(32)]
                elif op == 3:
                    inits += [(first + i, i, power) for i in range(1024)]
    return slots, loads, inits


def step_at(loads, t):
    """STEP of the last load before slot t, None before the first or near a load."""
    value = None
    for edge, step, _ in loads:
        if edge <= t:
            value = step
        elif edge - t < 30:
            return None
    return value


def check(log):
    try:
        slots, loads, inits = read_log(log)
    except (OSError, ValueError) as error:
        print(f"step_range: {error}")
        return 1
    if not slots:
        print(f"step_range: no slot lines in {log}")
        return 1
    # Every write on each context in slot order: (slot, word, is initialization)
    history = {}
    for t, context, power in inits:
        history.setdefault(context, []).append((t, ((0, power, power),) * 3, True))
    skipped = 0
    for t in sorted(slots):
        context, x, read, latest = slots[t]
        step = step_at(loads, t)
        if step is None:
            # Its write is unknown, and so is every comparison against it
            skipped += 1
            history.setdefault(context, []).append((t, None, False))
            continue
        mu = (step & 15, (step >> 4) & 15, (step >> 8) & 15)
        lam = (step >> 12) & 15
        recent_init = any(init and t - 13 <= u < t for u, _, init in history.get(context, []))
        word = latest if recent_init else adapt(read, latest, x, mu, lam)[0]
        history.setdefault(context, []).append((t, word, False))
    for writes in history.values():
        writes.sort(key=lambda w: w[0])
    compared = unknown = 0
    errors = []
    for t in sorted(slots):
        context, _, read, latest = slots[t]
        writes = history[context]
        before = [w for w in writes if w[0] < t]
        old = [w for w in writes if w[0] <= t - READ_DISTANCE]
        for name, seen, expect in (("latest", latest, before), ("read", read, old)):
            if not expect:
                continue
            if expect[-1][1] is None:
                unknown += 1
                continue
            compared += 1
            if seen != expect[-1][1]:
                errors.append(f"slot {t} context {context:03x}: {name} {seen}, slot {expect[-1][0]} "
                              f"wrote {expect[-1][1]}")
    for e in errors[:10]:
        print(f"step_range: {e}")
    steps = sorted({f"{s:04X}" for _, s, _ in loads})
    print(f"step_range: {len(slots)} adaptation slots ({skipped} within 30 edges of a load not "
          f"recomputed, {unknown} words behind them not compared), {len(inits)} initialization "
          f"slots, STEP {', '.join(steps)}: {compared} read and latest words compared, "
          f"{len(errors)} differ")
    if compared == 0:
        print("step_range: nothing to compare")
        return 1
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    p_run = sub.add_parser("run")
    p_run.add_argument("--slots", type=int, default=200000)
    p_run.add_argument("--seeds", type=int, default=4)
    p_run.add_argument("--jobs", type=int, default=8)
    p_check = sub.add_parser("check")
    p_check.add_argument("log")
    args = parser.parse_args()
    if args.command == "run":
        report(args.slots, args.seeds, args.jobs)
        return 0
    return check(args.log)


if __name__ == "__main__":
    sys.exit(main())
