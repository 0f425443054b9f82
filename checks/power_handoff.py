#!/usr/bin/env python3
# ---------------------------------------------------------------
# power_handoff.py   hand-off power table of the three workloads
# ---------------------------------------------------------------

import argparse
import csv
import json
import math
import os
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("work", help="folder of the power check's reports")
parser.add_argument("--out", required=True, help="table to write (.rst)")
parser.add_argument("--run", required=True, help="name of the layout run that the reports come from")
arguments = parser.parse_args()

runs = [("workload", "Full"), ("partial", "Partial"), ("idle", "Idle")]
corners = [("slow", "slow, 1.08 V, 125 C"), ("typ", "typical, 1.2 V, 25 C")]
parts = ["internal", "switching", "leakage", "total"]

# The specification's limits on standard-cell power, as a share of full load
ratio_limits = {"partial": 40.0, "idle": 15.0}

# Cell sums must meet report_power's groups to this share
tolerance = 1e-3

# Rows that the power report gives to cells that the flow added to a clock
clock_rows = {"clock trunk and root", "clock unit buffers", "clock tree buffers", "clock bank buffers",
              "clock delay cells", "clock inverter copies", "bank gates", "level-1 gates"}
flow_rows = ["top", "repair buffers", "hold repair", "scan lockup latches", "antenna diodes"]
row_labels = {"top": "anonymous logic (top)"}


def fail(text):
    print(f"FAIL power_handoff: cannot run, {text}")
    sys.exit(1)


# ---------------------------------------------------------------
# Reports of one workload at one corner
# ---------------------------------------------------------------

def read_cells(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing")
    cells = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        needed = {"instance", "master", "class", "row", "clock_group", "clock_role"} | set(parts)
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {sorted(needed - set(reader.fieldnames or []))}")
        for number, row in enumerate(reader, start=2):
            try:
                values = {part: float(row[part]) for part in parts}
            except (TypeError, ValueError):
                fail(f"unparsed row {number} of {path}")
            if not all(math.isfinite(value) for value in values.values()) or row["class"] not in ("std", "macro", "pad") \
                    or not row["instance"] or row["row"] is None:
                fail(f"unparsed row {number} of {path}")
            if abs(sum(values[part] for part in parts[:3]) - values["total"]) > 1e-3 * abs(values["total"]) + 1e-15:
                fail(f"row {number} of {path} does not add up")
            cells.append(dict(row, **values))
    if not cells:
        fail(f"{path} holds no rows")
    return cells


def read_groups(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing")
    try:
        design = json.load(open(path))
        groups = {name: {part: float(design["groups"][name][part]) for part in parts}
                  for name in ("total", "sequential", "combinational", "clock", "macro", "pad")}
        parasitics = str(design["parasitics"])
    except (ValueError, KeyError, TypeError):
        fail(f"unparsed power groups in {path}")
    return groups, parasitics


# Standard cells on a clock network go to the ungated network of their
# clock, to the subtree of their level-1 gate, or to the delay cells; all
# others go to their unit by name
def row_of(cell):
    if cell["class"] != "std":
        return cell["class"], cell["class"]
    group = cell["clock_group"]
    if group:
        kind, name = group.split(":", 1)
        if cell["clock_role"] == "pad":
            return "pad", "pad"
        if cell["clock_role"] == "delay" or cell["row"] == "clock delay cells":
            return "clock", "delay cells"
        if kind == "ungated":
            return "clock", f"ungated network, {name}"
        if kind == "gate":
            return "clock", f"{name} subtree"
        if kind == "root":
            return "clock", f"bank gates on the {name} root"
        fail(f"clock group {group} of {cell['instance']} is not known")
    if cell["row"] in clock_rows:
        return "unit", f"{cell['row']}, off the clock trace"
    return "unit", row_labels.get(cell["row"], cell["row"])


sums = defaultdict(lambda: defaultdict(float))
counts = defaultdict(int)
leakage = defaultdict(float)
checked = {}
parasitics = ""
instances = None
for run, _ in runs:
    for corner, _ in corners:
        prefix = os.path.join(arguments.work, f"{run}.{corner}")
        cells = read_cells(f"{prefix}.cells.csv")
        groups, parasitics = read_groups(f"{prefix}.design.json")

        names = [cell["instance"] for cell in cells]
        if instances is None:
            instances = names
        elif names != instances:
            fail(f"{prefix}.cells.csv lists other cells than {runs[0][0]}.{corners[0][0]}.cells.csv")

        totals = defaultdict(float)
        for cell in cells:
            section, label = row_of(cell)
            sums[(section, label)][(run, corner)] += cell["total"]
            if run == runs[0][0] and corner == corners[0][0]:
                counts[(section, label)] += 1
            totals[cell["class"]] += cell["total"]
            leakage[(run, corner)] += cell["leakage"]

        # Sums against report_power's own groups
        reported = {"std": sum(groups[name]["total"] for name in ("sequential", "combinational", "clock")),
                    "macro": groups["macro"]["total"], "pad": groups["pad"]["total"]}
        for name, value in reported.items():
            if abs(totals[name] - value) > tolerance * abs(value):
                fail(f"test={run} {name} cells sum to {totals[name]:.6e} W at {corner}, report_power gives {value:.6e} W")
        if abs(sum(totals.values()) - groups["total"]["total"]) > tolerance * groups["total"]["total"]:
            fail(f"test={run} cells sum to {sum(totals.values()):.6e} W at {corner}, "
                 f"report_power gives {groups['total']['total']:.6e} W")
        if abs(leakage[(run, corner)] - groups["total"]["leakage"]) > tolerance * groups["total"]["leakage"]:
            fail(f"test={run} leakage sums to {leakage[(run, corner)]:.6e} W at {corner}, "
                 f"report_power gives {groups['total']['leakage']:.6e} W")
        checked[(run, corner)] = totals

if not any(section == "clock" and label.endswith(" subtree") for section, label in sums):
    fail("no cell lies in a level-1 gate subtree")
if not any(section == "unit" and label.startswith("u_") for section, label in sums):
    fail("no cell carries a unit prefix")


# ---------------------------------------------------------------
# Table
# ---------------------------------------------------------------

columns = [(run, corner) for corner, _ in corners for run, _ in runs]


def microwatts(watts):
    return f"{watts * 1e6:,.1f}"


def unit_order(label):
    if label.startswith("u_") and label != "u_core":
        return (0, label)
    if label == "u_core":
        return (1, label)
    names = [row_labels.get(name, name) for name in flow_rows]
    return (2, names.index(label)) if label in names else (3, label)


def clock_order(label):
    order = ["ungated network", "u_cg_", "bank gates on", "delay cells"]
    return (next(index for index, prefix in enumerate(order) if label.startswith(prefix)), label)


entries = []
section_rows = {}
for section, order, heading in (("unit", unit_order, "*Standard cells by unit*"),
                                ("clock", clock_order, "*Clock network*")):
    section_rows[len(entries)] = heading
    for label in sorted((label for kind, label in sums if kind == section), key=order):
        entries.append([label, f"{counts[(section, label)]:,}"] + [microwatts(sums[(section, label)][key]) for key in columns])
section_rows[len(entries)] = "*Totals*"

standard = {key: sum(values[key] for (section, _), values in sums.items() if section in ("unit", "clock"))
            for key in columns}
macros = {key: checked[key]["macro"] for key in columns}
pads = {key: checked[key]["pad"] for key in columns}
everything = {key: sum(checked[key].values()) for key in columns}
standard_cells = sum(count for (section, _), count in counts.items() if section in ("unit", "clock"))


def total_row(label, cells, values):
    return [label, cells] + [microwatts(values[key]) for key in columns]


entries.append(total_row("**standard cells**", f"{standard_cells:,}", standard))
entries.append(total_row("macros (estimate)", f"{counts[('macro', 'macro')]:,}", macros))
entries.append(total_row("core supply, standard cells and macros",
                         f"{standard_cells + counts[('macro', 'macro')]:,}",
                         {key: standard[key] + macros[key] for key in columns}))
entries.append(total_row("pads", f"{counts[('pad', 'pad')]:,}", pads))
entries.append(total_row("**total**", f"{len(instances):,}", everything))
entries.append(total_row("leakage, all cells, in the total", "", {key: leakage[key] for key in columns}))

header = ["Row", "Cells"] + [f"{title} {corner}" for corner, _ in corners for _, title in runs]


def simple_table(header, body, breaks):
    widths = [max(len(str(row[index])) for row in [header] + body + [[text] + [""] * (len(header) - 1)
                                                                     for text in breaks.values()])
              for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) if index == 0 else str(value).rjust(width)
                             for index, (value, width) in enumerate(zip(header, widths))).rstrip(), rule]
    for number, row in enumerate(body):
        if number in breaks:
            lines.append(breaks[number].ljust(widths[0]).rstrip())
        lines.append("  ".join(str(value).ljust(width) if index == 0 else str(value).rjust(width)
                               for index, (value, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return lines


# Ratios of standard-cell power to full load, judged at the slow corner
verdicts = []
ratio_entries = []
for run, title in runs[1:]:
    shares = {corner: 100.0 * standard[(run, corner)] / standard[(runs[0][0], corner)] for corner, _ in corners}
    passed = shares["slow"] <= ratio_limits[run]
    verdicts.append((run, shares, passed))
    ratio_entries.append([f"{title.lower()} / full", f"{shares['slow']:.1f}%", f"{shares['typ']:.1f}%",
                          f"{ratio_limits[run]:.0f}%", "pass" if passed else "fail"])

title = f"otsego_chip power by workload, run {arguments.run}"
lines = [f".. Generated by checks/power_handoff.py from {arguments.work}; edit the script, not this file.", "",
         "=" * len(title), title, "=" * len(title), "",
         f"The power of otsego_chip was read per cell in OpenROAD from the testbench's activity on the final",
         f"netlist of run ``{arguments.run}``. The three workloads are full load (``test=workload``), partial load",
         "(``test=partial``) and idle (``test=idle``), each from 200 µs to the end of its run. Each corner was read",
         "in its own session with the flow's extraction, the slow corner from its file with the capacitance",
         "scaled as sign-off scales it and the typical corner from the file as extracted",
         f"(parasitics {parasitics}).", "",
         "1 Power",
         "=======", "",
         "The power of each workload at the slow and typical corners is given below (µW). A standard cell on a",
         "clock network is counted in the clock rows and in no unit row. A level-1 gate subtree holds the gate",
         "cell, its tree buffers and its bank gates, and the delay cells of every subtree form one row. The",
         "macro figures rest on the kit's behavioural SRAM model and its SRAM Liberty, so they are estimates",
         "and so is every sum that contains them. The pad row is the pad cells' power from the kit's IO",
         "Liberty with 10 pF on every output, which the Liberty does not split between the core and pad",
         "supplies.", ""]
lines += simple_table(header, entries, section_rows)
lines += ["", "2 Ratios to full load", "=====================", "",
          "The standard-cell power of partial load and idle is given below as a share of full load. The",
          "ratios are judged at the slow corner.", ""]
lines += simple_table(["Ratio", "Slow", "Typical", "Limit", "Result"], ratio_entries, {})
lines += [""]

os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as stream:
    stream.write("\n".join(lines))

for run, shares, passed in verdicts:
    print(f"{run:<8} {shares['slow']:5.1f}% of full-load standard-cell power at slow, {shares['typ']:5.1f}% at typical "
          f"(limit {ratio_limits[run]:.0f}%)")
print(f"power_handoff: {len(entries)} rows written to {arguments.out}")
