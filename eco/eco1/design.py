#!/usr/bin/env python3
"""Writes the sign-off design file of the patched copy, with its paths taken from the project's root."""

import json
import sys

tree, output = sys.argv[1], sys.argv[2]
design = json.load(open(f"{tree}/design.json"))


def moved(paths):
    return [f"{tree}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["spec"] = f"{tree}/{design['spec']}"
design["model"] = f"{tree}/{design['model']}"
design["flow"] = {"config": f"{tree}/{design['flow']['config']}", "sdc": moved(design["flow"]["sdc"])}
bench = design["bench"]
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench["inc"])
bench["data"] = moved(bench["data"])
bench["plusargs"] = [f"{run} +cases={tree}/tests/cases" for run in bench["plusargs"]]

with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
