#!/usr/bin/env python3
"""Static drop of a lane and the top added per rail, from their sign-off reports."""

import argparse
import csv
import json
import os
import re
import sys

RAILS = ("VDD", "VSS")
LIMIT_PCT = 3.0
BUDGET_PCT = {"cfr_lane": 0.6, "cfr_top": 2.4}

# Macros of the top and their count. Each needs a power figure, or the top's
# drop leaves out that current.
TOP_MACROS = {"cfr_lane": 4, "fakeram_256x64": 2}


class Unreadable(Exception):
    pass


def rail_drops(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{level}: {error}")
    if report.get("top") != level:
        raise Unreadable(f"{path} is the report of {report.get('top')}, not {level}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        status = check.get("status") if check else "not run"
        raise Unreadable(f"{level}: the ir check is {status} in {path}")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"([0-9.]+) % ", item.get("text", ""))
        if not match:
            raise Unreadable(f"{level}: cannot read the drop in {name}: {item.get('text')!r}")
        drops[name[len("drop/"):]] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise Unreadable(f"{level}: no drop figure for {', '.join(missing)} in {path}")
    return drops


def macro_power(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise Unreadable(f"cfr_top instance power: {error}")
    found = {cell: {} for cell in TOP_MACROS}
    for row in rows:
        if row.get("cell") in found:
            try:
                power = float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                power = None
            found[row["cell"]][row["instance"]] = power
    return found


def drop_run_power(path):
    # The power table gives a hardened lane 0 W, since its timing view has no
    # power; the drop run takes the lane's own run's figure. That figure is
    # read from the drop run's inputs, one quoted name and watts pair each.
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cfr_top drop run inputs: {error}")
    match = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.MULTILINE)
    if not match:
        raise Unreadable(f"no instance power list in {path}")
    pairs = re.findall(r'"((?:[^"\\]|\\.)*)" "([^"]*)"', match.group(1))
    return {name.replace("\\", ""): float(watts) for name, watts in pairs}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lane_report")
    parser.add_argument("top_report")
    parser.add_argument("--top-instances", help="instance power of the top's run in place of "
                        "the drop run's own (default: power/instances.tsv and ir/VDD.tcl beside its report)")
    args = parser.parse_args()
    instances = args.top_instances or os.path.join(os.path.dirname(args.top_report), "power", "instances.tsv")
    source = instances

    try:
        lane = rail_drops(args.lane_report, "cfr_lane")
        top = rail_drops(args.top_report, "cfr_top")
        macros = macro_power(instances)
        if not args.top_instances:
            source = os.path.join(os.path.dirname(args.top_report), "ir", "VDD.tcl")
            used = drop_run_power(source)
            for cell in macros:
                for instance in macros[cell]:
                    macros[cell][instance] = used.get(instance)
    except Unreadable as error:
        print(f"FAIL {error}")
        return 2

    failures = []
    print(f"{'rail':<5} {'cfr_lane':>9} {'cfr_top':>9} {'sum':>7} {'limit':>7}")
    for rail in RAILS:
        total = lane[rail] + top[rail]
        print(f"{rail:<5} {lane[rail]:>8.3f}% {top[rail]:>8.3f}% {total:>6.3f}% {LIMIT_PCT:>6.1f}%")
        if total > LIMIT_PCT:
            failures.append(f"{rail} drops {total:.3f}% across the levels, more than {LIMIT_PCT:.1f}%")
    print(f"Budgets within the levels: {BUDGET_PCT['cfr_lane']}% in a lane, {BUDGET_PCT['cfr_top']}% at the top.")
    print()

    print(f"{'macro at the top':<28} {'cell':<16} {'power':>9}")
    for cell, count in TOP_MACROS.items():
        for instance, power in sorted(macros[cell].items()):
            shown = f"{power * 1e3:.2f} mW" if power is not None else "none"
            print(f"{instance:<28} {cell:<16} {shown:>9}")
            if power is None or power <= 0:
                failures.append(f"{instance} ({cell}) has no power figure in {source}")
        if len(macros[cell]) != count:
            failures.append(f"{len(macros[cell])} {cell} instances have a power row in {instances}, not {count}")
    print()

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(failures)} misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
