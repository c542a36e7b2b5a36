#!/usr/bin/env python3
"""Bound every clock crossing of the routed design against the clock and reset plan."""
import argparse
import json
import os
import re
import sys

DEFAULT_TIMING_DB = "/usr/local/share/trellis/database/ECP5/timing/speed_7/cells.json"
PLAN_TITLE = "Clock and reset plan"

# clock inputs of the sequential primitives
CLOCK_PORTS = {
    "TRELLIS_FF": ("CLK",),
    "DP16KD": ("CLKA", "CLKB"),
    "IOLOGIC": ("CLK",),
    "SIOLOGIC": ("CLK",),
}

# cells a path may pass through
COMBINATIONAL = {"TRELLIS_COMB", "TRELLIS_RAMW"}

# synchronizer kinds, as the plan's bound table names them
POINTER = "FIFO pointer"
HANDSHAKE = "FIFO reset handshake"
READ_DATA = "FIFO read data"
FAR_RESET = "FIFO far reset"
WRITE_STOP = "FIFO write stop"
LEVEL = "level synchronizer"
RESET = "reset synchronizer"
UNSYNCHRONISED = "unsynchronised"

# marks a path launched by the write clock of a distributed RAM
RAM = "/ram"

# first stages fed by a register with no logic between
NO_LOGIC = {POINTER, HANDSHAKE, LEVEL}


class CheckError(Exception):
    pass


def source_file(cell):
    src = cell.get("attributes", {}).get("src", "")
    first = src.split("|")[0]
    return os.path.basename(first.split(":")[0]) if first else ""


def parent(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


# plan

def read_tables(path):
    """The list-tables of the plan section, each a list of rows of cell texts."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = None
    for index, line in enumerate(lines[:-1]):
        if line.strip() == PLAN_TITLE and re.fullmatch(r"=+", lines[index + 1].strip() or "-"):
            start = index + 2
            break
    if start is None:
        raise CheckError(f"{path}: no section '{PLAN_TITLE}'")
    end = len(lines)
    for index in range(start, len(lines) - 1):
        if lines[index].strip() and re.fullmatch(r"=+", lines[index + 1].strip() or "-") and \
                len(lines[index + 1].strip()) >= len(lines[index].strip()):
            end = index
            break
    tables = []
    rows = None
    for line in lines[start:end]:
        if line.startswith(".. list-table::"):
            rows = []
            tables.append(rows)
            continue
        if rows is None:
            continue
        row = re.match(r"^   \* - ?(.*)$", line)
        cell = re.match(r"^     - ?(.*)$", line)
        more = re.match(r"^       (\S.*)$", line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
        elif more and rows:
            rows[-1][-1] = (rows[-1][-1] + " " + more.group(1).strip()).strip()
        elif line.strip() and not line.startswith("   :") and not line.startswith(" "):
            rows = None
    return [[[re.sub(r"``", "", cell) for cell in row] for row in table] for table in tables if table]


def find_table(tables, first, path):
    for table in tables:
        if table[0][0] == first:
            return table
    raise CheckError(f"{path}: the plan has no table headed '{first}'")


def read_plan(path):
    tables = read_tables(path)

    clocks = {}
    table = find_table(tables, "Clock", path)
    header = table[0]
    for row in table[1:]:
        if len(row) != len(header):
            raise CheckError(f"{path}: clock row '{row[0]}' has {len(row)} cells, not {len(header)}")
        entry = dict(zip(header, row))
        frequency = re.match(r"^([0-9.]+) MHz", entry.get("Frequency", ""))
        source = entry.get("Source", "")
        pll = re.search(r"\b(CLKOP|CLKOS2|CLKOS3|CLKOS)\b", source)
        pin = re.search(r"\bpin (\w+)", source)
        if not frequency or not (pll or pin):
            raise CheckError(f"{path}: cannot read the frequency or source of clock '{row[0]}'")
        key = ("PLL", pll.group(1)) if pll else ("pin", pin.group(1))
        clocks[key] = (row[0], 1000.0 / float(frequency.group(1)))

    crossings = []
    table = find_table(tables, "Crossing", path)
    header = table[0]
    for column in ("Instance", "From", "To", "Synchronizer"):
        if column not in header:
            raise CheckError(f"{path}: the crossing table has no column '{column}'")
    names = {name for name, _ in clocks.values()}
    for row in table[1:]:
        if len(row) != len(header):
            raise CheckError(f"{path}: crossing row '{row[0]}' has {len(row)} cells, not {len(header)}")
        entry = dict(zip(header, row))
        sources = [name.strip() for name in entry["From"].split(",")]
        target = entry["To"].strip()
        for name in sources + [target]:
            if name not in names:
                raise CheckError(f"{path}: crossing '{row[0]}' names clock '{name}', which the plan does not list")
        synchronizer = entry["Synchronizer"]
        expected = []
        if synchronizer.startswith("async_fifo"):
            if len(sources) != 1:
                raise CheckError(f"{path}: FIFO crossing '{row[0]}' must have one write clock")
            write, read = sources[0], target
            expected = [(POINTER, write, read), (POINTER, read, write), (HANDSHAKE, write, read),
                        (HANDSHAKE, read, write), (READ_DATA, write, read)]
            if "write stop" in synchronizer:
                expected.append((WRITE_STOP, read, write))
            if "far reset" in synchronizer:
                expected += [(FAR_RESET, write, read), (FAR_RESET, read, write)]
        elif synchronizer.startswith(("sync_level", "sync_echo")):
            expected = [(LEVEL, name, target) for name in sources]
        elif synchronizer.startswith("reset_sync"):
            expected = [(RESET, name, target) for name in sources]
        else:
            raise CheckError(f"{path}: crossing '{row[0]}' has an unknown synchronizer '{synchronizer}'")
        pattern = entry["Instance"].strip()
        crossings.append({"name": row[0], "pattern": pattern, "expected": expected})

    bounds = {}
    table = find_table(tables, "Path", path)
    header = table[0]
    directions = []
    for column in header[1:]:
        match = re.fullmatch(r"(\w+) to (\w+)", column)
        if not match or match.group(1) not in names or match.group(2) not in names:
            raise CheckError(f"{path}: bound column '{column}' is not 'clock to clock'")
        directions.append((match.group(1), match.group(2)))
    for row in table[1:]:
        if len(row) != len(header):
            raise CheckError(f"{path}: bound row '{row[0]}' has {len(row)} cells, not {len(header)}")
        if row[0] not in (POINTER, HANDSHAKE, READ_DATA, WRITE_STOP, FAR_RESET, LEVEL, RESET):
            raise CheckError(f"{path}: unknown path kind '{row[0]}' in the bound table")
        for direction, text in zip(directions, row[1:]):
            if text in ("-", "–", ""):
                continue
            try:
                bounds[(row[0],) + direction] = float(text)
            except ValueError:
                raise CheckError(f"{path}: bound '{text}' of {row[0]} is not a number of ns")
    return clocks, crossings, bounds


# routed netlist and delays

def read_netlist(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise CheckError(f"{path}: expected one flattened module, found {len(modules)}")
    module = next(iter(modules.values()))
    for key in ("cells", "netnames", "ports"):
        if key not in module:
            raise CheckError(f"{path}: no '{key}'")
    return module


def read_sdf(path):
    """IOPATH and setup delays per cell and INTERCONNECT delays per sink, in ps (max corner)."""
    number = r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)"
    iopath = re.compile(r"^\(IOPATH (\S+) (\S+) " + number + r" " + number + r"\)$")
    check = re.compile(r"^\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) "
                       + number + r" " + number + r"\)$")
    wire = re.compile(r"^\(INTERCONNECT (\S+) (\S+) " + number + r" " + number + r"\)$")
    arcs, setups, nets = {}, {}, {}
    cell = None
    depth = 0
    last = ""
    with open(path) as handle:
        for count, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            last = line
            depth += line.count("(") - line.count(")")
            if line.startswith("(INTERCONNECT"):
                match = wire.match(line)
                if not match:
                    raise CheckError(f"{path}:{count}: cannot parse '{line}'")
                source = re.split(r"(?<!\\)/", match.group(1))
                sink = re.split(r"(?<!\\)/", match.group(2))
                if len(source) != 2 or len(sink) != 2:
                    raise CheckError(f"{path}:{count}: cannot split '{line}'")
                delay = max(float(match.group(5)), float(match.group(8)))
                nets[(unescape(source[0]), source[1], unescape(sink[0]), sink[1])] = delay
            elif line.startswith("(IOPATH"):
                match = iopath.match(line)
                if not match or cell is None:
                    raise CheckError(f"{path}:{count}: cannot parse '{line}'")
                delay = max(float(match.group(5)), float(match.group(8)))
                arcs.setdefault(cell, {})[(match.group(1), match.group(2))] = delay
            elif line.startswith("(SETUPHOLD"):
                match = check.match(line)
                if not match or cell is None:
                    raise CheckError(f"{path}:{count}: cannot parse '{line}'")
                setup = float(match.group(5))
                key = (match.group(1), match.group(2))
                setups.setdefault(cell, {})[key] = max(setup, setups.get(cell, {}).get(key, setup))
            elif line.startswith("(INSTANCE"):
                match = re.match(r"^\(INSTANCE ?(.*)\)$", line)
                if not match:
                    raise CheckError(f"{path}:{count}: cannot parse '{line}'")
                cell = unescape(match.group(1))
            elif line.startswith("(CELL") and not line.startswith("(CELLTYPE"):
                cell = None
            elif re.match(r"^\((DELAYFILE|SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER|TIMESCALE|CELLTYPE|DELAY|"
                          r"ABSOLUTE|TIMINGCHECK)\b", line) or re.fullmatch(r"\)+", line):
                pass
            else:
                raise CheckError(f"{path}:{count}: cannot parse '{line}'")
    if depth != 0 or last != ")":
        raise CheckError(f"{path}: the file ends inside a block (cut short?)")
    if not nets or not arcs:
        raise CheckError(f"{path}: no INTERCONNECT or IOPATH delays")
    return arcs, setups, nets


def read_ram_clock_to_out(path):
    """Write clock to read output of distributed RAM, which nextpnr neither times nor writes."""
    with open(path) as handle:
        cells = json.load(handle)
    delays = [max(entry["rising"][2], entry["falling"][2]) for entry in cells.get("SDPRAME", [])
              if entry.get("type") == "IOPath" and entry.get("from_pin") == "WCK"]
    if not delays:
        raise CheckError(f"{path}: no SDPRAME WCK to F delay")
    return float(max(delays))


class Design:
    def __init__(self, module, arcs, setups, nets, ram_delay, clocks):
        self.cells = module["cells"]
        self.arcs, self.setups, self.nets, self.ram_delay = arcs, setups, nets, ram_delay
        self.driver = {}
        self.names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, name)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)
        self.pins = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                self.pins[bit] = name
        self.clocks = clocks
        self.domains = {}
        self.memo = {}
        self.users = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input" and port in ("M", "DI"):
                    for bit in bits:
                        if isinstance(bit, int):
                            self.users.setdefault(bit, []).append(name)
        self.reached = {}

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def clock_of(self, cell, port):
        """Clock name of the net on a clock port, traced back through DCCA to its pin or PLL output."""
        bit = self.bit(cell, port)
        seen = 0
        while bit is not None and seen < 8:
            seen += 1
            if bit in self.domains:
                return self.domains[bit]
            driver = self.driver.get(bit)
            if driver is None:
                break
            name, out = driver
            kind = self.cells[name]["type"]
            if kind == "DCCA":
                bit = self.bit(name, "CLKI")
                continue
            if kind == "TRELLIS_IO":
                pad = self.bit(name, "B")
                key = ("pin", self.pins.get(pad, "?"))
            elif kind == "EHXPLLL":
                key = ("PLL", out)
            else:
                raise CheckError(f"clock of {cell}/{port} comes from {kind} {name}")
            if key not in self.clocks:
                raise CheckError(f"clock of {cell}/{port} comes from {key[0]} {key[1]}, which the plan does not list")
            return self.clocks[key][0]
        raise CheckError(f"cannot trace the clock of {cell}/{port}")

    def sequential(self, name):
        """Clock port of each clocked input of a sequential cell, or None for a combinational cell."""
        cell = self.cells[name]
        kind = cell["type"]
        if kind == "TRELLIS_COMB":
            if cell["parameters"].get("MODE") == "DPRAM":
                return {port: "WCK" for port in cell["connections"] if re.fullmatch(r"WD|WAD\d|WRE", port)}
            return None
        if kind in COMBINATIONAL:
            return None
        if kind in CLOCK_PORTS:
            result = {}
            clocks = CLOCK_PORTS[kind]
            for port, direction in cell["port_directions"].items():
                if direction != "input" or port in clocks or not cell["connections"].get(port):
                    continue
                if kind == "DP16KD":
                    side = re.sub(r"\d+$", "", port)[-1:]
                    result[port] = "CLKB" if side == "B" else "CLKA"
                else:
                    result[port] = clocks[0]
            return result
        return {}

    def interconnect(self, source, sink):
        key = source + sink
        if key not in self.nets:
            raise CheckError(f"the SDF has no routed delay from {source[0]}/{source[1]} to {sink[0]}/{sink[1]}")
        return self.nets[key]

    def arrivals(self, cell, port):
        """Worst arrival (ps) at an output pin per launching clock: {clock: (ps, start, through)}."""
        key = (cell, port)
        if key in self.memo:
            result = self.memo[key]
            if result is None:
                raise CheckError(f"combinational loop through {cell}/{port}")
            return result
        self.memo[key] = None
        info = self.cells[cell]
        kind = info["type"]
        result = {}
        if kind == "TRELLIS_FF" or kind in ("DP16KD", "IOLOGIC", "SIOLOGIC"):
            clocks = [clock for clock in CLOCK_PORTS[kind] if (clock, port) in self.arcs.get(cell, {})]
            if not clocks:
                raise CheckError(f"the SDF has no clock-to-output delay for {cell}/{port}")
            clock = clocks[0]
            result[self.clock_of(cell, clock)] = (self.arcs[cell][(clock, port)], (cell, clock), None)
        elif kind == "TRELLIS_IO":
            result["pin " + self.pins.get(self.bit(cell, "B"), cell)] = (0.0, (cell, port), None)
        elif kind == "EHXPLLL":
            result["PLL " + port] = (0.0, (cell, port), None)
        elif kind in COMBINATIONAL:
            if kind == "TRELLIS_COMB" and info["parameters"].get("MODE") == "DPRAM" and port == "F":
                delay = self.arcs.get(cell, {}).get(("WCK", port), self.ram_delay)
                result[self.clock_of(cell, "WCK") + RAM] = (delay, (cell, "WCK"), None)
            for (source, target), delay in self.arcs.get(cell, {}).items():
                if target != port or source == "WCK":
                    continue
                bit = self.bit(cell, source)
                driver = self.driver.get(bit) if bit is not None else None
                if driver is None:
                    continue
                wire = self.interconnect(driver, (cell, source))
                for clock, (arrival, start, _) in self.arrivals(*driver).items():
                    total = arrival + wire + delay
                    if clock not in result or total > result[clock][0]:
                        result[clock] = (total, start, (driver, source))
        elif kind == "DCCA":
            raise CheckError(f"the clock out of {cell} is used as data")
        else:
            raise CheckError(f"cannot time through {kind} {cell}")
        self.memo[key] = result
        return result

    def reach(self, cell, port):
        """Launching clocks of an output pin by connection alone, to catch a path the SDF has no arc for."""
        key = (cell, port)
        if key in self.reached:
            return self.reached[key]
        self.reached[key] = set()
        info = self.cells[cell]
        if info["type"] in COMBINATIONAL:
            result = set()
            if info["type"] == "TRELLIS_COMB" and info["parameters"].get("MODE") == "DPRAM" and port == "F":
                result.add(self.clock_of(cell, "WCK") + RAM)
            # The write port of a RAM slice routes each input to one output, so
            # its arcs are taken from the SDF; every other cell counts as all inputs to all outputs.
            paired = {source for source, target in self.arcs.get(cell, {}) if target == port}
            for source, direction in info["port_directions"].items():
                if direction != "input" or re.fullmatch(r"WCK|WD|WAD\d|WRE", source):
                    continue
                if info["type"] == "TRELLIS_RAMW" and paired and source not in paired:
                    continue
                bit = self.bit(cell, source)
                driver = self.driver.get(bit) if bit is not None else None
                if driver is not None:
                    result |= self.reach(*driver)
        else:
            result = set(self.arrivals(cell, port))
        self.reached[key] = result
        return result

    def reset_instance(self, cell):
        """Instance of a reset synchronizer, found from the names of the stages chained with this one."""
        def stage(name):
            info = self.cells.get(name)
            return info is not None and info["type"] == "TRELLIS_FF" and \
                source_file(info) == "reset_sync.sv" and self.bit(name, "LSR") == self.bit(cell, "LSR")

        chain, todo = {cell}, [cell]
        while todo:
            name = todo.pop()
            neighbours = []
            for port in ("M", "DI"):
                bit = self.bit(name, port)
                if bit in self.driver:
                    neighbours.append(self.driver[bit][0])
            neighbours += self.users.get(self.bit(name, "Q"), [])
            for other in neighbours:
                if other not in chain and stage(other):
                    chain.add(other)
                    todo.append(other)
        named = [re.match(r"^(.*)\.stages_", name) for name in chain]
        parents = [match.group(1) for match in named if match] or [parent(name) for name in chain]
        return max(sorted(set(parents)), key=parents.count)

    def write_stop_instance(self, cell):
        """FIFO of a write stop flag, found from the write pointer its output closes.

        Synthesis may name the flag after a net of the logic it feeds, so the
        name alone can point at the FIFO's parent."""
        if not hasattr(self, "inputs"):
            self.inputs = {}
            for name, info in self.cells.items():
                for port, bits in info["connections"].items():
                    if info["port_directions"].get(port) == "input":
                        for bit in bits:
                            if isinstance(bit, int):
                                self.inputs.setdefault(bit, []).append(name)
        seen, level = {cell}, [cell]
        for _ in range(4):
            following = []
            for name in level:
                for user in self.inputs.get(self.bit(name, "Q"), []) + self.inputs.get(self.bit(name, "F"), []):
                    if user in seen:
                        continue
                    seen.add(user)
                    pointer = re.match(r"^(.*)\.wr_(?:binary|gray)_", user)
                    if pointer and self.cells[user]["type"] == "TRELLIS_FF":
                        return pointer.group(1)
                    if self.cells[user]["type"] == "TRELLIS_COMB":
                        following.append(user)
            level = following
        return re.sub(r"\.g_\w+$", "", parent(cell))

    def trace(self, cell, port, clock):
        """Cells of the worst path from the launching cell to the given output pin."""
        path = [cell]
        while True:
            _, _, through = self.memo[(cell, port)][clock]
            if through is None:
                return list(reversed(path))
            (cell, port), _ = through
            path.append(cell)


def classify(design, end, pin, start):
    """Kind and instance of a crossing from its capturing cell and pin and its launching cell."""
    cell = design.cells[end]
    start_cell = design.cells[start]
    origin = source_file(cell)
    if start_cell["type"] == "TRELLIS_COMB":
        memory = re.match(r"^(.*)\.memory\b", start)
        reader = re.match(r"^(.*)\.rd_data_", end)
        if memory and reader and memory.group(1) == reader.group(1) and pin in ("DI", "M"):
            return READ_DATA, memory.group(1)
        return UNSYNCHRONISED, end
    if origin == "reset_sync.sv" and pin == "LSR" and cell["parameters"].get("SRMODE") == "ASYNC":
        instance = design.reset_instance(end)
        fifo = re.match(r"^(.*)\.(?:wr|rd)_reset\.[^.]+$", instance)
        if fifo:
            return FAR_RESET, fifo.group(1)
        return RESET, instance
    if origin in ("sync_level.sv", "sync_echo.sv") and pin in ("DI", "M"):
        stages = re.match(r"^(.*)\.stages_", end)
        instance = stages.group(1) if stages else parent(end)
        fifo = re.match(r"^(.*)\.(?:wr|rd)_pointer_sync$", instance)
        if fifo:
            return POINTER, fifo.group(1)
        fifo = re.match(r"^(.*)\.(?:wr|rd)_reset\.[^.]+$", instance)
        if fifo:
            return HANDSHAKE, fifo.group(1)
        return LEVEL, instance
    if origin == "async_fifo.sv" and pin == "LSR" and cell["parameters"].get("SRMODE") == "ASYNC":
        return WRITE_STOP, design.write_stop_instance(end)
    return UNSYNCHRONISED, end


def instance_pattern(pattern):
    return re.sub(r"\\\[\\\*\\\]", r"\\[\\d+\\]", re.escape(pattern))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="nextpnr --write JSON of the routed design")
    parser.add_argument("sdf", help="nextpnr --sdf of the same run")
    parser.add_argument("--plan", default="doc/interface.rst", help="document with the clock and reset plan")
    parser.add_argument("--timing-db", default=os.environ.get("TRELLIS_TIMING", DEFAULT_TIMING_DB),
                        help="Trellis cells.json of speed grade 7")
    parser.add_argument("--paths", action="store_true", help="print the cells of each worst path")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    failures = []
    try:
        clocks, crossings, bounds = read_plan(arguments.plan)
        ram_delay = read_ram_clock_to_out(arguments.timing_db)
        module = read_netlist(arguments.routed)
        arcs, setups, nets = read_sdf(arguments.sdf)
        design = Design(module, arcs, setups, nets, ram_delay, clocks)

        # every clocked input, with the clocks that launch into it
        groups = {}
        asynchronous = {}
        ram_reads = {}
        for name in sorted(design.cells):
            inputs = design.sequential(name)
            if not inputs:
                continue
            for pin, clock_port in sorted(inputs.items()):
                bit = design.bit(name, pin)
                driver = design.driver.get(bit) if bit is not None else None
                if driver is None:
                    continue
                capture = design.clock_of(name, clock_port)
                wire = design.interconnect(driver, (name, pin))
                setup = setups.get(name, {}).get((pin, clock_port))
                if setup is None:
                    if design.cells[name]["type"] == "TRELLIS_FF":
                        raise CheckError(f"the SDF has no setup time for {name}/{pin}")
                    setup = 0.0
                timed = design.arrivals(*driver)
                for launch in sorted(design.reach(*driver) - set(timed)):
                    if launch != capture:
                        raise CheckError(f"{launch} reaches {name}/{pin} through a cell the SDF gives no delay for")
                for key, (arrival, start, _) in timed.items():
                    launch = key[:-len(RAM)] if key.endswith(RAM) else key
                    total = (arrival + wire + setup) / 1000.0
                    if launch == capture:
                        if key.endswith(RAM) and total > ram_reads.get(capture, (-1.0,))[0]:
                            ram_reads[capture] = (total, design.trace(*driver, key) + [name])
                        continue
                    path = design.trace(*driver, key) + [name]
                    levels = sum(1 for cell in path[1:-1] if design.cells[cell]["type"] == "TRELLIS_COMB")
                    if launch.startswith("pin ") or launch.startswith("PLL "):
                        kind, instance = classify(design, name, pin, start[0])
                        asynchronous.setdefault((launch, kind, instance, capture), []).append((total, path))
                        continue
                    kind, instance = classify(design, name, pin, start[0])
                    entry = groups.setdefault((kind, instance, launch, capture),
                                              {"worst": -1.0, "bits": 0, "path": None, "levels": 0})
                    entry["bits"] += 1
                    entry["levels"] = max(entry["levels"], levels)
                    if total > entry["worst"]:
                        entry["worst"], entry["path"] = total, path
    except (OSError, ValueError, KeyError, CheckError) as problem:
        print(f"check_crossings: {problem}")
        print("check_crossings: FAILED")
        return 1

    # match against the plan
    found = {}
    for row in crossings:
        row["instances"] = set()
    for key, entry in sorted(groups.items()):
        kind, instance, launch, capture = key
        owner = None
        for row in crossings:
            if re.fullmatch(instance_pattern(row["pattern"]), instance) and \
                    (kind, launch, capture) in row["expected"]:
                owner = row
                break
        if owner is None:
            failures.append(f"{kind} {instance}, {launch} to {capture}: a crossing the plan does not list")
        else:
            owner["instances"].add(instance)
            found.setdefault((owner["name"], instance), set()).add((kind, launch, capture))
        bound = bounds.get((kind, launch, capture))
        entry["bound"] = bound
        if kind == UNSYNCHRONISED:
            failures.append(f"{instance}: {launch} reaches {capture} with no synchronizer")
        elif bound is None:
            failures.append(f"{kind} {instance}, {launch} to {capture}: the plan gives no bound")
        elif entry["worst"] > bound:
            failures.append(f"{kind} {instance}, {launch} to {capture}: {entry['worst']:.2f} ns "
                            f"over its bound of {bound:.2f} ns")
        if kind in NO_LOGIC and entry["levels"]:
            failures.append(f"{kind} {instance}, {launch} to {capture}: {entry['levels']} logic levels "
                            f"before the first stage")
    for row in crossings:
        if not row["instances"]:
            failures.append(f"crossing '{row['name']}' ({row['pattern']}) not found in the netlist")
        for instance in sorted(row["instances"]):
            for kind, launch, capture in row["expected"]:
                if (kind, launch, capture) not in found.get((row["name"], instance), set()):
                    failures.append(f"crossing '{row['name']}': no {kind} path from {launch} to {capture} "
                                    f"in {instance}")

    # asynchronous sources of the resets
    for (launch, kind, instance, capture), paths in sorted(asynchronous.items()):
        if launch in ("PLL LOCK", "pin reset_n") and kind not in (RESET, LEVEL):
            failures.append(f"{launch} reaches {instance} in {capture} with no synchronizer")

    # report
    print(f"{'kind':33s} {'from':9s} {'to':9s} {'worst ns':>8s} {'bound':>6s} {'bits':>5s} {'levels':>6s}  instance")
    for key in sorted(groups, key=lambda key: (key[2], key[3], key[0], key[1])):
        kind, instance, launch, capture = key
        entry = groups[key]
        bound = f"{entry['bound']:.2f}" if entry["bound"] is not None else "-"
        print(f"{kind:33s} {launch:9s} {capture:9s} {entry['worst']:8.2f} {bound:>6s} {entry['bits']:5d} "
              f"{entry['levels']:6d}  {instance}")
        if arguments.paths:
            print("    " + " -> ".join(entry["path"]))
    print()
    print("worst of each direction")
    directions = {}
    for (kind, instance, launch, capture), entry in groups.items():
        slack = (entry["bound"] - entry["worst"]) if entry["bound"] is not None else float("-inf")
        best = directions.get((launch, capture))
        if best is None or slack < best[0]:
            directions[(launch, capture)] = (slack, kind, instance, entry)
    for (launch, capture), (slack, kind, instance, entry) in sorted(directions.items()):
        bound = f"{entry['bound']:.2f} ns" if entry["bound"] is not None else "none"
        print(f"  {launch} to {capture}: {kind} {instance}, {entry['worst']:.2f} ns against {bound}")
        print("    " + " -> ".join(entry["path"]))
    print()
    print("distributed RAM read after a write on the same clock, which nextpnr does not time")
    periods = {name: period for name, period in clocks.values()}
    for capture, (total, path) in sorted(ram_reads.items()):
        verdict = "within" if total <= periods[capture] else "OVER"
        print(f"  {capture}: {total:.2f} ns against its period of {periods[capture]:.2f} ns, {verdict}")
        print("    " + " -> ".join(path))
        if total > periods[capture]:
            failures.append(f"distributed RAM read on {capture}: {total:.2f} ns over the period")
    print()
    print("asynchronous reset sources, not timed")
    for (launch, kind, instance, capture), paths in sorted(asynchronous.items()):
        if launch in ("PLL LOCK", "pin reset_n"):
            print(f"  {launch} to {kind} {instance} ({capture}), {max(total for total, _ in paths):.2f} ns")
    print(f"distributed RAM write clock to output: {ram_delay / 1000.0:.3f} ns from the Trellis timing database")

    print()
    for failure in failures:
        print(f"error: {failure}")
    print(f"check_crossings: {len(groups)} crossing groups, " + ("FAILED" if failures else "OK"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
