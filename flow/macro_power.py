#!/usr/bin/env python3
"""Register-file port duty and macro power on the sign-off workload.

Reads the pin activity that sign-off's power step annotated (activity.tcl)
and its power table (power/instances.tsv). For every register file it takes
the static probability of ren_in and wen_in and the toggle rate of rclk and
wclk against core_clk's, and predicts the macro's power with each clock pin gated by its own
port's enable: the clock-pin energy then follows the enable duty.
"""

import argparse
import collections
import re
import sys
import tomllib

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
MACRO_PIN = re.compile(r"^(.+)\.u_macro\.(ren_in|wen_in|rclk|wclk)$")
CLOCK_PORT = "core_clk"


def fail(message):
    print(f"macro_power: {message}", file=sys.stderr)
    sys.exit(1)


def group_of(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def read_activity(path):
    pins = collections.defaultdict(dict)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line: {line[:80]}")
            pin = match.group(1).replace("\\", "")
            if pin == CLOCK_PORT:
                pins[CLOCK_PORT]["port"] = (float(match.group(2)), float(match.group(3)))
            wrapper = MACRO_PIN.match(pin)
            if wrapper:
                rate, duty = float(match.group(2)), float(match.group(3))
                pins[wrapper.group(1)][wrapper.group(2)] = (rate, duty)
    return pins


def read_power(path):
    macros = {}
    total = 0.0
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed power figures")
            total += values[3]
            if fields[1].startswith("fakeregfile_") and fields[0].endswith(".u_macro"):
                macros[fields[0][: -len(".u_macro")]] = (fields[1], values)
    return macros, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="sign-off's activity.tcl")
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("--limits", required=True,
                        help="limits file whose [power] macro_mw sign-off adds to each macro")
    parser.add_argument("--expect", type=int, default=42, help="number of register files")
    args = parser.parse_args()

    with open(args.limits, "rb") as stream:
        added = tomllib.load(stream).get("power", {}).get("macro_mw", {})
    if not added:
        fail(f"{args.limits}: no [power] macro_mw")

    pins = read_activity(args.activity)
    if "port" not in pins.get(CLOCK_PORT, {}):
        fail(f"{args.activity}: no activity of {CLOCK_PORT}")
    clock_rate = pins.pop(CLOCK_PORT)["port"][0]
    macros, cells_w = read_power(args.instances)
    if len(macros) != args.expect:
        fail(f"{len(macros)} register files in the power table, {args.expect} expected")

    groups = collections.OrderedDict()
    now_w = predicted_w = 0.0
    for name in sorted(macros):
        cell, (internal, switching, leakage, total) = macros[name]
        if set(pins.get(name, {})) != {"ren_in", "wen_in", "rclk", "wclk"}:
            fail(f"{name}: activity of ren_in, wen_in, rclk and wclk not all annotated")
        read_duty = pins[name]["ren_in"][1]
        write_duty = pins[name]["wen_in"][1]
        read_rate = pins[name]["rclk"][0]
        write_rate = pins[name]["wclk"][0]
        if read_rate <= 0 or write_rate <= 0:
            fail(f"{name}: clock pins do not toggle")

        # The Liberty's internal power of these macros is clock-pin energy
        # alone, the same for each edge of rclk and wclk. Gated by its port's
        # enable, a pin toggles at the clock's rate times the enable duty.
        energy = internal / (read_rate + write_rate)
        gated = energy * clock_rate * (read_duty + write_duty) + switching + leakage
        now_w += total
        predicted_w += gated

        entry = groups.setdefault(group_of(name), {"cell": cell, "count": 0, "read": [], "write": [],
                                                   "clocks": [], "now": 0.0, "gated": 0.0})
        entry["clocks"].append((read_rate + write_rate) / (2 * clock_rate))
        entry["count"] += 1
        entry["read"].append(read_duty)
        entry["write"].append(write_duty)
        entry["now"] += total
        entry["gated"] += gated

    print(f"{'memory group':34} {'cell':18} {'n':>3} {'ren duty':>9} {'wen duty':>9} "
          f"{'clock pins':>10} {'now mW':>8} {'gated mW':>9}")
    for group, entry in groups.items():
        def span(values):
            low, high = min(values), max(values)
            return f"{low:.3f}" if high - low < 5e-4 else f"{low:.2f}-{high:.2f}"
        print(f"{group:34} {entry['cell']:18} {entry['count']:3d} {span(entry['read']):>9} "
              f"{span(entry['write']):>9} {span(entry['clocks']):>10} {entry['now'] * 1e3:8.1f} "
              f"{entry['gated'] * 1e3:9.1f}")

    missing = sorted({macros[name][0] for name in macros} - set(added))
    if missing:
        fail(f"{args.limits}: no macro_mw for {', '.join(missing)}")
    extra_w = sum(added[macros[name][0]] for name in macros) / 1e3
    print(f"register files, Liberty power:   now {now_w * 1e3:.1f} mW, gated {predicted_w * 1e3:.1f} mW, "
          f"saving {(now_w - predicted_w) * 1e3:.1f} mW")
    print(f"register files with macro_mw:    now {(now_w + extra_w) * 1e3:.1f} mW, "
          f"gated {(predicted_w + extra_w) * 1e3:.1f} mW")
    print(f"workload power with macro_mw:    now {(cells_w + extra_w) * 1e3:.1f} mW, "
          f"gated {(cells_w + extra_w - now_w + predicted_w) * 1e3:.1f} mW")


if __name__ == "__main__":
    main()
