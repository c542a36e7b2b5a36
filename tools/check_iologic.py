#!/usr/bin/env python3
"""Check that the SDRAM, RGMII and camera pins of a routed mr_top have their registers in IOLOGIC."""
import argparse
import json
import re
import sys

# Register kinds a pin must have in its IOLOGIC cell, by interface:
# in, out and tristate flip-flops, or the DDR cells of RGMII and the SDRAM clocks.
RULES = [
    ("SDRAM DQ", r"sdram_[ab]_dq\[\d+\]", {"in", "out", "tristate"}),
    ("SDRAM command, address, mask", r"sdram_[ab]_(a\[\d+\]|ba\[\d+\]|cs_n|ras_n|cas_n|we_n|cke|dqm\[\d+\])",
     {"out"}),
    ("SDRAM clock", r"sdram_[ab]_clk", {"ddr"}),
    ("RGMII transmit", r"rgmii_(txd\[\d+\]|tx_ctl|txc)", {"ddr"}),
    ("RGMII receive", r"rgmii_(rxd\[\d+\]|rx_ctl)", {"ddr"}),
    ("camera", r"cam_(d\[\d+\]|fv|lv)", {"in"}),
]


def kinds(parameters):
    found = set()
    mode = parameters.get("MODE", "")
    if mode == "IDDRX1_ODDRX1":
        found.add("ddr")
    if parameters.get("FF.INREGMODE") == "FF":
        found.add("in")
    if parameters.get("OUTREG.OUTREGMODE") == "FF":
        found.add("out")
    if parameters.get("TSREG.OUTREGMODE") == "FF":
        found.add("tristate")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="nextpnr --write JSON")
    arguments = parser.parse_args()

    try:
        with open(arguments.routed) as handle:
            design = json.load(handle)
        module = next(iter(design["modules"].values()))
        cells = module["cells"]
        netnames = module["netnames"]
    except (OSError, ValueError, KeyError, StopIteration) as problem:
        print(f"check_iologic: cannot read {arguments.routed}: {problem}")
        return 1

    # pin name of every PIO site, from the net on the pad side of its buffer
    bit_name = {}
    for name, net in netnames.items():
        for bit in net.get("bits", []):
            if isinstance(bit, int):
                bit_name.setdefault(bit, name)
    pin_at = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_IO":
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        pad = cell["connections"].get("B", [])
        if bel and pad and isinstance(pad[0], int):
            pin_at[bel] = bit_name.get(pad[0], name)

    registers = {}
    for name, cell in cells.items():
        if cell["type"] not in ("IOLOGIC", "SIOLOGIC"):
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        pio = re.sub(r"S?IOLOGIC([A-D])$", r"PIO\1", bel)
        if pio not in pin_at:
            print(f"check_iologic: {name} at '{bel}' has no pin")
            return 1
        registers[pin_at[pio]] = kinds(cell["parameters"])

    failures = []
    print(f"{'interface':32s} {'pins':>5s} {'packed':>7s}  registers")
    for label, pattern, wanted in RULES:
        pins = sorted(pin for pin in pin_at.values() if re.fullmatch(pattern, pin))
        if not pins:
            failures.append(f"{label}: no pin matches {pattern}")
            continue
        packed = [pin for pin in pins if wanted <= registers.get(pin, set())]
        for pin in pins:
            if pin not in packed:
                have = ", ".join(sorted(registers.get(pin, set()))) or "none"
                failures.append(f"{label}: {pin} has {have} in IOLOGIC, needs {', '.join(sorted(wanted))}")
        print(f"{label:32s} {len(pins):5d} {len(packed):7d}  {', '.join(sorted(wanted))}")

    for failure in failures:
        print(f"error: {failure}")
    print("check_iologic: " + ("FAILED" if failures else "OK"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
