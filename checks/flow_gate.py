#!/usr/bin/env python3
# Flow gate for continuous integration
"""Hold the last stage that the flow reached at a level to its limits.

Usage: flow_gate.py LEVEL FOLDER [PENDING]

The stage's figures file (reports/<stage>_figures.txt) must give setup and
hold slack, and, once the level is routed, the router's violation count and
the unrouted nets. A negative slack or a violation fails unless
signoff/pending lists it under LEVEL-flow-setup, LEVEL-flow-hold,
LEVEL-flow-drc or LEVEL-flow-unrouted.
"""

import re
import sys
from pathlib import Path

STAGES = ["11_eco", "10_finish", "9_droute", "8_groute", "7_cts", "6_detail"]
ROUTED = ["11_eco", "10_finish", "9_droute"]


def read_pending(path):
    keys = {}
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        keys[key] = reason.strip()
    return keys


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        try:
            figures[words[0]] = float(words[1])
        except ValueError:
            raise ValueError(f"{path}:{number}: '{words[1]}' is not a number")
    return figures


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        return 2
    level, folder = sys.argv[1], Path(sys.argv[2])
    pending = read_pending(Path(sys.argv[3] if len(sys.argv) == 4 else "signoff/pending"))
    reports = folder / "reports"
    # take the stage that wrote its figures last, since a repair stage writes
    # them only when it changes the layout
    found = [s for s in STAGES if (reports / f"{s}_figures.txt").exists()]
    found.sort(key=lambda s: (reports / f"{s}_figures.txt").stat().st_mtime, reverse=True)
    stage = found[0] if found else None
    if stage is None:
        print(f"FAIL {level}: no stage figures in {reports}")
        print("0 passed, 1 failed")
        return 1
    print(f"{level}: last stage {stage}")
    try:
        figures = read_figures(reports / f"{stage}_figures.txt")
    except ValueError as error:
        print(f"FAIL {level}: {error}")
        print("0 passed, 1 failed")
        return 1

    # each item: name, figure keys, the bound that passes, pending key
    items = [("setup", [k for k in figures if re.fullmatch(r"setup_wns(_\w+)?_ps", k)], 0.0, "setup"),
             ("hold", [k for k in figures if re.fullmatch(r"hold_wns(_\w+)?_ps", k)], 0.0, "hold")]
    if stage in ROUTED:
        items.append(("drc", ["router_violations"], None, "drc"))
        items.append(("unrouted", ["unrouted_nets"], None, "unrouted"))
    passed = failed = 0
    for name, keys, least, suffix in items:
        key = f"{level}-flow-{suffix}"
        if not keys or any(k not in figures for k in keys):
            print(f"FAIL {name}: figure missing from {stage}_figures.txt")
            failed += 1
            continue
        if least is None:
            bad = [k for k in keys if figures[k] > 0]
        else:
            bad = [k for k in keys if figures[k] < least]
        shown = ", ".join(f"{k} {figures[k]:g}" for k in keys)
        if not bad:
            print(f"PASS {name}: {shown}")
            passed += 1
        elif key in pending:
            print(f"OPEN {name}: {shown} (pending {key}: {pending[key]})")
            passed += 1
        else:
            print(f"FAIL {name}: {shown}, not listed as {key} in signoff/pending")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
