#!/usr/bin/env python3
"""Specification tests of the mrmodel reference model."""

import argparse
import copy
import math
import os
import random
import stat
import subprocess
import sys
import tempfile
import time

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(HERE))
DEFAULT_MANIFEST = os.path.join(REPOSITORY, "tests", "cases", "cases.tsv")
GENERATOR = os.path.join(REPOSITORY, "tests", "cases", "generate.py")

TILE_WIDTH = 128
TILE_HEIGHT = 64
REGION_WIDTH = 130
REGION_HEIGHT = 66
REGION_WORDS = REGION_WIDTH * REGION_HEIGHT
SCAN_PIXELS = TILE_WIDTH * TILE_HEIGHT
SUBQUEUES = 8
SUBQUEUE_DEPTH = 32
RUN_TIMEOUT = 60
TIMEOUTS_ALLOWED = 3

TILES_KEYS = ("tiles", "first_visits", "revisits", "passes", "overflows", "pops", "rated", "time_us")
VISIT_KEYS = ("flags", "passes", "overflows", "pops", "cycles")
DISPATCH_RULES = ("wavefront", "free", "sequential")

# machine shapes beyond the default six engines with two buffers, for exactness only
TILE_SETUPS = (
    ("wavefront",),
    ("free",),
    ("sequential",),
    ("free", "--engines", "1", "--buffers", "1"),
    ("free", "--engines", "6", "--line-time-us", "0.5"),
)

FLAG_NAMES = ("N", "NE", "E", "SE", "S", "SW", "W", "NW")
FLAG_BIT = {name: bit for bit, name in enumerate(FLAG_NAMES)}


class ModelError(Exception):
    pass


# images

class Image:
    def __init__(self, width, height, data=None):
        self.width = width
        self.height = height
        self.data = bytes(data) if data is not None else bytes(width * height)
        if len(self.data) != width * height:
            raise ValueError("image data does not match %dx%d" % (width, height))


def parse_pgm(blob, what):
    # P5 with comments anywhere in the header, maxval 255, exactly width x height bytes
    fields = []
    position = 0
    while len(fields) < 4:
        while position < len(blob) and blob[position:position + 1].isspace():
            position += 1
        if position < len(blob) and blob[position:position + 1] == b"#":
            while position < len(blob) and blob[position:position + 1] not in (b"\n", b"\r"):
                position += 1
            continue
        start = position
        while position < len(blob) and not blob[position:position + 1].isspace() and blob[position:position + 1] != b"#":
            position += 1
        if start == position:
            raise ModelError("%s: PGM header ends early" % what)
        fields.append(blob[start:position])
    if fields[0] != b"P5":
        raise ModelError("%s: not a binary PGM (%r)" % (what, fields[0]))
    try:
        width, height, maxval = (int(field) for field in fields[1:])
    except ValueError:
        raise ModelError("%s: unparsable PGM header %r" % (what, fields))
    if maxval != 255:
        raise ModelError("%s: PGM maxval %d, expected 255" % (what, maxval))
    position += 1
    pixels = blob[position:]
    if len(pixels) != width * height:
        raise ModelError("%s: %d pixel bytes for %dx%d" % (what, len(pixels), width, height))
    return Image(width, height, pixels)


def read_pgm(path):
    try:
        with open(path, "rb") as handle:
            blob = handle.read()
    except OSError as error:
        raise ModelError("cannot read %s: %s" % (os.path.basename(path), error.strerror))
    return parse_pgm(blob, os.path.basename(path))


def write_pgm(path, image):
    with open(path, "wb") as handle:
        handle.write(b"P5\n%d %d\n255\n" % (image.width, image.height))
        handle.write(image.data)


def first_difference(actual, expected, width):
    if len(actual) != len(expected):
        return "%d bytes, expected %d" % (len(actual), len(expected))
    count = 0
    first = None
    for index, (a, b) in enumerate(zip(actual, expected)):
        if a != b:
            count += 1
            if first is None:
                first = "(%d, %d) is %d, expected %d" % (index % width, index // width, a, b)
    if count == 0:
        return None
    return "%d pixels differ, first %s" % (count, first)


# independent reconstruction

NEIGHBOURS = ((0, -1), (1, -1), (1, 0), (1, 1), (0, 1), (-1, 1), (-1, 0), (-1, -1))


def flood(width, height, mask, marker, writable=None):
    """Greatest J <= mask reachable from marker along 8-connected paths.

    Pixels are settled from the highest level down with one bucket per
    level. Pixels whose writable entry is 0 are sources only, as halo
    pixels are during an engine visit.
    """
    stride = width + 2
    size = stride * (height + 2)
    level = bytearray(size)
    j = bytearray(size)
    can_write = bytearray(size)
    for y in range(height):
        row = (y + 1) * stride + 1
        level[row:row + width] = mask[y * width:(y + 1) * width]
        j[row:row + width] = bytes(min(a, b) for a, b in zip(mask[y * width:(y + 1) * width],
                                                          marker[y * width:(y + 1) * width]))
        if writable is None:
            can_write[row:row + width] = b"\x01" * width
        else:
            can_write[row:row + width] = writable[y * width:(y + 1) * width]

    offsets = [dy * stride + dx for dx, dy in NEIGHBOURS]
    buckets = [[] for _ in range(256)]
    for index, value in enumerate(j):
        if value:
            buckets[value].append(index)
    for value in range(255, 0, -1):
        bucket = buckets[value]
        position = 0
        while position < len(bucket):
            p = bucket[position]
            position += 1
            if j[p] != value:
                continue
            for offset in offsets:
                q = p + offset
                if can_write[q] and j[q] < value and j[q] < level[q]:
                    raised = level[q] if level[q] < value else value
                    j[q] = raised
                    buckets[raised].append(q)

    result = bytearray(width * height)
    for y in range(height):
        row = (y + 1) * stride + 1
        result[y * width:(y + 1) * width] = j[row:row + width]
    return bytes(result)


def make_marker(mask, mode, offset, host):
    width, height = mask.width, mask.height
    if mode == "subtract":
        return bytes(max(value - offset, 0) for value in mask.data)
    if mode == "border":
        marker = bytearray(width * height)
        for y in range(height):
            for x in range(width):
                if x == 0 or y == 0 or x == width - 1 or y == height - 1:
                    marker[y * width + x] = mask.data[y * width + x]
        return bytes(marker)
    if mode == "host":
        return host.data
    raise ValueError(mode)


# regions

class Region:
    def __init__(self, j=None, i=None):
        self.j = bytearray(j) if j is not None else bytearray(REGION_WORDS)
        self.i = bytearray(i) if i is not None else bytearray(REGION_WORDS)

    def set(self, rx, ry, j, i):
        self.j[ry * REGION_WIDTH + rx] = j
        self.i[ry * REGION_WIDTH + rx] = i

    def blob(self):
        return bytes(self.j) + bytes(self.i)


def is_halo(rx, ry):
    return rx == 0 or ry == 0 or rx == REGION_WIDTH - 1 or ry == REGION_HEIGHT - 1


def halo_side(rx, ry):
    last_x, last_y = REGION_WIDTH - 1, REGION_HEIGHT - 1
    if ry == 0:
        return "NW" if rx == 0 else ("NE" if rx == last_x else "N")
    if ry == last_y:
        return "SW" if rx == 0 else ("SE" if rx == last_x else "S")
    return "W" if rx == 0 else "E"


def expected_flags(region, j_out):
    # a ring pixel that rose and can still raise a halo pixel as loaded
    flags = 0
    for ry in range(1, REGION_HEIGHT - 1):
        for rx in range(1, REGION_WIDTH - 1):
            if not (rx in (1, REGION_WIDTH - 2) or ry in (1, REGION_HEIGHT - 2)):
                continue
            p = ry * REGION_WIDTH + rx
            if j_out[p] <= region.j[p]:
                continue
            for dx, dy in NEIGHBOURS:
                qx, qy = rx + dx, ry + dy
                if not is_halo(qx, qy):
                    continue
                q = qy * REGION_WIDTH + qx
                if region.j[q] < j_out[p] and region.j[q] < region.i[q]:
                    flags |= 1 << FLAG_BIT[halo_side(qx, qy)]
    return flags


def region_oracle(region):
    writable = bytearray(REGION_WORDS)
    for ry in range(1, REGION_HEIGHT - 1):
        for rx in range(1, REGION_WIDTH - 1):
            writable[ry * REGION_WIDTH + rx] = 1
    return flood(REGION_WIDTH, REGION_HEIGHT, region.i, region.j, writable)


def flag_text(flags):
    names = [name for bit, name in enumerate(FLAG_NAMES) if flags >> bit & 1]
    return "0x%02x (%s)" % (flags, " ".join(names) or "none")


# model runs

class Result:
    def __init__(self, code, stdout, stderr):
        self.code = code
        self.stdout = stdout
        self.stderr = stderr
        self.image = None
        self.region = None
        self.report = None


def parse_report(text, keys, what):
    values = {}
    for line in text.splitlines():
        line = line.strip()
        if not line:
            continue
        key, separator, value = line.partition("=")
        if not separator or not key:
            raise ModelError("%s: unparsable report line %r" % (what, line))
        try:
            values[key] = float(value) if key == "time_us" else int(value)
        except ValueError:
            raise ModelError("%s: unparsable value in %r" % (what, line))
    missing = [key for key in keys if key not in values]
    if missing:
        raise ModelError("%s: report lacks %s" % (what, ", ".join(missing)))
    return values


class Model:
    def __init__(self, binary, scratch):
        self.binary = binary
        self.scratch = scratch
        self.cache = {}
        self.serial = 0
        self.timeouts = 0

    def path(self, suffix):
        self.serial += 1
        return os.path.join(self.scratch, "file%05d%s" % (self.serial, suffix))

    def execute(self, argv):
        if not os.path.isfile(self.binary) or not os.access(self.binary, os.X_OK):
            raise ModelError("cannot run %s: no executable there" % self.binary)

        # A model that hangs would otherwise cost a time-out per run, so later runs fail at once.
        if self.timeouts >= TIMEOUTS_ALLOWED:
            raise ModelError("not run after %d time-outs of earlier runs" % self.timeouts)
        try:
            completed = subprocess.run([self.binary] + argv, capture_output=True, timeout=RUN_TIMEOUT)
        except subprocess.TimeoutExpired:
            self.timeouts += 1
            raise ModelError("mrmodel %s timed out after %d s" % (argv[0], RUN_TIMEOUT))
        except OSError as error:
            raise ModelError("cannot run %s: %s" % (self.binary, error))
        stderr = completed.stderr.decode("utf-8", "replace")
        if completed.returncode < 0:
            raise ModelError("mrmodel %s killed by signal %d" % (argv[0], -completed.returncode))
        return Result(completed.returncode, completed.stdout.decode("utf-8", "replace"), stderr)

    def run(self, command, options, out="pgm", keys=None):
        """Run one command expecting exit 0, and read its output and report."""
        key = (command, tuple(options), out, keys)
        if key not in self.cache:
            try:
                self.cache[key] = self.run_once(command, options, out, keys)
            except ModelError as error:
                self.cache[key] = error
        if isinstance(self.cache[key], ModelError):
            raise self.cache[key]
        return self.cache[key]

    def run_once(self, command, options, out, keys):
        out_path = self.path(".pgm" if out == "pgm" else ".bin")
        argv = [command] + list(options) + ["--out", out_path]
        report_path = None
        if keys:
            report_path = self.path(".txt")
            argv += ["--report", report_path]
        result = self.execute(argv)
        what = "mrmodel %s" % " ".join(argv[:1] + [arg for arg in argv[1:] if not arg.startswith(self.scratch)])
        if result.code != 0:
            tail = result.stderr.strip().splitlines()[-1:] or ["no message"]
            raise ModelError("%s exited %d: %s" % (what, result.code, tail[0]))
        if out == "pgm":
            result.image = read_pgm(out_path)
        else:
            try:
                with open(out_path, "rb") as handle:
                    result.region = handle.read()
            except OSError:
                raise ModelError("%s wrote no region file" % what)
            if len(result.region) != REGION_WORDS:
                raise ModelError("%s: region output of %d bytes, expected %d" % (what, len(result.region), REGION_WORDS))
        if keys:
            try:
                with open(report_path) as handle:
                    text = handle.read()
            except OSError:
                raise ModelError("%s wrote no report" % what)
            result.report = parse_report(text, keys, what)
        return result

    def input_image(self, image):
        path = self.path(".pgm")
        write_pgm(path, image)
        return path


# checks

class Check:
    def __init__(self, name, collect, judge, mutate, uses_model=True):
        self.name = name
        self.collect = collect
        self.judge = judge
        self.mutate = mutate
        self.uses_model = uses_model


def flip(data, index=0):
    changed = bytearray(data)
    changed[index] ^= 1
    return bytes(changed)


def evaluate(check, model):
    try:
        observation = check.collect(model)
        return check.judge(observation)
    except ModelError as error:
        return [str(error)]
    except Exception as error:
        return ["test could not run: %s: %s" % (type(error).__name__, error)]


# manifest cases

class Case:
    def __init__(self, fields, folder):
        (self.name, mask_file, self.mode, offset, marker_file, self.output, size, self.property) = fields
        self.mask_path = os.path.join(folder, mask_file)
        self.marker_path = None if marker_file == "-" else os.path.join(folder, marker_file)
        self.offset = int(offset)
        width, _, height = size.partition("x")
        self.width, self.height = int(width), int(height)
        self._mask = None
        self._marker = None
        self._oracle = None

    def options(self, output=None):
        options = ["--mask", self.mask_path, "--marker-mode", self.mode, "--offset", str(self.offset)]
        if self.marker_path:
            options += ["--marker", self.marker_path]
        return options + ["--output", output or self.output]

    def mask(self):
        if self._mask is None:
            self._mask = read_pgm(self.mask_path)
            if (self._mask.width, self._mask.height) != (self.width, self.height):
                raise ModelError("%s: mask is %dx%d, manifest says %dx%d"
                                 % (self.name, self._mask.width, self._mask.height, self.width, self.height))
        return self._mask

    def marker(self):
        if self._marker is None:
            host = read_pgm(self.marker_path) if self.marker_path else None
            self._marker = make_marker(self.mask(), self.mode, self.offset, host)
        return self._marker

    def oracle(self):
        if self._oracle is None:
            self._oracle = flood(self.width, self.height, self.mask().data, self.marker())
        return self._oracle

    def tiles(self):
        return math.ceil(self.width / TILE_WIDTH) * math.ceil(self.height / TILE_HEIGHT)


def load_manifest(path):
    folder = os.path.dirname(os.path.abspath(path))
    cases = []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    header = lines[0].split("\t")
    if header[:7] != ["name", "mask", "marker_mode", "offset", "marker", "output_mode", "size"]:
        raise ValueError("%s: unexpected header %r" % (path, header))
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 8:
            raise ValueError("%s: %d fields in %r" % (path, len(fields), line))
        cases.append(Case(fields, folder))
    return cases


def whole(model, case, algorithm="hybrid", output="reconstruction"):
    return model.run("reconstruct", case.options(output) + ["--algorithm", algorithm]).image


def tiles_run(model, case, dispatch, output=None, extra=()):
    return model.run("tiles", case.options(output) + ["--dispatch", dispatch] + list(extra), keys=TILES_KEYS)


def checks_for_case(case):
    checks = []
    name = case.name

    def same(actual, expected, width, what):
        difference = first_difference(actual, expected, width)
        return ["%s: %s" % (what, difference)] if difference else []

    # exact against the independent reconstruction
    checks.append(Check(
        name + " equals the 8-connected reconstruction",
        lambda model: {"result": whole(model, case).data, "expected": case.oracle()},
        lambda obs: same(obs["result"], obs["expected"], case.width, "hybrid result"),
        lambda obs: dict(obs, result=flip(obs["result"]))))

    # J <= I
    def upper_mutate(obs):
        for index, value in enumerate(obs["mask"]):
            if value < 255:
                changed = bytearray(obs["result"])
                changed[index] = value + 1
                return dict(obs, result=bytes(changed))
        return dict(obs, result=obs["result"][:-1])

    def upper_judge(obs):
        if len(obs["result"]) != len(obs["mask"]):
            return ["result has %d pixels, mask %d" % (len(obs["result"]), len(obs["mask"]))]
        for index, (j, i) in enumerate(zip(obs["result"], obs["mask"])):
            if j > i:
                return ["J %d above I %d at (%d, %d)" % (j, i, index % case.width, index // case.width)]
        return []

    checks.append(Check(
        name + " J <= I",
        lambda model: {"result": whole(model, case).data, "mask": case.mask().data},
        upper_judge, upper_mutate))

    # J >= min(marker, I)
    def lower_mutate(obs):
        for index, floor in enumerate(obs["floor"]):
            if floor > 0:
                changed = bytearray(obs["result"])
                changed[index] = floor - 1
                return dict(obs, result=bytes(changed))
        return dict(obs, result=obs["result"][:-1])

    def lower_judge(obs):
        if len(obs["result"]) != len(obs["floor"]):
            return ["result has %d pixels, expected %d" % (len(obs["result"]), len(obs["floor"]))]
        for index, (j, floor) in enumerate(zip(obs["result"], obs["floor"])):
            if j < floor:
                return ["J %d below min(marker, I) %d at (%d, %d)" % (j, floor, index % case.width, index // case.width)]
        return []

    checks.append(Check(
        name + " J >= min(marker, I)",
        lambda model: {"result": whole(model, case).data,
                       "floor": bytes(min(a, b) for a, b in zip(case.marker(), case.mask().data))},
        lower_judge, lower_mutate))

    # idempotence
    def idempotence_collect(model):
        first = whole(model, case)
        marker_path = model.input_image(first)
        options = ["--mask", case.mask_path, "--marker-mode", "host", "--marker", marker_path,
                   "--output", "reconstruction", "--algorithm", "hybrid"]
        second = model.run("reconstruct", options).image
        return {"first": first.data, "second": second.data}

    checks.append(Check(
        name + " reconstructing from the result gives the result",
        idempotence_collect,
        lambda obs: same(obs["second"], obs["first"], case.width, "second reconstruction"),
        lambda obs: dict(obs, second=flip(obs["second"]))))

    # residue
    checks.append(Check(
        name + " residue is I - J",
        lambda model: {"residue": whole(model, case, output="residue").data,
                       "expected": bytes(i - j for i, j in zip(case.mask().data, whole(model, case).data))},
        lambda obs: same(obs["residue"], obs["expected"], case.width, "residue"),
        lambda obs: dict(obs, residue=flip(obs["residue"]))))

    # hybrid and iterate
    def algorithms_collect(model):
        return {"hybrid": whole(model, case).data,
                "iterate": whole(model, case, "iterate").data,
                "both": whole(model, case, "both").data}

    def algorithms_judge(obs):
        return (same(obs["iterate"], obs["hybrid"], case.width, "iterate against hybrid")
                + same(obs["both"], obs["hybrid"], case.width, "--algorithm both against hybrid"))

    checks.append(Check(
        name + " hybrid and iterate agree",
        algorithms_collect, algorithms_judge,
        lambda obs: dict(obs, iterate=flip(obs["iterate"]))))

    # tile-level mode against the whole frame, and its report
    for dispatch, *extra in TILE_SETUPS:
        label = " ".join([dispatch] + extra)

        def tiles_collect(model, dispatch=dispatch, extra=extra):
            return {"tiles": tiles_run(model, case, dispatch, extra=extra).image.data,
                    "whole": whole(model, case, output=case.output).data}

        checks.append(Check(
            "%s tiles (%s) equal the whole frame" % (name, label),
            tiles_collect,
            lambda obs: same(obs["tiles"], obs["whole"], case.width, "tiles output"),
            lambda obs: dict(obs, tiles=flip(obs["tiles"]))))

        checks.append(Check(
            "%s tiles (%s) report is consistent" % (name, label),
            lambda model, dispatch=dispatch, extra=extra: {"report": dict(tiles_run(model, case, dispatch,
                                                                                    extra=extra).report)},
            lambda obs: report_problems(obs["report"], case.tiles()),
            lambda obs: dict(obs, report=dict(obs["report"], first_visits=obs["report"]["first_visits"] + 1))))
    return checks


def report_problems(report, tiles):
    problems = []
    visits = report["first_visits"] + report["revisits"]
    if report["tiles"] != tiles:
        problems.append("tiles=%d, frame has %d" % (report["tiles"], tiles))
    if report["first_visits"] != tiles:
        problems.append("first_visits=%d for %d tiles" % (report["first_visits"], tiles))
    if report["revisits"] < 0 or report["pops"] < 0 or report["overflows"] < 0:
        problems.append("negative count")
    if report["rated"] != int(report["revisits"] * 4 <= tiles):
        problems.append("rated=%d with %d revisits of %d tiles" % (report["rated"], report["revisits"], tiles))
    if report["overflows"] == 0 and report["passes"] != 2 * visits:
        problems.append("passes=%d for %d visits without overflow" % (report["passes"], visits))
    if report["overflows"] > 0 and report["passes"] <= 2 * visits:
        problems.append("passes=%d for %d visits with %d overflows" % (report["passes"], visits, report["overflows"]))
    if not (report["time_us"] > 0 and math.isfinite(report["time_us"])):
        problems.append("time_us=%r" % report["time_us"])
    return problems


# review cases

def find_case(cases, name):
    for case in cases:
        if case.name == name:
            return case
    return None


def review_checks(cases, notes, ci_manifest):
    """Checks on named cases. The CI manifest must hold every small case named here."""
    checks = []

    def add(case_name, check):
        check.case_name = case_name
        checks.append(check)

    def need(name):
        case = find_case(cases, name)
        if case is None:
            raise ModelError("case %s is not in the manifest" % name)
        return case

    def counts(report, *keys):
        return " ".join("%s=%s" % (key, report[key]) for key in keys)

    # R1
    def r1_collect(model):
        case = need("r1_bright_above_dark_200x100")
        mask = case.mask().data
        whole_j = whole(model, case).data
        tiles_j = tiles_run(model, case, "wavefront", "reconstruction").image.data
        return {"mask": mask, "whole": whole_j, "tiles": tiles_j, "width": case.width}

    def r1_judge(obs):
        problems = []
        for what in ("whole", "tiles"):
            for index, value in enumerate(obs["mask"]):
                if value == 10 and obs[what][index] != 10:
                    problems.append("%s: the 10 at (%d, %d) became %d"
                                    % (what, index % obs["width"], index // obs["width"], obs[what][index]))
                    break
        return problems

    def r1_mutate(obs):
        index = obs["mask"].index(10)
        changed = bytearray(obs["tiles"])
        changed[index] = 140
        return dict(obs, tiles=bytes(changed))

    add("r1_bright_above_dark_200x100",
        Check("R1 frame: every 10 beside a 200 settles at 10", r1_collect, r1_judge, r1_mutate))

    # R2
    for dispatch in DISPATCH_RULES:
        def r2_collect(model, dispatch=dispatch):
            case = need("r2_no_rise_256x128")
            return {"report": dict(tiles_run(model, case, dispatch).report), "tiles": case.tiles()}

        def r2_judge(obs):
            report = obs["report"]
            expected = dict(revisits=0, pops=0, overflows=0, passes=2 * obs["tiles"], first_visits=obs["tiles"])
            wrong = ["%s=%d, expected %d" % (key, report[key], value) for key, value in expected.items() if report[key] != value]
            return wrong

        add("r2_no_rise_256x128", Check(
            "R2 frame (%s): nothing rises, no revisit, no pop" % dispatch, r2_collect, r2_judge,
            lambda obs: dict(obs, report=dict(obs["report"], revisits=1))))

    # R3 and the band frame, rated under wavefront dispatch
    for label, case_name in (("R3 frame", "r3_dome_per_tile_512x256"), ("band frame", "band_wavefront_768x192"),
                             ("full-size dome frame", "full_domes_2048x2048"),
                             ("full-size band frame", "full_band_2048x2048")):
        def rated_collect(model, case_name=case_name, label=label):
            case = need(case_name)
            report = dict(tiles_run(model, case, "wavefront").report)
            for dispatch in DISPATCH_RULES:
                other = tiles_run(model, case, dispatch).report
                notes.append("%s (%s): %s" % (label, dispatch, counts(other, "tiles", "revisits", "rated", "passes",
                                                                      "pops", "time_us")))
            return {"report": report}

        def rated_judge(obs):
            report = obs["report"]
            if report["rated"] != 1 or report["revisits"] * 4 > report["tiles"]:
                return ["not rated under wavefront dispatch: %s" % counts(report, "tiles", "revisits", "rated")]
            return []

        add(case_name, Check(
            "%s rated under wavefront dispatch" % label, rated_collect, rated_judge,
            lambda obs: dict(obs, report=dict(obs["report"], revisits=obs["report"]["tiles"]))))

    # R4
    for dispatch in DISPATCH_RULES:
        def r4_collect(model, dispatch=dispatch):
            case = need("r4_hooks_256x128")
            result = tiles_run(model, case, dispatch, "reconstruction")
            notes.append("R4 frame (%s): %s" % (dispatch, counts(result.report, "tiles", "revisits", "passes",
                                                                  "overflows", "pops")))
            return {"report": dict(result.report), "result": result.image.data, "expected": case.oracle(),
                    "width": case.width}

        def r4_judge(obs):
            report = obs["report"]
            visits = report["first_visits"] + report["revisits"]
            problems = []
            if report["overflows"] <= 0:
                problems.append("overflows=%d, expected some" % report["overflows"])
            if report["passes"] <= 2 * visits:
                problems.append("passes=%d for %d visits, expected repeats" % (report["passes"], visits))

            # hooks stay inside their tiles, so every tile is one visit like the region case
            tile = three_queue_expectation(three_queue_hooks())
            expected = dict(revisits=0, passes=report["tiles"] * tile["passes"],
                            overflows=report["tiles"] * tile["overflows"], pops=report["tiles"] * tile["pops"])
            problems += ["%s=%d, expected %d" % (key, report[key], value)
                         for key, value in expected.items() if report[key] != value]
            difference = first_difference(obs["result"], obs["expected"], obs["width"])
            if difference:
                problems.append("result: %s" % difference)
            return problems

        add("r4_hooks_256x128", Check(
            "R4 frame (%s): queue overflows, result exact" % dispatch, r4_collect, r4_judge,
            lambda obs: dict(obs, report=dict(obs["report"], overflows=0, passes=obs["report"]["tiles"] * 2))))

    # R6
    for dispatch in DISPATCH_RULES:
        def r6_collect(model, dispatch=dispatch):
            case = need("r6_border_flat_384x192")
            return {"report": dict(tiles_run(model, case, dispatch).report)}

        add("r6_border_flat_384x192", Check(
            "R6 frame (%s): border clearing needs no pops" % dispatch, r6_collect,
            lambda obs: [] if obs["report"]["pops"] == 0 else ["pops=%d, expected 0" % obs["report"]["pops"]],
            lambda obs: dict(obs, report=dict(obs["report"], pops=190))))

    present = {case.name for case in cases}
    return [check for check in checks
            if check.case_name in present or (ci_manifest and not check.case_name.startswith("full_"))]


# hand-computed frames

def frame(rows):
    width = len(rows[0])
    return Image(width, len(rows), bytes(value for row in rows for value in row))


def hand_frames():
    cases = []

    def add(name, mask_rows, expected_rows, mode="subtract", offset=0, marker_rows=None, output="reconstruction"):
        cases.append(dict(name=name, mask=frame(mask_rows), expected=frame(expected_rows), mode=mode,
                          offset=offset, marker=frame(marker_rows) if marker_rows else None, output=output))

    ramp = list(range(10, 170, 10))
    add("rising ramp, offset 5", [ramp, ramp], [ramp[:-1] + [155]] * 2, offset=5)

    valley = [100, 80, 60, 40, 20, 40, 60, 80, 100, 120, 140, 160]
    add("valley residue, offset 30", [valley, valley], [[30, 10, 0, 0, 0, 0, 0, 0, 0, 0, 10, 30]] * 2,
        offset=30, output="residue")

    steps = [0, 5, 10, 50, 100, 150, 200, 255]
    add("subtract saturates, offset 100", [steps, steps], [[0, 5, 10, 50, 100, 150, 155, 155]] * 2, offset=100)
    add("subtract saturates, offset 255", [steps, steps], [[0] * 8] * 2, offset=255)

    pairs = [[0, 200, 0, 0, 0, 0, 0, 0],
             [0, 10, 0, 0, 0, 0, 10, 0],
             [0, 0, 0, 0, 0, 0, 200, 0],
             [0, 0, 0, 0, 0, 0, 0, 0]]
    seeds = [[0, 255, 0, 0, 0, 0, 0, 0],
             [0] * 8,
             [0, 0, 0, 0, 0, 0, 255, 0],
             [0] * 8]
    add("R1 bright above and below dark, host seeds", pairs, pairs, mode="host", marker_rows=seeds)
    add("R1 bright above and below dark, offset 60", pairs,
        [[0, 140, 0, 0, 0, 0, 0, 0],
         [0, 10, 0, 0, 0, 0, 10, 0],
         [0, 0, 0, 0, 0, 0, 140, 0],
         [0] * 8], offset=60)

    add("plateaus joined only through diagonal gaps",
        [[200, 200, 0, 0, 120, 120, 0, 0, 0, 0, 0, 0],
         [200, 200, 0, 0, 120, 120, 0, 0, 0, 0, 0, 0],
         [0, 0, 150, 150, 0, 0, 255, 255, 0, 0, 0, 0],
         [0, 0, 150, 150, 0, 0, 255, 255, 0, 0, 0, 0],
         [0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 100, 100],
         [0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 100, 100]],
        [[200, 200, 0, 0, 120, 120, 0, 0, 0, 0, 0, 0],
         [200, 200, 0, 0, 120, 120, 0, 0, 0, 0, 0, 0],
         [0, 0, 150, 150, 0, 0, 120, 120, 0, 0, 0, 0],
         [0, 0, 150, 150, 0, 0, 120, 120, 0, 0, 0, 0],
         [0] * 12,
         [0] * 12],
        mode="host", marker_rows=[[255] + [0] * 11] + [[0] * 12] * 5)

    add("border clearing residue",
        [[90, 90, 90, 0, 0, 0, 0, 0, 0, 0, 0, 0],
         [90, 90, 90, 0, 0, 0, 0, 0, 0, 0, 0, 100],
         [0, 0, 0, 0, 0, 255, 255, 0, 0, 255, 255, 100],
         [0, 0, 0, 0, 0, 255, 255, 0, 0, 255, 255, 100],
         [0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 100],
         [0] * 12],
        [[0] * 12,
         [0] * 12,
         [0, 0, 0, 0, 0, 255, 255, 0, 0, 155, 155, 0],
         [0, 0, 0, 0, 0, 255, 255, 0, 0, 155, 155, 0],
         [0] * 12,
         [0] * 12],
        mode="border", output="residue")

    up = [10, 20, 30, 40, 50, 60, 70, 80]
    add("host marker above the mask is clamped", [up, up[::-1]], [up, up[::-1]],
        mode="host", marker_rows=[[255] * 8] * 2)

    add("border marker covers a two-line frame", [[3, 1, 4, 1, 5, 9, 2, 6], [5, 3, 5, 8, 9, 7, 9, 3]],
        [[3, 1, 4, 1, 5, 9, 2, 6], [5, 3, 5, 8, 9, 7, 9, 3]], mode="border")

    # ramps across tile borders, expected J = min(I, top - offset)
    across = [x // 2 for x in range(256)]
    add("ramps across a tile column border, offset 10", [across, across[::-1]],
        [[min(v, 117) for v in across], [min(v, 117) for v in across[::-1]]], offset=10)
    column = [[y] * 8 for y in range(130)]
    add("ramp down three tile rows, offset 10", column, [[min(y, 119)] * 8 for y in range(130)], offset=10)
    return cases


def hand_checks():
    checks = []
    for hand in hand_frames():
        def run_options(model, hand=hand):
            options = ["--mask", model.input_image(hand["mask"]), "--marker-mode", hand["mode"],
                       "--offset", str(hand["offset"]), "--output", hand["output"]]
            if hand["marker"] is not None:
                options += ["--marker", model.input_image(hand["marker"])]
            return options

        def collect_hybrid(model, hand=hand):
            return {"result": model.run("reconstruct", run_options(model, hand) + ["--algorithm", "hybrid"]).image.data}

        def collect_iterate(model, hand=hand):
            return {"result": model.run("reconstruct", run_options(model, hand) + ["--algorithm", "iterate"]).image.data}

        def collect_tiles(model, hand=hand):
            return {"result": model.run("tiles", run_options(model, hand), keys=TILES_KEYS).image.data}

        def collect_oracle(model, hand=hand):
            mask = hand["mask"]
            marker = make_marker(mask, hand["mode"], hand["offset"], hand["marker"])
            j = flood(mask.width, mask.height, mask.data, marker)
            if hand["output"] == "residue":
                j = bytes(i - v for i, v in zip(mask.data, j))
            return {"result": j}

        def judge(obs, hand=hand):
            difference = first_difference(obs["result"], hand["expected"].data, hand["expected"].width)
            return ["%s" % difference] if difference else []

        for label, collect, uses_model in (("hybrid", collect_hybrid, True), ("iterate", collect_iterate, True),
                                           ("tiles", collect_tiles, True), ("test oracle", collect_oracle, False)):
            checks.append(Check("hand frame: %s (%s)" % (hand["name"], label), collect, judge,
                                lambda obs: dict(obs, result=flip(obs["result"])), uses_model))
    return checks


# visit mode

def hook_anchors(count):
    anchors = []
    band = 0
    while len(anchors) < count:
        y = 3 + 3 * band
        x = 4 + band % 4
        while x + 1 <= TILE_WIDTH - 2 and len(anchors) < count:
            anchors.append((x, y))
            x += 4
        band += 1
    return anchors


HOOK_SHAPES = {"SW": ((-1, 1), (1, 1)), "E": ((1, 0), (-1, 1)), "SE": ((1, 1), (-1, 1))}


def three_queue_hooks():
    """Hooks (rx, ry, shape) whose anchors fill sub-queues 0, 4 and 1 and whose drain pushes go to 5, 3 and 2."""
    hooks = []
    for band in range(14):
        ry = 3 + 3 * band
        if band % 2 == 0:
            hooks += [(rx, ry, "SW" if rx % 8 == 0 else "SE") for rx in range(4, 126, 4)]
        else:
            hooks += [(rx, ry, "E") for rx in range(9, 126, 8)]
    return hooks


def three_queue_expectation(hooks):
    # every anti-raster pass keeps 32 anchors a sub-queue and drops the rest, the drains drop none
    waiting = [0] * SUBQUEUES
    for rx, _, _ in hooks:
        waiting[rx % SUBQUEUES] += 1
    passes, overflows = 1, 0
    while any(waiting):
        passes += 1
        overflows += sum(max(0, count - SUBQUEUE_DEPTH) for count in waiting)
        waiting = [max(0, count - SUBQUEUE_DEPTH) for count in waiting]
    return dict(passes=passes, overflows=overflows, pops=2 * len(hooks))


def three_queue_region():
    region = Region()
    changes = {}
    for rx, ry, shape in three_queue_hooks():
        (second_x, second_y), (bright_x, bright_y) = HOOK_SHAPES[shape]
        region.set(rx, ry, 90, 150)
        region.set(rx + second_x, ry + second_y, 90, 150)
        region.set(rx + bright_x, ry + bright_y, 140, 200)
        changes[(rx, ry)] = 140
        changes[(rx + second_x, ry + second_y)] = 140
    return region, changes


def hook_region(count):
    region = Region()
    for rx, ry in hook_anchors(count):
        region.set(rx, ry, 90, 150)
        region.set(rx - 1, ry + 1, 90, 150)
        region.set(rx + 1, ry + 1, 140, 200)
    return region


def side_region(side):
    # source s, ring pixel p beside the chosen halo pixel q
    places = {"N": ((64, 2), (64, 1), (64, 0)), "S": ((64, 63), (64, 64), (64, 65)),
              "W": ((2, 33), (1, 33), (0, 33)), "E": ((127, 33), (128, 33), (129, 33)),
              "NE": ((127, 2), (128, 1), (129, 0)), "NW": ((2, 2), (1, 1), (0, 0)),
              "SE": ((127, 63), (128, 64), (129, 65)), "SW": ((2, 63), (1, 64), (0, 65))}
    (sx, sy), (px, py), (qx, qy) = places[side]
    region = Region()
    region.set(sx, sy, 100, 100)
    region.set(px, py, 0, 100)
    region.set(qx, qy, 0, 100)
    return region, {(px, py): 100}


def fill_region(interior_j, interior_i, halo_j, halo_i):
    region = Region()
    for ry in range(REGION_HEIGHT):
        for rx in range(REGION_WIDTH):
            if is_halo(rx, ry):
                region.set(rx, ry, halo_j(rx, ry), halo_i(rx, ry))
            else:
                region.set(rx, ry, interior_j(rx, ry), interior_i(rx, ry))
    return region


def random_region(seed):
    rng = random.Random(seed)
    step = 11
    grid = [[rng.randrange(256) for _ in range(REGION_WIDTH // step + 2)] for _ in range(REGION_HEIGHT // step + 2)]
    region = Region()
    offset = rng.randrange(20, 80)
    for ry in range(REGION_HEIGHT):
        gy, fy = divmod(ry, step)
        for rx in range(REGION_WIDTH):
            gx, fx = divmod(rx, step)
            level = (grid[gy][gx] * (step - fx) * (step - fy) + grid[gy][gx + 1] * fx * (step - fy)
                     + grid[gy + 1][gx] * (step - fx) * fy + grid[gy + 1][gx + 1] * fx * fy) // (step * step)
            level = max(0, min(255, level + rng.randrange(-12, 13)))
            j = rng.randrange(level + 1) if is_halo(rx, ry) else max(level - offset, 0)
            region.set(rx, ry, j, level)
    return region


def visit_cases():
    """(name, region, expected interior or None for the oracle, expected flags or None, count rules)."""
    cases = []

    region = Region()
    region.set(10, 10, 200, 200)
    region.set(10, 11, 0, 10)
    region.set(20, 21, 200, 200)
    region.set(20, 20, 0, 10)
    cases.append(("R1 bright above and below dark", region, {(10, 11): 10, (20, 20): 10}, 0,
                  dict(passes=2, overflows=0, pops=0)))

    region = hook_region(1)
    (ax, ay), = hook_anchors(1)
    cases.append(("one hook", region, {(ax, ay): 140, (ax - 1, ay + 1): 140}, 0,
                  dict(passes=2, overflows=0, pops=2)))

    hooks = 300
    region = hook_region(hooks)
    changes = {}
    per_subqueue = [0] * SUBQUEUES
    for ax, ay in hook_anchors(hooks):
        changes[(ax, ay)] = 140
        changes[(ax - 1, ay + 1)] = 140
        per_subqueue[ax % SUBQUEUES] += 1
    first_drops = sum(max(0, count - SUBQUEUE_DEPTH) for count in per_subqueue)
    cases.append(("300 hooks over all eight sub-queues", region, changes, 0,
                  dict(passes_above=2, overflows_at_least=first_drops, pops_at_least=hooks)))

    region, changes = three_queue_region()
    cases.append(("R4 322 hooks dropped only by the scan", region, changes, 0,
                  three_queue_expectation(three_queue_hooks())))

    # R6, top-left tile of a flat 200 frame under border clearing, right and lower tiles unvisited
    def r6_j(rx, ry):
        frame_x, frame_y = rx - 1, ry - 1
        inside = 0 <= frame_x and 0 <= frame_y
        return 200 if inside and (frame_x == 0 or frame_y == 0) else 0

    def r6_i(rx, ry):
        return 200 if rx >= 1 and ry >= 1 else 0

    region = fill_region(r6_j, r6_i, r6_j, r6_i)
    changes = {(rx, ry): 200 for ry in range(1, 65) for rx in range(1, 129)}
    cases.append(("R6 border clearing beside unvisited tiles", region, changes,
                  (1 << FLAG_BIT["E"]) | (1 << FLAG_BIT["SE"]) | (1 << FLAG_BIT["S"]),
                  dict(passes=2, overflows=0, pops=0)))

    for side in FLAG_NAMES:
        region, changes = side_region(side)
        cases.append(("flag %s alone" % side, region, changes, 1 << FLAG_BIT[side], dict(passes=2, overflows=0, pops=0)))

    # ring rises, halo already level, at its mask, or higher
    def no_flag_halo_j(rx, ry):
        side = halo_side(rx, ry)
        return {"N": 100, "NE": 100, "E": 50, "S": 150, "SE": 150}.get(side, 0)

    def no_flag_halo_i(rx, ry):
        side = halo_side(rx, ry)
        return {"N": 100, "NE": 100, "E": 50, "S": 200, "SE": 200}.get(side, 0)

    region = fill_region(lambda rx, ry: 100 if (rx, ry) == (64, 33) else 0, lambda rx, ry: 100,
                         no_flag_halo_j, no_flag_halo_i)
    changes = {(rx, ry): 100 for ry in range(1, 65) for rx in range(1, 129)}
    cases.append(("ring rises, halo cannot be raised", region, changes, 0, dict(passes=2, overflows=0, pops=0)))

    region = fill_region(lambda rx, ry: 200, lambda rx, ry: 200, lambda rx, ry: 0, lambda rx, ry: 255)
    cases.append(("ring already high, halo raisable", region, {}, 0, dict(passes=2, overflows=0, pops=0)))

    region = fill_region(lambda rx, ry: 200 if (rx, ry) == (64, 33) else 0, lambda rx, ry: 200,
                         lambda rx, ry: 10, lambda rx, ry: 255)
    changes = {(rx, ry): 200 for ry in range(1, 65) for rx in range(1, 129)}
    cases.append(("every ring side raises its halo", region, changes, 0xFF, dict(passes=2, overflows=0, pops=0)))

    for seed in (31, 32, 33):
        cases.append(("random region seed %d" % seed, random_region(seed), None, None, {}))
    return cases


def visit_checks(notes):
    checks = []
    for name, region, changes, flags, rules in visit_cases():
        def collect(model, region=region, name=name):
            path = model.path(".bin")
            with open(path, "wb") as handle:
                handle.write(region.blob())
            result = model.run("visit", ["--region", path], out="region", keys=VISIT_KEYS)
            if name.startswith(("R", "one", "random", "300")):
                notes.append("visit %s: %s" % (name, " ".join("%s=%d" % (key, result.report[key]) for key in VISIT_KEYS)))
            return {"out": result.region, "report": dict(result.report)}

        def expected_out(region=region, changes=changes):
            if changes is None:
                return region_oracle(region)
            out = bytearray(region.j)
            for (rx, ry), value in changes.items():
                out[ry * REGION_WIDTH + rx] = value
            return bytes(out)

        expected = expected_out()
        expected_flag_value = flags if flags is not None else expected_flags(region, expected)

        def halo_judge(obs, region=region):
            for ry in range(REGION_HEIGHT):
                for rx in range(REGION_WIDTH):
                    index = ry * REGION_WIDTH + rx
                    if is_halo(rx, ry) and obs["out"][index] != region.j[index]:
                        return ["halo (%d, %d) written: %d, loaded %d" % (rx, ry, obs["out"][index], region.j[index])]
            return []

        def interior_judge(obs, expected=expected):
            difference = first_difference(obs["out"], expected, REGION_WIDTH)
            return ["region J: %s" % difference] if difference else []

        def flags_judge(obs, value=expected_flag_value):
            actual = obs["report"]["flags"]
            return [] if actual == value else ["flags %s, expected %s" % (flag_text(actual), flag_text(value))]

        def counts_judge(obs, rules=rules):
            report = obs["report"]
            problems = []
            for key in ("passes", "overflows", "pops"):
                if key in rules and report[key] != rules[key]:
                    problems.append("%s=%d, expected %d" % (key, report[key], rules[key]))
            if "passes_above" in rules and report["passes"] <= rules["passes_above"]:
                problems.append("passes=%d, expected above %d" % (report["passes"], rules["passes_above"]))
            for key in ("overflows", "pops"):
                bound = rules.get(key + "_at_least")
                if bound is not None and report[key] < bound:
                    problems.append("%s=%d, expected at least %d" % (key, report[key], bound))
            if report["overflows"] == 0 and report["passes"] != 2:
                problems.append("passes=%d without overflow" % report["passes"])
            if report["overflows"] > 0 and report["passes"] < 3:
                problems.append("passes=%d with %d overflows" % (report["passes"], report["overflows"]))
            least = report["passes"] * SCAN_PIXELS + report["pops"]
            if report["cycles"] < least:
                problems.append("cycles=%d, below %d for %d passes and %d pops"
                                % (report["cycles"], least, report["passes"], report["pops"]))
            return problems

        def counts_mutate(obs, rules=rules):
            report = dict(obs["report"])
            if "passes" in rules:
                report["passes"] += 1
            elif "overflows_at_least" in rules:
                report["overflows"] = 0
            else:
                report["cycles"] = 0
            return dict(obs, report=report)

        def halo_mutate(obs):
            return dict(obs, out=flip(obs["out"], 0))

        def interior_mutate(obs):
            return dict(obs, out=flip(obs["out"], 33 * REGION_WIDTH + 64))

        checks.append(Check("visit %s: halo never written" % name, collect, halo_judge, halo_mutate))
        checks.append(Check("visit %s: result" % name, collect, interior_judge, interior_mutate))
        checks.append(Check("visit %s: flags" % name, collect, flags_judge,
                            lambda obs: dict(obs, report=dict(obs["report"], flags=obs["report"]["flags"] ^ 1))))
        checks.append(Check("visit %s: passes, overflows, pops, cycles" % name, collect, counts_judge, counts_mutate))

    # report on stdout matches the report file
    def stdout_collect(model):
        path = model.path(".bin")
        with open(path, "wb") as handle:
            handle.write(hook_region(1).blob())
        filed = model.run("visit", ["--region", path], out="region", keys=VISIT_KEYS)
        printed = model.run("visit", ["--region", path], out="region")
        return {"filed": dict(filed.report), "printed": parse_report(printed.stdout, VISIT_KEYS, "visit stdout")}

    checks.append(Check(
        "visit report on stdout equals --report file", stdout_collect,
        lambda obs: [] if obs["filed"] == obs["printed"] else ["stdout %r, file %r" % (obs["printed"], obs["filed"])],
        lambda obs: dict(obs, printed=dict(obs["printed"], pops=obs["printed"]["pops"] + 1))))
    return checks


# bad input

def error_checks():
    checks = []

    def make_inputs(model):
        good = model.input_image(Image(8, 2, bytes(range(16))))
        ascii_path = model.path(".pgm")
        with open(ascii_path, "w") as handle:
            handle.write("P2\n8 2\n255\n" + " ".join(str(v) for v in range(16)) + "\n")
        deep_path = model.path(".pgm")
        with open(deep_path, "wb") as handle:
            handle.write(b"P5\n8 2\n65535\n" + bytes(32))
        short_path = model.path(".pgm")
        with open(short_path, "wb") as handle:
            handle.write(b"P5\n8 2\n255\n" + bytes(10))
        other_size = model.input_image(Image(12, 2))
        region_path = model.path(".bin")
        with open(region_path, "wb") as handle:
            handle.write(bytes(2 * REGION_WORDS - 1))
        return dict(good=good, ascii=ascii_path, deep=deep_path, short=short_path, other=other_size,
                    region=region_path, missing=os.path.join(model.scratch, "no-such-file.pgm"))

    cases = (
        ("missing mask file", lambda f: ["reconstruct", "--mask", f["missing"]]),
        ("ASCII PGM mask", lambda f: ["reconstruct", "--mask", f["ascii"]]),
        ("16-bit PGM mask", lambda f: ["reconstruct", "--mask", f["deep"]]),
        ("truncated PGM mask", lambda f: ["reconstruct", "--mask", f["short"]]),
        ("host marker of another size", lambda f: ["reconstruct", "--mask", f["good"], "--marker-mode", "host",
                                                   "--marker", f["other"]]),
        ("host mode without a marker", lambda f: ["reconstruct", "--mask", f["good"], "--marker-mode", "host"]),
        ("unknown option", lambda f: ["reconstruct", "--mask", f["good"], "--colour", "red"]),
        ("unknown marker mode", lambda f: ["tiles", "--mask", f["good"], "--marker-mode", "random"]),
        ("unknown dispatch rule", lambda f: ["tiles", "--mask", f["good"], "--dispatch", "eager"]),
        ("unknown command", lambda f: ["erode", "--mask", f["good"]]),
        ("region file one byte short", lambda f: ["visit", "--region", f["region"]]),
    )
    for label, argv in cases:
        def collect(model, argv=argv):
            files = make_inputs(model)
            result = model.execute(argv(files) + ["--out", model.path(".out")])
            return {"code": result.code, "stderr": result.stderr}

        def judge(obs):
            problems = []
            if obs["code"] != 2:
                problems.append("exit %d, expected 2" % obs["code"])
            if not obs["stderr"].strip():
                problems.append("no message on stderr")
            return problems

        checks.append(Check("input error: %s exits 2" % label, collect, judge, lambda obs: dict(obs, code=0)))
    return checks


def generator_check():
    def collect(model):
        completed = subprocess.run([sys.executable, GENERATOR, "--check"], capture_output=True, timeout=RUN_TIMEOUT)
        return {"code": completed.returncode, "output": completed.stdout.decode("utf-8", "replace")}

    return Check("committed cases match their generator", collect,
                 lambda obs: [] if obs["code"] == 0 else [obs["output"].strip().replace("\n", "; ")],
                 lambda obs: dict(obs, code=1, output="planted difference"), uses_model=False)


# fake binaries for the self-check

FAKES = {
    "crash": "#!/bin/sh\nkill -SEGV $$\n",
    "garbage": "#!/bin/sh\necho 'flags=banana'\necho 'not a report'\nexit 0\n",
    "truncated": """#!/bin/sh
out=
report=
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift ;;
    --report) report=$2; shift ;;
  esac
  shift
done
[ -n "$out" ] && printf 'P5\\n8 2\\n255\\nab' > "$out"
[ -n "$report" ] && printf 'tiles=1\\n' > "$report"
exit 0
""",
}


def make_fakes(folder):
    paths = {"missing": os.path.join(folder, "no-such-mrmodel")}
    for name, text in FAKES.items():
        path = os.path.join(folder, "mrmodel-" + name)
        with open(path, "w") as handle:
            handle.write(text)
        os.chmod(path, os.stat(path).st_mode | stat.S_IXUSR | stat.S_IXGRP | stat.S_IXOTH)
        paths[name] = path
    return paths


# main

def all_checks(cases, notes, ci_manifest):
    checks = [generator_check()]
    checks += hand_checks()
    checks += visit_checks(notes)
    checks += error_checks()
    checks += review_checks(cases, notes, ci_manifest)
    for case in cases:
        checks += checks_for_case(case)
    return checks


def run_normal(checks, model, verbose):
    passed = failed = 0
    for check in checks:
        problems = evaluate(check, model)
        if problems:
            failed += 1
            print("FAIL %s: %s" % (check.name, "; ".join(problems)))
        else:
            passed += 1
            if verbose:
                print("PASS %s" % check.name)
    return passed, failed


def run_self_check(checks, model, scratch, verbose):
    passed = failed = 0

    def record(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
            if verbose:
                print("PASS %s" % text)
        else:
            failed += 1
            print("FAIL %s" % text)

    # each check on a planted wrong result
    for check in checks:
        try:
            observation = check.collect(model)
        except Exception as error:
            record(False, "self-check %s: could not collect a result to corrupt (%s)" % (check.name, error))
            continue
        try:
            problems = check.judge(check.mutate(copy.deepcopy(observation)))
        except Exception as error:
            problems = ["judge raised %s" % error]
        record(bool(problems), "self-check %s rejects a wrong result" % check.name)

    # every check on a broken binary
    for fake, path in make_fakes(scratch).items():
        fake_scratch = os.path.join(scratch, fake)
        os.makedirs(fake_scratch, exist_ok=True)
        fake_model = Model(path, fake_scratch)
        for check in checks:
            if not check.uses_model:
                continue
            record(bool(evaluate(check, fake_model)), "self-check %s fails with a %s binary" % (check.name, fake))
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="Run the reference model's own tests.")
    parser.add_argument("mrmodel", help="path of the mrmodel binary")
    parser.add_argument("--cases", default=DEFAULT_MANIFEST, help="case manifest (cases.tsv)")
    parser.add_argument("--self-check", action="store_true",
                        help="plant wrong results and broken binaries, and require every check to fail on them")
    parser.add_argument("--verbose", action="store_true", help="list passing checks too")
    args = parser.parse_args()

    started = time.time()
    notes = []
    try:
        cases = load_manifest(args.cases)
    except (OSError, ValueError) as error:
        print("FAIL manifest: %s" % error)
        print("0 passed, 1 failed")
        return 1
    checks = all_checks(cases, notes, os.path.abspath(args.cases) == DEFAULT_MANIFEST)

    with tempfile.TemporaryDirectory(prefix="mrmodel-tests-") as scratch:
        model = Model(os.path.abspath(args.mrmodel), scratch)
        if args.self_check:
            passed, failed = run_self_check(checks, model, scratch, args.verbose)
        else:
            passed, failed = run_normal(checks, model, args.verbose)
    for note in dict.fromkeys(notes):
        print("INFO %s" % note)
    print("INFO %d checks on %d manifest cases in %.1f s" % (len(checks), len(cases), time.time() - started))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
