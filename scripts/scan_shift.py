#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

CHAINS = 8
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
# Hold repair puts delay cells into the chains, so they pass bits as buffers do.
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
PASS_DEPTH = 20
SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

HERE = os.path.dirname(os.path.abspath(__file__))


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"FAIL {command[0]} stopped with {result.returncode}, see {log}")


# NETLIST
def read_netlist(path):
    """Returns cells {instance: (master, {pin: net})} and aliases from assign statements."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    aliases = []
    name = r"(\\\S+|[A-Za-z_][\w$]*)"
    net = r"(\\\S+\s?|[A-Za-z_][\w$]*(?:\[\d+\])?|1'b[01])"
    for statement in text.split(";"):
        statement = statement.strip()
        assign = re.match(rf"assign\s+{net}\s*=\s*{net}$", statement)
        if assign:
            aliases.append((assign.group(1).strip(), assign.group(2).strip()))
            continue
        cell = re.match(rf"{name}\s+{name}\s*\((.*)\)$", statement, re.S)
        if not cell or cell.group(1) in ("module", "input", "output", "wire"):
            continue
        pins = {pin: connected.strip() for pin, connected in re.findall(rf"\.(\w+)\s*\(\s*{net}\s*\)", cell.group(3))}
        cells[cell.group(2).strip()] = (cell.group(1), pins)
    return cells, aliases


class Connectivity:
    def __init__(self, cells, aliases):
        self.cells = cells
        self.loads = defaultdict(list)
        self.driver = {}
        for instance, (master, pins) in cells.items():
            output_pins = {"Q", "X", "Y", "GCLK", "L_HI", "L_LO"}
            for pin, net in pins.items():
                if pin in output_pins or pin.startswith("A_DOUT"):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for target, source in aliases:
            self.loads[source].append(("assign", target))

    def scan_loads(self, net, depth=0, inverted=False):
        """Scan inputs and scan_out ports reached from a net through buffers, inverters and assigns."""
        found = []
        if depth > PASS_DEPTH:
            return found
        if re.match(r"scan_out\[\d+\]$", net):
            found.append(("port", net, inverted))
        for instance, pin in self.loads.get(net, []):
            if instance == "assign":
                found += self.scan_loads(pin, depth + 1, inverted)
                continue
            master, pins = self.cells[instance]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append((instance, pin, inverted))
            elif BUFFER.match(master) and pin == "A":
                output = "Y" if "_inv_" in master else "X"
                if output in pins:
                    found += self.scan_loads(pins[output], depth + 1, inverted ^ (output == "Y"))
        return found

    def source_port(self, net):
        """Follows a net back through buffers to the port that drives it."""
        for _ in range(PASS_DEPTH):
            if net not in self.driver:
                return net
            instance, pin = self.driver[net]
            master, pins = self.cells[instance]
            if not (BUFFER.match(master) and "A" in pins):
                return None
            net = pins["A"]
        return None


def trace_chains(connectivity):
    failures = []
    chains = []
    visited = set()
    for chain in range(CHAINS):
        members = []
        inverted = False
        net = f"scan_in[{chain}]"
        while True:
            loads = connectivity.scan_loads(net)
            if len(loads) != 1:
                failures.append(f"chain {chain}: net {net} reaches {len(loads)} scan inputs after {len(members)} flops")
                break
            instance, pin, flipped = loads[0]
            inverted ^= flipped
            if instance == "port":
                if pin != f"scan_out[{chain}]":
                    failures.append(f"chain {chain} ends on {pin}")
                break
            if instance in visited:
                failures.append(f"chain {chain}: {instance} is reached twice")
                break
            if instance.startswith("spare_"):
                failures.append(f"chain {chain} runs through the spare flop {instance}")
            visited.add(instance)
            members.append(instance)
            master, pins = connectivity.cells[instance]
            if connectivity.source_port(pins.get("SCE", "")) != "scan_en":
                failures.append(f"chain {chain}: SCE of {instance} is not driven from scan_en")
            net = pins.get("Q")
            if net is None:
                failures.append(f"chain {chain}: {instance} has no Q")
                break
        chains.append((members, inverted))
    # Spare flops (spare_*) belong to no chain and are counted apart.
    scan_flops = {name for name, (master, pins) in connectivity.cells.items() if SCAN_FLOP.match(master)}
    spares = {name for name in scan_flops if name.startswith("spare_")}
    missed = scan_flops - spares - visited
    if missed:
        failures.append(f"{len(missed)} functional scan flops are on no chain, such as {sorted(missed)[0]}")
    return chains, spares, failures


# SIMULATION
def cell_models(work):
    library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                           "sg13g2_stdcell_typ_1p20V_25C.lib")
    models = os.path.join(work, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {library}; write_verilog -noattr {models}"],
        os.path.join(work, "cells.log"))
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    return [models, os.path.join(HERE, "clock_gate_cells.v"),
            os.path.join(sram, f"{SRAM}.v"), os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]


def simulate(netlist, work, threads, cycles):
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-DFUNCTIONAL", "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "-j", str(threads),
               "--Mdir", objects, "-o", "scan_shift", "-O1"]
    command += cell_models(work) + [netlist, os.path.join(HERE, "scan_shift_tb.sv")]
    run(command, os.path.join(work, "verilator.log"))
    log = os.path.join(work, "simulation.log")
    run([os.path.join(objects, "scan_shift"), f"+cycles={cycles}"], log)
    rows = []
    for line in open(log):
        match = re.match(r"SHIFT (\d+) ([0-9a-f]{2}) ([0-9a-fx]{2})$", line.strip())
        if match:
            rows.append((int(match.group(2), 16), match.group(3)))
    if "SHIFT DONE" not in open(log).read() or len(rows) != cycles:
        sys.exit(f"FAIL the simulation printed {len(rows)} of {cycles} cycles, see {log}")
    return rows


def delay_of(rows, chain, inverted, longest):
    """The one delay at which scan_out repeats scan_in bit for bit over the last half of the run."""
    inputs = [(value >> chain) & 1 for value, _ in rows]
    outputs = [(int(text, 16) >> chain) & 1 if "x" not in text else None for _, text in rows]
    matches = []
    for delay in range(longest + 1):
        window = range(len(rows) - longest, len(rows))
        if all(outputs[n] is not None and outputs[n] == inputs[n - delay] ^ inverted for n in window):
            matches.append(delay)
    return matches


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist and shifts a stream through them.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed or final database")
    source.add_argument("--netlist", help="netlist written from a database")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    netlist = args.netlist
    if not os.path.exists(args.odb or args.netlist):
        sys.exit(f"FAIL {args.odb or args.netlist} does not exist")
    if args.odb:
        netlist = os.path.join(args.work, "burdekin.v")
        env = dict(os.environ, ODB=args.odb, NETLIST=netlist)
        with open(os.path.join(args.work, "write_netlist.log"), "w") as log:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                                     os.path.join(HERE, "write_netlist.tcl")], env=env, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode or not os.path.exists(netlist):
            sys.exit(f"FAIL openroad wrote no netlist from {args.odb}")

    cells, aliases = read_netlist(netlist)
    chains, spares, failures = trace_chains(Connectivity(cells, aliases))
    lengths = [len(members) for members, _ in chains]
    print(f"traced chains: {lengths} ({sum(lengths)} flops)")
    on_chains = sum(1 for members, _ in chains for name in members if name in spares)
    if on_chains:
        print(f"spare flops: {len(spares)}, {on_chains} of them on a chain")
    else:
        print(f"spare flops: {len(spares)}, on no chain, as planned")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1

    # Run two chain lengths, so that every flop holds a known bit over the last half of the run.
    longest = max(lengths)
    rows = simulate(netlist, args.work, args.threads, 2 * longest + 64)
    for chain, (members, inverted) in enumerate(chains):
        delays = delay_of(rows, chain, inverted, longest + 32)
        if delays != [len(members)]:
            failures.append(f"chain {chain}: {len(members)} flops traced, scan_out follows scan_in at delays {delays[:4]}")
        else:
            print(f"chain {chain}: {len(members)} flops, shifted in order{' (inverted)' if inverted else ''}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'}: scan shift through {CHAINS} chains")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
