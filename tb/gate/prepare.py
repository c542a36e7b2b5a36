#!/usr/bin/env python3
"""Netlist for the bench: drops parameters the project's primitive models lack, where they hold the library
default, and rebuilds the taps of tb_top.sv under dut.core over the nets the flattened netlist keeps."""
import argparse
import os
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)\s*(.*?)^\s*endmodule", re.M | re.S)
DECLARED = re.compile(r"\bparameter\s+(?:(?:integer|real|string|\[[^\]]*\])\s+)?(\w+)\s*=\s*([^,;)\n]+)")
INSTANCE = re.compile(r"^( *)(\w+) #\(\n((?: *\.\w+\(.*\),?\n)+) *\) (\S+)( +)\(", re.M)
SETTING = re.compile(r"^\s*\.(\w+)\((.*)\),?$")

# Each tap of tb_top.sv under dut.core: the port of gate_core_taps (core_taps.v), the net that carries it, the
# instance of mr_top that holds that net (None for mr_top itself) and its width.
TAPS = {
    "context_busy": ("context_busy", "\\core.context_busy", None, 4),
    "context_frame": ("context_frames", "\\core.context_frame", None, 64),
    "scheduler.busy_count": ("busy_count", "busy_count", "\\core.scheduler", 16),
    "udp.in_valid": ("receive_valid", "in_valid", "\\core.udp", 1),
    "udp.in_first": ("receive_first", "in_first", "\\core.udp", 1),
    "udp.in_last": ("receive_last", "in_last", "\\core.udp", 1),
    "next_frame": ("next_frame", "\\core.next_frame", None, 16),
}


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


def module_span(text, name):
    """Start of the body and of the endmodule of module NAME, or None."""
    match = re.search(r"^module " + re.escape(name) + r"\s*\(", text, re.M)
    if not match:
        return None
    return match.end(), text.index("\nendmodule", match.end())


def add_taps(text, bench_top, problems, notes):
    """Instance of gate_core_taps named core in mr_top, fed by the nets of the taps tb_top.sv uses."""
    with open(bench_top) as handle:
        used = sorted(set(re.sub(r"\[.*$", "", name) for name in re.findall(r"\bdut\.core\.([\w.]+)", handle.read())))
    if not used:
        return text
    for name in used:
        if name not in TAPS:
            problems.append("tb_top.sv taps dut.core.%s, which core_taps.v does not rebuild" % name)
    top = module_span(text, "mr_top")
    if top is None:
        problems.append("no module mr_top")
        return text
    connections = []
    for name, (port, net, instance, width) in sorted(TAPS.items()):
        where, body = "mr_top", text[top[0]:top[1]]
        reference = net + " "
        if instance:
            cell = re.search(r"^\s*(\S+)\s+" + re.escape(instance) + r"\s+\(", body, re.M)
            span = module_span(text, cell.group(1)) if cell else None
            if span is None:
                problems.append("tap dut.core.%s: no instance %s in mr_top" % (name, instance))
                continue
            where, body = instance, text[span[0]:span[1]]
            reference = instance + " ." + net
        declared = re.search(r"^\s*(?:wire|reg)(?: \[(\d+):0\])? " + re.escape(net) + r"\s*;", body, re.M)
        if not declared or int(declared.group(1) or 0) + 1 != width:
            problems.append("tap dut.core.%s: no %d-bit net %s in %s" % (name, width, net, where))
            continue
        connections.append("    .%s(%s)" % (port, reference))
        notes.append("tap dut.core.%s: %s" % (name, reference))
    instance_text = "\n  gate_core_taps core (\n%s\n  );\n" % ",\n".join(connections)
    return text[:top[1]] + instance_text + text[top[1]:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True, help="the project's primitive models")
    parser.add_argument("--library", required=True, help="cells_bb.v of the Yosys ECP5 library")
    parser.add_argument("--taps", help="tb_top.sv of the bench, for its taps under dut.core (the four-state run has none)")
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
    notes = []
    if arguments.taps:
        text = add_taps(text, arguments.taps, problems, notes)
    for line in dropped:
        print("dropped " + line)
    for line in notes:
        print(line)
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
