#!/usr/bin/env python3
"""Antenna rules on the GDS, with the metal and gates inside the macros, counting a driver or diode only from the
metal layer that joins it.

The kit's antenna deck takes a net with any diffusion as protected on every layer, so it passes a gate whose driver
only a higher metal joins. This check writes a copy of that deck into its work folder with three changes: no net
counts as protected as a whole, each layer's ratio counts only where no diffusion of over 0.16 um2 is joined up to
that layer, and the ratio limit stays the kit's Ant.b. It runs the copy with KLayout on the GDS and fails on any
marker, and when the deck, the run or its report can't be read.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

# Each change, with the number of places that it must change in the kit's deck.
CHANGES = [
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]
SCRIPT_DIR = re.compile(r"^( *)script_dir = .*$", re.M)

# Categories that the copy must report, each with or without markers.
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
EXPECTED = ["Ant.a", "Ant.c"] + [f"Ant.b_{m}" for m in METALS] + [f"Ant.d_{v}" for v in VIAS]


def strict_deck(kit_deck: Path) -> str:
    text = kit_deck.read_text()
    for old, new, count in CHANGES:
        found = text.count(old)
        if found != count:
            raise ValueError(f"the kit's deck {kit_deck} has {found} places with '{old}', not {count}")
        text = text.replace(old, new)
    text, found = SCRIPT_DIR.subn(lambda m: f"{m.group(1)}script_dir = '{kit_deck.parent}'", text)
    if found != 1:
        raise ValueError(f"the kit's deck {kit_deck} sets script_dir in {found} places, not 1")
    return text


def read_report(path: Path):
    """Markers per category, and the first markers' cells and values."""
    root = ET.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError(f"{path} is not a KLayout report database")

    def names(node, prefix=""):
        for category in node.findall("./categories/category"):
            name = category.findtext("name", "").strip()
            yield prefix + name
            yield from names(category, prefix + name + ".")

    counts = {name: 0 for name in names(root)}
    markers = []
    for item in root.findall("./items/item"):
        category = item.findtext("category", "").strip().strip("'")
        if category not in counts:
            raise ValueError(f"{path}: a marker of unknown category '{category}'")
        counts[category] += 1
        values = [v.text.strip() for v in item.findall("./values/value") if v.text]
        markers.append((category, item.findtext("cell", "").strip(), values))
    return counts, markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="burdekin")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    parser.add_argument("--show", type=int, default=50, help="gates printed")
    args = parser.parse_args()

    kit_deck = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    # KLayout takes a relative report path from another folder than this one, so every path is made absolute.
    work = Path(args.work).resolve()
    gds = Path(args.gds).resolve()
    work.mkdir(parents=True, exist_ok=True)
    report = work / "antenna.lyrdb"
    log = work / "antenna.log"
    for old in (report, log):
        old.unlink(missing_ok=True)
    if not gds.is_file():
        print(f"FAIL {gds} does not exist")
        return 1
    try:
        deck = strict_deck(kit_deck)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    (work / "strict.drc").write_text(deck)

    command = ["klayout", "-b", "-r", str(work / "strict.drc"), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={args.threads}"]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL the deck took over {args.timeout} s")
        return 1
    (work / "klayout.out").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        print(f"FAIL klayout exited {run.returncode}; the last lines:")
        print("\n".join((run.stdout + run.stderr).splitlines()[-10:]))
        return 1
    if not report.is_file():
        print(f"FAIL the deck wrote no report {report}")
        return 1
    try:
        counts, markers = read_report(report)
    except (ET.ParseError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    missing = [name for name in EXPECTED if name not in counts]
    if missing:
        print(f"FAIL the report has no category {', '.join(missing)}")
        return 1

    # A marker is a gate's polygon with the deck's ratios. Each gate is printed once, with the lowest metal that
    # breaks the rule and its highest cumulative ratio.
    gates = {}
    for category, cell, values in markers:
        shape = next((v for v in values if v.startswith("polygon:")), "no polygon")
        ratios = dict(re.findall(r"^\[#(\w+)\] float: (\S+)$", "\n".join(values), re.M))
        layer = category.split("_", 1)[-1]
        ratio = float(ratios[CUMULATIVE[layer]]) if layer in CUMULATIVE and CUMULATIVE[layer] in ratios else None
        gate = gates.setdefault((cell, shape), {"first": None, "ratio": None, "rules": []})
        if layer in METALS and (gate["first"] is None or METALS.index(layer) < METALS.index(gate["first"])):
            gate["first"] = layer
        if ratio is not None and (gate["ratio"] is None or ratio > gate["ratio"]):
            gate["ratio"] = ratio
        gate["rules"].append(category)
    for (cell, shape), gate in sorted(gates.items(), key=lambda g: -(g[1]["ratio"] or 0))[: args.show]:
        first = f"from {gate['first']}, " if gate["first"] else ""
        ratio = f"metal ratio up to {gate['ratio']:.1f}" if gate["ratio"] is not None else "no metal ratio"
        print(f"GATE in {cell} {shape}: {first}{ratio} ({', '.join(gate['rules'])})")
    failed = {name: n for name, n in counts.items() if n}
    print(f"{args.gds}: {len(markers)} markers on {len(gates)} gates in {len(counts)} categories of the strict antenna deck")
    for name, n in sorted(failed.items()):
        print(f"  {name}: {n}")
    print("PASS" if not markers else "FAIL")
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())
