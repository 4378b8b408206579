#!/usr/bin/env python3
"""Give every tracked file the modification time it had when its content was last seen.

A fresh checkout gives every file a new date, which would make every stage run again.
Run before make reads its rules: a file whose content is unchanged since the last run
gets back its earlier date, and a changed file keeps the current one, so stages are redone
when the content of their inputs changes and not when their dates do.
"""
import hashlib
import json
import os
import subprocess
import sys
import time

state_path = sys.argv[1] if len(sys.argv) > 1 else "build/input_dates.json"
files = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout.split(b"\0")
try:
    with open(state_path) as handle:
        state = json.load(handle)
except (OSError, ValueError):
    state = {}

now = time.time()
changed = 0
for raw in files:
    if not raw:
        continue
    path = raw.decode()
    if not os.path.isfile(path) or os.path.islink(path):
        continue
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    known = state.get(path)
    if known and known[0] == digest:
        os.utime(path, (known[1], known[1]))
    else:
        stamp = os.stat(path).st_mtime if known is None else now
        state[path] = [digest, stamp]
        changed += 1

os.makedirs(os.path.dirname(state_path) or ".", exist_ok=True)
with open(state_path + ".tmp", "w") as handle:
    json.dump(state, handle, indent=0, sort_keys=True)
os.replace(state_path + ".tmp", state_path)
print(f"keep_dates: {changed} files new or changed")
