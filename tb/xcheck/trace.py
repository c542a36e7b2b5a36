#!/usr/bin/env python3
"""Follow an unknown value of the converted netlist back to where it starts, using a VCD of the run."""
import argparse
import re

TOKEN = re.compile(r"(\\\S+)|\d+'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+|([A-Za-z_][A-Za-z0-9_$]*)")
KEYWORDS = {"assign", "always", "posedge", "negedge", "if", "else", "begin", "end", "case", "casez", "endcase",
            "default", "function", "endfunction", "input", "output", "reg", "wire", "integer", "or", "and",
            "module", "endmodule", "initial", "for", "signed", "inout"}
MUX = re.compile(r"^\(?(\S+(?: \[[^\]]*\])?)\)?(?: === 1'b1)? \? (.+?) : (.+)$")


def names_in(text):
    found = []
    for match in TOKEN.finditer(text):
        name = match.group(1) or match.group(2)
        if not name or name in KEYWORDS or text[match.end():].lstrip().startswith("("):
            continue
        found.append(name)
    return found


def base(name):
    return name.split("[")[0].strip()


def read_netlist(path):
    """Combinational drivers, register drivers and the arrays of the design."""
    drivers, registers, arrays, blocking = {}, {}, set(), {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    conditions = []
    for line in lines:
        line = line.strip()
        array = re.match(r"reg (?:\[[^\]]*\] )?(\S+)\s+\[", line)
        if array:
            arrays.add(array.group(1))
            continue
        match = re.match(r"assign (.*?) = (.*);$", line)
        if match:
            for target in names_in(match.group(1)):
                drivers[base(target)] = match.group(2)
            continue
        if line.startswith("always"):
            conditions = []
            continue
        selector = re.match(r"casez? \((.*)\)$", line)
        if selector:
            conditions = names_in(selector.group(1))
            continue
        condition = re.match(r"(?:else )?if \((.*?)\)\s*(.*)$", line)
        if condition:
            conditions = names_in(condition.group(1))
            line = condition.group(2)
        elif line.startswith("else "):
            line = line[5:]
        assignment = re.match(r"(.*?) (<=|=) (.*);$", line)
        if assignment:
            target = names_in(assignment.group(1))
            if target:
                operands = names_in(assignment.group(3)) + conditions + target[1:]
                kind = registers if assignment.group(2) == "<=" else blocking
                kind.setdefault(base(target[0]), set()).update(map(base, operands))
    # variables of always @* blocks, as the process-preserving conversion
    # writes them, are nets formed from every value and condition they take
    for name, operands in blocking.items():
        if name not in drivers:
            drivers[name] = " ".join(sorted(operands))
    return drivers, registers, arrays


def read_vcd(path):
    """Name -> list of (time, value) changes, the first entry being the value at the start of the dump."""
    names, changes = {}, {}
    time = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("$var"):
                parts = line.split()
                names.setdefault(parts[3], []).append(parts[4])
                continue
            if line.startswith("#"):
                time = int(line[1:])
                continue
            if line.startswith("b"):
                value, code = line[1:].split()
            elif line[:1] in "01xzXZ" and len(line.strip()) > 1:
                value, code = line[0], line[1:].strip()
            else:
                continue
            if time is not None:
                changes.setdefault(code, []).append((time, value.lower()))
    return {name: changes.get(code, []) for code, code_names in names.items() for name in code_names}


def unknown(value):
    return value is None or "x" in value or "z" in value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("vcd")
    parser.add_argument("--at", type=int, required=True, help="a time at which the signals are unknown, in ps")
    parser.add_argument("--taken", action="store_true",
                        help="a multiplexer whose select is unknown takes its second input (select === 1)")
    parser.add_argument("signals", nargs="+")
    arguments = parser.parse_args()

    drivers, registers, arrays = read_netlist(arguments.netlist)
    history = read_vcd(arguments.vcd)

    def value_at(name, time):
        value = None
        for change_time, change in history.get(name, ()):
            if change_time > time:
                break
            value = change
        return value

    def unknown_since(name, time):
        """When the unknown value the name holds at this time began; None if it was never known in the dump."""
        began = None
        for change_time, change in history.get(name, ()):
            if change_time > time:
                break
            if unknown(change):
                if began is None:
                    began = change_time
            else:
                began = None
        first = history.get(name, [(0, None)])[0][0]
        return None if began == first else began

    def is_unknown(name, time):
        return name in arrays or (name in history and unknown(value_at(name, time)))

    def causes(name, time):
        """Operands whose unknown value at this time made the name unknown."""
        if name in registers:
            return [(operand, time - 1) for operand in registers[name]
                    if operand != name and is_unknown(operand, time - 1)]
        text = drivers.get(name)
        if text is None:
            return []
        operands = names_in(text)
        mux = MUX.match(text)
        if mux and names_in(mux.group(1)):
            select = base(names_in(mux.group(1))[0])
            value = value_at(select, time)
            if value in ("0", "1") or (arguments.taken and " === 1'b1 ?" in text):
                operands = names_in(mux.group(2) if value == "1" else mux.group(3))
        return [(operand, time) for operand in map(base, operands) if operand != name and is_unknown(operand, time)]

    for signal in arguments.signals:
        print("unknown value of %s at %d ps starts from:" % (signal, arguments.at))
        roots, seen, pending = {}, {signal}, [(signal, arguments.at)]
        while pending:
            name, time = pending.pop()
            if name in arrays:
                roots[name] = "memory, never written in the run"
                continue
            began = unknown_since(name, time)
            if began is None:
                if name in registers:
                    roots[name] = "register, unknown through reset"
                    continue
                began = history.get(name, [(time, None)])[0][0]
            found = causes(name, began)
            if not found:
                text = drivers.get(name, "")
                roots[name] = "net at %d ps: %s" % (began, text[:100]) if text else "no driver at %d ps" % began
            for operand, operand_time in found:
                if operand not in seen:
                    seen.add(operand)
                    pending.append((operand, operand_time))
        for name in sorted(roots, key=lambda item: item.lstrip("\\")):
            print("  %s: %s" % (name.lstrip("\\"), roots[name]))
        print("  (%d signals on the way)" % len(seen))


if __name__ == "__main__":
    main()
