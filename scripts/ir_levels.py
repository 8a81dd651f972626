#!/usr/bin/env python3
"""Static IR drop of the slice and the top added up, from their whole sign-off runs."""

import argparse
import json
import os
import re
import sys

# 3% per rail at 1.25 times full-load power, so 2.4% at full load
TARGET_PCT = 2.4
RAILS = ("VDD", "VSS")

# An item of the ir check reads "0.41 % (at most 0.6), 2.6 mV at ..."
DROP = re.compile(r"^([-+0-9.eE]+) % \(")


class CheckError(Exception):
    pass


def level_drops(run):
    """Name of the level and its drop on each rail in percent."""
    path = os.path.join(run, "report.json") if os.path.isdir(run) else run
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: {error}") from None
    name = report.get("name", run)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CheckError(f"{path}: the run has no ir check (verdict {report.get('verdict')})")
    items = {item.get("name"): item for item in check.get("items", [])}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise CheckError(f"{path}: no drop/{rail} item in the ir check ({check.get('status')})")
        match = DROP.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise CheckError(f"{path}: drop/{rail} has no figure: {item.get('text', '')}")
        drops[rail] = float(match.group(1))
    if "ir_drop_pct" not in check.get("figures", {}):
        raise CheckError(f"{path}: the ir check gave no ir_drop_pct")
    return name, drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="each level's sign-off folder, or its report.json")
    parser.add_argument("--max", type=float, default=TARGET_PCT, help="highest passing sum on a rail, in percent")
    args = parser.parse_args()

    try:
        levels = [level_drops(run) for run in args.runs]
    except CheckError as error:
        print(f"ir_levels: FAIL: {error}")
        return 2

    failed = False
    names = "+".join(name for name, _ in levels)
    for rail in RAILS:
        total = sum(drops[rail] for _, drops in levels)
        parts = ", ".join(f"{name} {drops[rail]:.3f}%" for name, drops in levels)
        print(f"  {rail}: {parts}, together {total:.3f}%")
        print(f"ir_drop_pct {names}/{rail} {total:.3f}")
        if total > args.max:
            print(f"ir_levels: FAIL: the {rail} drops add up to {total:.3f}%, above the specification's {args.max:g}%")
            failed = True
    if failed:
        return 1
    print("ir_levels: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
