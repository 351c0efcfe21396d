#!/usr/bin/env python3
"""Holds the layout that the flow reached to signoff/pending.

    python3 scripts/check_pending.py --build build/flow --pending signoff/pending

The flow must reach placement. A stage that stopped later, negative setup or hold slack, and router violations
each need a pending row (fanon_wme:routing, fanon_wme:slack). A report that is missing or that cannot be read
fails the check.
"""

import argparse
import os
import re
import sys

DESIGN = "fanon_wme"

# stage outputs in flow order
STAGES = [
    ("placement", "placed.odb"),
    ("clock tree", "cts.odb"),
    ("scan stitching", "scan_stitch.odb"),
    ("global route", "global_route.odb"),
    ("detailed route", "route.odb"),
    ("eco", "eco.odb"),
    ("skew", "skew.odb"),
    ("finish", "final.def"),
]


def fail(message):
    print(f"check_pending: FAIL: {message}")
    sys.exit(1)


def pending_keys(path):
    if not os.path.isfile(path):
        fail(f"no pending list at {path}")
    keys = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            parts = text.split(None, 1)
            if len(parts) < 2:
                fail(f"{path}:{number}: a row needs a key and a reason: {text}")
            # a key without a colon names a miss of one of the project's own checks, which that check reads
            if ":" in parts[0]:
                keys.append(parts[0])
    return keys


def listed(keys, check):
    for key in keys:
        fields = key.split(":")
        name_ok = re.fullmatch(fields[0].replace("*", ".*"), DESIGN) is not None
        if name_ok and len(fields) >= 2 and fields[1] == check:
            return True
    return False


def read_slack(reports, stage):
    """Worst setup and hold slack in ps of the last stage that reported them."""
    summary = os.path.join(reports, f"{stage}_summary.rpt")
    if os.path.isfile(summary):
        values = {}
        with open(summary) as handle:
            for line in handle:
                parts = line.split()
                if len(parts) != 2:
                    fail(f"{summary}: unparsed line: {line.strip()}")
                values[parts[0]] = float(parts[1])
        if "setup_wns_ps" not in values or "hold_wns_ps" not in values:
            fail(f"{summary}: no setup_wns_ps or hold_wns_ps")
        return values["setup_wns_ps"], values["hold_wns_ps"]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    reached = None
    for name, output in STAGES:
        if os.path.isfile(os.path.join(args.build, output)):
            reached = name
        else:
            break
    if reached is None:
        fail("the flow did not reach placement")
    print(f"check_pending: flow reached {reached}")
    problems = []

    if reached not in ("detailed route", "eco", "skew", "finish"):
        problems.append(("routing", f"the flow stopped after {reached}"))
    else:
        # the last route's report: the ECO and the skew stage route again what they touched
        report = {"detailed route": "droute_drc.rpt", "eco": "eco_drc.rpt"}.get(reached, "skew_drc.rpt")
        drc = os.path.join(args.build, "reports", report)
        if not os.path.isfile(drc):
            fail(f"no router violation report at {drc}")
        with open(drc) as handle:
            markers = sum(1 for line in handle if line.startswith("violation type"))
        print(f"check_pending: router violations {markers}")
        if markers:
            problems.append(("routing", f"{markers} router violations"))

    reports = os.path.join(args.build, "reports")
    slack = None
    for stage in ("final", "skew", "eco", "global_route", "cts"):
        slack = read_slack(reports, stage)
        if slack:
            break
    if slack is None:
        timing = os.path.join(reports, "place_timing.rpt")
        if not os.path.isfile(timing):
            fail(f"no timing report at {timing}")
        with open(timing) as handle:
            match = re.search(r"worst slack max (-?[\d.]+)", handle.read())
        if not match:
            fail(f"{timing}: no worst slack line")
        slack = (float(match.group(1)), None)
    setup, hold = slack
    print(f"check_pending: setup WNS {setup} ps, hold WNS {hold if hold is not None else 'not timed'} ps")
    if setup < 0 or (hold is not None and hold < 0):
        problems.append(("slack", f"setup {setup} ps, hold {hold} ps"))

    unlisted = [(check, text) for check, text in problems if not listed(keys, check)]
    for check, text in problems:
        state = "listed" if (check, text) not in unlisted else "NOT LISTED"
        print(f"check_pending: {DESIGN}:{check}: {text} ({state})")
    if unlisted:
        fail("a miss of the layout is not in the pending list")
    print("check_pending: PASS")


if __name__ == "__main__":
    main()
