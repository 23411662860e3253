#!/usr/bin/env python3
"""Writes the design description of a patched copy: A1's, with the copy's folder in every path and
only the bench runs of the changes that the copy carries.

usage: a1_design.py A1.json FOLDER OUT.json CHANGE...
"""
import json
import sys

# The runs that test one change alone, by change.
CHANGE_RUNS = {"a": "+test=erased", "b": "+test=overflow"}

source, folder, out = sys.argv[1:4]
changes = sys.argv[4:]
if not changes or any(change not in CHANGE_RUNS for change in changes):
    print("a1_design: FAIL changes must be a, b or both, not %s" % " ".join(changes))
    sys.exit(1)
with open(source) as description:
    design = json.load(description)


def moved(path):
    return folder + path[len("build/a1"):] if path.startswith("build/a1/") else path


design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
left_out = [CHANGE_RUNS[change] for change in CHANGE_RUNS if change not in changes]
bench["plusargs"] = [run for run in bench["plusargs"] if not any(run.split()[0] == test for test in left_out)]
for change in changes:
    if not any(run.split()[0] == CHANGE_RUNS[change] for run in bench["plusargs"]):
        print("a1_design: FAIL no run %s for change %s in %s" % (CHANGE_RUNS[change], change, source))
        sys.exit(1)
with open(out, "w") as description:
    json.dump(design, description, indent=2)
    description.write("\n")
