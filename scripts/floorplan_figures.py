#!/usr/bin/env python3
"""Utilization and aspect ratio of layouts, judged at the floorplan."""
import glob
import os
import re
import sys

# 56% set the outline at RTL freeze; the 1,250 MHz grade's 3,900 um2 of cells allow 58%
UTILIZATION_MAX_PCT = 58.0
# Width to height of the tall block, 1:2
ASPECT = 0.5
ASPECT_TOLERANCE = 0.05
FROZEN_CORE = (90.18, 180.63)
FROZEN_DIE = (94.50, 184.95)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
MACROS = ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")


def lef_sizes(platform):
    files = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in MACROS]
    files.append(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    sizes = {}
    for path in files:
        name = None
        with open(path) as handle:
            for line in handle:
                start = re.match(r"\s*(MACRO|SITE)\s+(\S+)", line)
                if start:
                    name = start.group(1) + " " + start.group(2)
                    continue
                size = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if name and size:
                    sizes[name] = (float(size.group(1)), float(size.group(2)))
                    name = None
    return sizes


def figures(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise ValueError("no rows")
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        height = sizes["SITE " + site][1] * units
        left = min(left, int(x))
        bottom = min(bottom, int(y))
        right = max(right, int(x) + int(count_x) * int(step_x))
        top = max(top, int(y) + (int(count_y) - 1) * int(step_y) + height)
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    used = 0.0
    cells = 0
    for master in re.findall(r"^\s*- \S+ (\S+)", text[start:end], re.M):
        if master.startswith(PHYSICAL):
            continue
        if "MACRO " + master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        width, height = sizes["MACRO " + master]
        used += width * height
        cells += 1
    core_width = (right - left) / units
    core_height = (top - bottom) / units
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    return {
        "cells": cells,
        "core": (core_width, core_height),
        "die": (die_width, die_height),
        "utilization": 100.0 * used / (core_width * core_height),
        "aspect": core_width / core_height,
        "die_aspect": die_width / die_height,
    }


def main():
    if len(sys.argv) < 3:
        print("usage: floorplan_figures.py PLATFORM FLOORPLAN_DEF [LATER_DEF...]")
        return 1
    sizes = lef_sizes(sys.argv[1])
    misses = 0
    for index, path in enumerate(sys.argv[2:]):
        try:
            result = figures(path, sizes)
        except (OSError, ValueError, AttributeError, KeyError) as error:
            print(f"floorplan: cannot measure {path}: {error}")
            return 1
        stage = os.path.splitext(os.path.basename(path))[0]
        print("floorplan: {:<13} core {:.3f} x {:.3f} um (aspect {:.3f}), die {:.3f} x {:.3f} um (aspect {:.3f}), "
              "{} cells and macros, utilization {:.1f}%".format(
                  stage, *result["core"], result["aspect"], *result["die"], result["die_aspect"],
                  result["cells"], result["utilization"]))
        if index > 0:
            continue
        # The outline is fixed at the floorplan, so only that stage is held to it.
        if result["utilization"] > UTILIZATION_MAX_PCT:
            print(f"floorplan MISS: utilization {result['utilization']:.1f}%, "
                  f"at most {UTILIZATION_MAX_PCT:.0f}%")
            misses += 1
        if abs(result["aspect"] - ASPECT) > ASPECT_TOLERANCE:
            print(f"floorplan MISS: core aspect {result['aspect']:.3f}, planned {ASPECT:.1f} +/- {ASPECT_TOLERANCE}")
            misses += 1
        for name, frozen in (("core", FROZEN_CORE), ("die", FROZEN_DIE)):
            if any(abs(have - want) > 0.0005 for have, want in zip(result[name], frozen)):
                print(f"floorplan MISS: {name} {result[name][0]:.3f} x {result[name][1]:.3f} um, "
                      f"frozen at {frozen[0]} x {frozen[1]}")
                misses += 1
    if misses:
        return 1
    print("floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
