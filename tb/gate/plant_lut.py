#!/usr/bin/env python3
"""Copy a netlist with the function of one LUT4 inverted: the INDEX-th LUT4 of the module whose name holds MODULE."""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: plant_lut.py NETLIST OUTPUT MODULE INDEX")
    netlist, output, module, index = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    with open(netlist) as handle:
        text = handle.read()
    starts = [match for match in re.finditer(r"^module (\S+)", text, re.M) if module in match.group(1)]
    if len(starts) != 1:
        sys.exit("plant_lut.py: %d modules match '%s'" % (len(starts), module))
    begin = starts[0].start()
    end = text.index("\nendmodule", begin)
    luts = list(re.finditer(r"LUT4 #\(\n\s*\.INIT\(16'h([0-9a-f]{4})\)\n\s*\) (\S+)", text[begin:end]))
    if index >= len(luts):
        sys.exit("plant_lut.py: module %s has %d LUT4" % (starts[0].group(1), len(luts)))
    lut = luts[index]
    old = int(lut.group(1), 16)
    new = old ^ 0xFFFF
    at = begin + lut.start(1)
    text = text[:at] + "%04x" % new + text[at + 4:]
    with open(output, "w") as handle:
        handle.write(text)
    print("planted: %s LUT4 %s INIT 16'h%04x -> 16'h%04x" % (starts[0].group(1), lut.group(2), old, new))


if __name__ == "__main__":
    main()
