#!/usr/bin/env python3
"""Run the CI test steps in order and print one closing count."""
import os
import re
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOSING = re.compile(r"^(?:\w+:\s*)?(\d+) passed, (\d+) failed(?:, \d+ skipped)?\s*$")

# Each step is a name and a make target run from the repository root. A
# step whose output ends in a closing count adds that count; any other step
# counts as one test, passed only on exit status 0. Steps in BACKGROUND run
# beside the others, because place and route alone takes most of the run.
STEPS = ["tools", "lint", "refmodel", "engine", "sdram", "network", "models", "fifo", "memory", "flash", "result",
         "camera", "scheduler", "top", "pins", "faults", "impl", "timing"]
TARGETS = {
    "tools": "tools-check",
    "refmodel": "refmodel-test",
    "engine": "engine-test",
    "sdram": "sdram-test",
    "network": "network-test",
    "models": "models-test",
    "fifo": "fifo-test",
    "memory": "memory-test",
    "flash": "flash-test",
    "result": "result-test",
    "camera": "camera-test",
    "scheduler": "scheduler-test",
    "top": "top-test",
}
BACKGROUND = {"impl"}
AFTER = {"timing": "impl"}

# Steps that fail for a reason listed in the README's known issues. They
# still run, their failure is printed, and they are counted apart; one that
# passes is reported so that the list is corrected.
KNOWN_MISSES = {}


def command_of(name):
    return ["make", "--no-print-directory", TARGETS.get(name, name)]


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
    if name in KNOWN_MISSES:
        status = "MISS" if status == "FAILED" else "UNEXPECTED-PASS"
    with PRINT_LOCK:
        print(f"{name:10s} {status:15s} {passed:5d} passed {failed:4d} failed {elapsed:7.1f} s  ({log_path})",
              flush=True)
        if status != "ok":
            print_tail(log_path, name)
    return status, passed, failed


PRINT_LOCK = threading.Lock()


def print_tail(log_path, name):
    if name in KNOWN_MISSES:
        print(f"    known miss: {KNOWN_MISSES[name]}")
    with open(log_path, errors="replace") as log:
        tail = log.readlines()[-40:]
    sys.stdout.write("".join("    | " + line for line in tail))


def main():
    only = sys.argv[1:]
    unknown = [name for name in only if name not in STEPS]
    if unknown:
        print("unknown steps: " + " ".join(unknown))
        return 2
    selected = [name for name in STEPS if not only or name in only]
    log_dir = os.path.join(ROOT, "build", "testsuite")
    os.makedirs(log_dir, exist_ok=True)
    results = {}
    threads = {}

    def worker(name):
        results[name] = run_step(name, command_of(name), log_dir)

    for name in selected:
        if name in BACKGROUND:
            threads[name] = threading.Thread(target=worker, args=(name,))
            threads[name].start()
    for name in selected:
        if name in BACKGROUND:
            continue
        if name in AFTER and AFTER[name] in threads:
            threads[AFTER[name]].join()
            if results[AFTER[name]][0] != "ok":
                results[name] = ("FAILED", 0, 1)
                print(f"{name:10s} FAILED, because {AFTER[name]} failed", flush=True)
                continue
        worker(name)
    for thread in threads.values():
        thread.join()

    total_passed = sum(result[1] for result in results.values() if result[0] in ("ok", "UNEXPECTED-PASS"))
    total_failed = sum(result[2] for result in results.values() if result[0] in ("FAILED", "UNEXPECTED-PASS"))
    total_failed += sum(1 for result in results.values() if result[0] == "UNEXPECTED-PASS")
    misses = [name for name, result in results.items() if result[0] == "MISS"]
    if misses:
        print("known misses, not counted: " + ", ".join(misses))
    print(f"{total_passed} passed, {total_failed} failed")
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main())
