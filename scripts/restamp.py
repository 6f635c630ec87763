#!/usr/bin/env python3
# Source dates by content

import hashlib
import json
import os
import subprocess
import sys


# List the files under version control, or every file outside build/
def source_files(root):
    try:
        out = subprocess.run(["git", "-C", root, "ls-files", "-z"], check=True,
                             capture_output=True).stdout
        return [p for p in out.decode().split("\0") if p]
    except (OSError, subprocess.CalledProcessError):
        files = []
        for base, dirs, names in os.walk(root):
            rel = os.path.relpath(base, root)
            if rel == ".":
                dirs[:] = [d for d in dirs if d not in ("build", ".git")]
            files += [os.path.normpath(os.path.join(rel, n)) for n in names]
        return files


# Files that no step of make signoff reads
RECORDS = ("runs/", "doc/", "README.md")


def digest(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: restamp.py ROOT DATABASE")
    root, database = sys.argv[1], sys.argv[2]
    try:
        with open(database) as f:
            known = json.load(f)
    except FileNotFoundError:
        known = {}

    # Give a file whose content was built before the date it had then.
    # A fresh checkout dates every file anew, and the flow's makes would
    # rebuild a kept build folder from synthesis on. A new or changed file
    # keeps its own date, so every stage that reads it is made again.
    kept = changed = 0
    tree = hashlib.sha256()
    for rel in sorted(source_files(root)):
        path = os.path.join(root, rel)
        if os.path.islink(path) or not os.path.isfile(path):
            continue
        sha = digest(path)
        # Records and documents feed no step, so a change of them alone
        # leaves the key, and the steps that passed, as they were
        if not rel.startswith(RECORDS):
            tree.update(f"{rel}\0{sha}\n".encode())
        entry = known.get(rel)
        if entry and entry["sha256"] == sha:
            os.utime(path, ns=(entry["mtime_ns"], entry["mtime_ns"]))
            kept += 1
        else:
            known[rel] = {"sha256": sha, "mtime_ns": os.stat(path).st_mtime_ns}
            changed += 1

    # Write the dates, and the key of all sources that make signoff's steps record
    os.makedirs(os.path.dirname(os.path.abspath(database)), exist_ok=True)
    with open(database + ".new", "w") as f:
        json.dump(known, f, indent=0, sort_keys=True)
    os.replace(database + ".new", database)
    with open(database + ".key", "w") as f:
        f.write(tree.hexdigest() + "\n")
    print(f"restamp: {kept} files keep the date of their content, {changed} new or changed")


if __name__ == "__main__":
    main()
