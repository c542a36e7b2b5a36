#!/usr/bin/env python3
"""Check the pin and bank plan of mr_top against the device database."""
import argparse
import json
import os
import re
import sys

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

# Supply each I/O standard needs on its bank
VCCIO = {
    "LVCMOS33": 3.3,
    "LVTTL33": 3.3,
    "LVCMOS25": 2.5,
    "LVCMOS18": 1.8,
    "LVCMOS15": 1.5,
    "LVCMOS12": 1.2,
    "SSTL18_I": 1.8,
    "SSTL15_I": 1.5,
    "SSTL135_I": 1.35,
}

IOBUF_KEYS = {"IO_TYPE", "DRIVE", "SLEWRATE", "PULLMODE", "OPENDRAIN", "HYSTERESIS", "CLAMP", "TERMINATION"}
SYSCONFIG_KEYS = {"SLAVE_SPI_PORT", "MASTER_SPI_PORT", "SLAVE_PARALLEL_PORT", "BACKGROUND_RECONFIG", "DONE_EX",
                  "DONE_OD", "DONE_PULL", "MCCLK_FREQ", "TRANSFR", "CONFIG_IOVOLTAGE", "CONFIG_SECURE", "WAKE_UP",
                  "COMPRESS_CONFIG", "CONFIG_MODE", "INBUF"}

# Interface of every port: name pattern, interface, allowed banks, I/O
# standard, and an exact pin or a pin function where the board needs one.
# The first matching rule applies.
RULES = [
    (r"clk_ref", "reference clock", {7}, "LVCMOS33", {"pin": "C2"}),
    (r"reset_n|program_n|led\[\d+\]", "board", {2, 3, 7}, "LVCMOS33", {}),
    (r"sdram_a_\w+(\[\d+\])?", "SDRAM A", {6, 7}, "LVCMOS33", {}),
    (r"sdram_b_\w+(\[\d+\])?", "SDRAM B", {2, 3}, "LVCMOS33", {}),
    (r"rgmii_rxc", "RGMII", {0, 1}, "LVCMOS25", {"function": r"PCLKT\d_\d"}),
    (r"rgmii_\w+(\[\d+\])?|mdc|mdio|phy_rst_n", "RGMII", {0, 1}, "LVCMOS25", {}),
    (r"cam_pclk", "camera clock", {6}, "LVCMOS33", {"pin": "H2"}),
    (r"cam_\w+(\[\d+\])?", "camera", {4, 8}, "LVCMOS33", {}),
    (r"flash_cs_n", "flash", {8}, "LVCMOS33", {"function": r"SN/CSN"}),
    (r"flash_d\[0\]", "flash", {8}, "LVCMOS33", {"function": r"D0/.*"}),
    (r"flash_d\[1\]", "flash", {8}, "LVCMOS33", {"function": r"D1/.*"}),
    (r"flash_d\[2\]", "flash", {8}, "LVCMOS33", {"function": r"D2/.*"}),
    (r"flash_d\[3\]", "flash", {8}, "LVCMOS33", {"function": r"D3/.*"}),
]

# Ports that are clocks need a FREQUENCY PORT constraint
CLOCK_PORTS = {"clk_ref", "cam_pclk", "rgmii_rxc"}

# Byte lanes that must sit in one DQS group each: data bits and mask
LANES = [(channel, lane) for channel in ("a", "b") for lane in range(4)]


class PinError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_top_ports(path, top):
    """Return {bit name: direction} from the ANSI port list of the top module."""
    with open(path) as handle:
        text = strip_comments(handle.read())
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not match:
        raise PinError(f"{path}: module {top} not found")
    position = match.end()
    header = re.match(r"\s*#\s*\(", text[position:])
    if header:
        position = skip_parentheses(text, position + header.end() - 1)
    opening = re.match(r"\s*\(", text[position:])
    if not opening:
        raise PinError(f"{path}: no port list after module {top}")
    start = position + opening.end()
    end = skip_parentheses(text, start - 1) - 1
    ports = {}
    direction = None
    width = None
    for item in text[start:end].split(","):
        item = " ".join(item.split())
        if not item:
            raise PinError(f"{path}: empty entry in the port list of {top}")
        declaration = re.fullmatch(
            r"(?:(input|output|inout)\s+)?(?:(logic|wire|tri|reg)\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)", item)
        if not declaration:
            raise PinError(f"{path}: cannot parse port declaration '{item}'")
        new_direction, kind, msb, lsb, name = declaration.groups()
        if new_direction:
            direction = new_direction
            width = (int(msb), int(lsb)) if msb is not None else None
        elif kind or msb is not None:
            raise PinError(f"{path}: port '{item}' has a type but no direction")
        if direction is None:
            raise PinError(f"{path}: port '{name}' has no direction")
        if width is None:
            ports[name] = direction
        else:
            high, low = max(width), min(width)
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def skip_parentheses(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise PinError("unbalanced parentheses in the module header")


def unquote(word):
    if len(word) >= 2 and word[0] == '"' and word[-1] == '"':
        return word[1:-1]
    return word


def read_lpf(path):
    """Parse the statements nextpnr understands; anything else is an error."""
    locate, iobuf, frequency, sysconfig = {}, {}, [], {}
    errors = []
    with open(path) as handle:
        lines = handle.readlines()
    pending = ""
    pending_line = 0
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].split("//", 1)[0]
        if not line.strip():
            continue
        if not pending:
            pending_line = number
        pending += " " + line
        while ";" in pending:
            statement, pending = pending.split(";", 1)
            words = statement.split()
            where = f"{path}:{pending_line}"
            pending_line = number
            if not words:
                errors.append(f"{where}: empty statement")
                continue
            verb = words[0]
            if verb == "LOCATE" and len(words) == 5 and words[1] == "COMP" and words[3] == "SITE":
                port, site = unquote(words[2]), unquote(words[4])
                if port in locate:
                    errors.append(f"{where}: {port} located twice ({locate[port][0]} and {site})")
                locate[port] = (site, where)
            elif verb == "IOBUF" and len(words) >= 3 and words[1] == "PORT":
                port = unquote(words[2])
                settings = iobuf.setdefault(port, {})
                for word in words[3:]:
                    key, equals, value = word.partition("=")
                    if not equals or key not in IOBUF_KEYS:
                        errors.append(f"{where}: unknown IOBUF setting '{word}'")
                        continue
                    settings[key] = value
            elif verb == "FREQUENCY" and len(words) == 5 and words[1] in ("PORT", "NET"):
                try:
                    value = float(words[3])
                except ValueError:
                    errors.append(f"{where}: bad frequency '{words[3]}'")
                    continue
                scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}.get(words[4].upper())
                if scale is None:
                    errors.append(f"{where}: bad frequency unit '{words[4]}'")
                    continue
                frequency.append((words[1], unquote(words[2]), value * scale, where))
            elif verb == "SYSCONFIG" and len(words) >= 2:
                for word in words[1:]:
                    key, equals, value = word.partition("=")
                    if not equals or key not in SYSCONFIG_KEYS:
                        errors.append(f"{where}: unknown SYSCONFIG setting '{word}'")
                    sysconfig[key] = value
            elif verb == "BLOCK" and len(words) == 2 and words[1] in ("ASYNCPATHS", "RESETPATHS"):
                pass
            else:
                errors.append(f"{where}: unsupported statement '{' '.join(words)}'")
    if pending.strip():
        errors.append(f"{path}: statement without ';' at the end of the file")
    return locate, iobuf, frequency, sysconfig, errors


def read_iodb(path, package):
    with open(path) as handle:
        database = json.load(handle)
    if package not in database.get("packages", {}):
        raise PinError(f"{path}: package {package} not in the database")
    metadata = {(entry["row"], entry["col"], entry["pio"]): entry for entry in database["pio_metadata"]}
    pins = {}
    for name, location in database["packages"][package].items():
        entry = metadata.get((location["row"], location["col"], location["pio"]))
        if entry is None:
            raise PinError(f"{path}: pin {name} has no PIO metadata")
        pins[name] = {
            "bank": entry["bank"],
            "function": entry.get("function", ""),
            "dqs": dqs_group(entry.get("dqs", "")),
            "site": f"R{location['row']}C{location['col']}{location['pio']}",
        }
    return pins


def dqs_group(name):
    """LDQ41, LDQS41 and LDQSN41 are pins of one group, named LDQ41 here."""
    match = re.fullmatch(r"([LRTB])DQ(?:SN?)?(\d+)", name)
    return f"{match.group(1)}DQ{match.group(2)}" if match else name


def rule_for(port):
    for pattern, interface, banks, io_type, pin_rule in RULES:
        if re.fullmatch(pattern, port):
            return interface, banks, io_type, pin_rule
    return None


def bit_key(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def check(ports, locate, iobuf, frequency, pins, top_text):
    errors = []
    rows = []
    used = {}

    for port in sorted(set(locate) | set(iobuf)):
        if port not in ports:
            errors.append(f"constraint for '{port}', which is not a port of the top")

    for port in sorted(ports, key=bit_key):
        rule = rule_for(port)
        if rule is None:
            errors.append(f"{port}: no interface rule covers this port")
            continue
        interface, banks, io_type_wanted, pin_rule = rule
        if port not in locate:
            errors.append(f"{port}: no LOCATE")
            continue
        site, where = locate[port]
        io_type = iobuf.get(port, {}).get("IO_TYPE")
        if io_type is None:
            errors.append(f"{port}: no IO_TYPE")
        elif io_type not in VCCIO:
            errors.append(f"{port}: unknown IO_TYPE {io_type}")
        elif io_type != io_type_wanted:
            errors.append(f"{port}: IO_TYPE {io_type}, the {interface} interface uses {io_type_wanted}")
        if site not in pins:
            errors.append(f"{where}: pin {site} of {port} does not exist in {PACKAGE}")
            continue
        pin = pins[site]
        if site in used:
            errors.append(f"{where}: pin {site} carries both {used[site]} and {port}")
        used[site] = port
        if pin["bank"] not in banks:
            errors.append(f"{port}: pin {site} is in bank {pin['bank']}, the {interface} interface uses banks "
                          f"{', '.join(str(bank) for bank in sorted(banks))}")
        if "pin" in pin_rule and site != pin_rule["pin"]:
            errors.append(f"{port}: must be on {pin_rule['pin']}, found {site}")
        if "function" in pin_rule and not re.fullmatch(pin_rule["function"], pin["function"]):
            errors.append(f"{port}: pin {site} has function '{pin['function'] or 'none'}', "
                          f"needs '{pin_rule['function']}'")
        rows.append((port, site, pin["bank"], interface, io_type or "-", pin["function"], pin["dqs"]))

    # one supply per bank
    supplies = {}
    for port, site, bank, _, io_type, _, _ in rows:
        if io_type in VCCIO:
            supplies.setdefault(bank, {}).setdefault(VCCIO[io_type], []).append(port)
    for bank, levels in sorted(supplies.items()):
        if len(levels) > 1:
            detail = "; ".join(f"{level} V: {', '.join(names[:3])}{' ...' if len(names) > 3 else ''}"
                               for level, names in sorted(levels.items()))
            errors.append(f"bank {bank} needs more than one VCCIO ({detail})")

    # byte lanes
    by_port = {row[0]: row for row in rows}
    for channel, lane in LANES:
        members = [f"sdram_{channel}_dq[{8 * lane + bit}]" for bit in range(8)] + [f"sdram_{channel}_dqm[{lane}]"]
        if not all(member in ports for member in members):
            continue
        groups = {by_port[member][6] for member in members if member in by_port}
        if len(groups) != 1 or "" in groups:
            errors.append(f"SDRAM {channel.upper()} byte lane {lane} spans DQS groups "
                          f"{', '.join(sorted(group or 'none' for group in groups))}")

    # clocks
    port_clocks = {name for kind, name, _, _ in frequency if kind == "PORT"}
    for clock in sorted(CLOCK_PORTS & set(ports)):
        if clock not in port_clocks:
            errors.append(f"{clock}: no FREQUENCY PORT constraint")
    for kind, name, value, where in frequency:
        if kind == "PORT" and name not in ports:
            errors.append(f"{where}: FREQUENCY PORT {name} is not a port of the top")
        if kind == "NET" and not re.search(r"\b" + re.escape(name) + r"\b", top_text):
            errors.append(f"{where}: FREQUENCY NET {name} is not a signal of the top")
        if value <= 0:
            errors.append(f"{where}: frequency of {name} is not positive")

    return rows, errors


def print_tables(rows, pins, frequency, out):
    out.write(f"{'port':22s} {'pin':5s} {'bank':>4s}  {'interface':16s} {'standard':9s} {'function':14s} dqs\n")
    for port, site, bank, interface, io_type, function, dqs in rows:
        out.write(f"{port:22s} {site:5s} {bank:4d}  {interface:16s} {io_type:9s} {function or '-':14s} "
                  f"{dqs or '-'}\n")
    out.write("\n")
    out.write(f"{'bank':>4s} {'used':>5s} {'pins':>5s} {'VCCIO':>6s}  interfaces\n")
    for bank in sorted({pin['bank'] for pin in pins.values()}):
        total = sum(1 for pin in pins.values() if pin["bank"] == bank)
        members = [row for row in rows if row[2] == bank]
        levels = sorted({VCCIO[row[4]] for row in members if row[4] in VCCIO})
        supply = "/".join(f"{level}" for level in levels) or "-"
        interfaces = ", ".join(sorted({row[3] for row in members})) or "-"
        out.write(f"{bank:4d} {len(members):5d} {total:5d} {supply:>6s}  {interfaces}\n")
    out.write(f"{'all':>4s} {len(rows):5d} {len(pins):5d}\n\n")
    for kind, name, value, _ in frequency:
        out.write(f"clock {name} ({kind.lower()}): {value:g} MHz\n")


def write_rst(rows, path):
    groups = {}
    for port, site, bank, interface, io_type, function, dqs in rows:
        base = bit_key(port)[0]
        entry = groups.setdefault((interface, base), {"sites": [], "banks": set(), "standard": io_type})
        entry["sites"].append(site)
        entry["banks"].add(bank)
    with open(path, "w") as out:
        out.write(".. Generated by tools/check_pins.py from constraints/mr_top.lpf; do not edit.\n\n")
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        out.write("   * - Interface\n     - Port\n     - Pins\n     - Banks\n     - Standard\n")
        for (interface, base), entry in groups.items():
            out.write(f"   * - {interface}\n     - ``{base}``\n     - {', '.join(entry['sites'])}\n"
                      f"     - {', '.join(str(bank) for bank in sorted(entry['banks']))}\n"
                      f"     - {entry['standard']}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lpf")
    parser.add_argument("top_source")
    parser.add_argument("--top", default="mr_top")
    parser.add_argument("--iodb", default=os.environ.get("TRELLIS_IODB", DEFAULT_IODB))
    parser.add_argument("--rst", help="also write the pin table as reStructuredText to this file")
    arguments = parser.parse_args()

    try:
        pins = read_iodb(arguments.iodb, PACKAGE)
        ports = read_top_ports(arguments.top_source, arguments.top)
        with open(arguments.top_source) as handle:
            top_text = strip_comments(handle.read())
        locate, iobuf, frequency, _, errors = read_lpf(arguments.lpf)
    except (OSError, ValueError, KeyError, PinError) as problem:
        print(f"check_pins: {problem}")
        print("check_pins: FAILED")
        return 1

    rows, check_errors = check(ports, locate, iobuf, frequency, pins, top_text)
    errors += check_errors
    print_tables(rows, pins, frequency, sys.stdout)
    if arguments.rst:
        write_rst(rows, arguments.rst)
    for error in errors:
        print(f"error: {error}")
    print(f"check_pins: {len(ports)} ports, {len(rows)} placed, {len(errors)} errors")
    if errors or not ports:
        print("check_pins: FAILED")
        return 1
    print("check_pins: OK")
    return 0


if __name__ == "__main__":
    sys.exit(main())
