#!/usr/bin/env python3
"""Counts the spare-cell groups of a placed or final burdekin layout and holds them to the spare-cell rules.

    python3 scripts/check_spares.py --odb DATABASE.odb --work FOLDER
    python3 scripts/check_spares.py --def LAYOUT.def --dont-touch LIST

A DEF does not record dont_touch, so with --def the instances that carry it come from a list, one name a line.
With --odb, OpenROAD writes the DEF and that list into the work folder. Exits 1 on any failure.
"""
import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
HALO = 5.0
PIN_CHANNEL = 20.0

# KINDS OF A GROUP
PLAN = {
    "nand2": ("sg13g2_nand2_1", 2),
    "nor2": ("sg13g2_nor2_1", 2),
    "inv": ("sg13g2_inv_1", 2),
    "buf": ("sg13g2_buf_2", 1),
    "aoi21": ("sg13g2_a21oi_1", 1),
    "oai21": ("sg13g2_o21ai_1", 1),
    "mux2": ("sg13g2_mux2_1", 1),
    "xor2": ("sg13g2_xor2_1", 1),
    "dly": ("sg13g2_dlygate4sd1_1", 1),
    "diode": ("sg13g2_antennanp", 2),
    "sdff": ("sg13g2_sdfrbpq_1", 2),
}
TIES = {"tiehi": ("sg13g2_tiehi", "L_HI", "one"), "tielo": ("sg13g2_tielo", "L_LO", "zero")}
FLOP_TIES = {"D": "zero", "SCD": "zero", "SCE": "zero", "RESET_B": "one"}
UNITS = ("job_scheduler", "sample_input", "result_output", "rms_engine", "coefficient_store")

SPARE = re.compile(rf"spare_(.+)_({'|'.join(PLAN)})_(\d+)$")
TIE = re.compile(r"spare_(.+)_(tiehi|tielo)$")

WRITE_DEF = """read_db $::env(ODB)
write_def $::env(DEF)
set list [open $::env(DONT_TOUCH) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $list [$inst getName]
  }
}
close $list
"""

failures = []
stray_flops = set()


def fail(message):
    failures.append(message)


def unescape(name):
    return name.replace("\\", "")


# LIBRARY
class Master:
    def __init__(self, body):
        kind = re.search(r"^\s*CLASS ([^;]+);", body, re.M)
        self.kind = kind.group(1).split() if kind else []
        width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
        self.size = (float(width), float(height))
        self.inputs, self.outputs = set(), set()
        self.pin_boxes = {}
        for pin, text in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.M | re.S):
            if re.search(r"USE (POWER|GROUND)", text):
                continue
            direction = re.search(r"DIRECTION (\w+)", text)
            if direction and direction.group(1) == "INPUT":
                self.inputs.add(pin)
            elif direction and direction.group(1) == "OUTPUT":
                self.outputs.add(pin)
            rects = [tuple(map(float, r)) for r in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", text)]
            if rects:
                self.pin_boxes[pin] = (min(r[1] for r in rects), max(r[3] for r in rects))

    def pins_low(self):
        """Whether most signal pins lie nearer the lower edge, as flow/keepouts.tcl judges it."""
        height = self.size[1]
        low = sum(1 for y1, y2 in self.pin_boxes.values() if y1 < height - y2)
        return low > len(self.pin_boxes) - low


def read_lefs():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", SRAM + ".lef")
    masters = {}
    for path in (platform, sram):
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1\b", text, re.M | re.S):
            masters[name] = Master(body)
    return masters


# LAYOUT
class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.components = {}
        for body in self.section(text, "COMPONENTS"):
            name, master = body.split()[:2]
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", body)
            if placed:
                x, y, orient = placed.group(2, 3, 4)
                self.components[unescape(name)] = (master, float(x) / self.units, float(y) / self.units, orient)
            else:
                self.components[unescape(name)] = (master, None, None, None)
        self.nets = {}
        self.clock_nets = set()
        self.net_of = {}
        for body in self.section(text, "NETS"):
            name = unescape(body.split()[0])
            # Routed wires follow the first '+', and their points look like connections.
            head = re.split(r"\s\+\s", body, maxsplit=1)[0]
            terms = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            self.nets[name] = terms
            for term in terms:
                self.net_of[term] = name
            if ("PIN", "clk") in terms or re.search(r"\+ USE CLOCK\b", body):
                self.clock_nets.add(name)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [item.strip() for item in re.split(r"^\s*- ", match.group(1), flags=re.M)[1:]]

    def box(self, name, masters):
        master, x, y, orient = self.components[name]
        width, height = masters[master].size
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# KEEP-OUTS
def keepouts(layout, masters):
    """Macro halos and pin channels as flow/keepouts.tcl sets them, the channel between the lower history banks
    and the bounding box of the register file's cells."""
    boxes = []
    lower = []
    for name, (master, x, y, orient) in layout.components.items():
        if master not in masters or "BLOCK" not in masters[master].kind or x is None:
            continue
        x1, y1, x2, y2 = layout.box(name, masters)
        low = masters[master].pins_low() != (orient in ("FS", "S"))
        below, above = (PIN_CHANNEL, HALO) if low else (HALO, PIN_CHANNEL)
        boxes.append((f"{name} {'south' if low else 'north'} pin channel and halo",
                      (x1 - HALO, y1 - below, x2 + HALO, y2 + above)))
        if "u_history_port" in name and orient == "FS":
            lower.append((x1, y1, x2, y2))
    if len(lower) == 2:
        boxes.append(("channel between the lower history banks",
                      (min(b[2] for b in lower), min(b[1] for b in lower), max(b[0] for b in lower),
                       max(b[3] for b in lower))))
    cells = [layout.box(name, masters) for name, c in layout.components.items()
             if re.match(r"u_register_file[./]", name) and c[1] is not None]
    if cells:
        boxes.append(("register-file region", (min(c[0] for c in cells), min(c[1] for c in cells),
                                               max(c[2] for c in cells), max(c[3] for c in cells))))
    return boxes, len(lower), len(cells)


def unit_boxes(layout, masters):
    boxes = {}
    for unit in UNITS:
        cells = [layout.box(name, masters) for name, c in layout.components.items()
                 if re.match(rf"u_{unit}[./]", name) and c[1] is not None]
        if cells:
            boxes[unit] = (min(c[0] for c in cells), min(c[1] for c in cells),
                           max(c[2] for c in cells), max(c[3] for c in cells))
    return boxes


# GROUPS
def region_of(group):
    if re.match(r"g\d+$", group):
        return "grid"
    match = re.match(rf"({'|'.join(UNITS)})\d+$", group)
    return match.group(1) if match else "other"


def collect(layout):
    groups = defaultdict(lambda: defaultdict(list))
    for name in layout.components:
        if not name.startswith("spare_"):
            continue
        spare, tie = SPARE.match(name), TIE.match(name)
        if spare:
            groups[spare.group(1)][spare.group(2)].append(name)
        elif tie:
            groups[tie.group(1)][tie.group(2)].append(name)
        else:
            fail(f"{name} does not follow the spare names")
    return groups


def tie_nets(layout, members):
    """The nets driven by the group's own tie cells, by value."""
    nets = {}
    for kind, (master, pin, value) in TIES.items():
        for name in members.get(kind, []):
            net = layout.net_of.get((name, pin))
            if net is not None:
                nets[net] = value
    return nets


def check_group(layout, masters, dont_touch, group, members, areas):
    for kind, (master, count) in PLAN.items():
        cells = members.get(kind, [])
        if not cells:
            fail(f"group {group} has no {kind}")
        elif len(cells) < count:
            print(f"note: group {group} holds {len(cells)} of {count} {kind} cells")
    for kind in TIES:
        if len(members.get(kind, [])) != 1:
            fail(f"group {group} has {len(members.get(kind, []))} {kind} cells, not one")
    ties = tie_nets(layout, members)

    for kind, names in members.items():
        expected = PLAN[kind][0] if kind in PLAN else TIES[kind][0]
        for name in names:
            master = layout.components[name][0]
            if master != expected:
                fail(f"{name} is {master}, not {expected}")
            if master not in masters:
                fail(f"{name} is {master}, which the libraries do not hold")
                continue
            if layout.components[name][1] is None:
                fail(f"{name} is not placed")
            if dont_touch is not None and kind == "sdff" and name in dont_touch:
                fail(f"{name} is dont_touch, which stops the clock tree builder")
            elif dont_touch is not None and kind != "sdff" and name not in dont_touch:
                fail(f"{name} is not dont_touch")
            width, height = masters[master].size
            areas[region_of(group)]["ties" if kind in TIES else "spares"] += width * height
            if kind not in TIES:
                check_pins(layout, masters[master], name, kind, ties)


def check_pins(layout, master, name, kind, ties):
    for pin in sorted(master.inputs):
        net = layout.net_of.get((name, pin))
        if kind == "sdff" and pin == "CLK":
            if net not in layout.clock_nets:
                fail(f"{name}/CLK is on {net or 'no net'}, not on a clock net")
                stray_flops.add(name)
            continue
        if kind == "sdff" and pin in ("SCD", "SCE") and ties.get(net) != "zero":
            fail(f"spare flop {name} is reached by a scan chain: {pin} is on {net or 'no net'}")
            stray_flops.add(name)
            continue
        if net not in ties:
            fail(f"{name}/{pin} is on {net or 'no net'}, not on a tie net of its group")
        elif kind == "sdff" and ties[net] != FLOP_TIES[pin]:
            fail(f"{name}/{pin} is tied to {ties[net]}, not {FLOP_TIES[pin]}")
    for pin in sorted(master.outputs):
        net = layout.net_of.get((name, pin))
        loads = [term for term in layout.nets.get(net, []) if term != (name, pin)]
        if not loads:
            continue
        reached = f"{pin} on {net} reaches {' '.join(loads[0])}" + (f" and {len(loads) - 1} more" if len(loads) > 1 else "")
        if kind == "sdff":
            fail(f"spare flop {name} is reached by a scan chain: {reached}")
            stray_flops.add(name)
        else:
            fail(f"{name} drives a load: {reached}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed or final database")
    source.add_argument("--def", dest="layout", help="DEF of the placed or final layout")
    parser.add_argument("--dont-touch", help="with --def: the instances that are dont_touch, one a line")
    parser.add_argument("--work", help="with --odb: scratch folder for the DEF")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    layout_path = args.layout
    dont_touch_path = args.dont_touch
    if args.odb:
        if not args.work:
            parser.error("--odb needs --work")
        os.makedirs(args.work, exist_ok=True)
        layout_path = os.path.join(args.work, "layout.def")
        dont_touch_path = os.path.join(args.work, "dont_touch.txt")
        script = os.path.join(args.work, "write_def.tcl")
        with open(script, "w") as output:
            output.write(WRITE_DEF)
        env = dict(os.environ, ODB=os.path.abspath(args.odb), DEF=layout_path, DONT_TOUCH=dont_touch_path)
        with open(os.path.join(args.work, "write_def.log"), "w") as log:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), script],
                                    env=env, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode or not os.path.exists(layout_path):
            sys.exit(f"FAIL openroad wrote no DEF from {args.odb}")
    if not os.path.exists(layout_path):
        sys.exit(f"FAIL {layout_path} does not exist")

    masters = read_lefs()
    layout = Layout(layout_path)
    dont_touch = None
    if dont_touch_path:
        dont_touch = {unescape(line.strip()) for line in open(dont_touch_path) if line.strip()}
    else:
        fail("dont_touch is not known: a DEF does not record it, so give --dont-touch or use --odb")

    # GROUPS AND PINS
    groups = collect(layout)
    if not groups:
        fail("the layout holds no spare cells")
    areas = defaultdict(Counter)
    group_count = Counter()
    kinds = Counter()
    for group, members in sorted(groups.items()):
        group_count[region_of(group)] += 1
        for kind, names in members.items():
            kinds[kind] += len(names)
        check_group(layout, masters, dont_touch, group, members, areas)
    for group in groups:
        if region_of(group) == "other":
            fail(f"group {group} is neither a grid group nor a unit group")

    # PLACEMENT
    boxes, lower_banks, register_cells = keepouts(layout, masters)
    spares = [name for members in groups.values() for names in members.values() for name in names]
    for name in sorted(spares):
        if layout.components[name][1] is None:
            continue
        box = layout.box(name, masters)
        for label, keepout in boxes:
            if overlaps(box, keepout):
                fail(f"{name} at ({box[0]:.2f}, {box[1]:.2f}) lies in the {label}")
    inside = Counter()
    units = unit_boxes(layout, masters)
    for group, members in groups.items():
        region = region_of(group)
        if region in units and all(layout.components[n][1] is not None and overlaps(layout.box(n, masters), units[region])
                                   for names in members.values() for n in names):
            inside[region] += 1

    # REPORT
    cell_area = sum(masters[c[0]].size[0] * masters[c[0]].size[1] for name, c in layout.components.items()
                    if c[0] in masters and masters[c[0]].kind[:1] == ["CORE"] and "SPACER" not in masters[c[0]].kind
                    and not name.startswith("spare_"))
    print(f"{'region':18} {'groups':>6} {'cells':>6} {'spare um2':>10} {'tie um2':>8}  in the unit's box")
    for region in ["grid", *UNITS] + (["other"] if group_count["other"] else []):
        cells = sum(len(n) for g, m in groups.items() if region_of(g) == region for k, n in m.items())
        note = f"  {inside[region]} of {group_count[region]}" if region in UNITS else ""
        print(f"{region:18} {group_count[region]:6d} {cells:6d} {areas[region]['spares']:10.1f} "
              f"{areas[region]['ties']:8.1f}{note}")
    spare_area = sum(a["spares"] for a in areas.values())
    tie_area = sum(a["ties"] for a in areas.values())
    print(f"{'total':18} {len(groups):6d} {len(spares):6d} {spare_area:10.1f} {tie_area:8.1f}")
    print(f"{'kind':6} {'master':22} {'cells':>6}")
    for kind, master in [(kind, plan[0]) for kind, plan in PLAN.items()] + [(kind, tie[0]) for kind, tie in TIES.items()]:
        print(f"{kind:6} {master:22} {kinds[kind]:6d}")
    if cell_area:
        print(f"spare cells {spare_area:.1f} um2, {100 * spare_area / cell_area:.2f}% of {cell_area:.0f} um2 "
              f"of other standard cells")
    if stray_flops:
        print(f"spare flops: {kinds['sdff']}, {len(stray_flops)} of them on a chain or off the clock")
    else:
        print(f"spare flops: {kinds['sdff']}, on no chain, as planned, and on the clock")
    print(f"keep-outs: {len(boxes)} boxes ({lower_banks} lower history banks, register file of {register_cells} cells)")
    print(f"dont_touch: {'from ' + dont_touch_path if dont_touch_path else 'not known'}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} failures in {len(groups)} spare groups")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
