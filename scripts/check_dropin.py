#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))

# FACT LINES
# The key names a fact, and the value is what must stay. A strap has no name, so its whole shape is the key.
NUMBER = r"-?\d+\.\d{3}"
RECTANGLE = rf"{NUMBER} {NUMBER} {NUMBER} {NUMBER}"
EDGE = r"(?:south|west|north|east)"
FACTS = {
    "die": re.compile(rf"die (?P<key>)(?P<value>{RECTANGLE})$"),
    "core": re.compile(rf"core (?P<key>)(?P<value>{RECTANGLE})$"),
    "pin": re.compile(rf"pin (?P<key>\S+) (?P<value>(?:input|output|inout|feedthru) (?:{EDGE}|none) \S+ {RECTANGLE})$"),
    "order": re.compile(rf"order (?P<key>{EDGE} [1-9]\d*) (?P<value>\S+)$"),
    "strap": re.compile(rf"strap (?P<key>\S+ \S+ {RECTANGLE})(?P<value>)$"),
    "macro": re.compile(rf"macro (?P<key>\S+) (?P<value>\S+ {NUMBER} {NUMBER} (?:R0|R90|R180|R270|MX|MY|MXR90|MYR90))$"),
}


def read_facts(path, failures):
    """Returns {(kind, key): [values]} and the number of fact lines, with every unparsed line in failures."""
    facts = defaultdict(list)
    count = 0
    if not os.path.isfile(path):
        failures.append(f"{path} does not exist")
        return facts, count
    with open(path) as text:
        for number, line in enumerate(text.read().splitlines(), 1):
            if line.startswith("#"):
                continue
            kind = line.split(" ", 1)[0]
            match = FACTS[kind].match(line) if kind in FACTS else None
            if not match:
                failures.append(f"{path}:{number}: cannot parse '{line}'")
                continue
            facts[(kind, match["key"])].append(match["value"])
            count += 1
    if count == 0:
        failures.append(f"{path} holds no facts")
    for kind in ("die", "core"):
        if len(facts.get((kind, ""), [])) != 1:
            failures.append(f"{path} must give the {kind} once")
    return facts, count


def label(kind, key):
    return f"{kind} {key}".strip()


def describe(values):
    return "; ".join(value or "present" for value in values)


def compare(reference, layout):
    differences = []
    order = {kind: index for index, kind in enumerate(FACTS)}
    for kind, key in sorted(set(reference) | set(layout), key=lambda fact: (order[fact[0]], fact[1])):
        expected = sorted(reference.get((kind, key), []))
        found = sorted(layout.get((kind, key), []))
        if expected == found:
            continue
        if not found:
            differences.append(f"{label(kind, key)} is missing from the layout")
        elif not expected:
            differences.append(f"{label(kind, key)} is not in the reference")
        else:
            differences.append(f"{label(kind, key)}: reference {describe(expected)}, layout {describe(found)}")
    return differences


def write_facts(odb, work, threads):
    facts = os.path.join(work, "dropin.txt")
    log = os.path.join(work, "pin_table.log")
    if os.path.exists(facts):
        os.remove(facts)
    env = dict(os.environ, PIN_ODB=os.path.abspath(odb), PIN_REFERENCE=os.path.abspath(facts))
    env.pop("PIN_RELEASE", None)
    env.pop("PIN_COMMIT", None)
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
                                 os.path.join(HERE, "pin_table.tcl")], env=env, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode or not os.path.exists(facts):
        return None, f"openroad wrote no facts from {odb} (exit {result.returncode}), see {log}"
    return facts, None


def main():
    parser = argparse.ArgumentParser(description="Holds a layout to the drop-in facts of a released outline.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="final database, read through scripts/pin_table.tcl")
    source.add_argument("--facts", help="facts already written by scripts/pin_table.tcl")
    parser.add_argument("--reference", required=True, help="reference facts, such as flow/dropin/release_1_2.txt")
    parser.add_argument("--work", help="scratch folder, needed with --odb")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    failures = []
    layout_path = args.facts
    if args.odb:
        if not args.work:
            parser.error("--odb needs --work")
        if not os.path.isfile(args.odb):
            sys.exit(f"FAIL {args.odb} does not exist")
        os.makedirs(args.work, exist_ok=True)
        layout_path, failure = write_facts(args.odb, args.work, args.threads)
        if failure:
            sys.exit(f"FAIL {failure}")

    reference, count = read_facts(args.reference, failures)
    layout, _ = read_facts(layout_path, failures)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("FAIL: drop-in check did not run")
        return 1

    differences = compare(reference, layout)
    print(f"reference {args.reference}, layout {args.odb or args.facts}")
    for difference in differences:
        print(f"FAIL {difference}")
    plural = "" if len(differences) == 1 else "s"
    print(f"{'FAIL' if differences else 'PASS'}: drop-in, {count} facts compared, {len(differences)} difference{plural}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
