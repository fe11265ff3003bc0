#!/usr/bin/env python3
"""Static IR drop along the top's M7 straps from the die's M8 landing points.

The top's sign-off analysis takes its M7 straps as ideal sources over their
whole length and hangs each partition's current on one node. Here the M7
straps, the M6 straps and the partitions' M6 supply pins form one resistor
mesh, fed only where the die's M8 rows cross the straps, with every cell's
current (the sign-off command's own power figures) drawn at its place. The
drop below the M6 pins comes from each level's own analysis and is added.
"""

import argparse
import csv
import fnmatch
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy
import scipy.sparse
import scipy.sparse.linalg

# Sheet resistance (ohm/square) and V6 cut resistance (ohm), as the
# sign-off command sets them for ASAP7
SHEET = {"M6": 0.38, "M7": 0.401}
CUT_V6 = 8.2

# Grid of the nodes where cells draw current on a strap or pin
BIN_UM = 0.54

# Cells larger than this draw over their whole outline
SPREAD_UM = 5.4

# A cell further than this from every M6 shape of its level is an error
MAX_REACH_UM = 10.0

TOP_SHARE_PCT = 2.0
TOTAL_PCT = 3.0


class CheckFailed(Exception):
    pass


def read_shapes(path):
    shapes = defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if kind == "source":
                shapes["source"] = fields[1]
            elif kind == "digest":
                shapes["digest"] = fields[1]
            elif kind == "die":
                shapes["die"] = [float(value) for value in fields[1:5]]
            elif kind == "cell":
                shapes["cell"].append((fields[1], *[float(value) for value in fields[2:6]]))
            elif kind == "wire":
                shapes["wire"].append((fields[1], fields[2], *[float(value) for value in fields[3:7]]))
            elif kind == "via":
                shapes["via"].append((fields[1], *[float(value) for value in fields[2:6]], int(fields[6])))
            elif kind == "pin":
                shapes["pin"].append((fields[1], fields[2], *[float(value) for value in fields[3:7]]))
            elif kind == "copy":
                shapes["copy"].append((fields[1], fields[2], *[float(value) for value in fields[3:7]]))
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            raise CheckFailed(f"{path}:{number}: cannot parse {line!r}")
    for kind in ("digest", "die", "cell"):
        if not shapes[kind]:
            raise CheckFailed(f"{path} has no {kind} line")
    return shapes


DIGESTS = {}


def digest(database):
    if database not in DIGESTS:
        if not Path(database).is_file():
            raise CheckFailed(f"{database} is missing")
        DIGESTS[database] = hashlib.sha256(Path(database).read_bytes()).hexdigest()
    return DIGESTS[database]


def check_source(shapes, path, database):
    """The shapes must come from the database as it is now."""
    if shapes["digest"] != digest(database):
        raise CheckFailed(f"{path} was not written from {database} as it is now")


def read_watts(ir_dir, net):
    """The instance powers and the supply voltage of the command's analysis."""
    path = Path(ir_dir) / f"{net}.tcl"
    if not path.is_file():
        raise CheckFailed(f"missing {path}")
    text = path.read_text()
    listing = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"$', text, re.M)
    if not listing or not volts:
        raise CheckFailed(f"{path} has no power list or voltage")
    tokens = re.findall(r'"([^"]*)"', listing.group(1))
    if len(tokens) % 2:
        raise CheckFailed(f"{path}: odd power list")
    # Tcl reads \[ in a quoted word as [
    names = [name.replace("\\", "") for name in tokens[::2]]
    return {name: float(watts) for name, watts in zip(names, tokens[1::2])}, float(volts.group(1))


def worst_node(ir_dir, net, exclude, volts):
    """The top's drop below its ideal M7 straps, without the excluded nodes."""
    path = Path(ir_dir) / f"{net}.voltage.csv"
    if not path.is_file():
        raise CheckFailed(f"missing {path}")
    worst = None
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if fnmatch.fnmatch(row["Instance"], exclude):
                continue
            voltage = float(row["Voltage"])
            drop = volts - voltage if net == "VDD" else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"])
    if worst is None:
        raise CheckFailed(f"{path} has no node outside {exclude}")
    return worst


def read_report(report_path, database):
    """A level's sign-off report, which must have judged the given database."""
    path = Path(report_path)
    if not path.is_file():
        raise CheckFailed(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckFailed(f"{path} is not JSON: {error}")
    judged = [value for name, value in report.get("inputs", {}).items() if name.endswith(".odb")]
    if digest(database) not in judged:
        raise CheckFailed(f"{path} was not made from {database}: run sign-off again")
    if not report.get("checks", {}).get("ir"):
        raise CheckFailed(f"{path} has no ir check")
    return report


def level_drop(report, report_path, net):
    """The drop (%) of one rail in a level's own ir check."""
    for item in report["checks"]["ir"].get("items", []):
        if item.get("name") == f"drop/{net}":
            match = re.match(r"\s*([0-9.]+(?:[eE][-+]?[0-9]+)?) %", item.get("text", ""))
            if item.get("status") != "error" and match:
                return float(match.group(1))
    raise CheckFailed(f"{report_path} has no drop/{net} figure")


def placed(orient, box, x, y):
    """A point of the partition master in a placed copy."""
    left, bottom, right, top = box
    if orient == "R0":
        return left + x, bottom + y
    if orient == "MX":
        return left + x, top - y
    if orient == "MY":
        return right - x, bottom + y
    if orient == "R180":
        return right - x, top - y
    raise CheckFailed(f"orientation {orient}")


class Mesh:
    """One supply net's M7 straps and M6 shapes with their V6 vias."""

    def __init__(self, shapes, net):
        self.net = net
        self.straps = [wire[2:] for wire in shapes["wire"] if wire[0] == net and wire[1] == "M7"]
        self.bars = [("top", *wire[2:]) for wire in shapes["wire"] if wire[0] == net and wire[1] == "M6"]
        self.bars += [(pin[1], *pin[2:]) for pin in shapes["pin"] if pin[0] == net]
        if not self.straps or not self.bars:
            raise CheckFailed(f"{net} has no M7 straps or no M6 shapes")
        for x0, y0, x1, y1 in self.straps:
            if x1 - x0 > y1 - y0:
                raise CheckFailed(f"{net} M7 strap at x {x0} is not vertical")
        for _, x0, y0, x1, y1 in self.bars:
            if y1 - y0 > x1 - x0:
                raise CheckFailed(f"{net} M6 shape at y {y0} is not horizontal")
        self.vias = []
        for via in shapes["via"]:
            if via[0] != net:
                continue
            x = (via[1] + via[3]) / 2
            y = (via[2] + via[4]) / 2
            strap = self.find(self.straps, x, y, 0)
            bar = self.find([bar[1:] for bar in self.bars], x, y, 0)
            if strap is None or bar is None:
                raise CheckFailed(f"{net} via at ({x:.3f}, {y:.3f}) is not on an M7 strap and an M6 shape")
            self.vias.append((strap, bar, x, y, via[5]))
        if not self.vias:
            raise CheckFailed(f"{net} has no M6 to M7 via")
        self.loads = defaultdict(float)

    @staticmethod
    def find(boxes, x, y, margin):
        for index, (x0, y0, x1, y1) in enumerate(boxes):
            if x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin:
                return index
        return None

    def draw(self, owner, box, amps):
        """Adds a cell's current to the M6 shapes of its owner.

        A cell wider or taller than a strap pitch (an SRAM) draws evenly
        over the shapes that cross its outline, as its own straps spread its
        current. A small one draws from the nearest shape at its centre.
        """
        x0, y0, x1, y1 = box
        owned = [(index, bar) for index, bar in enumerate(self.bars) if bar[0] == owner]
        if x1 - x0 > SPREAD_UM or y1 - y0 > SPREAD_UM:
            points = []
            for index, (_, left, bottom, right, top) in owned:
                if bottom < y1 and top > y0 and left < x1 and right > x0:
                    low = round((max(x0, left) - left) / BIN_UM)
                    high = round((min(x1, right) - left) / BIN_UM)
                    points += [(index, step) for step in range(low, high + 1)]
            if points:
                for point in points:
                    self.loads[point] += amps / len(points)
                return True
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        best = None
        for index, (_, left, bottom, right, top) in owned:
            distance = abs((bottom + top) / 2 - y) + max(left - x, 0.0, x - right)
            if best is None or distance < best[0]:
                best = (distance, index)
        if best is None or best[0] > MAX_REACH_UM:
            return False
        _, left, _, right, _ = self.bars[best[1]]
        self.loads[(best[1], round((min(max(x, left), right) - left) / BIN_UM))] += amps
        return True

    def solve(self, rows):
        """Drops (V) at every node, with sources where the M8 rows cross the straps."""
        index = {}

        def node(key):
            if key not in index:
                index[key] = len(index)
            return index[key]

        strap_points = defaultdict(set)
        bar_points = defaultdict(set)
        for strap, bar, x, y, _ in self.vias:
            strap_points[strap].add(round(y, 4))
            bar_points[bar].add(round(x, 4))
        sources = set()
        for strap, (x0, y0, x1, y1) in enumerate(self.straps):
            for row in rows:
                if y0 <= row <= y1:
                    strap_points[strap].add(round(row, 4))
                    sources.add(("strap", strap, round(row, 4)))
        for bar, step in self.loads:
            bar_points[bar].add(round(self.bars[bar][1] + step * BIN_UM, 4))
        if not sources:
            raise CheckFailed(f"{self.net}: no M8 row crosses an M7 strap")

        rows_, cols, values = [], [], []

        def resistor(a, b, ohms):
            conductance = 1.0 / max(ohms, 1e-6)
            for i, j, g in ((a, a, conductance), (b, b, conductance), (a, b, -conductance), (b, a, -conductance)):
                rows_.append(i)
                cols.append(j)
                values.append(g)

        for strap, points in strap_points.items():
            x0, _, x1, _ = self.straps[strap]
            ordered = sorted(points)
            for low, high in zip(ordered, ordered[1:]):
                resistor(node(("strap", strap, low)), node(("strap", strap, high)),
                         SHEET["M7"] * (high - low) / (x1 - x0))
        for bar, points in bar_points.items():
            _, _, y0, _, y1 = self.bars[bar]
            ordered = sorted(points)
            for low, high in zip(ordered, ordered[1:]):
                resistor(node(("bar", bar, low)), node(("bar", bar, high)),
                         SHEET["M6"] * (high - low) / (y1 - y0))
        for strap, bar, x, y, cuts in self.vias:
            resistor(node(("strap", strap, round(y, 4))), node(("bar", bar, round(x, 4))), CUT_V6 / cuts)

        size = len(index)
        matrix = scipy.sparse.csr_matrix((values, (rows_, cols)), shape=(size, size))
        current = numpy.zeros(size)
        for (bar, step), amps in self.loads.items():
            current[index[("bar", bar, round(self.bars[bar][1] + step * BIN_UM, 4))]] += amps
        fixed = numpy.zeros(size, dtype=bool)
        for key in sources:
            fixed[index[key]] = True
        free = ~fixed
        reduced = matrix[free][:, free].tocsc()
        drop = numpy.zeros(size)
        drop[free] = scipy.sparse.linalg.spsolve(reduced, current[free])
        if not numpy.all(numpy.isfinite(drop)):
            raise CheckFailed(f"{self.net}: the mesh has a floating part")
        # Every amp drawn must come back out of the sources.
        returned = -(matrix @ drop)[fixed].sum()
        if abs(returned - current.sum()) > 1e-6 * max(current.sum(), 1e-12):
            raise CheckFailed(f"{self.net}: sources return {returned:.6g} A of {current.sum():.6g} A")
        return index, drop

    def worst(self, index, drop, owners):
        worst = (0.0, None)
        for key, position in index.items():
            if key[0] == "strap":
                owner = "top"
            else:
                owner = self.bars[key[1]][0]
            if fnmatch.fnmatch(owner, owners) and drop[position] > worst[0]:
                worst = (drop[position], key)
        return worst

    def describe(self, key):
        if key is None:
            return "no node"
        if key[0] == "strap":
            x0, _, x1, _ = self.straps[key[1]]
            return f"M7 ({(x0 + x1) / 2:.2f}, {key[2]:.2f})"
        name, _, y0, _, y1 = self.bars[key[1]]
        return f"M6 {'pin of ' + name if name != 'top' else 'strap'} ({key[2]:.2f}, {(y0 + y1) / 2:.2f})"


def landing_rows(height, pitch, phase):
    rows = []
    row = phase
    while row <= height:
        rows.append(row)
        row += pitch
    return rows


def build(arguments, net, top, partition):
    top_watts, volts = read_watts(arguments.top_ir, net)
    partition_watts, partition_volts = read_watts(arguments.partition_ir, net)
    if abs(volts - partition_volts) > 1e-9:
        raise CheckFailed(f"{net}: the levels' analyses use {volts} V and {partition_volts} V")
    mesh = Mesh(top, net)
    copies = {copy[0]: (copy[1], copy[2:]) for copy in top["copy"]}
    if not copies:
        raise CheckFailed("the top has no partition copy")

    # Top cells
    outlines = {name: box for name, *box in top["cell"]}
    unplaced = []
    for name, watts in top_watts.items():
        if name in copies or watts == 0:
            continue
        if name not in outlines or not mesh.draw("top", outlines[name], watts / volts):
            unplaced.append(name)

    # Partition cells, in every copy, with the partition's own powers
    cells = {name: box for name, *box in partition["cell"]}
    for copy, (orient, box) in copies.items():
        if abs(top_watts.get(copy, 0) - sum(partition_watts.values())) > 1e-9:
            raise CheckFailed(f"{net}: {copy} draws {top_watts.get(copy, 0)} W at the top "
                              f"and {sum(partition_watts.values())} W in the partition's analysis")
        for name, watts in partition_watts.items():
            if watts == 0:
                continue
            if name not in cells:
                unplaced.append(f"{copy}/{name}")
                continue
            x0, y0, x1, y1 = cells[name]
            (ax, ay), (bx, by) = placed(orient, box, x0, y0), placed(orient, box, x1, y1)
            outline = (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))
            if not mesh.draw(copy, outline, watts / volts):
                unplaced.append(f"{copy}/{name}")
    if unplaced:
        raise CheckFailed(f"{net}: {len(unplaced)} powered cells have no supply shape, first {unplaced[0]}")
    drawn = sum(mesh.loads.values())
    expected = sum(top_watts.values()) / volts
    if abs(drawn - expected) > 1e-6 * expected:
        raise CheckFailed(f"{net}: the mesh draws {drawn:.6g} A of {expected:.6g} A")
    return mesh, volts, top["die"]


def judge(arguments):
    read_report(arguments.top_report, arguments.top_db)
    partition_report = read_report(arguments.partition_report, arguments.partition_db)
    top = read_shapes(arguments.top_shapes)
    partition = read_shapes(arguments.partition_cells)
    check_source(top, arguments.top_shapes, arguments.top_db)
    check_source(partition, arguments.partition_cells, arguments.partition_db)
    failures = []
    for net in ("VDD", "VSS"):
        mesh, volts, die = build(arguments, net, top, partition)
        height = die[3] - die[1]
        below_top, below_top_node = worst_node(arguments.top_ir, net, arguments.exclude, volts)
        below_partition = level_drop(partition_report, arguments.partition_report, net)
        pitches = arguments.sweep or [arguments.pitch]
        for pitch in pitches:
            worst = None
            for step in range(arguments.phases):
                phase = die[1] + pitch * step / arguments.phases
                index, drop = mesh.solve(landing_rows(height, pitch, phase))
                strip = mesh.worst(index, drop, "top")
                pins = mesh.worst(index, drop, "u_*")
                case = (max(strip[0], pins[0]), phase, strip, pins)
                if worst is None or case[0] > worst[0]:
                    worst = case
            _, phase, strip, pins = worst
            top_share = max(strip[0] + below_top, pins[0]) / volts * 100
            total = max(strip[0] + below_top, pins[0] + below_partition / 100 * volts) / volts * 100
            line = (f"{net} M8 pitch {pitch:g} um (worst row at {phase:.2f} um): straps "
                    f"{strip[0] * 1e3:.2f} mV at {mesh.describe(strip[1])}, partition pins "
                    f"{pins[0] * 1e3:.2f} mV at {mesh.describe(pins[1])}; top {top_share:.3f}% "
                    f"(at most {TOP_SHARE_PCT:g}), summed {total:.3f}% (at most {TOTAL_PCT:g})")
            if pitch == arguments.pitch:
                if top_share > TOP_SHARE_PCT or total > TOTAL_PCT:
                    failures.append(line)
                    print("FAIL " + line)
                else:
                    print("ok   " + line)
            else:
                print("     " + line)
        print(f"     {net} below the straps: top {below_top * 1e3:.2f} mV at {below_top_node}, "
              f"partition {below_partition:.4f}%")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-shapes", required=True, help="checks/ir_straps.tcl output of the top")
    parser.add_argument("--partition-cells", required=True, help="checks/ir_straps.tcl output of the partition")
    parser.add_argument("--top-ir", required=True, help="the top's sign-off ir folder")
    parser.add_argument("--partition-ir", required=True, help="the partition's sign-off ir folder")
    parser.add_argument("--top-report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--partition-report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top-db", required=True, help="the top's database that both were made from")
    parser.add_argument("--partition-db", required=True, help="the partition's database that both were made from")
    parser.add_argument("--exclude", default="u_pair_*", help="the top's one-node partition loads")
    parser.add_argument("--pitch", type=float, required=True, help="the die's M8 row pitch (um) that is judged")
    parser.add_argument("--phases", type=int, default=8, help="row offsets tried within one pitch")
    parser.add_argument("--sweep", type=float, nargs="*", help="further pitches to report")
    arguments = parser.parse_args()
    if arguments.sweep is not None and arguments.pitch not in arguments.sweep:
        arguments.sweep.append(arguments.pitch)
    try:
        failures = judge(arguments)
    except CheckFailed as error:
        print(f"ir_straps: FAIL {error}")
        return 1
    if failures:
        print(f"ir_straps: FAIL {len(failures)} rails over the limit")
        return 1
    print("ir_straps: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
