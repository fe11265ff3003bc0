#!/usr/bin/env python3
"""Join timing views written at several input slews into one view.

write_timing_model gives every input's setup and hold constraint as a
scalar, found at the input slew of its session. views.tcl writes the view
once for each of a few input slews; this script keeps the first file as the
view and turns each scalar constraint into a table over the constrained
pin's transition, with one value from each file.

    lib_slew_tables.py [--corrections FILE] OUT SLEW_1 LIB_1 SLEW_2 LIB_2 ...

FILE holds lines 'PORT SLEW CONSTRAINT EDGE CORRECTION' (CONSTRAINT is
setup_rising or hold_rising, EDGE rise or fall), each added to the value at
that slew; views.tcl writes them for the derates that write_timing_model
leaves out. With the option, every constraint of the view needs its
correction, or the script stops.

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


def main(argv):
    correction_file = None
    if len(argv) > 2 and argv[1] == "--corrections":
        correction_file = argv[2]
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
    with open(out, "w") as handle:
        handle.write("\n".join(merged))
    print("lib_slew_tables: %d constraints as tables over %s ps%s" % (
        tables, ", ".join("%g" % s for s in slews),
        (", each moved by its correction (%d zero corrections of unconstrained ports left)" % ignored)
        if corrections is not None else ""))


if __name__ == "__main__":
    main(sys.argv)
