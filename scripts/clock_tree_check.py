#!/usr/bin/env python3
"""Clock arrival at the port registers of the routed levels, from the final
timing stage's clock reports: clock_tree_check.py REPORT...

A report is named timing_MODE_CORNER_clock.rpt. Port registers must lie
within 5% of the mode's period of the mean arrival (45 ps in func, 500 ps in
shift). Exits 1 on a miss and 2 on a missing or unreadable report."""

import re
import sys
from pathlib import Path

LIMIT_PS = {"func": 45.0, "shift": 500.0}

FIELDS = {
    "latency": re.compile(r"^latency min / mean / max\s+(\S+) / (\S+) / (\S+) ps$"),
    "skew": re.compile(r"^skew over all registers\s+(\S+) ps$"),
    "ports": re.compile(r"^port registers from the mean, min / max\s+(\S+) / (\S+) ps$"),
}


def read_report(path):
    match = re.match(r"timing_(func|shift)_(SS|FF)_clock\.rpt$", path.name)
    if not match:
        raise ValueError(f"{path}: not a timing_MODE_CORNER_clock.rpt")
    found = {}
    for line in path.read_text().splitlines():
        for name, pattern in FIELDS.items():
            hit = pattern.match(line.strip())
            if hit:
                found[name] = [float(value) for value in hit.groups()]
    missing = [name for name in FIELDS if name not in found]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} line")
    return match.group(1), match.group(2), found


def main(paths):
    if not paths:
        print("usage: clock_tree_check.py REPORT...")
        return 2
    failed = 0
    print(f"{'report':<48} {'mean':>7} {'skew':>6} {'ports min':>9} {'max':>7} {'limit':>6}")
    for name in paths:
        path = Path(name)
        try:
            mode, corner, found = read_report(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 2
        low, high = found["ports"]
        limit = LIMIT_PS[mode]
        status = "PASS" if max(abs(low), abs(high)) <= limit else "FAIL"
        failed += status == "FAIL"
        label = f"{path.parent.parent.name}/{path.parent.name} {mode} {corner}"
        print(f"{status} {label:<43} {found['latency'][1]:7.1f} {found['skew'][0]:6.1f} "
              f"{low:+9.1f} {high:+7.1f} {limit:6.0f}")
    print(f"{len(paths) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
