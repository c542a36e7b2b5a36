#!/usr/bin/env python3
"""Plant every fault of faults.tsv and require each check named in its row to fail."""
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))


def read_rows(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 8:
                rows.append(dict(id="line %d" % number, problem="%d fields, 8 expected" % len(fields)))
                continue
            keys = ("id", "kind", "target", "locate", "text", "replacement", "tests", "checks")
            rows.append(dict(zip(keys, fields)))
    return rows


def plant(path, row):
    """Edit the one line holding each locate string; returns a problem or None."""
    with open(path, "rb") as handle:
        lines = handle.read().split(b"\n")
    edits = zip(row["locate"].split(" ;; "), row["text"].split(" ;; "), row["replacement"].split(" ;; "))
    for locate, text, replacement in edits:
        # \t and \n stand for a tab and a new line
        locate, text, replacement = (field.encode().replace(b"\\t", b"\t").replace(b"\\n", b"\n")
                                     for field in (locate, text, replacement))
        found = [index for index, line in enumerate(lines) if locate in line]
        if len(found) != 1:
            return "%d lines hold '%s'" % (len(found), locate.decode())
        line = lines[found[0]]
        if text not in line:
            return "the line holding '%s' has no '%s'" % (locate.decode(), text.decode())
        if replacement == b"-":
            del lines[found[0]]
        else:
            lines[found[0]] = line.replace(text, replacement, 1)
    with open(path, "wb") as handle:
        handle.write(b"\n".join(lines))
    return None


def copy_tree(source, destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    os.makedirs(os.path.join(destination, "tb"))
    for folder in ("rtl", "refmodel", "tests"):
        shutil.copytree(os.path.join(source, folder), os.path.join(destination, folder))
    for folder in ("models", "primitives"):
        shutil.copytree(os.path.join(source, "tb", folder), os.path.join(destination, "tb", folder))
    shutil.copytree(HERE, os.path.join(destination, "tb", "top"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--make", default="make")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tb_top"))
    parser.add_argument("--source", default=os.environ.get("SOURCE", ROOT), help="tree the copies are made from")
    parser.add_argument("--only", default=os.environ.get("FAULTS", ""), help="comma-separated row ids")
    arguments = parser.parse_args()

    work = os.path.join(arguments.build, "selfcheck")
    os.makedirs(work, exist_ok=True)
    results = open(os.path.join(work, "results.txt"), "w")
    only = set(filter(None, arguments.only.split(",")))

    def report(status, row, text):
        line = "%s\t%s\t%s\t%s" % (status, row["id"], row.get("checks", "-"), text)
        print(line, flush=True)
        results.write(line + "\n")
        results.flush()

    # the unchanged bench, for the bad inputs
    log = os.path.join(work, "build.log")
    with open(log, "w") as handle:
        status = subprocess.run([arguments.make, "-C", HERE, "--no-print-directory", "build",
                                 "BUILD=" + arguments.build, "SOURCE=" + arguments.source],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status:
        print("FAIL selfcheck.build: the unchanged bench did not build (%s)" % log)
        print("0 passed, 1 failed")
        return 1

    # Each check a row names must pass in the unchanged bench, or the row
    # shows nothing. The unchanged runs are made once per test selection.
    baselines = {}

    def baseline(tests, extra):
        key = (tests, tuple(extra))
        if key not in baselines:
            log = os.path.join(work, "baseline-%d.log" % len(baselines))
            command = [os.path.join(arguments.build, "obj", "Vtb_top"), "--suite=all", "--only=" + tests,
                       "--cases=" + os.path.join(arguments.source, "tests", "cases"),
                       "--full-cases=" + os.path.join(arguments.build, "cases-full")] + list(key[1])
            with open(log, "w") as handle:
                try:
                    subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
                except subprocess.TimeoutExpired:
                    pass
            baselines[key] = open(log, errors="replace").read()
        return baselines[key]

    caught = missed = 0
    for row in read_rows(os.path.join(HERE, "faults.tsv")):
        if only and row["id"] not in only:
            continue
        start = time.time()
        problem = row.get("problem")
        binary = os.path.join(arguments.build, "obj", "Vtb_top")
        cases = os.path.join(arguments.source, "tests", "cases")
        extra, bad = [], []
        if not problem and row["kind"] == "source":
            tree = os.path.join(work, "tree-" + row["id"])
            copy_tree(arguments.source, tree)
            problem = plant(os.path.join(tree, row["target"]), row)
            if not problem:
                with open(os.path.join(work, row["id"] + ".build.log"), "w") as handle:
                    if subprocess.run([arguments.make, "-C", os.path.join(tree, "tb", "top"), "--no-print-directory",
                                       "build", "BUILD=" + os.path.join(tree, "build"), "SOURCE=" + tree],
                                      stdout=handle, stderr=subprocess.STDOUT).returncode:
                        problem = "the planted copy does not build"
            binary = os.path.join(tree, "build", "obj", "Vtb_top")
            cases = os.path.join(tree, "tests", "cases")
        elif not problem and row["kind"] == "cases":
            cases = os.path.join(work, "cases-" + row["id"])
            if os.path.exists(cases):
                shutil.rmtree(cases)
            shutil.copytree(os.path.join(arguments.source, "tests", "cases"), cases)
            problem = plant(os.path.join(cases, row["target"]), row)
        elif not problem and row["kind"] == "option":
            # locate holds set-up arguments, text further bad inputs
            if row["locate"] != "-":
                extra += row["locate"].split()
            bad = [] if row["text"] == "-" else row["text"].split()
            if row["target"] != "-":
                bad.append("--corrupt=" + row["target"])
        elif not problem:
            problem = "unknown kind " + row["kind"]

        if row["kind"] != "option":
            bad = []
        if not problem:
            unchanged = baseline(row["tests"], extra)
            failing = [check for check in row["checks"].split(",")
                       if re.search(r"^FAIL \S+?\." + re.escape(check) + r": ", unchanged, re.M)]
            if not re.search(r"^\d+ passed, \d+ failed$", unchanged, re.M):
                problem = "the run without the fault gave no closing count"
            elif failing:
                problem = "%s fails without the fault" % ", ".join(failing)
        if not problem:
            log = os.path.join(work, row["id"] + ".log")
            command = [binary, "--suite=all", "--only=" + row["tests"], "--cases=" + cases,
                       "--full-cases=" + os.path.join(arguments.build, "cases-full")] + extra + bad
            with open(log, "w") as handle:
                try:
                    status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                            timeout=1200).returncode
                except subprocess.TimeoutExpired:
                    status = None
            text = open(log, errors="replace").read()
            if status == 0:
                problem = "the bench passed"
            else:
                absent = [check for check in row["checks"].split(",")
                          if not re.search(r"^FAIL \S+?\." + re.escape(check) + r": ", text, re.M)]
                if absent:
                    problem = "%s did not fail (exit %s)" % (", ".join(absent), status)
        if row["kind"] == "source":
            shutil.rmtree(os.path.join(work, "tree-" + row["id"]), ignore_errors=True)
        if problem:
            missed += 1
            report("MISSED", row, problem)
        else:
            caught += 1
            first = row["checks"].split(",")[0]
            match = re.search(r"^FAIL \S+?\." + re.escape(first) + r": .*$", text, re.M)
            report("caught", row, "%s (%.0f s)" % (match.group(0)[:160], time.time() - start))

    print("%d caught, %d missed" % (caught, missed))
    print("%d passed, %d failed" % (caught, missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
