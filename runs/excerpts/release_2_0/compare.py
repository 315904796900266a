#!/usr/bin/env python3
import argparse
import json
import re
from pathlib import Path

CORNERS = [("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
ROWS = [
    ("Synthesized cells", "synth_cells", "{:,.0f}"),
    ("Logic cells after synthesis", "logic_cells", "{:,.0f}"),
    ("Placed cells, fill excluded", "placed_cells", "{:,.0f}"),
    ("Cell area (um2)", "cell_area_um2", "{:,.0f}"),
    ("Utilization, placed (%)", "utilisation_pct", "{:.1f}"),
    ("Wire length (m)", "wire_length_um", "{:.3f}", 1e-6),
    ("Power, workload (mW)", "power_mw", "{:.2f}"),
    ("Clock tree power (mW)", "clock_power_mw", "{:.2f}"),
    ("Static IR drop (%)", "ir_drop_pct", "{:.3f}"),
    ("DRC markers", "drc_violations", "{:.0f}"),
    ("Router violations", "router_violations", "{:.0f}"),
]


def figures(path):
    report = json.loads(Path(path).read_text())
    return {name: entry["value"] if isinstance(entry, dict) else entry for name, entry in report["figures"].items()}


def hold_cells(def_path):
    text = Path(def_path).read_text()
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    names = re.findall(r"^\s+- (\S+) sg13g2_", section, re.M)
    plain = sum(1 for name in names if re.search(r"(^|/)hold\d+$", name))
    eco = sum(1 for name in names if re.search(r"(^|/)eco1?_hold_\d+$", name))
    return plain, eco


def main():
    parser = argparse.ArgumentParser(description="Before-and-after table of two sign-off reports and final DEFs.")
    parser.add_argument("--before", nargs=2, required=True, metavar=("REPORT", "DEF"))
    parser.add_argument("--after", nargs=2, required=True, metavar=("REPORT", "DEF"))
    parser.add_argument("--names", nargs=2, default=("Release 1.2", "Release 2.0"))
    args = parser.parse_args()

    sides = [figures(args.before[0]), figures(args.after[0])]
    rows = []
    for label, key, form, *scale in ROWS:
        factor = scale[0] if scale else 1.0
        rows.append([label] + [form.format(side[key] * factor) for side in sides])
    for mode in ("func", "shift"):
        for check in ("setup", "hold"):
            for corner, name in CORNERS:
                key = f"{check}_slack_{mode}_{name}_ns"
                rows.append([f"{check.capitalize()} slack, {mode}, {corner} (ns)"] + [f"{side[key]:+.3f}" for side in sides])
    holds = [hold_cells(args.before[1]), hold_cells(args.after[1])]
    rows.append(["Hold buffers of the flow"] + [f"{plain:,}" for plain, _ in holds])
    rows.append(["Delay cells of the hold steps"] + [f"{eco:,}" for _, eco in holds])

    header = ["Figure", *args.names]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
