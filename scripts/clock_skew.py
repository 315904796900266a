#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
SRAMS = 6
SLEW_LIMIT_NS = 0.150
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typical": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
MODES = ("func", "shift")

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)


def libraries(corner):
    cells, sram = CORNERS[corner]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return [os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib", f"sg13g2_stdcell_{cells}.lib"),
            os.path.join(kit, "sg13g2_sram", "lib", f"{SRAM}_{sram}.lib")]


def parasitics(args, corner):
    """the corner's SPEF from sign-off's parasitics folder, or 'placement'"""
    if args.parasitics == "placement":
        return "placement"
    return os.path.join(args.parasitics, f"{CORNERS[corner][0]}.spef")


def run_session(args, corner, mode):
    report = os.path.join(args.work, f"{corner}_{mode}.csv")
    log = os.path.join(args.work, f"{corner}_{mode}.log")
    env = dict(os.environ, ODB=os.path.abspath(args.odb), LIBERTY=" ".join(libraries(corner)),
               SDC=f"constraints/burdekin_{mode}.sdc", PARASITICS=parasitics(args, corner), REPORT=report, SRAM=SRAM)
    with open(log, "w") as output:
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                        os.path.join(HERE, "clock_skew.tcl")], cwd=ROOT, env=env, stdout=output,
                       stderr=subprocess.STDOUT, timeout=1800)
    text = open(log).read()
    figures = {}
    for kind in ("register", "sram"):
        match = re.search(rf"^SINKS {kind} (\d+) (\S+) (\S+) (\S+)$", text, re.M)
        figures[kind] = (int(match.group(1)), *map(float, match.group(2, 3, 4))) if match else None
    # A database without spare cells prints the bare count.
    match = re.search(r"^SINKS spare (\d+)(?: (\S+) (\S+) (\S+))?$", text, re.M)
    figures["spare"] = (int(match.group(1)), *[float(v) for v in match.group(2, 3, 4) if v is not None]) if match else None
    for word in ("UNCLOCKED", "INVERTED", "OTHER", "UNANNOTATED"):
        match = re.search(rf"^{word} (\d+)(.*)$", text, re.M)
        figures[word] = (int(match.group(1)), match.group(2).strip()) if match else None
    for group in ("tree", "clock"):
        match = re.search(rf"^SLEW {group} (\d+) (\S+) (\S*)$", text, re.M)
        figures[group] = (int(match.group(1)), float(match.group(2)), match.group(3)) if match else None
    return figures, log


def main():
    parser = argparse.ArgumentParser(description="Clock arrival, skew and slew at every corner and mode.")
    parser.add_argument("--odb", required=True, help="database with a built clock tree")
    parser.add_argument("--parasitics", required=True,
                        help="sign-off's parasitics folder of the routed design (one SPEF a corner), or 'placement'")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    spefs = [] if args.parasitics == "placement" else [parasitics(args, corner) for corner in CORNERS]
    for path in [args.odb] + spefs:
        if not os.path.exists(path):
            sys.exit(f"FAIL {path} does not exist")
    if args.parasitics != "placement":
        args.parasitics = os.path.abspath(args.parasitics)
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    failures = []
    print(f"{'corner':8} {'mode':6} {'registers':>9} {'min ns':>7} {'max ns':>7} {'skew ns':>7} "
          f"{'srams':>5} {'min ns':>7} {'max ns':>7} {'tree pins':>9} {'slew ns':>7} {'clock pins':>10} {'slew ns':>7}")
    for corner in CORNERS:
        for mode in MODES:
            figures, log = run_session(args, corner, mode)
            label = f"{corner} {mode}"
            if any(value is None for value in figures.values()):
                failures.append(f"{label}: the session printed no complete result, see {log}")
                continue
            registers, srams, tree, clock = (figures[key] for key in ("register", "sram", "tree", "clock"))
            print(f"{corner:8} {mode:6} {registers[0]:9d} {registers[1]:7.3f} {registers[2]:7.3f} {registers[3]:7.3f} "
                  f"{srams[0]:5d} {srams[1]:7.3f} {srams[2]:7.3f} {tree[0]:9d} {tree[1]:7.3f} {clock[0]:10d} {clock[1]:7.3f}")
            if registers[0] == 0:
                failures.append(f"{label}: no register clock pin has an arrival")
            if srams[0] != SRAMS:
                failures.append(f"{label}: {srams[0]} SRAM clock pins have an arrival, not {SRAMS}")
            for word, problem in (("UNCLOCKED", "clock pins get no clock from the tree"),
                                  ("INVERTED", "sinks get an inverted clock"),
                                  ("OTHER", "pins that are not register clock pins load the tree"),
                                  ("UNANNOTATED", "clock tree drivers have no parasitics")):
                count, names = figures[word]
                if count:
                    failures.append(f"{label}: {count} {problem}, such as {names}")
            print(f"{'':15} worst tree pin {tree[2]}, worst clock pin {clock[2]}")
            spares = figures["spare"]
            if spares[0]:
                print(f"{'':15} spare flops: {spares[0]}, on the free clock at {spares[1]:.3f} to {spares[2]:.3f} ns, "
                      f"apart from the registers")
            else:
                print(f"{'':15} spare flops: 0")
            if clock[1] > SLEW_LIMIT_NS:
                failures.append(f"{label}: clock pin slew {clock[1] * 1000:.0f} ps at {clock[2]} exceeds "
                                f"{SLEW_LIMIT_NS * 1000:.0f} ps")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'}: clock arrival and slew, per-pin figures in {args.work}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
