#!/usr/bin/env python3
"""Design description of one speed grade, with that grade's clock periods."""
import argparse
import json
import re
import sys


def grade_table(sdc_path):
    text = open(sdc_path).read()
    table = re.search(r"set grade_table \{(.*?)\n\}", text, re.S)
    if not table:
        sys.exit(f"grade design: FAIL no grade_table in {sdc_path}")
    grades = {}
    for name, fields in re.findall(r"^\s*(\S+)\s+\{([^}]*)\}", table.group(1), re.M):
        words = fields.split()
        if len(words) % 2:
            sys.exit(f"grade design: FAIL odd field list for grade {name}")
        grades[name] = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    return grades


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--sdc", default="constraints/grades.sdc")
    args = parser.parse_args()

    grades = grade_table(args.sdc)
    if args.grade not in grades:
        sys.exit(f"grade design: FAIL grade {args.grade} is not in {args.sdc} ({', '.join(grades)})")
    grade = grades[args.grade]
    design = json.load(open(args.design))

    # The SDC holds ps, the description ns
    periods = {"core_clk": grade["core"] / 1000.0}
    for lane in range(4):
        periods[f"rx_clk{lane}"] = grade["lane"] / 1000.0
    seen = set()
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = round(periods[clock["port"]], 6)
            clock["target_ns"] = clock["period_ns"]
            seen.add(clock["port"])
    if seen != set(periods):
        sys.exit(f"grade design: FAIL clocks missing in {args.design}: {sorted(set(periods) - seen)}")
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
