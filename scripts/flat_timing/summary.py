#!/usr/bin/env python3
"""Flat timing verdict from the session files of scripts/flat_timing/session.tcl."""

import sys

# Port registers stay within 5% of the 0.909 ns period of the mean arrival
ARRIVAL_LIMIT_PS = 45.0

SINGLE = {
    "mode": str, "corner": str, "top_spef": str,
    "unannotated_drivers": int, "partially_annotated_drivers": int,
    "setup_wns_ps": float, "setup_tns_ps": float, "setup_endpoint": str,
    "hold_wns_ps": float, "hold_tns_ps": float, "hold_endpoint": str,
    "arrival_mean_ps": float,
}


def read_session(path):
    session = {"lane_hold_ps": {}, "arrival_offset_ps": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            where = f"{path} line {number}"
            if not fields:
                raise ValueError(f"{where}: empty line")
            key = fields[0]
            if key in SINGLE and len(fields) == 2:
                session[key] = SINGLE[key](fields[1])
            elif key == "lane_hold_ps" and len(fields) == 3:
                session[key][fields[1]] = float(fields[2])
            elif key == "arrival_offset_ps" and len(fields) == 5:
                session[key][fields[1]] = (int(fields[2]), float(fields[3]), float(fields[4]))
            else:
                raise ValueError(f"{where}: cannot parse {line.rstrip()!r}")
    missing = [key for key in SINGLE if key not in session]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    if len(session["lane_hold_ps"]) != 4:
        raise ValueError(f"{path}: hold inside {len(session['lane_hold_ps'])} lanes, not 4")
    groups = session["arrival_offset_ps"]
    if "chip_ports" not in groups or "top_at_lanes" not in groups or len(groups) != 6:
        raise ValueError(f"{path}: arrival offsets for {', '.join(groups) or 'no group'}")
    return session


def main(paths):
    if not paths:
        print("FAIL no session file given")
        return 2
    sessions = []
    for path in paths:
        try:
            sessions.append(read_session(path))
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 2

    print(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} "
          f"{'hold TNS':>11} {'lane hold':>10} {'top ports':>15} {'lane ports':>15} {'unannotated':>12}")
    failures = []
    for session in sessions:
        label = f"{session['mode']} {session['corner']}"
        lane_hold = min(session["lane_hold_ps"].values())
        ranges = {"top": [], "lane": []}
        for group, (_, low, high) in session["arrival_offset_ps"].items():
            ranges["top" if group in ("chip_ports", "top_at_lanes") else "lane"] += [low, high]
        top = f"{min(ranges['top']):+.1f} {max(ranges['top']):+.1f}"
        lane = f"{min(ranges['lane']):+.1f} {max(ranges['lane']):+.1f}"
        print(f"{session['mode']:<6} {session['corner']:<6} {session['setup_wns_ps']:>10.1f} "
              f"{session['setup_tns_ps']:>11.1f} {session['hold_wns_ps']:>9.1f} {session['hold_tns_ps']:>11.1f} "
              f"{lane_hold:>10.1f} {top:>15} {lane:>15} "
              f"{session['unannotated_drivers'] + session['partially_annotated_drivers']:>12d}")
        if session["setup_wns_ps"] < 0:
            failures.append(f"{label}: setup {session['setup_wns_ps']:.1f} ps at {session['setup_endpoint']}")
        if session["hold_wns_ps"] < 0:
            failures.append(f"{label}: hold {session['hold_wns_ps']:.1f} ps at {session['hold_endpoint']}")
        for lane, slack in sorted(session["lane_hold_ps"].items()):
            if slack < 0:
                failures.append(f"{label}: hold inside {lane} {slack:.1f} ps")
        for group, (count, low, high) in session["arrival_offset_ps"].items():
            if max(-low, high) > ARRIVAL_LIMIT_PS:
                failures.append(f"{label}: {count} port registers of {group} at {low:+.1f} to {high:+.1f} ps "
                                f"from the mean arrival, limit {ARRIVAL_LIMIT_PS:.0f}")
        if session["unannotated_drivers"] or session["partially_annotated_drivers"]:
            failures.append(f"{label}: {session['unannotated_drivers']} loaded drivers without parasitics and "
                            f"{session['partially_annotated_drivers']} with some (top SPEF {session['top_spef']})")

    print("Slack in ps. Lane hold is the worst path inside one lane. Top and lane ports give the")
    print("earliest and latest clk arrival at port registers, in ps from the mean over all registers.")
    print("Unannotated counts loaded drivers with no parasitics or only part of them.")
    print()
    for session in sessions:
        print(f"{session['mode']} {session['corner']} worst setup at {session['setup_endpoint']}, "
              f"hold at {session['hold_endpoint']}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(sessions)} sessions, {len(failures)} misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
