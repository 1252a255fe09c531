#!/usr/bin/env python3
"""Scan chains of an ECO'd top against its released top and the ECO's fixed
positions, and the stitching report that the scan shift check reads for it.
Exits 1 on a miss and 2 when an input cannot be read."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift"))
from scan_shift import SetupError, read_report


class Unreadable(Exception):
    pass


def read_chains(path):
    """Elements of every chain of a listing, by scan port, as instance names."""
    chains = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.startswith("chain "):
                    continue
                words = line.split()
                if len(words) < 3 or not words[1].isdigit() or not words[2].isdigit():
                    raise Unreadable(f"{path} line {number} is not a chain line")
                elements = [word.rsplit("~", 1)[0] for word in words[3:]]
                if len(elements) != int(words[2]):
                    raise Unreadable(f"{path} line {number} counts {words[2]} elements and lists {len(elements)}")
                chains[int(words[1])] = elements
    except OSError as error:
        raise Unreadable(str(error))
    if not chains:
        raise Unreadable(f"{path} lists no chain")
    return chains


def own_flops(elements, path, port):
    """The flops of one of the top's own chains, from scan_in to scan_out."""
    if not elements or elements[0] != f"port:scan_in[{port}]":
        raise Unreadable(f"{path}: chain {port} does not start at scan_in[{port}]")
    flops = []
    for element in elements[1:]:
        name, _, pin = element.rpartition("/")
        if pin != "QN" or re.match(r"u_lane\d+$", name):
            raise Unreadable(f"{path}: chain {port} passes through {element}, not a flop of the top")
        flops.append(name)
    return flops


def read_positions(path):
    """The released flop that each new flop follows, one pair a line."""
    after = {}
    if not path:
        return after
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) != 2:
                    raise Unreadable(f"{path} line {number} is not a new flop and the flop it follows")
                after.setdefault(words[1], []).append(words[0])
    except OSError as error:
        raise Unreadable(str(error))
    return after


def first_difference(expected, found):
    position = next((k for k, (a, b) in enumerate(zip(expected, found)) if a != b), min(len(expected), len(found)))
    at = expected[position] if position < len(expected) else "the end"
    here = found[position] if position < len(found) else "the end"
    return f"differs at element {position}, {at} expected, {here} here ({len(expected)} and {len(found)} elements)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="listing of the released top")
    parser.add_argument("--eco", required=True, help="listing of the ECO'd top")
    parser.add_argument("--report", required=True, help="stitching report of the released top")
    parser.add_argument("--positions", help="new flops and the released flop that each follows (none if not given)")
    parser.add_argument("--out", required=True, help="stitching report to write for the ECO'd top")
    args = parser.parse_args()

    results = []
    try:
        after = read_positions(args.positions)
        released = read_chains(args.released)
        eco = read_chains(args.eco)
        report = read_report(args.report)
        # The own chains follow the lanes', whether or not the report counts from 0
        first_own = len(released) - len(report)
        ports = {chain: chain if chain >= first_own else first_own + chain for chain in report}
        if sorted(ports.values()) != list(range(first_own, len(released))):
            raise Unreadable(f"{args.report} chains {sorted(report)} are not the last {len(report)} "
                             f"of the {len(released)} in {args.released}")
        if sorted(eco) != sorted(released):
            raise Unreadable(f"{args.eco} lists {len(eco)} chains, {args.released} {len(released)}")
        released_flops = {port: own_flops(released[port], args.released, port) for port in ports.values()}
    except (Unreadable, SetupError) as error:
        print(f"FAIL setup: {error}")
        return 2

    # The listing of the released top must agree with its report
    differ = [f"{port}: {len(released_flops[port])} listed, {report[chain]} reported"
              for chain, port in sorted(ports.items()) if len(released_flops[port]) != report[chain]]
    results.append((not differ, f"released chains: {len(ports)} as in the stitching report"
                    + (f", except {'; '.join(differ)}" if differ else "")))

    # Every new flop follows a released flop of the top's own chains
    known = {flop for flops in released_flops.values() for flop in flops}
    unknown = sorted(previous for previous in after if previous not in known)
    new_count = sum(len(names) for names in after.values())
    results.append((not unknown, f"positions: {new_count} new flops, each after a released flop"
                    + (f", except after {', '.join(unknown)}" if unknown else "")))

    # The lanes' chains pass through the top unchanged
    lane_chains = [port for port in range(first_own) if eco[port] != released[port]]
    results.append((not lane_chains, f"lane chains: {first_own - len(lane_chains)} of {first_own} as released"
                    + (f", not {', '.join(map(str, lane_chains[:8]))}" if lane_chains else "")))

    # The top's own chains: the released order with the new flops at their
    # places. A chain of the ECO'd top may start at another port or pass
    # through a lane, so it is compared element by element.
    expected = {}
    for chain, port in sorted(ports.items()):
        expected[port] = [name for flop in released_flops[port] for name in [flop] + after.get(flop, [])]
        added = len(expected[port]) - len(released_flops[port])
        found = [element[:-len("/QN")] if element.endswith("/QN") else element for element in eco[port]]
        wanted = [f"port:scan_in[{port}]"] + expected[port]
        if found == wanted:
            results.append((True, f"chain {port}: {len(expected[port])} flops, the released {len(released_flops[port])}"
                                  f" and {added} new at their places"))
        else:
            results.append((False, f"chain {port}: {first_difference(wanted, found)}"))

    failed = sum(not ok for ok, _ in results)
    for ok, text in results:
        print(("PASS " if ok else "FAIL ") + text)

    # The report that the scan shift check reads. Wire length is not known here.
    with open(args.out, "w") as handle:
        handle.write(f"{'chain':<7} {'flops':>6} {'wire um':>9}  {'head':<44} tail\n")
        for chain, port in sorted(ports.items()):
            flops = expected[port] or ["-"]
            handle.write(f"{port:<7} {len(expected[port]):>6} {'-':>9}  {flops[0]:<44} {flops[-1]}\n")
    print(f"{len(results) - failed} passed, {failed} failed, expected chains written to {args.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
