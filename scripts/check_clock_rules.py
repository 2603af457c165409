#!/usr/bin/env python3
"""Checks that global routing kept every clock net's non-default rule: a global-route log passes when
it reaches the router's final congestion report (GRT-0096) with no GRT-0273 ('Disabled NDR (to reduce
congestion)') before it. A missing log, or one without the final report, fails."""

import re
import sys
from pathlib import Path

DROPPED = re.compile(r"\[WARNING GRT-0273\] Disabled NDR .*? for net: (\S+)")
FINAL = "[INFO GRT-0096] Final congestion report"


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_clock_rules.py GLOBAL_ROUTE_LOG ...")
    problems = 0
    for name in sys.argv[1:]:
        path = Path(name)
        if not path.is_file():
            print(f"{name}: no such log")
            problems += 1
            continue
        text = path.read_text(errors="replace")
        if FINAL not in text:
            print(f"{name}: global routing did not reach its final congestion report")
            problems += 1
            continue
        dropped = DROPPED.findall(text.split(FINAL, 1)[0])
        for net in dropped:
            print(f"{name}: the rule of {net} was dropped to clear overflow (GRT-0273)")
        problems += len(dropped)
        if not dropped:
            print(f"{name}: every clock net kept its rule")
    verdict = "PASS" if problems == 0 else "FAIL"
    print(f"CLOCK RULES {verdict}: {len(sys.argv) - 1} global-route logs, {problems} problems")
    sys.exit(0 if problems == 0 else 1)


if __name__ == "__main__":
    main()
