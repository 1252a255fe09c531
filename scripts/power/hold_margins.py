#!/usr/bin/env python3
"""Hold slack that global-routing estimates read above sign-off extraction at FF, per path class."""

import argparse
import math
import os
import re
import sys

import numpy

CLASSES = ("scan hop", "scan port", "macro input", "port", "functional")
MACRO = re.compile(r"^(fakeram|cfr_lane$)")


class Unreadable(Exception):
    pass


def read_listing(path):
    endpoints = {}
    try:
        with open(path) as handle:
            source = handle.readline()
            if not source.startswith("# "):
                raise Unreadable(f"{path}: no source line")
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["endpoint", "endpoint_cell", "startpoint", "startpoint_cell", "slack_ps"]:
                raise Unreadable(f"{path}: unexpected header {header}")
            for count, line in enumerate(handle, 3):
                fields = line.rstrip("\n").split("\t")
                try:
                    if len(fields) != 5:
                        raise ValueError
                    slack = float(fields[4])
                except ValueError:
                    raise Unreadable(f"{path}:{count}: unparsed line {line.strip()!r}")
                if fields[0] in endpoints:
                    raise Unreadable(f"{path}:{count}: {fields[0]} is listed twice")
                endpoints[fields[0]] = (fields[1], fields[2], fields[3], slack)
    except OSError as error:
        raise Unreadable(str(error))
    if not endpoints:
        raise Unreadable(f"{path}: no endpoints")
    return source[2:].strip(), endpoints


def path_class(endpoint, endpoint_cell, startpoint_cell):
    pin = endpoint.rsplit("/", 1)[-1]
    if endpoint_cell != "port" and not MACRO.match(endpoint_cell) and pin == "SI":
        return "scan port" if startpoint_cell == "port" else "scan hop"
    if MACRO.match(endpoint_cell):
        return "macro input"
    if "port" in (endpoint_cell, startpoint_cell):
        return "port"
    return "functional"


def margin(value):
    return math.ceil(max(value, 0.0) * 2.0 - 1e-9) / 2.0


def level_errors(level, extracted_path, estimate_paths, limit):
    extracted_source, extracted = read_listing(extracted_path)
    estimates = {label: read_listing(path) for label, path in estimate_paths.items()}
    near = {name: row for name, row in extracted.items() if row[3] < limit}
    if not near:
        raise Unreadable(f"{level}: no endpoint under {limit} ps in {extracted_path}")
    classes = {name: path_class(name, row[0], row[2]) for name, row in near.items()}
    errors = {}
    for label, (source, rows) in estimates.items():
        missing = [name for name in near if name not in rows]
        if missing:
            raise Unreadable(f"{level}: {len(missing)} endpoints are not timed in {estimate_paths[label]}, "
                             f"such as {missing[0]}")
        for kind in CLASSES:
            values = numpy.array([rows[name][3] - near[name][3] for name in near if classes[name] == kind])
            errors[label, kind] = values
    sources = {label: source for label, (source, rows) in estimates.items()}
    macro_hops = sum(1 for name, row in near.items()
                     if classes[name] == "scan hop" and MACRO.match(row[2]))
    return extracted_source, sources, errors, len(near), macro_hops


def summary(values):
    if values.size == 0:
        return None
    return (values.size, values.mean(), numpy.percentile(values, 95), numpy.percentile(values, 99), values.max())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("LEVEL", "EXTRACTED", "CALIBRATED", "PLATFORM"),
                        help="hold_error.tcl listings of a level")
    parser.add_argument("--limit", type=float, default=40.0, help="extracted hold slack under which an endpoint counts (ps)")
    parser.add_argument("--table", help="generated Tcl table to write")
    arguments = parser.parse_args()
    report = []
    table = []
    try:
        for level, extracted_path, calibrated_path, platform_path in arguments.level:
            extracted_source, sources, errors, near, macro_hops = level_errors(
                level, extracted_path, {"calibrated": calibrated_path, "platform": platform_path}, arguments.limit)
            report += [f"{level}: {near} endpoints under {arguments.limit:g} ps on {extracted_source}",
                       f"  estimate minus extracted hold slack at FF (ps); {macro_hops} scan hops start at a macro"]
            report.append(f"  {'estimate':<11} {'class':<12} {'count':>6} {'mean':>7} {'p95':>7} {'p99':>7} {'max':>7}")
            for label in ("platform", "calibrated"):
                for kind in CLASSES:
                    figures = summary(errors[label, kind])
                    if figures is None:
                        report.append(f"  {label:<11} {kind:<12} {0:>6}")
                        continue
                    count, mean, p95, p99, largest = figures
                    report.append(f"  {label:<11} {kind:<12} {count:>6} {mean:>7.2f} {p95:>7.2f} {p99:>7.2f} "
                                  f"{largest:>7.2f}")
            table += ["", f"# {level}: {sources['calibrated']}", f"# against {extracted_source}"]
            for kind in CLASSES:
                figures = summary(errors["calibrated", kind])
                if figures is None:
                    table.append(f"dict set hold_estimate_error {level} {{{kind}}} 0.0 ;# no endpoints")
                    continue
                count, mean, p95, p99, largest = figures
                noun = "endpoint" if count == 1 else "endpoints"
                table.append(f"dict set hold_estimate_error {level} {{{kind}}} {margin(p99):.1f} "
                             f";# {count} {noun}, max {largest:.1f} ps")
            report.append("")
    except Unreadable as error:
        print(f"hold_margins.py: {error}", file=sys.stderr)
        return 1
    print("\n".join(report))
    if arguments.table:
        command = "scripts/power/hold_margins.py " + " ".join(
            "--level " + " ".join(row) for row in arguments.level) + f" --limit {arguments.limit:g} --table {arguments.table}"
        lines = ["# Generated by scripts/power/hold_margins.py; do not edit, rerun it (scripts/power/README.rst).",
                 f"# Command: {command}",
                 "# Hold slack at FF (ps) that global-routing estimates with the calibrated layer RC read",
                 f"# above sign-off extraction, over endpoints under {arguments.limit:g} ps extracted: the 99th",
                 "# percentile per level and path class, floored at 0 and rounded up to 0.5 ps."]
        # Paths in the repository are written relative to it
        text = "\n".join(lines + table).replace(os.getcwd() + "/", "")
        with open(arguments.table, "w") as handle:
            handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
