#!/usr/bin/env python3
"""Hold-buffer area and SLVT share, judged against the specification's limits."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OPENROAD_TIMEOUT_S = 600

# Cells are counted as sign-off counts placed_cells: instances in rows whose
# master has a signal pin, so fill, decap and taps are left out, and macros too.
SURVEY = r"""
source {root}/flow/kit.tcl
if {{[string match *.def {database}]}} {{
    read_lef $tech_lef
    foreach lef [cell_lefs {{LVT RVT SLVT}}] {{
        read_lef $lef
    }}
    read_def {database}
}} else {{
    read_db {database}
}}
set block [ord::get_db_block]
set out [open {table} w]
puts $out "units\t[$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {{
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {{
        if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
            set signals 1
            break
        }}
    }}
    puts $out "[$inst getName]\t[$master getName]\t[$master getType]\t$signals\t[$master getWidth]\t[$master getHeight]"
}}
close $out
"""


class CheckFailed(Exception):
    pass


def survey(database):
    """[(instance, master, area in um2)] of the cells of one database."""
    if not Path(database).is_file():
        raise CheckFailed(f"{database} is missing")
    with tempfile.TemporaryDirectory() as folder:
        table = Path(folder) / "cells.tsv"
        script = Path(folder) / "survey.tcl"
        script.write_text(SURVEY.format(root=ROOT, database=Path(database).resolve(), table=table))
        result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True,
                                timeout=OPENROAD_TIMEOUT_S)
        if result.returncode != 0 or not table.is_file():
            raise CheckFailed(f"openroad could not read {database}:\n{(result.stdout + result.stderr)[-1500:]}")
        rows = [line.rstrip("\n").split("\t") for line in open(table)]
    units = float(rows[0][1])
    cells = [(name, master, float(width) * float(height) / units ** 2)
             for name, master, kind, signals, width, height in rows[1:]
             if kind.startswith("CORE") and signals == "1"]
    if not cells:
        raise CheckFailed(f"{database} holds no placed cells")
    return cells


def levels(arguments):
    """[(name, database, copies)] from --level NAME=DATABASE and --copies NAME=N."""
    copies = {}
    for given in arguments.copies:
        name, count = given.split("=")
        copies[name] = int(count)
    found = []
    for given in arguments.level:
        name, database = given.split("=", 1)
        found.append((name, database, copies.pop(name, 1)))
    if copies:
        raise CheckFailed(f"--copies names no level: {sorted(copies)}")
    return found


# repair_timing -hold names its buffers hold<N>, the routing ECO eco_hold<N> and
# eco_port_hold<N>, and its hold round eco_hold_round<N>. Names are matched
# whole, and no other stage names a cell this way (registers end in _reg).
HOLD_BUFFER = re.compile(r"(hold|eco_hold|eco_port_hold|eco_hold_round)\d+")


def hold_area(arguments):
    ok = True
    total_hold = total_cells = 0.0
    for name, database, copies in levels(arguments):
        cells = survey(database)
        hold = [area for instance, _, area in cells if HOLD_BUFFER.fullmatch(instance)]
        area = sum(area for _, _, area in cells)
        share = 100 * sum(hold) / area
        good = share < arguments.limit
        ok &= good
        print(f"{'PASS' if good else 'FAIL'} {name}: {len(hold)} hold buffers, {sum(hold):.2f} of {area:.2f} um2 "
              f"of cells, {share:.2f}% (under {arguments.limit:g}%)")
        total_hold += copies * sum(hold)
        total_cells += copies * area
    share = 100 * total_hold / total_cells
    good = share < arguments.limit
    ok &= good
    print(f"{'PASS' if good else 'FAIL'} summed: {total_hold:.2f} of {total_cells:.2f} um2, {share:.2f}% "
          f"(under {arguments.limit:g}%)")
    return ok


def slvt_share(arguments):
    ok = True
    total_slvt = total_cells = 0
    for name, database, copies in levels(arguments):
        cells = survey(database)
        slvt = sum(1 for _, master, _ in cells if master.endswith("_ASAP7_75t_SL"))
        share = 100 * slvt / len(cells)
        good = share <= arguments.limit
        ok &= good
        print(f"{'PASS' if good else 'FAIL'} {name}: {slvt} of {len(cells)} cells are SLVT, {share:.2f}% "
              f"(at most {arguments.limit:g}%)")
        total_slvt += copies * slvt
        total_cells += copies * len(cells)
    share = 100 * total_slvt / total_cells
    good = share <= arguments.limit
    ok &= good
    print(f"{'PASS' if good else 'FAIL'} flat: {total_slvt} of {total_cells} cells, {share:.2f}% "
          f"(at most {arguments.limit:g}%)")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="metric", required=True)
    for metric, limit in (("hold", 10.0), ("slvt", 32.0)):
        command = commands.add_parser(metric)
        command.add_argument("--level", action="append", required=True, help="NAME=DATABASE (.odb or .def)")
        command.add_argument("--copies", action="append", default=[], help="NAME=N instances of a level in the tile")
        command.add_argument("--limit", type=float, default=limit, help="percent")
    arguments = parser.parse_args()

    judge = {"hold": hold_area, "slvt": slvt_share}[arguments.metric]
    try:
        ok = judge(arguments)
    except (CheckFailed, subprocess.TimeoutExpired, OSError, ValueError) as error:
        print(f"FAIL {error}")
        ok = False
    print(f"metrics {arguments.metric}: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
