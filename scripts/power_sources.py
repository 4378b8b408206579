"""Feed points of the drop runs and the sign-off power sources file made from them."""
import sys


def read_points(path):
    found = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            fields = line.split(",")
            try:
                found.append((float(fields[0]), float(fields[1])))
            except (IndexError, ValueError):
                sys.exit(f"{path}: cannot read '{line}'")
    if not found:
        sys.exit(f"{path}: no feed points")
    return found


def sources_text(notes, source_files):
    lines = [f"# {note}" for note in notes]
    lines.append("[power.sources]")
    for net, path in source_files:
        entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in read_points(path))
        lines.append(f"{net} = [{entries}]")
    return "\n".join(lines) + "\n"
