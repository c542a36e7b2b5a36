#!/usr/bin/env python3
"""Check that every clock of the clock plan is constrained in the LPF at its frequency or above."""
import re
import sys

# clock plan of the specification: name, PORT or NET, MHz
PLAN = [
    ("clk_ref", "PORT", 25.0),
    ("cam_pclk", "PORT", 62.5),
    ("rgmii_rxc", "PORT", 125.0),
    ("clk_sys", "NET", 125.0),
    ("clk_eng", "NET", 75.0),
    ("clk_sdram", "NET", 125.0),
]

STATEMENT = re.compile(r'^\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*(MHz|kHz|Hz)\s*;', re.I)


def main():
    if len(sys.argv) != 2:
        print("usage: check_clock_plan.py LPF")
        return 2
    try:
        with open(sys.argv[1]) as handle:
            lines = handle.readlines()
    except OSError as error:
        print(f"check_clock_plan: {error}")
        return 1
    found = {}
    for line in lines:
        match = STATEMENT.match(line)
        if match:
            scale = {"mhz": 1.0, "khz": 1e-3, "hz": 1e-6}[match.group(4).lower()]
            found[(match.group(1).upper(), match.group(2))] = float(match.group(3)) * scale
    errors = 0
    for name, kind, plan in PLAN:
        value = found.get((kind, name))
        if value is None:
            print(f"{name}: no FREQUENCY {kind} constraint")
            errors += 1
        elif value < plan:
            print(f"{name}: constrained at {value:g} MHz, below the plan's {plan:g} MHz")
            errors += 1
        else:
            print(f"{name}: {value:g} MHz (plan {plan:g} MHz)")
    print(f"check_clock_plan: {len(PLAN)} clocks, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
