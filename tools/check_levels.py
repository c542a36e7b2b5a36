#!/usr/bin/env python3
"""Logic levels of the synthesized design, within units and across their ports."""

import argparse
import collections
import json
import re
import sys

# Delay weights in LUT levels. A carry cell is one level from its data inputs
# and a tenth of one along the chain. A block RAM's output counts three levels
# because its clock-to-output (about 4.3 ns on speed grade 7) is that of three
# LUTs with their local routes.
LUT = 1.0
CARRY_RIPPLE = 0.1
EBR_OUTPUT = 3.0
EBR_INPUT = 1.0

SEQUENTIAL_CLOCK = {
    "TRELLIS_FF": ["CLK"],
    "DP16KD": ["CLKA", "CLKB"],
    "PDPW16KD": ["CLKW", "CLKR"],
    "TRELLIS_DPR16X4": ["WCK"],
    "IDDRX1F": ["SCLK"],
    "ODDRX1F": ["SCLK"],
}


def bits_of(connection):
    return [bit if isinstance(bit, int) else None for bit in connection]


class Module:
    """Port tables of one module: register to output, input to register, input to output."""

    def __init__(self, name, body, library):
        self.name = name
        self.body = body
        self.library = library
        self.ports = body.get("ports", {})
        self.unit_of_bit = {}
        self.paths = []

    def port_bits(self, direction):
        result = []
        for port, info in self.ports.items():
            if info["direction"] in (direction, "inout"):
                for index, bit in enumerate(info["bits"]):
                    if isinstance(bit, int):
                        result.append((port, index, bit))
        return result

    def graph(self):
        """Edges bit -> bit with weights, start bits with (clock, weight, unit) and end bits."""
        edges = collections.defaultdict(list)
        starts = collections.defaultdict(list)
        ends = collections.defaultdict(list)
        for cell_name, cell in self.body.get("cells", {}).items():
            kind = cell["type"]
            connections = {port: bits_of(value) for port, value in cell["connections"].items()}
            directions = cell.get("port_directions", {})
            if kind == "$scopeinfo":
                continue
            if kind == "LUT4":
                for port in "ABCD":
                    for bit in connections.get(port, []):
                        if bit is not None:
                            edges[bit].append((connections["Z"][0], LUT, None))
            elif kind == "CCU2C":
                outputs = [b for p in ("S0", "S1", "COUT") for b in connections.get(p, []) if b is not None]
                for port, bits in connections.items():
                    if directions.get(port) != "input":
                        continue
                    weight = CARRY_RIPPLE if port == "CIN" else LUT
                    for bit in bits:
                        if bit is not None:
                            for out in outputs:
                                edges[bit].append((out, weight, None))
            elif kind == "TRELLIS_DPR16X4":
                clock = self.clock_key(connections["WCK"][0])
                for bit in connections.get("DO", []):
                    if bit is not None:
                        starts[bit].append((clock, LUT, cell_name))
                        for address in connections.get("RAD", []):
                            if address is not None:
                                edges[address].append((bit, LUT, None))
                for port in ("WAD", "DI", "WRE"):
                    for bit in connections.get(port, []):
                        if bit is not None:
                            ends[bit].append((clock, 0.0, cell_name))
            elif kind in SEQUENTIAL_CLOCK:
                clocks = [connections[p][0] for p in SEQUENTIAL_CLOCK[kind] if p in connections]
                clock = self.clock_key(clocks[0]) if clocks else None
                ebr = kind in ("DP16KD", "PDPW16KD")
                for port, bits in connections.items():
                    if port in SEQUENTIAL_CLOCK[kind]:
                        continue
                    for bit in bits:
                        if bit is None:
                            continue
                        if directions.get(port) == "output":
                            starts[bit].append((clock, EBR_OUTPUT if ebr else 0.0, cell_name))
                        else:
                            ends[bit].append((clock, EBR_INPUT if ebr else 0.0, cell_name))
            elif kind in self.library:
                child = self.library[kind]
                table = child.tables()
                bit_of = {}
                for port, bits in connections.items():
                    for index, bit in enumerate(bits):
                        bit_of[(port, index)] = bit
                clock_of = {}
                for (port, index), bit in bit_of.items():
                    clock_of[("port", port, index)] = bit

                def parent_clock(key):
                    if key and key[0] == "port":
                        bit = clock_of.get(key)
                        return self.clock_key(bit) if bit is not None else None
                    return key

                for (port, index), entries in table["out"].items():
                    bit = bit_of.get((port, index))
                    if bit is None:
                        continue
                    for clock, weight in entries.items():
                        starts[bit].append((parent_clock(clock), weight, (cell_name, port)))
                for (port, index), entries in table["in"].items():
                    bit = bit_of.get((port, index))
                    if bit is None:
                        continue
                    for clock, weight in entries.items():
                        ends[bit].append((parent_clock(clock), weight, (cell_name, port)))
                for (source, target), weight in table["feed"].items():
                    a, b = bit_of.get(source), bit_of.get(target)
                    if a is not None and b is not None:
                        edges[a].append((b, weight, cell_name))
            else:
                # I/O buffers, PLL and other device cells end and start paths
                for port, bits in connections.items():
                    for bit in bits:
                        if bit is None:
                            continue
                        if directions.get(port) == "output":
                            starts[bit].append((("cell", kind), 0.0, cell_name))
                        else:
                            ends[bit].append((("cell", kind), 0.0, cell_name))
        return edges, starts, ends

    def clock_key(self, bit):
        for port, index, port_bit in self.port_bits("input"):
            if port_bit == bit:
                return ("port", port, index)
        return ("net", bit)

    _tables = None

    def tables(self):
        if self._tables is not None:
            return self._tables
        edges, starts, ends = self.graph()
        order = topological(edges)
        inputs = self.port_bits("input")
        outputs = self.port_bits("output")
        output_at = collections.defaultdict(list)
        for port, index, bit in outputs:
            output_at[bit].append((port, index))

        # register to output, per clock of the start
        out = collections.defaultdict(dict)
        arrival = longest_from(edges, order, {bit: [(c, w) for c, w, _ in s] for bit, s in starts.items()})
        for bit, entries in arrival.items():
            for port_index in output_at.get(bit, []):
                for clock, weight in entries.items():
                    if weight > out[port_index].get(clock, -1):
                        out[port_index][clock] = weight

        # input to register and input to output
        reverse = collections.defaultdict(list)
        for source, targets in edges.items():
            for target, weight, *_ in targets:
                reverse[target].append((source, weight))
        required = longest_from(reverse, list(reversed(order)),
                                {bit: [(c, w) for c, w, _ in e] for bit, e in ends.items()})
        to_output = longest_from(reverse, list(reversed(order)),
                                 {bit: [(pi, 0.0) for pi in output_at[bit]] for bit in output_at})
        inward = collections.defaultdict(dict)
        feed = {}
        for port, index, bit in inputs:
            for clock, weight in required.get(bit, {}).items():
                if weight > inward[(port, index)].get(clock, -1):
                    inward[(port, index)][clock] = weight
            for target, weight in to_output.get(bit, {}).items():
                feed[((port, index), target)] = weight
        self._tables = {"out": out, "in": inward, "feed": feed}
        return self._tables


def topological(edges):
    indegree = collections.Counter()
    nodes = set(edges)
    for targets in edges.values():
        for target, *_ in targets:
            indegree[target] += 1
            nodes.add(target)
    ready = [node for node in nodes if indegree[node] == 0]
    order = []
    while ready:
        node = ready.pop()
        order.append(node)
        for target, *_ in edges.get(node, []):
            indegree[target] -= 1
            if indegree[target] == 0:
                ready.append(target)
    if len(order) != len(nodes):
        raise SystemExit("combinational loop in the netlist, %d nodes left unordered" % (len(nodes) - len(order)))
    return order


def longest_from(edges, order, seeds):
    """For every node, the longest weighted distance from each seed key."""
    arrival = collections.defaultdict(dict)
    for node, entries in seeds.items():
        for key, weight in entries:
            if weight > arrival[node].get(key, -1):
                arrival[node][key] = weight
    for node in order:
        here = arrival.get(node)
        if not here:
            continue
        for target, weight, *_ in edges.get(node, []):
            there = arrival[target]
            for key, value in here.items():
                if value + weight > there.get(key, -1):
                    there[key] = value + weight
    return arrival


def unit_name(source):
    return source[0] if isinstance(source, tuple) else "top"


def describe(source):
    return "%s.%s" % source if isinstance(source, tuple) else "top " + source


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON netlist of flow/synth.tcl")
    parser.add_argument("--top", default="mr_top")
    parser.add_argument("--across", type=float, default=None,
                        help="fail when a path between two units has more levels than this")
    parser.add_argument("--within", type=float, default=None,
                        help="fail when a path inside one unit on clk_sys has more levels than this")
    parser.add_argument("--show", type=int, default=25)
    arguments = parser.parse_args()

    try:
        design = json.load(open(arguments.netlist))
    except (OSError, ValueError) as error:
        print("FAIL levels: cannot read %s (%s)" % (arguments.netlist, error))
        return 1
    library = {}
    for name, body in design["modules"].items():
        if body.get("attributes", {}).get("blackbox") or not body.get("cells"):
            continue
        library[name] = Module(name, body, library)
    if arguments.top not in library:
        print("FAIL levels: no module %s in %s" % (arguments.top, arguments.netlist))
        return 1
    top = library[arguments.top]
    units = [cell for cell in top.body["cells"].values() if cell["type"] in library]
    if not units:
        print("FAIL levels: %s holds no unit kept as its own hierarchy, so no boundary can be measured"
              % arguments.top)
        return 1

    # clock nets named by the top-level net that carries them
    names = {}
    for name, info in top.body["netnames"].items():
        for bit in info["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name

    def clock_name(key):
        if key and key[0] == "net":
            return names.get(key[1], str(key[1]))
        if key and key[0] == "port":
            return key[1]
        return str(key)

    # inside each unit, per clock
    print("Deepest register-to-register path inside each unit (levels, clock)")
    within = []
    for name, module in sorted(library.items()):
        if name == arguments.top:
            continue
        edges, starts, ends = module.graph()
        order = topological(edges)
        arrival = longest_from(edges, order, {bit: [(c, w) for c, w, _ in s] for bit, s in starts.items()})
        worst = {}
        for bit, entries in ends.items():
            for clock, weight, _ in entries:
                value = arrival.get(bit, {}).get(clock)
                if value is not None and value + weight > worst.get(clock, -1):
                    worst[clock] = value + weight
        for clock, value in worst.items():
            within.append((value, name, clock))
    instances = {cell["type"]: cell_name for cell_name, cell in top.body["cells"].items() if cell["type"] in library}
    clock_of_instance = {}
    for value, name, clock in sorted(within, reverse=True):
        label = instances.get(name, name)
        clock_label = clock
        if clock and clock[0] == "port":
            for cell_name, cell in top.body["cells"].items():
                if cell["type"] == name:
                    bit = cell["connections"][clock[1]][clock[2]]
                    clock_label = names.get(bit, bit)
                    break
        print("  %5.1f  %-28s %s" % (value, label, clock_label))

    # across the units of the top level, per start unit
    edges, starts, ends = top.graph()
    order = topological(edges)
    by_unit = collections.defaultdict(dict)
    for bit, entries in starts.items():
        for clock, weight, cell in entries:
            by_unit[unit_name(cell)].setdefault(bit, []).append(((clock, cell), weight))
    predecessors = collections.defaultdict(list)
    for source, targets in edges.items():
        for target, weight, via in targets:
            predecessors[target].append((source, weight, via))
    def chain(end_bit, key, seeds_of_unit, arrival):
        """Units crossed on the way back from end_bit to the start key."""
        crossed = []
        node = end_bit
        while True:
            value = arrival[node][key]
            if any(k == key and abs(w - value) < 1e-9 for k, w in seeds_of_unit.get(node, [])):
                break
            for source, weight, via in predecessors[node]:
                if abs(arrival.get(source, {}).get(key, -99) + weight - value) < 1e-9:
                    if via:
                        crossed.append(via)
                    node = source
                    break
            else:
                break
        return list(reversed(crossed))

    across = []
    for unit, seeds in by_unit.items():
        arrival = longest_from(edges, order, seeds)
        for bit, entries in ends.items():
            here = arrival.get(bit)
            if not here:
                continue
            for end_clock, weight, end_cell in entries:
                if unit_name(end_cell) == unit:
                    continue
                for (start_clock, start_cell), value in here.items():
                    if start_clock != end_clock or not start_clock or start_clock[0] == "cell":
                        continue
                    route = chain(bit, (start_clock, start_cell), seeds, arrival)
                    across.append((value + weight, describe(start_cell), describe(end_cell), clock_name(start_clock),
                                   route))
    best = {}
    for total, start, end, clock, route in across:
        key = (start, end)
        if total > best.get(key, (-1,))[0]:
            best[key] = (total, clock, route)
    ranked = sorted(((v[0], k[0], k[1], v[1], v[2]) for k, v in best.items()), reverse=True)
    print("\nDeepest paths between units (levels, from port, to port, clock, units passed through)")
    for total, start, end, clock, route in ranked[:arguments.show]:
        print("  %5.1f  %-40s -> %-40s %s%s" % (total, start, end, clock,
                                               "  via " + ", ".join(route) if route else ""))

    status = 0
    if arguments.across is not None:
        over = [r for r in ranked if r[0] > arguments.across]
        print("\n%d paths between units over %.1f levels" % (len(over), arguments.across))
        status |= bool(over)
    if arguments.within is not None:
        over = [w for w in within if w[0] > arguments.within]
        print("%d unit clocks over %.1f levels inside" % (len(over), arguments.within))
        status |= bool(over)
    return 1 if status else 0


if __name__ == "__main__":
    sys.exit(main())
