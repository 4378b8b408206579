#!/usr/bin/env python3
"""Lists the nets that the ECO changes and that carry wiring on M7 or above in the start DEF.

Such a net, routed anew, would change a mask from M7 up. The ECO routes with M6 as the top
layer, so any net listed here must keep its old wiring.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start layout")
    parser.add_argument("--nets", required=True, help="nets that the ECO changes, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = set(open(args.nets).read().split())
    if not changed:
        sys.exit("high layers: FAIL no changed nets listed")
    text = open(args.def_file).read()
    if "\nNETS " not in text or "\nEND NETS" not in text:
        sys.exit("high layers: FAIL no NETS section")
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    found = {}
    seen = set()
    for entry in re.split(r"\n\s*- ", body)[1:]:
        name = entry.split()[0].replace("\\", "")
        if name not in changed:
            continue
        seen.add(name)
        layers = sorted(set(re.findall(r"(?:ROUTED|NEW) (M[7-9])\b", entry))
                        | set(re.findall(r"\b(V[7-9]\w*|VIA[6-9]\w*)\b", entry)))
        if layers:
            found[name] = layers
    # New nets are not in the start layout; every other changed net must be there
    missing = [name for name in changed - seen if not name.startswith("eco_")]
    if missing:
        sys.exit(f"high layers: FAIL {len(missing)} changed nets not in the start DEF, first {sorted(missing)[0]}")
    with open(args.out, "w") as out:
        for name, layers in sorted(found.items()):
            out.write(f"{name} {' '.join(layers)}\n")
    print(f"high layers: {'FAIL ' if found else ''}{len(found)} of {len(seen)} changed nets of the start layout "
          "carry wiring on M7 or above" + (": " + ", ".join(sorted(found)) if found else ""))
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
