#!/usr/bin/env python3
"""Holds the feed points in the sign-off configuration to those that the power grid stage wrote.

    python3 scripts/check_sources.py --config signoff/fanon_wme.toml --sources build/flow/power_sources.toml
"""

import argparse
import sys
import tomllib


def fail(message):
    print(f"check_sources: FAIL: {message}")
    sys.exit(1)


def load(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--sources", required=True)
    args = parser.parse_args()

    written = load(args.sources).get("sources")
    configured = load(args.config).get("power", {}).get("sources")
    if not written:
        fail(f"{args.sources} holds no sources")
    if not configured:
        fail(f"{args.config} has no power.sources")
    for net in sorted(set(written) | set(configured)):
        have = sorted(map(tuple, configured.get(net, [])))
        want = sorted(map(tuple, written.get(net, [])))
        if have != want:
            fail(f"{net}: {len(have)} feed points in {args.config} differ from the {len(want)} that the grid "
                 f"stage wrote in {args.sources}")
        print(f"check_sources: {net} {len(have)} feed points as written by the grid stage")
    print("check_sources: PASS")


if __name__ == "__main__":
    main()
