#!/usr/bin/env python3
"""Run the CI test steps in order and print one closing count."""
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOSING = re.compile(r"^(?:\w+:\s*)?(\d+) passed, (\d+) failed(?:, \d+ skipped)?\s*$")

# Each step is a name and a command run from the repository root. A step
# whose output ends in a closing count adds that count; any other step
# counts as one test, passed only on exit status 0.
STEPS = [
    ("tools", ["make", "--no-print-directory", "tools-check"]),
    ("lint", ["make", "--no-print-directory", "lint"]),
    ("refmodel", ["make", "--no-print-directory", "refmodel-test"]),
    ("engine", ["make", "--no-print-directory", "engine-test"]),
    ("sdram", ["make", "--no-print-directory", "sdram-test"]),
    ("pins", ["make", "--no-print-directory", "pins"]),
    ("synth", ["make", "--no-print-directory", "synth"]),
    ("pack", ["make", "--no-print-directory", "pack"]),
]


def run_step(name, command, log_dir):
    start = time.time()
    log_path = os.path.join(log_dir, name + ".log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.time() - start
    passed = failed = None
    with open(log_path, errors="replace") as log:
        for line in log:
            match = CLOSING.match(line.strip())
            if match:
                passed, failed = int(match.group(1)), int(match.group(2))
    if passed is None:
        passed, failed = (1, 0) if result.returncode == 0 else (0, 1)
    elif result.returncode != 0 and failed == 0:
        # a runner that exits non-zero with a clean count still failed
        failed = 1
    status = "ok" if failed == 0 and result.returncode == 0 else "FAILED"
    print(f"{name:10s} {status:6s} {passed:5d} passed {failed:4d} failed {elapsed:7.1f} s  ({log_path})",
          flush=True)
    if status != "ok":
        with open(log_path, errors="replace") as log:
            tail = log.readlines()[-40:]
        sys.stdout.write("".join("    | " + line for line in tail))
    return passed, failed


def main():
    only = sys.argv[1:]
    log_dir = os.path.join(ROOT, "build", "testsuite")
    os.makedirs(log_dir, exist_ok=True)
    total_passed = total_failed = 0
    for name, command in STEPS:
        if only and name not in only:
            continue
        passed, failed = run_step(name, command, log_dir)
        total_passed += passed
        total_failed += failed
    print(f"{total_passed} passed, {total_failed} failed")
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main())
