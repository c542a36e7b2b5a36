#!/usr/bin/env python3
"""Plant known faults in copies of the model and require run_tests.py to catch each."""

import argparse
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MODEL_SOURCES = os.path.dirname(HERE)

# name, file, exact text, replacement, what the fault is
FAULTS = (
    ("r1-unclamped-above", "visit.c",
     """            uint8_t value = max8(max8(j[p], j[p - 1]), max8(max8(j[p - W - 1], j[p - W]), j[p - W + 1]));

            value = min8(value, i[p]);""",
     """            uint8_t above = max8(j[p], max8(max8(j[p - W - 1], j[p - W]), j[p - W + 1]));
            uint8_t value = j[p - 1] >= i[p] ? i[p] : max8(j[p - 1], above);""",
     "raster select takes the unclamped maximum of J(p) and the row above"),
    ("r3-any-rise-flags", "visit.c",
     "                if (j[q] < j[p] && j[q] < i[q])\n                    flags |=",
     "                if (i[q] || !i[q] || j[q] == j[p])\n                    flags |=",
     "ring flags set for every raised ring pixel, without the halo test"),
    ("r4-scan-drops-forgotten", "visit.c",
     "        anti_raster_pass(&unit);\n",
     "        anti_raster_pass(&unit);\n        unit.dropped = 0;\n",
     "drops during the anti-raster pass do not cause a repeat"),
    ("r6-halo-in-queue-test", "visit.c",
     "            if (rx < MR_TILE_WIDTH) {\n                int q = p + 1;",
     "            if (1) {\n                int q = p + 1;",
     "queue test pushes for a halo neighbour on the right"),
    ("drain-four-connected", "visit.c",
     "            for (int d = 0; d < 8; d++) {\n                int qx = px",
     "            for (int d = 0; d < 8; d += 2) {\n                int qx = px",
     "drain raises only the four edge neighbours"),
    ("drain-writes-halo", "visit.c",
     "if (!interior(qx, qy) || !(j[q] < value && j[q] < i[q]))",
     "if (qx < 0 || qy < 0 || qx >= W || qy >= MR_REGION_HEIGHT || !(j[q] < value && j[q] < i[q]))",
     "drain raises halo pixels"),
    ("wavefront-ignores-left", "tiles.c",
     "&& !(visited_or_absent(sim, row, column - 1) && ",
     "&& !(",
     "wavefront dispatch does not wait for the tile on the left"),
    ("subtract-wraps", "image.c",
     "marker->data[k] = (uint8_t)(value < 0 ? 0 : value > 255 ? 255 : value);",
     "marker->data[k] = (uint8_t)value;",
     "subtracted marker wraps below zero"),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("workdir", help="scratch folder for the faulty copies and their builds")
    args = parser.parse_args()

    missed = 0
    rows = []
    for name, filename, old, new, description in FAULTS:
        copy = os.path.join(os.path.abspath(args.workdir), name)
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(MODEL_SOURCES, os.path.join(copy, "src"), ignore=shutil.ignore_patterns("tests"))
        path = os.path.join(copy, "src", filename)
        with open(path) as handle:
            text = handle.read()
        if text.count(old) != 1:
            rows.append((name, "not planted", "text found %d times in %s" % (text.count(old), filename)))
            missed += 1
            continue
        with open(path, "w") as handle:
            handle.write(text.replace(old, new))

        build = subprocess.run(["make", "-s", "-C", os.path.join(copy, "src"), "BUILD_DIR=" + os.path.join(copy, "build")],
                               capture_output=True, text=True)
        if build.returncode != 0:
            rows.append((name, "not built", build.stderr.strip().splitlines()[-1:]))
            missed += 1
            continue
        run = subprocess.run([sys.executable, os.path.join(HERE, "run_tests.py"), os.path.join(copy, "build", "mrmodel")],
                             capture_output=True, text=True)
        failures = [line[5:].split(":")[0] for line in run.stdout.splitlines() if line.startswith("FAIL ")]
        summary = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else "no output"
        if run.returncode == 0 or not failures:
            missed += 1
            rows.append((name, "MISSED", summary))
        else:
            rows.append((name, "caught", "%s, first: %s" % (summary, failures[0])))
        print("%-26s %s" % (name, description), flush=True)
        for failure in failures[:4]:
            print("    %s" % failure)

    print()
    for name, verdict, detail in rows:
        print("%-26s %-11s %s" % (name, verdict, detail))
    print("%d passed, %d failed" % (len(rows) - missed, missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
