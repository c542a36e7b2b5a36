#!/usr/bin/env python3
"""Line coverage of the RTL from a Verilator coverage file: per-file figures, uncovered groups and annotated listings."""
import argparse
import os
import re
import sys

POINT = re.compile(r"^C '(.*)' (\d+)\s*$")


def read_points(path):
    points = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            match = POINT.match(line)
            if not match:
                sys.exit("coverage.py: %s line %d is not a coverage point" % (path, number))
            fields = {}
            for item in match.group(1).split("\x01"):
                if "\x02" in item:
                    key, value = item.split("\x02", 1)
                    fields[key] = value
            fields["count"] = int(match.group(2))
            points.append(fields)
    return points


def span_lines(fields):
    """Lines a point stands for: its S list (e.g. 12,14-16), else its own line."""
    text = fields.get("S") or fields.get("l", "")
    lines = set()
    for part in filter(None, text.split(",")):
        if "-" in part:
            first, last = part.split("-", 1)
            lines.update(range(int(first), int(last) + 1))
        else:
            lines.add(int(part))
    return lines


def groups_of(uncovered, coverable):
    """Runs of uncovered lines, broken only by a covered line."""
    groups, current = [], []
    for line in sorted(coverable):
        if line in uncovered:
            current.append(line)
        elif current:
            groups.append(current)
            current = []
    if current:
        groups.append(current)
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", help="merged coverage file (verilator_coverage --write)")
    parser.add_argument("--rtl", required=True, help="folder whose *.sv files are counted")
    parser.add_argument("--threshold", type=float, default=90.0, help="line coverage to meet, in percent")
    parser.add_argument("--listing", help="folder for the annotated listings")
    parser.add_argument("--report", help="file for the report, which is also printed")
    parser.add_argument("--groups", type=int, default=40, help="largest uncovered groups to list")
    arguments = parser.parse_args()

    out = []

    def say(text=""):
        out.append(text)

    def finish(status):
        text = "\n".join(out) + "\n"
        sys.stdout.write(text)
        if arguments.report:
            with open(arguments.report, "w") as handle:
                handle.write(text)
        sys.exit(status)

    if not os.path.isfile(arguments.data):
        say("FAIL coverage.data: %s does not exist" % arguments.data)
        finish(1)
    rtl = os.path.realpath(arguments.rtl)
    sources = sorted(name for name in os.listdir(rtl) if name.endswith(".sv"))
    if not sources:
        say("FAIL coverage.data: no .sv files in %s" % rtl)
        finish(1)

    # per source line: counts of every line or branch point on it
    counts = {name: {} for name in sources}
    for fields in read_points(arguments.data):
        if fields.get("t") not in ("line", "branch"):
            continue
        path = os.path.realpath(fields.get("f", ""))
        if os.path.dirname(path) != rtl or os.path.basename(path) not in counts:
            continue
        for line in span_lines(fields):
            counts[os.path.basename(path)].setdefault(line, []).append(fields["count"])

    total_lines = sum(len(lines) for lines in counts.values())
    if total_lines == 0:
        say("FAIL coverage.data: %s holds no line points of %s" % (arguments.data, rtl))
        finish(1)

    # A line counts as covered when any point on it was reached; a line
    # with a point never reached beside one that was is partial.
    rows, all_groups = [], []
    total_hit = total_full = 0
    for name in sources:
        lines = counts[name]
        hit = {line for line, values in lines.items() if max(values) > 0}
        full = {line for line, values in lines.items() if min(values) > 0}
        rows.append((name, len(lines), len(hit), len(full)))
        total_hit += len(hit)
        total_full += len(full)
        uncovered = set(lines) - hit
        for group in groups_of(uncovered, lines):
            all_groups.append((len(group), name, group[0], group[-1]))

        if arguments.listing:
            os.makedirs(arguments.listing, exist_ok=True)
            with open(os.path.join(rtl, name), encoding="utf-8", errors="replace") as handle:
                text = handle.read().split("\n")
            with open(os.path.join(arguments.listing, name), "w") as handle:
                for number, source in enumerate(text, 1):
                    if number == len(text) and source == "":
                        break
                    if number not in lines:
                        mark = " " * 8
                    else:
                        values = lines[number]
                        sign = "%" if max(values) == 0 else ("~" if min(values) == 0 else " ")
                        mark = "%s%07d" % (sign, min(max(values), 9999999))
                    handle.write("%s %5d  %s\n" % (mark, number, source))

    percent = 100.0 * total_hit / total_lines
    say("Line coverage of %s/*.sv from %s" % (rtl, arguments.data))
    say("")
    say("%-26s %7s %7s %7s %9s" % ("file", "lines", "covered", "percent", "all points"))
    for name, lines, hit, full in rows:
        if lines == 0:
            say("%-26s %7d %7s %7s %9s" % (name, 0, "-", "-", "-"))
            continue
        say("%-26s %7d %7d %6.1f%% %8.1f%%" % (name, lines, hit, 100.0 * hit / lines, 100.0 * full / lines))
    say("%-26s %7d %7d %6.1f%% %8.1f%%" % ("total", total_lines, total_hit, percent,
                                            100.0 * total_full / total_lines))
    say("")
    say("Largest groups of uncovered lines (lines between them that hold no point are not counted):")
    for size, name, first, last in sorted(all_groups, key=lambda item: (-item[0], item[1], item[2]))[:arguments.groups]:
        say("  %4d  %s:%d-%d" % (size, name, first, last))
    say("")
    status = "PASS" if percent >= arguments.threshold else "FAIL"
    say("%s coverage.lines: %.2f %% of %d lines covered, threshold %g %%" % (status, percent, total_lines,
                                                                             arguments.threshold))
    finish(0 if status == "PASS" else 1)


if __name__ == "__main__":
    main()
