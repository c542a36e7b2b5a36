#!/usr/bin/env python3
"""Summarise a nextpnr-ecp5 run of mr_top: clocks, crossings, paths and units."""
import argparse
import json
import re
import sys

# Site counts of one primitive in LUT4 places, as nextpnr counts them
LUT_SITES = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
FF_TYPES = {"TRELLIS_FF"}
EBR_TYPES = {"DP16KD", "PDPW16KD"}

# Resources printed from the utilisation section, in this order
RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO", "DCCA", "EHXPLLL"]


class ReportError(Exception):
    pass


def clock_name(name):
    name = re.sub(r"^(posedge|negedge)\s+", "", name)
    name = re.sub(r"^\$glbnet\$", "", name)
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    for section in ("fmax", "critical_paths", "utilization"):
        if section not in report:
            raise ReportError(f"{path}: no '{section}' section")
    return report


def read_lpf_clocks(path):
    clocks = {}
    with open(path) as handle:
        text = re.sub(r"(#|//)[^\n]*", "", handle.read())
    for statement in text.split(";"):
        words = statement.split()
        if len(words) == 5 and words[0] == "FREQUENCY" and words[1] in ("PORT", "NET"):
            scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}.get(words[4].upper())
            if scale is None:
                raise ReportError(f"{path}: bad frequency unit in '{' '.join(words)}'")
            clocks[words[2].strip('"')] = float(words[3]) * scale
    if not clocks:
        raise ReportError(f"{path}: no FREQUENCY constraints")
    return clocks


def read_stat(path):
    """Per-module local cell counts and submodule counts from 'stat -top'."""
    modules = {}
    top = None
    current = None
    mode = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^=== (.+) ===\s*$", line)
            if header:
                name = header.group(1)
                current = None if name == "design hierarchy" else modules.setdefault(
                    name, {"cells": {}, "submodules": {}})
                mode = None
                continue
            if current is None:
                continue
            count = re.match(r"^\s+(\d+)\s+(cells|submodules)\s*$", line)
            if count:
                mode = count.group(2)
                continue
            entry = re.match(r"^\s+(\d+)\s+(\S+)\s*$", line)
            if entry and mode:
                current[mode][entry.group(2)] = int(entry.group(1))
            elif mode and line.strip():
                mode = None
    if not modules:
        raise ReportError(f"{path}: no module sections")
    children = {child for module in modules.values() for child in module["submodules"]}
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        raise ReportError(f"{path}: expected one top module, found {', '.join(tops) or 'none'}")
    top = tops[0]
    for module in modules.values():
        for child in module["submodules"]:
            if child not in modules:
                raise ReportError(f"{path}: submodule {child} has no section")
    return modules, top


def totals(modules, name):
    result = dict(modules[name]["cells"])
    for child, count in modules[name]["submodules"].items():
        for cell, number in totals(modules, child).items():
            result[cell] = result.get(cell, 0) + number * count
    return result


def resources(cells):
    luts = sum(cells.get(cell, 0) * sites for cell, sites in LUT_SITES.items())
    ffs = sum(cells.get(cell, 0) for cell in FF_TYPES)
    ebrs = sum(cells.get(cell, 0) for cell in EBR_TYPES)
    return luts, ffs, ebrs


def unit_name(module):
    return module.split("$", 1)[0]


def path_delay(path):
    return sum(segment.get("delay", 0.0) for segment in path["path"])


def endpoints(path):
    segments = path["path"]
    return segments[0]["from"]["cell"], segments[-1]["to"]["cell"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("--lpf", default="constraints/mr_top.lpf", help="constraints with the FREQUENCY lines")
    parser.add_argument("--stat", default="build/impl/synth_stat.txt", help="Yosys 'stat -top' output")
    parser.add_argument("--log", required=True, help="nextpnr log, checked for errors, hold and the routing result")
    parser.add_argument("--untimed", action="append", default=None,
                        help="clock that by design reaches only pins or the PLL (default clk_ref and clk_sdram)")
    parser.add_argument("--paths", type=int, default=3, help="segments shown of each critical path")
    arguments = parser.parse_args()

    failures = []
    untimed = set(arguments.untimed or ["clk_ref", "clk_sdram"])
    try:
        report = read_report(arguments.report)
        wanted = read_lpf_clocks(arguments.lpf)
        modules, top = read_stat(arguments.stat)
    except (OSError, ValueError, ReportError) as problem:
        print(f"report_timing: {problem}")
        print("report_timing: FAILED")
        return 1

    # clocks
    print(f"{'clock':16s} {'target MHz':>10s} {'Fmax MHz':>9s} {'slack ns':>9s}  result")
    achieved = {}
    for name, entry in report["fmax"].items():
        achieved[clock_name(name)] = entry
    periods = {}
    for clock, target in wanted.items():
        entry = achieved.get(clock)
        periods[clock] = 1000.0 / target
        if entry is None and clock in untimed:
            print(f"{clock:16s} {target:10.2f} {'-':>9s} {'-':>9s}  pins or PLL only")
            continue
        if entry is None:
            print(f"{clock:16s} {target:10.2f} {'-':>9s} {'-':>9s}  no timed path")
            failures.append(f"clock {clock}: no timed path in the report")
            continue
        if clock in untimed:
            failures.append(f"clock {clock} is listed as untimed but has register paths")
        fmax = entry["achieved"]
        slack = 1000.0 / target - 1000.0 / fmax
        result = "met" if fmax >= target else "FAILED"
        if fmax < target:
            failures.append(f"clock {clock}: {fmax:.2f} MHz against {target:.2f} MHz")
        print(f"{clock:16s} {target:10.2f} {fmax:9.2f} {slack:9.3f}  {result}")
    for clock in sorted(set(achieved) - set(wanted)):
        failures.append(f"clock {clock} is timed but has no FREQUENCY constraint")
        print(f"{clock:16s} {'-':>10s} {achieved[clock]['achieved']:9.2f} {'-':>9s}  unconstrained")
    print()

    # crossings and worst paths
    crossings = []
    print("worst path of each clock and crossing")
    for path in report["critical_paths"]:
        source, target = clock_name(path["from"]), clock_name(path["to"])
        delay = path_delay(path)
        start, end = endpoints(path)
        logic = sum(1 for segment in path["path"] if segment.get("type") == "logic")
        end_port = path["path"][-1]["to"].get("port", "")
        if source == target:
            print(f"  {source}: {delay:.2f} ns, {logic} logic levels")
        elif "<async>" in (source, target):
            print(f"  {source} -> {target}: {delay:.2f} ns, pin or asynchronous input, I/O budget")
        elif end_port == "LSR":
            print(f"  {source} -> {target}: {delay:.2f} ns, asynchronous reset assertion, see check_crossings.py")
        else:
            bound = min(periods.get(source, float("inf")), periods.get(target, float("inf")))
            verdict = "within" if delay <= bound else "OVER"
            print(f"  {source} -> {target}: {delay:.2f} ns, bound {bound:.2f} ns, {verdict}")
            crossings.append((source, target, delay, bound))
            if delay > bound:
                failures.append(f"crossing {source} -> {target}: {delay:.2f} ns over its bound of {bound:.2f} ns")
        print(f"    from {start}")
        print(f"    to   {end}")
        segments = sorted(path["path"], key=lambda segment: -segment.get("delay", 0.0))[:arguments.paths]
        for segment in segments:
            where = segment.get("net") or segment["to"]["cell"]
            print(f"    {segment.get('type', '?'):8s} {segment.get('delay', 0.0):6.2f} ns  {where}")
    if not crossings:
        print("  no crossing path reported")
    print()

    # units
    print(f"{'unit':44s} {'count':>5s} {'LUT4':>7s} {'FF':>7s} {'EBR':>4s}   (one instance)")
    for child, count in sorted(modules[top]["submodules"].items()):
        luts, ffs, ebrs = resources(totals(modules, child))
        print(f"{unit_name(child) + ' ' + child[len(unit_name(child)):]:44s} {count:5d} {luts:7d} {ffs:7d} {ebrs:4d}")
    luts, ffs, ebrs = resources(modules[top]["cells"])
    print(f"{'top level glue':44s} {1:5d} {luts:7d} {ffs:7d} {ebrs:4d}")
    luts, ffs, ebrs = resources(totals(modules, top))
    print(f"{'design':44s} {'':5s} {luts:7d} {ffs:7d} {ebrs:4d}")
    print("LUT4 counts logic LUTs, two per carry cell and six per distributed RAM cell.")
    print()

    # device
    print(f"{'resource':14s} {'used':>7s} {'of':>7s}")
    for resource in RESOURCES:
        entry = report["utilization"].get(resource)
        if entry is None:
            failures.append(f"utilisation of {resource} missing")
            continue
        print(f"{resource:14s} {entry['used']:7d} {entry['available']:7d}  {100.0 * entry['used'] / entry['available']:5.1f} %")

    # log
    print()
    try:
        with open(arguments.log, errors="replace") as handle:
            log = handle.read()
    except OSError as problem:
        failures.append(f"log: {problem}")
        log = ""
    errors = [line for line in log.splitlines() if line.startswith("ERROR")]
    failures += [f"log: {line}" for line in errors]
    if "Routing complete" not in log:
        failures.append("log: routing did not complete")
    elif "Max frequency for clock" not in log:
        failures.append("log: no timing analysis after routing")
    hold = [line for line in log.splitlines() if "Hold/min time violation" in line]
    failures += [f"log: {line.strip()}" for line in hold[:10]]
    print(f"hold: {len(hold)} violation lines in the log" if hold else
          "hold: nextpnr reported no hold or minimum time violation")

    print()
    for failure in failures:
        print(f"error: {failure}")
    print("report_timing: " + ("FAILED" if failures else "OK"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
