#!/usr/bin/env python3
"""Replace one line's text in a copied file; the text must occur on exactly one line."""
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: plant.py FILE TEXT REPLACEMENT")
    path, text, replacement = sys.argv[1:]
    with open(path) as handle:
        lines = handle.read().split("\n")
    found = [index for index, line in enumerate(lines) if text in line]
    if len(found) != 1:
        sys.exit("plant.py: %d lines of %s hold '%s'" % (len(found), path, text))
    lines[found[0]] = lines[found[0]].replace(text, replacement)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print("planted in %s line %d: %s" % (path, found[0] + 1, lines[found[0]].strip()))


if __name__ == "__main__":
    main()
