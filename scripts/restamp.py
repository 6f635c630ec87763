#!/usr/bin/env python3
"""Give each source file the date at which its present content was first built.

The flow's makes judge a stage by the dates of its inputs. A fresh checkout
dates every file at the time of the checkout, so a build folder kept from an
earlier checkout would be rebuilt from synthesis on, although no input
changed. This script keeps, in the build folder, each source file's content
hash and the date that it gave that content. A file whose content is the one
recorded gets the recorded date back; a file that is new or whose content
changed keeps its own date and is recorded with it, so that every stage that
reads it is made again.

An empty build folder (CI, a release run) records every file with its
checkout date, which changes nothing.

It also writes DATABASE.key, a hash of every source file's path and content,
which `make signoff` compares with the key that each of its steps recorded
when it last passed.

Usage: restamp.py ROOT DATABASE
"""

import hashlib
import json
import os
import subprocess
import sys


def source_files(root):
    """The files under version control, or every file outside build/ and .git/."""
    try:
        out = subprocess.run(["git", "-C", root, "ls-files", "-z"], check=True,
                             capture_output=True).stdout
        return [p for p in out.decode().split("\0") if p]
    except (OSError, subprocess.CalledProcessError):
        files = []
        for base, dirs, names in os.walk(root):
            rel = os.path.relpath(base, root)
            if rel == "." :
                dirs[:] = [d for d in dirs if d not in ("build", ".git")]
            files += [os.path.normpath(os.path.join(rel, n)) for n in names]
        return files


def digest(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    root, database = sys.argv[1], sys.argv[2]
    try:
        with open(database) as f:
            known = json.load(f)
    except FileNotFoundError:
        known = {}
    kept = changed = 0
    tree = hashlib.sha256()
    for rel in sorted(source_files(root)):
        path = os.path.join(root, rel)
        if os.path.islink(path) or not os.path.isfile(path):
            continue
        sha = digest(path)
        tree.update(f"{rel}\0{sha}\n".encode())
        entry = known.get(rel)
        if entry and entry["sha256"] == sha:
            os.utime(path, ns=(entry["mtime_ns"], entry["mtime_ns"]))
            kept += 1
        else:
            known[rel] = {"sha256": sha, "mtime_ns": os.stat(path).st_mtime_ns}
            changed += 1
    os.makedirs(os.path.dirname(os.path.abspath(database)), exist_ok=True)
    with open(database + ".new", "w") as f:
        json.dump(known, f, indent=0, sort_keys=True)
    os.replace(database + ".new", database)
    with open(database + ".key", "w") as f:
        f.write(tree.hexdigest() + "\n")
    print(f"restamp: {kept} files keep the date of their content, {changed} new or changed")


if __name__ == "__main__":
    main()
