#!/usr/bin/env python3
"""Calw-ME power breakdown"""

import argparse
import collections
import csv
import re
import sys


def fail(message):
    print(f"power_breakdown: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def column(header, *choices):
    for choice in choices:
        for index, name in enumerate(header):
            if name.lower() == choice:
                return index
    fail(f"no column named {' or '.join(choices)} in {header}")


# Read instance power in mW
def read_power(path):
    with open(path) as file:
        rows = list(csv.reader(file, delimiter="\t"))
    if len(rows) < 2:
        fail(f"{path} holds no instances")
    header = rows[0]
    name = column(header, "instance", "name")
    master = column(header, "master", "cell", "ref_name")
    total = column(header, "total_mw", "total_w")
    scale = 1e3 if header[total].endswith("_w") else 1.0
    power = {}
    for row in rows[1:]:
        try:
            power[plain(row[name])] = (row[master], float(row[total]) * scale)
        except (IndexError, ValueError):
            fail(f"unparsed line of {path}: {row}")
    return power


# Read the clock tree's loads: instance, master, kind, clock, level, gate
def read_sinks(path):
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no clock loads")
    return {plain(row["instance"]): row for row in rows}


# Read pin activity as toggles a second and duty
def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                activity[plain(match.group(1))] = float(match.group(2))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def group_name(instance):
    name = re.sub(r"\[\d+\]", "[*]", instance)
    return re.sub(r"_reg.*$", "", name)


def table(title, header, rows):
    print(f"\n{title}\n")
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power")
    parser.add_argument("sinks")
    parser.add_argument("--activity")
    parser.add_argument("--clock-rate", type=float, default=2.0e9 / 9.433)
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()

    power = read_power(args.power)
    sinks = read_sinks(args.sinks)
    activity = read_activity(args.activity) if args.activity else {}
    total = sum(value for _, value in power.values())
    print(f"power_breakdown: {len(power)} instances, {total:.2f} mW, {len(sinks)} clock loads")

    # Classify each instance
    groups = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    masters = collections.defaultdict(lambda: [0, 0.0])
    for instance, (master, value) in power.items():
        load = sinks.get(instance)
        if master.startswith("RM_IHPSG13"):
            kind = "SRAMs"
        elif "lgcp" in master:
            kind = "clock gates"
        elif load is not None and load["kind"] == "buffer":
            kind = "clock tree buffers, gated" if load["gate"] != "none" else "clock tree buffers, free-running"
        elif re.match(r"sg13g2_s?df|sg13g2_dll", master):
            kind = "flip-flops and latches"
        elif instance.startswith("hold"):
            kind = "hold buffers"
        elif master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            kind = "fill, decap and diodes"
        else:
            kind = "other logic"
        groups[kind][0] += 1
        groups[kind][1] += value
        masters[master][0] += 1
        masters[master][1] += value
        unit = instance.split(".")[0] if instance.startswith("u_") else "top level (tree, ports, repair)"
        units[unit][0] += 1
        units[unit][1] += value

    table("Power by group", ["Group", "Cells", "mW", "Share"],
          [[kind, count, f"{value:.2f}", f"{100 * value / total:.1f}%"]
           for kind, (count, value) in sorted(groups.items(), key=lambda item: -item[1][1])])
    table("Power by cell type", ["Cell", "Cells", "mW"],
          [[master, count, f"{value:.2f}"]
           for master, (count, value) in sorted(masters.items(), key=lambda item: -item[1][1])[:args.top]])
    table("Power by unit", ["Unit", "Cells", "mW"],
          [[unit, count, f"{value:.2f}"] for unit, (count, value) in sorted(units.items(), key=lambda item: -item[1][1])])

    # Clock domains and gates: the gate, the tree buffers and the registers behind it
    domains = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0])
    for instance, load in sinks.items():
        gate = load["gate"]
        domain = load["clock"] if gate == "none" else group_name(gate.replace(".u_cell", ""))
        entry = domains[domain]
        value = power.get(instance, ("", 0.0))[1]
        if load["kind"] == "buffer":
            entry[0] += 1
            entry[1] += value
        elif load["kind"] == "register":
            entry[2] += 1
            entry[3] += value
        elif load["kind"] == "gate":
            entry[4] += 1
    table("Power by clock domain and gate", ["Domain (gate)", "Tree buffers", "Buffers mW", "Registers", "Registers mW", "Gates below"],
          [[domain, buffers, f"{buffer_mw:.2f}", registers, f"{register_mw:.2f}", gates]
           for domain, (buffers, buffer_mw, registers, register_mw, gates)
           in sorted(domains.items(), key=lambda item: -(item[1][1] + item[1][3]))[:args.top]])

    # Registers clocked at the full rate that keep their value
    if activity:
        registers = collections.defaultdict(lambda: [0, 0.0, 0.0])
        missing = 0
        for instance, load in sinks.items():
            if load["kind"] != "register":
                continue
            clock = activity.get(f"{instance}.CLK")
            output = activity.get(f"{instance}.Q")
            if clock is None or output is None:
                missing += 1
                continue
            if clock < 0.99 * args.clock_rate:
                continue
            entry = registers[group_name(instance)]
            entry[0] += 1
            entry[1] += power.get(instance, ("", 0.0))[1]
            entry[2] += output / clock
        if missing:
            print(f"\npower_breakdown: {missing} registers have no clock or output activity")
        table("Register groups clocked at every edge of clk",
              ["Register group", "Bits", "mW", "Output toggles a clock edge"],
              [[name, bits, f"{value:.3f}", f"{ratio / bits:.3f}"]
               for name, (bits, value, ratio) in sorted(registers.items(), key=lambda item: -item[1][1])[:args.top]])
        clocked = sum(entry[0] for entry in registers.values())
        quiet = sum(entry[0] for entry in registers.values() if entry[2] / entry[0] < 0.02)
        quiet_mw = sum(entry[1] for entry in registers.values() if entry[2] / entry[0] < 0.02)
        print(f"\npower_breakdown: {clocked} registers clocked at every edge of clk, {quiet} of them in groups "
              f"whose outputs toggle at under 2% of the edges ({quiet_mw:.2f} mW)")


if __name__ == "__main__":
    main()
