#!/usr/bin/env python3
"""Check that the SDRAM, RGMII and camera pins of a routed mr_top have their registers in IOLOGIC,
and that exactly the RGMII receive pins have their input delay, at the setting of the RTL."""
import argparse
import json
import os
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

# pins whose input passes a DELAYG, with the RTL constant that sets it
DELAYED = ("RGMII receive", r"rgmii_(rxd\[\d+\]|rx_ctl)", "RX_DELAY_STEPS")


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


def setting(value):
    """DEL_VALUE of an IOLOGIC cell as an integer, from a bit string or a decimal string."""
    if value is None:
        return None
    if isinstance(value, int):
        return value
    text = str(value)
    if text and set(text) <= set("01xz"):
        return int(text.replace("x", "0").replace("z", "0"), 2)
    return int(text.strip())


def rtl_constant(path, name):
    with open(path) as handle:
        match = re.search(rf"\blocalparam\s+int\s+{name}\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise ValueError(f"no localparam int {name} in {path}")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="nextpnr --write JSON")
    parser.add_argument("--rtl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl",
                                                       "mr_top.sv"), help="top level that sets the DELAYG value")
    arguments = parser.parse_args()

    delay_label, delay_pattern, delay_constant = DELAYED
    try:
        wanted_delay = rtl_constant(arguments.rtl, delay_constant)
    except (OSError, ValueError) as problem:
        print(f"check_iologic: {problem}")
        return 1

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
    delays = {}
    output_delayed = []
    for name, cell in cells.items():
        if cell["type"] not in ("IOLOGIC", "SIOLOGIC"):
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        pio = re.sub(r"S?IOLOGIC([A-D])$", r"PIO\1", bel)
        if pio not in pin_at:
            print(f"check_iologic: {name} at '{bel}' has no pin")
            return 1
        registers[pin_at[pio]] = kinds(cell["parameters"])
        try:
            delays[pin_at[pio]] = setting(cell["parameters"].get("DELAY.DEL_VALUE"))
        except ValueError:
            print(f"check_iologic: {name} has DELAY.DEL_VALUE {cell['parameters']['DELAY.DEL_VALUE']!r}")
            return 1
        if cell["parameters"].get("DELAY.OUTDEL", "DISABLED").strip() != "DISABLED":
            output_delayed.append(pin_at[pio])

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

    # input delay on exactly the listed pins; a setting of 0 counts as none
    delayed = sorted(pin for pin in pin_at.values() if re.fullmatch(delay_pattern, pin))
    if not delayed:
        failures.append(f"{delay_label}: no pin matches {delay_pattern}")
    right = [pin for pin in delayed if delays.get(pin) == wanted_delay]
    for pin in delayed:
        if pin not in right:
            have = "no setting" if delays.get(pin) is None else delays[pin]
            failures.append(f"{delay_label}: {pin} has input delay {have}, needs {wanted_delay}")
    for pin, value in sorted(delays.items()):
        if value and pin not in delayed:
            failures.append(f"{pin}: input delay {value} on a pin that takes none")
    for pin in sorted(output_delayed):
        failures.append(f"{pin}: output delay enabled")
    print(f"{delay_label + ' delay':32s} {len(delayed):5d} {len(right):7d}  DEL_VALUE {wanted_delay}")

    for failure in failures:
        print(f"error: {failure}")
    print("check_iologic: " + ("FAILED" if failures else "OK"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
