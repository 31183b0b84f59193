#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# restamp.py    Keep file dates of unchanged flow inputs
# ----------------------------------------------------------------------------
"""Give every committed file whose content is unchanged since the last build
the date it had then, so that make redoes a stage only when the content of
one of its inputs changed. A fresh checkout otherwise dates every file now
and restarts the flow from synthesis."""

import hashlib
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAMPS = os.path.join(ROOT, "build", "file_stamps.json")


def tracked_files():
    listing = subprocess.run(["git", "-C", ROOT, "ls-files", "-z"],
                             capture_output=True, check=True)
    return [name for name in listing.stdout.decode().split("\0") if name]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    try:
        with open(STAMPS) as handle:
            known = json.load(handle)
    except FileNotFoundError:
        known = {}

    stamps = {}
    kept = 0
    for name in tracked_files():
        path = os.path.join(ROOT, name)
        if not os.path.isfile(path) or os.path.islink(path):
            continue
        content = digest(path)
        mtime = os.stat(path).st_mtime_ns
        entry = known.get(name)
        if entry and entry[0] == content and entry[1] != mtime:
            os.utime(path, ns=(entry[1], entry[1]))
            mtime = entry[1]
            kept += 1
        stamps[name] = [content, mtime]

    os.makedirs(os.path.dirname(STAMPS), exist_ok=True)
    with open(STAMPS + ".tmp", "w") as handle:
        json.dump(stamps, handle)
    os.replace(STAMPS + ".tmp", STAMPS)
    print(f"restamp: {len(stamps)} files, {kept} given their earlier date", file=sys.stderr)


if __name__ == "__main__":
    main()
