#!/usr/bin/env python3
"""Join timing views written at several input slews into one view.

write_timing_model gives every input's setup and hold constraint as a
scalar, found at the input slew of its session. views.tcl writes the view
once for each of a few input slews; this script keeps the first file as the
view and turns each scalar constraint into a table over the constrained
pin's transition, with one value from each file.

    lib_slew_tables.py [--corrections FILE] [--output-arrivals FILE]
        OUT SLEW_1 LIB_1 SLEW_2 LIB_2 ...

FILE holds lines 'PORT SLEW CONSTRAINT EDGE CORRECTION' (CONSTRAINT is
setup_rising or hold_rising, EDGE rise or fall), each added to the value at
that slew; views.tcl writes them for the derates that write_timing_model
leaves out. With the option, every constraint of the view needs its
correction, or the script stops.

The second FILE holds lines 'PORT EDGE LOAD ARRIVAL': the arrival at an
output port from the clk pin's edge at that load (fF), in ps. write_timing_model
gives each output the same clock latency, the latest of any register, so
each clock-to-output table (cell_rise, cell_fall) is moved by the port's
arrival less the table's value at that load. With the option, every output
arc needs its arrival.

The files must differ only in the values of scalar constraints (and the
library's name line, which is taken from the first). Any other difference,
a different line count or an unparsed constraint stops the script with an
error, so that a view is never written from files that do not match.
"""

import re
import sys

TEMPLATE = "input_slew_constraint"
SCALAR = re.compile(r"^(\s*)(rise|fall)_constraint\(scalar\) \{\s*$")
VALUES = re.compile(r'^(\s*)values\("([-0-9.eE+]+)"\);\s*$')
TEMPLATE_END = re.compile(r"^\s*lu_table_template\(")
PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{\s*$')
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;\s*$")


def fail(message):
    sys.stderr.write("lib_slew_tables: " + message + "\n")
    sys.exit(1)


def read_corrections(name, slews):
    corrections = {}
    with open(name) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5:
                fail("%s:%d is not 'PORT SLEW CONSTRAINT EDGE CORRECTION': %r" % (name, number, line))
            port, slew, kind, edge, value = fields
            try:
                slew = float(slew)
                value = float(value)
            except ValueError:
                fail("%s:%d has no number where one belongs: %r" % (name, number, line))
            if slew not in slews or kind not in ("setup_rising", "hold_rising") or edge not in ("rise", "fall"):
                fail("%s:%d names an unknown slew, constraint or edge: %r" % (name, number, line))
            corrections[(port, slew, kind, edge)] = value
    if not corrections:
        fail("%s holds no correction" % name)
    return corrections


def read_arrivals(name):
    arrivals = {}
    with open(name) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("rise", "fall"):
                fail("%s:%d is not 'PORT EDGE LOAD ARRIVAL': %r" % (name, number, line))
            try:
                load = float(fields[2])
                arrival = float(fields[3])
            except ValueError:
                fail("%s:%d has no number where one belongs: %r" % (name, number, line))
            arrivals[(fields[0], fields[1])] = (load, arrival)
    if not arrivals:
        fail("%s holds no arrival" % name)
    return arrivals


def numbers(line, what):
    found = re.match(r'^\s*%s\("([^"]*)"\);\s*$' % what, line)
    if not found:
        fail("expected %s(...) but read %r" % (what, line))
    try:
        return [float(x) for x in found.group(1).split(",")]
    except ValueError:
        fail("unparsed %s line %r" % (what, line))


def at_load(index, values, load):
    """The table's value at a load, linear between points and beyond the ends."""
    if len(index) != len(values) or len(index) < 2:
        fail("a table with %d points and %d values" % (len(index), len(values)))
    k = 0
    while k < len(index) - 2 and load > index[k + 1]:
        k += 1
    x0, x1, y0, y1 = index[k], index[k + 1], values[k], values[k + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


ARC_TABLE = re.compile(r"^(\s*)cell_(rise|fall)\((\w+)\) \{\s*$")


def move_output_arcs(lines, arrivals):
    """Move each clock-to-output table by its port's measured arrival."""
    pin = None
    kind = None
    moved = set()
    arcs = set()
    for i, line in enumerate(lines):
        found = PIN.match(line)
        if found:
            pin = found.group(1)
            kind = None
        found = TIMING_TYPE.match(line)
        if found:
            kind = found.group(1)
        found = ARC_TABLE.match(line)
        if not found or kind != "rising_edge":
            continue
        edge = found.group(2)
        if found.group(3) == "scalar":
            fail("output arc of %s at line %d is a scalar" % (pin, i + 1))
        arcs.add(pin)
        key = (pin, edge)
        if key not in arrivals:
            fail("no arrival for output %s %s" % key)
        index = numbers(lines[i + 1], "index_1")
        values = numbers(lines[i + 2], "values")
        load, arrival = arrivals[key]
        shift = arrival - at_load(index, values, load)
        indent = re.match(r"^(\s*)", lines[i + 2]).group(1)
        lines[i + 2] = '%svalues("%s");' % (indent, ",".join("%.5f" % (v + shift) for v in values))
        moved.add(key)
    for key in arrivals:
        if key not in moved and key[0] in arcs:
            fail("arrival for %s %s has no table" % key)
    return len(moved), len(arrivals) - len([k for k in arrivals if k in moved])


def main(argv):
    correction_file = None
    arrival_file = None
    while len(argv) > 2 and argv[1] in ("--corrections", "--output-arrivals"):
        if argv[1] == "--corrections":
            correction_file = argv[2]
        else:
            arrival_file = argv[2]
        argv = argv[:1] + argv[3:]
    if len(argv) < 6 or len(argv) % 2 != 0:
        fail("usage: lib_slew_tables.py OUT SLEW_1 LIB_1 SLEW_2 LIB_2 ...")
    out = argv[1]
    slews = []
    files = []
    for i in range(2, len(argv), 2):
        try:
            slews.append(float(argv[i]))
        except ValueError:
            fail("slew %r is not a number" % argv[i])
        with open(argv[i + 1]) as handle:
            files.append(handle.read().split("\n"))
    if any(b <= a for a, b in zip(slews, slews[1:])):
        fail("slews must rise: %s" % slews)
    count = len(files[0])
    for name, lines in zip(argv[3::2], files):
        if len(lines) != count:
            fail("%s has %d lines, the first view %d" % (name, len(lines), count))

    corrections = read_corrections(correction_file, slews) if correction_file else None
    applied = set()
    constrained = set()
    pin = None
    kind = None
    base = files[0]
    merged = []
    tables = 0
    template_written = False
    in_header = True
    i = 0
    while i < count:
        line = base[i]
        others = [lines[i] for lines in files]
        if i == 0:
            if not line.startswith("library ("):
                fail("first line is not a library: %r" % line)
            merged.append(line)
            i += 1
            continue
        if in_header and not template_written and TEMPLATE_END.match(line):
            # The new template goes ahead of the writer's own templates.
            index = ", ".join("%.5f" % s for s in slews)
            merged.extend([
                "  lu_table_template(%s) {" % TEMPLATE,
                "    variable_1 : constrained_pin_transition;",
                '    index_1("%s");' % index,
                "  }",
            ])
            template_written = True
        if line.lstrip().startswith(("cell (", "cell(")):
            in_header = False
        found = PIN.match(line)
        if found:
            pin = found.group(1)
            kind = None
        found = TIMING_TYPE.match(line)
        if found:
            kind = found.group(1)
        match = SCALAR.match(line)
        if match:
            if any(o != line for o in others):
                fail("line %d differs in its constraint header" % (i + 1))
            if i + 1 >= count:
                fail("constraint at line %d has no values" % (i + 1))
            values = []
            for lines in files:
                value = VALUES.match(lines[i + 1])
                if not value:
                    fail("line %d is not one scalar value: %r" % (i + 2, lines[i + 1]))
                values.append(value.group(2))
            if corrections is not None:
                if pin is None or kind not in ("setup_rising", "hold_rising"):
                    fail("constraint at line %d has no pin or a %r check" % (i + 1, kind))
                moved = []
                for slew, text in zip(slews, values):
                    key = (pin, slew, kind, match.group(2))
                    if key not in corrections:
                        fail("no correction for %s %g %s %s" % key)
                    moved.append("%.5f" % (float(text) + corrections[key]))
                    applied.add(key)
                constrained.add(pin)
                values = moved
            indent = VALUES.match(base[i + 1]).group(1)
            merged.append("%s%s_constraint(%s) {" % (match.group(1), match.group(2), TEMPLATE))
            merged.append('%svalues("%s");' % (indent, ", ".join(values)))
            tables += 1
            i += 2
            continue
        if any(o != line for o in others):
            fail("line %d differs outside a scalar constraint: %r" % (i + 1, line))
        merged.append(line)
        i += 1

    if not template_written:
        fail("no lu_table_template found to place the new template beside")
    if tables == 0:
        fail("no scalar constraint found")
    ignored = 0
    if corrections is not None:
        # A port that the view lists without a constraint, such as an
        # unconnected input, may have a correction only of zero.
        for key, value in sorted(corrections.items()):
            if key in applied:
                continue
            if key[0] in constrained or abs(value) > 0.01:
                fail("correction %s %g %s %s = %g has no constraint in the view" % (key + (value,)))
            ignored += 1
    arcs_moved = None
    if arrival_file:
        arcs_moved = move_output_arcs(merged, read_arrivals(arrival_file))
    with open(out, "w") as handle:
        handle.write("\n".join(merged))
    print("lib_slew_tables: %d constraints as tables over %s ps%s" % (
        tables, ", ".join("%g" % s for s in slews),
        (", each moved by its correction (%d zero corrections of unconstrained ports left)" % ignored)
        if corrections is not None else ""))
    if arcs_moved is not None:
        print("lib_slew_tables: %d clock-to-output tables moved to their ports' arrivals"
              " (%d arrivals of ports without an arc left)" % arcs_moved)


if __name__ == "__main__":
    main(sys.argv)
