#!/usr/bin/env python3
"""Prints the patched copy's design.json with its source paths taken from the project's root."""
import json
import sys

source = sys.argv[1].rstrip("/")
design = json.load(open(f"{source}/design.json"))


def moved(paths):
    return [f"{source}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["model"] = f"{source}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
print()
