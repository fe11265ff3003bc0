#!/usr/bin/env python3
"""Join timing views written at several input slews into one view.

write_timing_model gives every input's setup and hold constraint as a
scalar, found at the input slew of its session. views.tcl writes the view
once for each of a few input slews; this script keeps the first file as the
view and turns each scalar constraint into a table over the constrained
pin's transition, with one value from each file.

    lib_slew_tables.py OUT SLEW_1 LIB_1 SLEW_2 LIB_2 ...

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


def fail(message):
    sys.stderr.write("lib_slew_tables: " + message + "\n")
    sys.exit(1)


def main(argv):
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
    with open(out, "w") as handle:
        handle.write("\n".join(merged))
    print("lib_slew_tables: %d constraints as tables over %s ps" % (
        tables, ", ".join("%g" % s for s in slews)))


if __name__ == "__main__":
    main(sys.argv)
