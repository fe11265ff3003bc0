#!/usr/bin/env python3
"""Hand-off helpers: pick each SPEF's source, and write the manifest."""

import argparse
import hashlib
import json
import os
import shutil
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_spef(signoff, level, database, corner):
    """The sign-off run's SPEF, if that run judged this very database."""
    report = os.path.join(signoff, level, "report.json")
    spef = os.path.join(signoff, level, "parasitics", corner + ".spef")
    if not (os.path.isfile(report) and os.path.isfile(spef)):
        return None, "no sign-off run of " + level
    with open(report) as handle:
        inputs = json.load(handle).get("inputs", {})
    recorded = inputs.get("build/%s/6_final.odb" % level)
    if recorded is None:
        return None, "%s names no 6_final.odb" % report
    if recorded != sha256(database):
        return None, "the sign-off run of %s judged another database" % level
    return spef, "sign-off extraction"


def copy_spef(arguments):
    spef, reason = signoff_spef(arguments.signoff, arguments.level, arguments.database, arguments.corner)
    if spef is None:
        spef = arguments.flow_spef
        reason = "flow extraction (%s)" % reason
    if not os.path.isfile(spef) or os.path.getsize(spef) == 0:
        sys.exit("FAIL %s is missing or empty" % spef)
    shutil.copyfile(spef, arguments.out + ".tmp")
    os.replace(arguments.out + ".tmp", arguments.out)
    os.makedirs(os.path.dirname(arguments.source), exist_ok=True)
    with open(arguments.source, "w") as handle:
        handle.write("%s, %s\n" % (spef, reason))
    print("%s from %s, %s" % (arguments.out, spef, reason))


def manifest(arguments):
    rows = []
    failures = []
    for item in arguments.views:
        name, _, source = item.partition("=")
        path = os.path.join(arguments.folder, name)
        if not os.path.isfile(path):
            failures.append("%s is missing" % path)
            continue
        size = os.path.getsize(path)
        if size == 0:
            failures.append("%s is empty" % path)
            continue
        note = os.path.join(arguments.folder, "logs", name + ".source")
        if os.path.isfile(note):
            with open(note) as handle:
                source = handle.read().strip()
        rows.append((name, size, sha256(path), source))
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("handoff manifest: FAIL")
        sys.exit(1)

    out = os.path.join(arguments.folder, "MANIFEST.txt")
    with open(out + ".tmp", "w") as handle:
        handle.write("# Hand-off views of group_switch, written by flow/handoff.py (make handoff)\n")
        handle.write("run %s\n" % arguments.run)
        handle.write("commit %s\n" % arguments.commit)
        handle.write("handoff_commit %s\n" % arguments.handoff_commit)
        handle.write("# FILE SIZE SHA256 SOURCE\n")
        for name, size, digest, source in rows:
            handle.write("%-28s %10d %s %s\n" % (name, size, digest, source))
    os.replace(out + ".tmp", out)
    print("handoff manifest: %d views, run %s, commit %s, written to %s" % (len(rows), arguments.run, arguments.commit, out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    spef = commands.add_parser("spef", help="copy one level's SPEF of one corner")
    spef.add_argument("--level", required=True)
    spef.add_argument("--corner", required=True)
    spef.add_argument("--database", required=True, help="the level's 6_final.odb")
    spef.add_argument("--signoff", required=True, help="the sign-off output folder")
    spef.add_argument("--flow-spef", required=True)
    spef.add_argument("--out", required=True)
    spef.add_argument("--source", required=True, help="where to note the SPEF's source")
    spef.set_defaults(action=copy_spef)

    listing = commands.add_parser("manifest", help="check the views and write MANIFEST.txt")
    listing.add_argument("--folder", required=True)
    listing.add_argument("--run", required=True)
    listing.add_argument("--commit", required=True, help="the commit that built the stage outputs")
    listing.add_argument("--handoff-commit", required=True, help="the commit of the hand-off scripts")
    listing.add_argument("views", nargs="+", help="NAME=SOURCE for each view in the folder")
    listing.set_defaults(action=manifest)

    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
