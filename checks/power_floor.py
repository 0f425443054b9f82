#!/usr/bin/env python3
# ---------------------------------------------------------------
# power_floor.py   the idle power that the clock plan runs in every cycle
# ---------------------------------------------------------------
#
# Reads the per-cell power of the three workloads at the slow corner that
# checks/power_ratios leaves in its folder (WORKLOAD.slow.cells.csv) and
# sums, for idle, the standard cells that the architecture's clock plan
# runs in every idle cycle whatever the layout: the core_clk root and trunk
# to the gate cluster, the level 1 gate cells, the ts_clk and jtag_tck
# clock roots as the idle run drives them, the level 1 gates' enable
# flip-flops, the elementary-period phase counter with its tick and the
# tx_clk phase register, the tx_clk divider, and the leakage of every
# other standard cell. It prints that floor as a share of full load, and
# the partial-load ratio that the floor would give with the work that
# partial load adds over idle in the same run.
#
# Usage: power_floor.py POWER_RATIOS_FOLDER

import csv
import sys

PHASE = {"u_core.phase[0]", "u_core.phase[1]", "u_core.phase[2]", "u_core.phase[3]",
         "u_core.tick", "u_core.tx_phase"}
ITEMS = [
    ("core_clk root and trunk, ts clock multiplexer",
     lambda c: c["clock_group"] == "ungated:core_clk"),
    ("level 1 gate cells", lambda c: c["clock_role"] == "level-1 gate"),
    ("ts_clk and jtag_tck clock roots and their gates",
     lambda c: c["clock_group"] in ("ungated:ts_clk", "root:ts_clk", "ungated:jtag_tck", "root:jtag_tck")
     and c["clock_role"] != ""),
    ("level 1 gate enable flip-flops", lambda c: "_gate_open$" in c["instance"]),
    ("phase counter, tick and tx_clk phase register", lambda c: c["instance"].split("$")[0] in PHASE),
    ("tx_clk divider", lambda c: c["instance"].startswith("core_tx_clk$")),
]


def fail(text):
    print(f"FAIL power_floor: {text}")
    sys.exit(1)


def cells(folder, workload):
    path = f"{folder}/{workload}.slow.cells.csv"
    try:
        with open(path, newline="") as handle:
            rows = [row for row in csv.DictReader(handle) if row.get("class") == "std"]
    except OSError as error:
        fail(f"cannot run, {error}")
    if not rows:
        fail(f"cannot run, no standard cell in {path}")
    for row in rows:
        for key in ("total", "leakage"):
            try:
                row[key] = float(row[key]) * 1e6
            except (KeyError, ValueError):
                fail(f"cannot run, unparsed {key} of {row.get('instance')} in {path}")
    return rows


def main():
    if len(sys.argv) != 2:
        fail("cannot run, usage: power_floor.py POWER_RATIOS_FOLDER")
    folder = sys.argv[1]
    idle, partial, full = (cells(folder, w) for w in ("idle", "partial", "workload"))
    used = set()
    floor = 0.0
    print(f"{'Idle, every cycle (slow corner)':<50} {'cells':>6} {'uW':>8}")
    for name, match in ITEMS:
        found = [c for c in idle if match(c) and c["instance"] not in used]
        if not found:
            fail(f"cannot run, no cell found for '{name}'")
        used.update(c["instance"] for c in found)
        power = sum(c["total"] for c in found)
        floor += power
        print(f"{name:<50} {len(found):>6} {power:>8.1f}")
    rest = [c for c in idle if c["instance"] not in used]
    leakage = sum(c["leakage"] for c in rest)
    floor += leakage
    print(f"{'leakage of every other standard cell':<50} {len(rest):>6} {leakage:>8.1f}")
    i, p, f = (sum(c["total"] for c in rows) for rows in (idle, partial, full))
    print(f"{'floor':<50} {'':>6} {floor:>8.1f}")
    print(f"full load {f:.1f} uW, idle {i:.1f} uW ({100 * i / f:.1f}%), partial {p:.1f} uW ({100 * p / f:.1f}%)")
    print(f"floor {100 * floor / f:.1f}% of full load; the rest of idle, {i - floor:.1f} uW, is the always-open "
          f"branch, what it clocks, and data activity")
    print(f"partial at the floor: ({floor:.1f} + {p - i:.1f}) / ({floor:.1f} + {f - i:.1f}) = "
          f"{100 * (floor + p - i) / (floor + f - i):.1f}%")


main()
