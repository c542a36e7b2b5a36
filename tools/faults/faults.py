#!/usr/bin/env python3
"""Draw planted faults into the fault table, and run them against the CI checks.

  faults.py draw --seed N --count K [--constraints 1]   add rows to the table
  faults.py run [--jobs N] [ID ...]                      plant each fault in a copy and run its check

A row names a file, the line as drawn, and an operator from the fixed list
below. The run finds the line again by its text, so a fault follows its line
when the line moves; when the text has changed, the closest line in the file
(at least OPERAND_SIMILARITY alike) is taken and reported. A planted copy that
does not build is reported as such and fails the run, so that the row is
taken out of the table; every other fault must make its check fail.
"""
import argparse
import difflib
import os
import random
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TABLE = os.path.join(ROOT, "tools", "faults", "table.tsv")
COLUMNS = ["id", "file", "line", "operator", "check", "status", "text"]
OPERAND_SIMILARITY = 0.75

# Files a fault may be drawn from, with the make target that must catch it.
# Only files whose bench runs in CI are listed.
CHECKS = [
    (r"rtl/(recon_engine|engine_(?!slot)\w+|tile_buffer)\.sv", "engine-test"),
    (r"rtl/sdram_ctrl\.sv", "sdram-test"),
    (r"rtl/(eth_\w+|udp_\w+|reg_bus|mdio_master)\.sv", "network-test"),
    (r"rtl/async_fifo\.sv", "fifo-test"),
    (r"constraints/mr_top\.lpf", "pins"),
]


# operators, each a function from a line to the faulty line or None
def relational(line):
    code, comment = split_comment(line)
    if re.search(r"^\s*assign\b|\bif\s*\(|\?|=", code) is None:
        return None
    swaps = [(r"(?<![<>=!])==(?!=)", "!="), (r"!=(?!=)", "=="), (r"(?<![<>=])<(?![<=])", "<="),
             (r"(?<![<>=])>(?![>=])", ">="), (r">=", ">")]
    for pattern, replacement in swaps:
        if re.search(pattern, code):
            if pattern == r">=" and re.search(r"<=", code):
                continue
            return re.sub(pattern, replacement, code, count=1) + comment
    return None


def logical(line):
    code, comment = split_comment(line)
    if "&&" in code:
        return code.replace("&&", "||", 1) + comment
    if "||" in code:
        return code.replace("||", "&&", 1) + comment
    return None


def negate_condition(line):
    code, comment = split_comment(line)
    match = re.search(r"\bif\s*\(", code)
    if not match:
        return None
    start = match.end()
    depth, index = 1, start
    while index < len(code) and depth:
        depth += {"(": 1, ")": -1}.get(code[index], 0)
        index += 1
    if depth:
        return None
    return code[:start] + "!(" + code[start:index - 1] + "))" + code[index:] + comment


def constant(line):
    code, comment = split_comment(line)
    if "localparam" in code or "parameter" in code:
        return None
    match = re.search(r"(\d+'[dh])([0-9a-fA-F]+)\b", code)
    if match:
        base = 16 if match.group(1).endswith("h") else 10
        value = int(match.group(2), base) + 1
        text = format(value, "x" if base == 16 else "d")
        return code[:match.start(2)] + text + code[match.end(2):] + comment
    return None


def invert_assign(line):
    code, comment = split_comment(line)
    match = re.match(r"^(\s*assign\s+[\w\[\]\.:]+\s*=\s*)(.*);\s*$", code)
    if not match or "{" in match.group(2):
        return None
    return f"{match.group(1)}~({match.group(2)});" + comment


def lpf_io_type(line):
    match = re.search(r"IO_TYPE=(LVCMOS33|LVCMOS25)", line)
    if not match:
        return None
    other = "LVCMOS25" if match.group(1) == "LVCMOS33" else "LVCMOS33"
    return line[:match.start(1)] + other + line[match.end(1):]


def lpf_frequency(line):
    match = re.search(r'^(\s*FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+)([0-9.]+)(\s*MHz)', line)
    if not match:
        return None
    value = float(match.group(2)) * 0.8
    return line[:match.start(2)] + f"{value:g}" + line[match.end(2):]


def lpf_site(line):
    match = re.search(r'SITE\s+"([A-Z]+)(\d+)"', line)
    if not match:
        return None
    return line[:match.start(2)] + str(int(match.group(2)) + 1) + line[match.end(2):]


RTL_OPERATORS = {
    "relational": relational,
    "logical": logical,
    "negate-condition": negate_condition,
    "constant": constant,
    "invert-assign": invert_assign,
}
LPF_OPERATORS = {
    "lpf-io-type": lpf_io_type,
    "lpf-frequency": lpf_frequency,
    "lpf-site": lpf_site,
}
OPERATORS = {**RTL_OPERATORS, **LPF_OPERATORS}


def split_comment(line):
    index = line.find("//")
    return (line, "") if index < 0 else (line[:index], line[index:])


def check_of(path):
    for pattern, target in CHECKS:
        if re.fullmatch(pattern, path):
            return target
    return None


def read_table():
    rows = []
    if not os.path.exists(TABLE):
        return rows
    with open(TABLE) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise SystemExit(f"{TABLE}: malformed row: {line.strip()}")
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(rows):
    with open(TABLE, "w") as handle:
        handle.write("# Planted faults, drawn by tools/faults/faults.py; rows are only ever added.\n")
        handle.write("# status: active (must be caught), equivalent (shown equivalent, kept listed, not run)\n")
        handle.write("#" + "\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row[column] for column in COLUMNS) + "\n")


def candidate_lines(path, operators):
    with open(os.path.join(ROOT, path)) as handle:
        lines = handle.read().split("\n")
    found = []
    for number, line in enumerate(lines, 1):
        if line.strip().startswith("//") or line.strip().startswith("#") or not line.strip():
            continue
        names = [name for name, operator in operators.items() if operator(line) is not None]
        if names:
            found.append((number, line, names))
    return found


def draw(arguments):
    rows = read_table()
    generator = random.Random(arguments.seed)
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()
    rtl_files = sorted(path for path in tracked if check_of(path) and not path.endswith(".lpf"))
    lpf_files = sorted(path for path in tracked if check_of(path) and path.endswith(".lpf"))
    plan = [(lpf_files, LPF_OPERATORS)] * arguments.constraints + [(rtl_files, RTL_OPERATORS)] * arguments.count
    taken = {(row["file"], row["text"]) for row in rows}
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    for files, operators in plan:
        pool = [(path, number, line, names) for path in files
                for number, line, names in candidate_lines(path, operators)
                if (path, line) not in taken]
        if not pool:
            raise SystemExit("no line left to draw from")
        path, number, line, names = generator.choice(pool)
        operator = generator.choice(names)
        row = {"id": f"F{next_id}", "file": path, "line": str(number), "operator": operator,
               "check": check_of(path), "status": "active", "text": line.replace("\t", " ")}
        rows.append(row)
        taken.add((path, line))
        next_id += 1
        print(f"{row['id']}: {path}:{number} {operator} -> {row['check']}")
    write_table(rows)


def locate(row, lines):
    """Index of the row's line in lines, and a note when it was found by likeness."""
    wanted = row["text"]
    exact = [index for index, line in enumerate(lines) if line.replace("\t", " ") == wanted]
    if exact:
        drawn = int(row["line"]) - 1
        return min(exact, key=lambda index: abs(index - drawn)), ""
    scored = [(difflib.SequenceMatcher(None, line.strip(), wanted.strip()).ratio(), index)
              for index, line in enumerate(lines)]
    score, index = max(scored)
    if score < OPERAND_SIMILARITY:
        return None, f"line not found (best likeness {score:.2f})"
    return index, f"line rewritten, following line {index + 1} (likeness {score:.2f})"


def plant(row, copy):
    path = os.path.join(copy, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    index, note = locate(row, lines)
    if index is None:
        return False, note
    faulty = OPERATORS[row["operator"]](lines[index])
    if faulty is None or faulty == lines[index]:
        return False, f"operator {row['operator']} does not apply to line {index + 1}"
    lines[index] = faulty
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return True, note


def run_one(row, base):
    copy = os.path.join(base, row["id"])
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(copy)
    for entry in ("Makefile", "rtl", "tb", "refmodel", "constraints", "tools", "tests", "flow", "doc"):
        source = os.path.join(ROOT, entry)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(copy, entry), ignore=shutil.ignore_patterns("__pycache__"))
        elif os.path.exists(source):
            shutil.copy(source, os.path.join(copy, entry))
    planted, note = plant(row, copy)
    if not planted:
        return row, "NOT-PLANTED", note
    if row["file"].endswith(".sv"):
        lint = subprocess.run(["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                               os.path.join(copy, "rtl", "mr_pkg.sv"), os.path.join(copy, row["file"]),
                               "-y", os.path.join(copy, "rtl"), "--top-module",
                               os.path.splitext(os.path.basename(row["file"]))[0]],
                              capture_output=True, text=True)
        if lint.returncode != 0:
            return row, "DOES-NOT-BUILD", note
    log_path = os.path.join(copy, "check.log")
    with open(log_path, "w") as log:
        result = subprocess.run(["make", "--no-print-directory", "BUILD=" + os.path.join(copy, "build"),
                                 row["check"]], cwd=copy, stdout=log, stderr=subprocess.STDOUT,
                                env=dict(os.environ, FAULT_COPY=copy))
    status = "CAUGHT" if result.returncode != 0 else "MISSED"
    return row, status, note + (f" (log {log_path})" if status == "MISSED" else "")


def run(arguments):
    rows = [row for row in read_table() if not arguments.ids or row["id"] in arguments.ids]
    if not rows:
        print("no faults in the table")
        print("0 passed, 1 failed")
        return 1
    base = os.path.join(ROOT, "build", "faults")
    os.makedirs(base, exist_ok=True)
    active = [row for row in rows if row["status"] == "active"]
    for row in rows:
        if row["status"] != "active":
            print(f"{row['id']:5s} {row['status'].upper():15s} {row['file']}:{row['line']} {row['operator']}")
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda row: run_one(row, base), active))
    passed = failed = 0
    for row, status, note in results:
        print(f"{row['id']:5s} {status:15s} {row['file']}:{row['line']} {row['operator']} by {row['check']} {note}")
        if status == "CAUGHT":
            passed += 1
        else:
            failed += 1
    constraint_rows = [row for row, status, _ in results if row["file"].endswith(".lpf") and status == "CAUGHT"]
    if len(active) < 3 or not constraint_rows:
        print("fewer than three active faults, or none in the constraints, was caught")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=0, help="faults drawn from RTL")
    drawing.add_argument("--constraints", type=int, default=0, help="faults drawn from the constraints")
    running = commands.add_parser("run")
    running.add_argument("--jobs", type=int, default=3)
    running.add_argument("ids", nargs="*")
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments)
        return 0
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
