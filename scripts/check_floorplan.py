#!/usr/bin/env python3
"""Holds a placed burdekin DEF and the flow's settings to the floorplan and scan targets.

    python3 scripts/check_floorplan.py --config flow/config.mk --def PLACED.def [--floorplan FLOORPLAN.def]

The floorplan DEF, which gives the utilization, defaults to 2_floorplan.def beside the placed one.

Exits 1 on any failure.
"""
import argparse
import os
import re
import sys

SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
UTILIZATION = (51.0, 55.0)
ASPECT = 1.6
ENGINE_BAND = 450.0
BANK_GAP = 200.0
PIN_CHANNEL = 20.0
CHAINS = 8

SOUTH_PINS = ([f"s_axis_tdata[{bit}]" for bit in range(64)]
              + ["s_axis_tuser[0]", "s_axis_tuser[1]", "s_axis_tlast", "s_axis_tvalid", "s_axis_tready",
                 "clk", "rst_n",
                 "m_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser[0]", "m_axis_tuser[1]"]
              + [f"m_axis_tdata[{bit}]" for bit in range(64)])
WEST_PINS = ["scan_en"] + [name for chain in range(CHAINS) for name in (f"scan_in[{chain}]", f"scan_out[{chain}]")]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def unescape(name):
    return name.replace("\\", "")


def lef_sizes():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", SRAM + ".lef")
    sizes = {}
    for path in (os.path.join(platform, "sg13g2_stdcell.lef"), sram):
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.top_metal2 = "TopMetal2" in text
        die = [float(v) / self.units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = tuple(die)
        self.rows = []
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) \S+", text, re.M):
            x0, y0 = float(x) / self.units, float(y) / self.units
            self.rows.append((x0, y0, x0 + int(count) * float(step) / self.units))
        self.components = {}
        for body in self.section(text, "COMPONENTS"):
            name, master = body.split()[:2]
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", body)
            x, y, orient = placed.groups() if placed else (0, 0, None)
            self.components[unescape(name)] = (master, float(x) / self.units, float(y) / self.units, orient)
        self.pins = {}
        for body in self.section(text, "PINS"):
            name = unescape(body.split()[0])
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", body)
            if placed and not re.search(r"\+ USE (POWER|GROUND)", body):
                self.pins[name] = (float(placed.group(1)) / self.units, float(placed.group(2)) / self.units)
        self.nets = {}
        for body in self.section(text, "NETS"):
            name = unescape(body.split()[0])
            self.nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
        self.regions = {}
        for body in self.section(text, "REGIONS"):
            name = body.split()[0]
            boxes = re.findall(r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", body)
            self.regions[name] = [tuple(float(v) / self.units for v in box) for box in boxes]
        self.groups = {}
        for body in self.section(text, "GROUPS"):
            words = body.split("+")[0].split()
            region = re.search(r"\+ REGION (\S+)", body)
            self.groups[words[0]] = ([unescape(w) for w in words[1:]], region.group(1) if region else None)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [item.strip() for item in re.split(r"^\s*- ", match.group(1), flags=re.M)[1:]]

    def core(self, row_height):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[1] for r in self.rows) + row_height)


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_config(settings):
    check(settings.get("MIN_ROUTING_LAYER") == "Metal2", "config: MIN_ROUTING_LAYER is not Metal2")
    check(settings.get("MAX_ROUTING_LAYER") == "Metal5", "config: MAX_ROUTING_LAYER is not Metal5")


def check_utilization(floorplan, sizes):
    x1, y1, x2, y2 = floorplan.core(sizes["sg13g2_inv_1"][1])
    area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in floorplan.components.values() if c[0] in sizes)
    utilization = 100 * area / ((x2 - x1) * (y2 - y1))
    check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
          f"utilization at floorplan is {utilization:.1f}%, outside {UTILIZATION}")
    return utilization


def check_outline(placed, core):
    die_width, die_height = placed.die[2] - placed.die[0], placed.die[3] - placed.die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    for label, width, height in (("die", die_width, die_height), ("core", core_width, core_height)):
        check(abs(width / height - ASPECT) < 0.01 * ASPECT, f"{label} is {width:.1f} x {height:.1f} um, not {ASPECT}:1")


def check_pins(placed, core):
    for name in SOUTH_PINS + WEST_PINS:
        check(name in placed.pins, f"pin {name} is not placed")
    south = sorted((xy[0], name) for name, xy in placed.pins.items() if abs(xy[1] - placed.die[1]) < 2.0)
    west = sorted((xy[1], name) for name, xy in placed.pins.items() if abs(xy[0] - placed.die[0]) < 2.0)
    check([name for _, name in south] == SOUTH_PINS, "south edge pins are not in the hub's order")
    check([name for _, name in west] == WEST_PINS, "west edge pins are not the scan ports from south to north")
    center = (core[0] + core[2]) / 2
    if all(name in placed.pins for name in SOUTH_PINS):
        middle = (placed.pins["clk"][0] + placed.pins["rst_n"][0]) / 2
        check(abs(middle - center) < 10, f"clk and rst_n are {middle - center:.1f} um from the centre")
        check(all(placed.pins[n][0] < center for n in SOUTH_PINS if n.startswith("s_axis")), "s_axis pins reach the east half")
        check(all(placed.pins[n][0] > center for n in SOUTH_PINS if n.startswith("m_axis")), "m_axis pins reach the west half")


def check_macros(placed, core, sizes):
    banks = {}
    for name, component in placed.components.items():
        if component[0] != SRAM:
            continue
        match = re.search(r"(?:u_history_port_([0-3])|gen_bank\[([0-3])\]\.u_history_port)[./]u_sram[./]u_macro$", name)
        sum_match = re.search(r"u_sum_sram_([01])[./]u_macro$", name)
        if match:
            banks[f"history_{match.group(1) or match.group(2)}"] = (name, component)
        elif sum_match:
            banks[f"sum_{sum_match.group(1)}"] = (name, component)
        else:
            check(False, f"macro {name} is not a known bank")
    if not check(len(banks) == 6, f"found {len(banks)} of the six banks"):
        return {}
    boxes = {bank: box_of(component, sizes) for bank, (name, component) in banks.items()}
    expected = {"history_0": "N", "history_1": "N", "history_2": "FS", "history_3": "FS", "sum_0": "FS", "sum_1": "FS"}
    for bank, orient in expected.items():
        check(banks[bank][1][3] == orient, f"{bank} is {banks[bank][1][3]}, not {orient}")
    row = sizes["sg13g2_inv_1"][1]
    site = sizes["sg13g2_fill_1"][0]
    center = (core[0] + core[2]) / 2
    north = core[3]
    for upper, lower in (("history_0", "history_2"), ("history_1", "history_3")):
        check(abs(boxes[upper][0] - boxes[lower][0]) < site / 2, f"{lower} is not below {upper}")
        band = boxes[upper][1] - boxes[lower][3]
        check(abs(band - ENGINE_BAND) < row + 0.5, f"engine band under {upper} is {band:.1f} um")
    for west, east in (("history_0", "history_1"), ("history_2", "history_3")):
        gap = boxes[east][0] - boxes[west][2]
        check(BANK_GAP <= gap < BANK_GAP + 2 * site, f"{west} and {east} are {gap:.2f} um apart")
        middle = (boxes[west][0] + boxes[east][2]) / 2
        check(abs(middle - center) < 2 * site, f"{west} and {east} are {middle - center:.2f} um off centre")
    for bank in ("history_0", "history_1"):
        check(north - boxes[bank][3] < row, f"{bank} is not flush with the north edge")
    check(abs(boxes["sum_0"][0] - core[0]) < site and abs(boxes["sum_0"][1] - core[1]) < row, "sum_0 is not in the south-west corner")
    check(abs(boxes["sum_1"][2] - core[2]) < site and abs(boxes["sum_1"][1] - core[1]) < row, "sum_1 is not in the south-east corner")
    names = list(boxes)
    for index, first in enumerate(names):
        a = boxes[first]
        check(a[0] >= core[0] - 1e-3 and a[1] >= core[1] - 1e-3 and a[2] <= core[2] + 1e-3 and a[3] <= north + 1e-3,
              f"{first} lies outside the core")
        for second in names[index + 1:]:
            b = boxes[second]
            check(min(a[2], b[2]) <= max(a[0], b[0]) or min(a[3], b[3]) <= max(a[1], b[1]), f"{first} overlaps {second}")
    return {bank: (banks[bank][1][3], box) for bank, box in boxes.items()}


def check_keepouts(placed, banks, sizes):
    row_height = sizes["sg13g2_inv_1"][1]
    cells = [box_of(c, sizes) for c in placed.components.values() if c[0] in sizes and c[0] != SRAM]
    for bank, (orient, box) in banks.items():
        if orient == "N":
            channel = (box[0], box[1] - PIN_CHANNEL, box[2], box[1])
        else:
            channel = (box[0], box[3], box[2], box[3] + PIN_CHANNEL)
        rows = [r for r in placed.rows if r[0] < channel[2] and r[2] > channel[0]
                and r[1] < channel[3] and r[1] + row_height > channel[1]]
        check(not rows, f"{bank}: {len(rows)} rows reach into the pin channel")
        inside = [c for c in cells if c[0] < channel[2] and c[2] > channel[0] and c[1] < channel[3] and c[3] > channel[1]]
        check(not inside, f"{bank}: {len(inside)} cells in the pin channel")


ENGINE = r"(u_register_file|u_mac_lane_\d+|gen_lane\[\d+\]\.u_mac_lane)[./]"


def check_region(floorplan, placed, banks):
    """The region is set at the floorplan and released before legalization, so its cells are held to it."""
    engine = [name for name, (members, region) in floorplan.groups.items() if region in floorplan.regions]
    if not check(engine, "the floorplan has no placement region with a group"):
        return
    members, region = floorplan.groups[engine[0]]
    x1, y1, x2, y2 = floorplan.regions[region][0]
    check(any(re.match(r"u_register_file[./]", m) for m in members), "the register file is not in the region's group")
    check(any(re.match(r"(u_mac_lane_\d+|gen_lane\[\d+\]\.u_mac_lane)[./]", m) for m in members),
          "the lanes are not in the region's group")
    top = min(box[1] for orient, box in banks.values() if orient == "N")
    bottom = max(box[3] for name, (orient, box) in banks.items() if name.startswith("history") and orient == "FS")
    check(bottom <= y1 and y2 <= top, "the engine region leaves the engine band")
    cells = [c for name, c in placed.components.items() if re.match(ENGINE, name)]
    inside = [c for c in cells if x1 - 5 <= c[1] <= x2 + 5 and y1 - 5 <= c[2] <= y2 + 5]
    check(cells and len(inside) >= 0.95 * len(cells),
          f"{len(inside)} of {len(cells)} register file and lane cells lie in the engine region")


def check_chains(placed):
    """Traces the chains through the functional scan flops. Spare flops (spare_*) must stay off every chain."""
    scan_flops = {name for name, c in placed.components.items() if c[0].startswith("sg13g2_sdf")}
    spare_flops = {name for name in scan_flops if name.startswith("spare_")}
    scan_flops -= spare_flops
    plain_flops = [name for name, c in placed.components.items() if c[0].startswith("sg13g2_df")]
    check(not plain_flops, f"{len(plain_flops)} flops are not scan flops")
    loads = placed.nets
    net_of = {}
    for net, terms in placed.nets.items():
        for term in terms:
            net_of[term] = net

    def next_stage(net, seen=0):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN" and pin.startswith("scan_out"):
                found.append(("PIN", pin))
            elif pin == "SCD":
                found.append((inst, pin))
            elif pin == "A" and inst in placed.components and re.match(r"sg13g2_(buf|inv)_", placed.components[inst][0]) \
                    and seen < 20:
                output = "X" if "buf" in placed.components[inst][0] else "Y"
                found += next_stage(net_of.get((inst, output)), seen + 1)
        return found

    lengths = []
    covered = set()
    for chain in range(CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        while net is not None:
            stages = next_stage(net)
            if not check(len(stages) == 1, f"chain {chain}: {len(stages)} scan loads on net {net}"):
                break
            inst, pin = stages[0]
            if inst == "PIN":
                check(pin == f"scan_out[{chain}]", f"chain {chain} ends on {pin}")
                break
            if not check(inst not in covered, f"chain {chain}: {inst} is in two chains"):
                break
            check(inst not in spare_flops, f"chain {chain} runs through the spare flop {inst}")
            covered.add(inst)
            length += 1
            net = net_of.get((inst, "Q"))
        lengths.append(length)
    check(scan_flops <= covered, f"{len(scan_flops - covered)} functional scan flops are on no chain")
    check(max(lengths) - min(lengths) <= 1, f"chains are not balanced: {lengths}")
    return lengths, len(spare_flops), len(spare_flops & covered)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="placed", required=True, help="DEF of the placed design")
    parser.add_argument("--floorplan", help="DEF of the floorplan, for the utilization")
    parser.add_argument("--config", required=True, help="ORFS design configuration")
    args = parser.parse_args()

    floorplan_def = args.floorplan or os.path.join(os.path.dirname(args.placed), "2_floorplan.def")
    sizes = lef_sizes()
    check_config(read_config(args.config))
    floorplan = Def(floorplan_def)
    placed = Def(args.placed)
    utilization = check_utilization(floorplan, sizes)
    core = placed.core(sizes["sg13g2_inv_1"][1])
    check_outline(placed, core)
    check(not placed.top_metal2, "the layout has shapes on TopMetal2")
    check_pins(placed, core)
    banks = check_macros(placed, core, sizes)
    if banks:
        check_keepouts(placed, banks, sizes)
        check_region(floorplan, placed, banks)
    lengths, spares, spares_on_chains = check_chains(placed)

    print(f"utilization at floorplan {utilization:.1f}%, core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, "
          f"chains {lengths}")
    if spares_on_chains:
        print(f"spare flops: {spares}, {spares_on_chains} of them on a chain")
    else:
        print(f"spare flops: {spares}, on no chain, as planned")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
