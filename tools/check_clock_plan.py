#!/usr/bin/env python3
"""Check that every clock of the clock and reset plan is constrained in the LPF at its frequency or above."""
import argparse
import re
import sys

from check_crossings import CheckError, read_plan

STATEMENT = re.compile(r'^\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*(MHz|kHz|Hz)\s*;', re.I)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lpf")
    parser.add_argument("--plan", default="doc/interface.rst", help="document with the clock and reset plan")
    arguments = parser.parse_args()
    try:
        clocks, _, _ = read_plan(arguments.plan)
        with open(arguments.lpf) as handle:
            lines = handle.readlines()
    except (OSError, CheckError) as error:
        print(f"check_clock_plan: {error}")
        return 1

    found = {}
    for line in lines:
        match = STATEMENT.match(line)
        if match:
            scale = {"mhz": 1.0, "khz": 1e-3, "hz": 1e-6}[match.group(4).lower()]
            found[(match.group(1).upper(), match.group(2))] = float(match.group(3)) * scale

    # a pin clock is constrained on its port, a PLL output on its net
    errors = 0
    for (source, port), (name, period) in clocks.items():
        kind, target = ("PORT", port) if source == "pin" else ("NET", name)
        plan = 1000.0 / period
        value = found.get((kind, target))
        if value is None:
            print(f"{target}: no FREQUENCY {kind} constraint")
            errors += 1
        elif value < plan - 1e-6:
            print(f"{target}: constrained at {value:g} MHz, below the plan's {plan:g} MHz")
            errors += 1
        else:
            print(f"{target}: {value:g} MHz (plan {plan:g} MHz)")
    print(f"check_clock_plan: {len(clocks)} clocks, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
