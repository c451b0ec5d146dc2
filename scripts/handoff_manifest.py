#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


parser = argparse.ArgumentParser()
parser.add_argument("--root", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("rows", nargs="+", help="FILE|GENERATOR|NOTE, FILE relative to the root")
options = parser.parse_args()

commit = git("rev-parse", "HEAD").strip()
dirty = "yes" if git("status", "--porcelain").strip() else "no"

# every listed file must be there and hold something
rows = []
failures = []
listed = set()
for row in options.rows:
    name, generator, note = row.split("|", 2)
    path = os.path.join(options.root, name)
    listed.add(os.path.normpath(name))
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        failures.append(f"missing or empty: {path}")
        continue
    level = name.split("/")[0]
    with open(os.path.join(options.root, "stages", level, "checkout")) as stream:
        built_here = stream.read().strip()
    rows.append([name, os.path.getsize(path), sha256(path), generator, note, commit, dirty, built_here])

# and every delivered file must be listed
for level in sorted({name.split("/")[0] for name in listed}):
    folder = os.path.join(options.root, level)
    for entry in sorted(os.listdir(folder)) if os.path.isdir(folder) else []:
        name = os.path.normpath(os.path.join(level, entry))
        if name not in listed:
            failures.append(f"not in the manifest: {os.path.join(options.root, name)}")

if failures:
    print("\n".join(failures), file=sys.stderr)
    sys.exit(1)

temporary = options.out + ".part"
with open(temporary, "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["file", "bytes", "sha256", "generator", "note", "commit", "dirty", "built_by_checkout"])
    writer.writerows(rows)
os.replace(temporary, options.out)
print(f"manifest: {len(rows)} files, commit {commit}, tree dirty: {dirty}")
