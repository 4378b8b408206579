#!/usr/bin/env python3
"""Coverage of the lines that an RTL patch adds, from a Verilator coverage file.

A point counts for a line when it stands on that line or its block spans it. Line and branch
points must all be hit; expression and toggle points are printed beside them.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patch", required=True)
parser.add_argument("--coverage", required=True)
parser.add_argument("--require", default="line,branch")
args = parser.parse_args()

# added lines of each file, numbered in the patched file
added = {}
path = None
number = 0
for text in open(args.patch):
    if text.startswith("+++ "):
        path = re.sub(r"^b/", "", text[4:].split("\t")[0].strip())
        added[path] = {}
    elif text.startswith("@@"):
        number = int(re.match(r"@@ -\d+(?:,\d+)? \+(\d+)", text).group(1))
    elif path is None or text.startswith("--- "):
        continue
    elif text.startswith("+"):
        added[path][number] = text[1:].rstrip("\n")
        number += 1
    elif text.startswith(" "):
        number += 1

# Coverage points: C '<fields>' count, with fields separated by \x01 and key from value by \x02.
# The same point in two hierarchies, as in the bench and the unit bench, counts once.
counts = {}
for text in open(args.coverage, encoding="latin-1"):
    match = re.match(r"C '(.*)' (\d+)$", text.rstrip("\n"))
    if not match:
        continue
    fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
    lines = set()
    if "l" in fields:
        lines.add(int(fields["l"]))
    for span in fields.get("S", "").split(","):
        if "-" in span:
            first, last = span.split("-")
            lines.update(range(int(first), int(last) + 1))
        elif span:
            lines.add(int(span))
    kind = fields.get("page", "").split("/")[0].replace("v_", "")
    key = (fields.get("f", ""), tuple(sorted(lines)), kind, fields.get("n", ""), fields.get("o", ""))
    counts[key] = counts.get(key, 0) + int(match.group(2))
points = [(key[0], set(key[1]), key[2], key[4], count) for key, count in counts.items()]

if not points:
    print(f"no coverage points in {args.coverage}")
    sys.exit(1)

kinds = ["line", "branch", "expr", "toggle"]
required = [kind for kind in args.require.split(",") if kind in kinds]
totals = {kind: [0, 0] for kind in kinds}
missed = []
for path, lines in added.items():
    for number, source in sorted(lines.items()):
        here = [point for point in points if point[0].endswith(path) and number in point[1]]
        figures = []
        for kind in kinds:
            of_kind = [point for point in here if point[2] == kind]
            hit = sum(1 for point in of_kind if point[4] > 0)
            totals[kind][0] += hit
            totals[kind][1] += len(of_kind)
            if of_kind:
                figures.append(f"{kind} {hit}/{len(of_kind)}")
            for point in of_kind:
                if point[4] == 0:
                    missed.append((kind, f"{path}:{number} {point[3]}"))
        print(f"{path}:{number:<4} {', '.join(figures) or 'no points':<40} {source.strip()}")

print()
for kind in kinds:
    hit, count = totals[kind]
    share = f"{100.0 * hit / count:.1f}%" if count else "none"
    print(f"{kind:<7} {hit} of {count} points hit ({share}){'' if kind in required else ', not required'}")
for kind, where in missed:
    print(f"MISS {kind} {where}")

failed = [kind for kind in required if totals[kind][1] == 0 or any(miss[0] == kind for miss in missed)]
if failed:
    print(f"coverage of the patch's lines: FAIL ({', '.join(failed)})")
    sys.exit(1)
print("coverage of the patch's lines: PASS")
