#!/usr/bin/env python3
"""Netlist for the bench: drops parameters the project's primitive models lack, where they hold the library default."""
import argparse
import os
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)\s*(.*?)^\s*endmodule", re.M | re.S)
DECLARED = re.compile(r"\bparameter\s+(?:(?:integer|real|string|\[[^\]]*\])\s+)?(\w+)\s*=\s*([^,;)\n]+)")
INSTANCE = re.compile(r"^( *)(\w+) #\(\n((?: *\.\w+\(.*\),?\n)+) *\) (\S+)( +)\(", re.M)
SETTING = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def parameters_of(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for match in MODULE.finditer(text):
        found[match.group(1)] = {name: value.strip() for name, value in DECLARED.findall(match.group(2))}
    return found


def normal(value):
    value = value.strip()
    sized = re.fullmatch(r"(?:\d+)?'s?([dhb])([0-9a-fA-F_]+)", value)
    if sized:
        return str(int(sized.group(2).replace("_", ""), {"d": 10, "h": 16, "b": 2}[sized.group(1)]))
    if re.fullmatch(r"\d+", value):
        return str(int(value))
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True, help="the project's primitive models")
    parser.add_argument("--library", required=True, help="cells_bb.v of the Yosys ECP5 library")
    arguments = parser.parse_args()

    models = {}
    for path in arguments.models:
        models.update(parameters_of(path))
    defaults = parameters_of(arguments.library)
    with open(arguments.netlist) as handle:
        text = handle.read()

    problems, dropped = [], []

    def rewrite(match):
        indent, cell, body, name, space = match.groups()
        if cell not in models:
            return match.group(0)
        kept = []
        for line in body.rstrip("\n").split("\n"):
            setting = SETTING.match(line)
            if not setting:
                problems.append("%s %s: unparsed parameter line '%s'" % (cell, name, line.strip()))
                kept.append(line)
                continue
            parameter, value = setting.groups()
            if parameter in models[cell]:
                kept.append(line.rstrip(","))
            elif cell in defaults and parameter in defaults[cell] and \
                    normal(value) == normal(defaults[cell][parameter]):
                dropped.append("%s %s: %s = %s" % (cell, name, parameter, value))
            else:
                problems.append("%s %s: %s = %s is neither modelled nor the library default" %
                                (cell, name, parameter, value))
        body = ",\n".join(kept)
        return "%s%s #(\n%s\n%s) %s%s(" % (indent, cell, body, indent, name, space)

    text = INSTANCE.sub(rewrite, text)
    for line in dropped:
        print("dropped " + line)
    if problems:
        for line in problems:
            print("FAIL gate.netlist: " + line)
        sys.exit(1)
    # written only when it changed, so that make does not rebuild the bench
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    if os.path.exists(arguments.output):
        with open(arguments.output) as handle:
            if handle.read() == text:
                return
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
