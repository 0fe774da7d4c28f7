#!/usr/bin/env python3
"""Capacitance margin of the final layout: every driver pin with a Liberty
limit must carry at most 90% of it at each corner after the final extraction.
Reads the final stage's capacitance.rpt (flow/final.tcl) and fails on any pin
over, on a missing report, or on a first line that does not parse.
    python3 scripts/check_capacitance.py build/coyote_rdo/final/capacitance.rpt
"""
import re
import sys


def main(path):
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        print(f"FAIL capacitance: {error}")
        return 1
    match = re.fullmatch(r"driver pins with a limit (\d+), over (\d+)% of it (\d+)", lines[0] if lines else "")
    if not match:
        print(f"FAIL capacitance: first line of {path} does not parse")
        return 1
    pins, share, over = (int(value) for value in match.groups())
    if pins == 0:
        print(f"FAIL capacitance: {path} judges no driver pin")
        return 1
    if share != 90:
        print(f"FAIL capacitance: {path} judges against {share}%, not 90%")
        return 1
    for line in lines[1:4]:
        print(line)
    if over:
        print(f"FAIL capacitance: {over} of {pins} driver pins over 90% of their limit")
        return 1
    print(f"PASS capacitance: {pins} driver pins, none over 90% of its limit")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("FAIL capacitance: give the report's path")
        sys.exit(1)
    sys.exit(main(sys.argv[1]))
