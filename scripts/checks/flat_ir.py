#!/usr/bin/env python3
# Flat static IR drop of both levels

import argparse
import json
import os
import sys

from report import Check

LIMIT_PCT = 2.5


# Read the worst drop of one level's sign-off run
# The figure is the worst rail of that level, so the sum below is at least
# the drop of any one rail seen from the bumps down to a lane's cells.
def level_drop(check, path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        check.stop(f"{path} unreadable: {error}")
    if "ir" in report.get("not_run", []):
        check.stop(f"{path}: the run left out the ir check")
    figures = report.get("figures", {})
    if "ir_drop_pct" not in figures:
        check.stop(f"{path} holds no ir_drop_pct figure")
    try:
        drop = float(figures["ir_drop_pct"])
    except (TypeError, ValueError):
        check.stop(f"{path}: ir_drop_pct is not a number")
    check.say(f"{report.get('name', path)}: {drop:.3f}% worst static drop, sign-off verdict {report.get('verdict')}")
    return drop


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="the lane's report.json")
    parser.add_argument("--top", required=True, help="the top's report.json")
    args = parser.parse_args()
    check = Check("flat_ir")

    check.inputs(args.lane, args.top)
    lane = level_drop(check, args.lane)
    top = level_drop(check, args.top)
    total = lane + top
    check.item("flat static IR drop", total <= LIMIT_PCT,
               f"{total:.3f}% (lane {lane:.3f}% and top {top:.3f}%)", f"{LIMIT_PCT}% per rail")
    check.finish()


if __name__ == "__main__":
    sys.exit(main())
