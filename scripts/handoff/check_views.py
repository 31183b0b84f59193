#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py    Hand-off views present, not empty, of their kind
# ----------------------------------------------------------------------------
"""python3 scripts/handoff/check_views.py FOLDER VIEW...
python3 scripts/handoff/check_views.py --self-test FOLDER VIEW..."""

import os
import shutil
import subprocess
import sys
import tempfile

DESIGN = "haiphong_aoi"

# Ending of the file name: text expected in its first 64 kB
MARKERS = [
    (".v", f"module {DESIGN}"),
    (".lef", f"MACRO {DESIGN}"),
    (".lib", f'cell ("{DESIGN}")'),
    (".sdc", "create_clock"),
    (".spef", f'*DESIGN "{DESIGN}"'),
    (".scan_chains.txt", "# chain clock flop"),
    (".source.txt", "database "),
]
GDS_HEADER = b"\x00\x06\x00\x02"


def problem(path):
    if not os.path.isfile(path):
        return "missing"
    size = os.path.getsize(path)
    if size == 0:
        return "empty"
    with open(path, "rb") as stream:
        head = stream.read(65536)
    if path.endswith(".gds"):
        return None if head.startswith(GDS_HEADER) else "no GDS header record"
    for ending, marker in MARKERS:
        if path.endswith(ending):
            return None if marker.encode() in head else f"no '{marker}' in its first 64 kB"
    return "unknown kind of view"


def check(folder, views):
    failed = []
    for view in views:
        path = os.path.join(folder, view)
        found = problem(path)
        size = os.path.getsize(path) if os.path.isfile(path) else 0
        print(f"{'FAIL' if found else 'ok  '}  {view:40s} {size:>13,d} B  {found or ''}")
        if found:
            failed.append(view)
    if failed:
        print(f"check_views: FAIL {len(failed)} of {len(views)} views in {folder}: {' '.join(failed)}")
        return 1
    print(f"check_views: PASS {len(views)} views in {folder}")
    return 0


# ---- Self-test --------------------------------------------------------------

# The views are linked into a scratch folder, one left out and one replaced
# by an empty file. The check must fail on exactly those two.
def self_test(folder, views):
    if check(folder, views):
        print("check_views: FAIL the self-test needs a complete hand-off folder first")
        return 1
    missing = next(view for view in views if view.endswith(".lib"))
    emptied = next(view for view in views if view.endswith(".lef"))
    scratch = tempfile.mkdtemp(prefix="handoff_self_test_")
    try:
        for view in views:
            if view == missing:
                continue
            target = os.path.join(scratch, view)
            if view == emptied:
                open(target, "w").close()
            else:
                os.symlink(os.path.abspath(os.path.join(folder, view)), target)
        print(f"-- damaged copy: {missing} left out, {emptied} empty")
        run = subprocess.run([sys.executable, os.path.abspath(__file__), scratch, *views],
                             capture_output=True, text=True)
        print(run.stdout, end="")
        flagged = {line.split()[1] for line in run.stdout.splitlines() if line.startswith("FAIL ")}
    finally:
        shutil.rmtree(scratch)
    if run.returncode == 1 and flagged == {missing, emptied}:
        print("check_views: self-test PASS, the damaged copy failed on exactly the two views")
        return 0
    print(f"check_views: self-test FAIL, exit {run.returncode}, flagged {sorted(flagged)}")
    return 1


def main(arguments):
    if arguments and arguments[0] == "--self-test":
        if len(arguments) < 3:
            print(__doc__)
            return 2
        return self_test(arguments[1], arguments[2:])
    if len(arguments) < 2:
        print(__doc__)
        return 2
    return check(arguments[0], arguments[1:])


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
