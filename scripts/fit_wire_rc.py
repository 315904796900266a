#!/usr/bin/env python3
"""Fit wire resistance and capacitance per layer from an extracted SPEF and the routed lengths."""
import argparse
import statistics
import sys

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def read_spef(path):
    names = {}
    capacitance = {}
    resistance = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, key)
                capacitance[net] = float(total)
                resistance[net] = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistance[net] += float(fields[3])
    return capacitance, resistance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True, help="nominal extraction (C_UNIT 1 PF)")
    parser.add_argument("--lengths", required=True, help="report_wire_length -detailed_route -verbose file")
    parser.add_argument("--min-length", type=float, default=100.0)
    parser.add_argument("--share", type=float, default=0.8, help="share of a net's length on its main layer")
    args = parser.parse_args()

    capacitance, resistance = read_spef(args.spef)
    if not capacitance:
        sys.exit(f"no nets in {args.spef}")

    # NETS BY MAIN LAYER
    samples = {layer: [] for layer in LAYERS}
    matched = 0
    with open(args.lengths) as report:
        header = report.readline().split()
        if "Metal5_wl" not in header:
            sys.exit(f"unexpected header in {args.lengths}")
        first = header.index("Metal1_wl")
        for line in report:
            fields = line.split()
            if not fields or fields[0] != "drt:":
                continue
            name = fields[1]
            if name not in capacitance:
                continue
            matched += 1
            lengths = [float(value) for value in fields[first:first + 5]]
            total = sum(lengths)
            if total < args.min_length:
                continue
            for index, layer in enumerate(LAYERS, start=1):
                if lengths[index] >= args.share * total:
                    samples[layer].append((capacitance[name] / total, resistance[name] / total))
    if matched == 0:
        sys.exit("no net of the length report is in the SPEF")

    # MEDIANS
    print(f"nets matched: {matched}")
    print("layer   nets  C (fF/um)  R (ohm/um)")
    for layer in LAYERS:
        if not samples[layer]:
            sys.exit(f"no net runs mainly on {layer}")
        c_per_um = statistics.median(c for c, _ in samples[layer]) * 1000.0
        r_per_um = statistics.median(r for _, r in samples[layer])
        print(f"{layer:7s} {len(samples[layer]):5d}  {c_per_um:9.4f}  {r_per_um:10.4f}")


if __name__ == "__main__":
    main()
