"""Writes MANIFEST.tsv of a hand-off folder: every file with its checksum and the target that made it."""

import argparse
import datetime
import hashlib
import os
import subprocess
import sys


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--run", required=True, help="the command that made the folder")
    parser.add_argument("origins", nargs="+", help="FILE=TARGET=SOURCE, FILE relative to the folder")
    args = parser.parse_args()

    origins = {}
    for item in args.origins:
        name, target, source = item.split("=", 2)
        origins[name] = (target, source)

    found = set()
    for root, _, files in os.walk(args.folder):
        for name in files:
            found.add(os.path.relpath(os.path.join(root, name), args.folder))
    found.discard("MANIFEST.tsv")
    missing = sorted(set(origins) - found)
    unknown = sorted(found - set(origins))
    if missing or unknown:
        for name in missing:
            print(f"manifest: {name} is missing from {args.folder}")
        for name in unknown:
            print(f"manifest: {name} in {args.folder} is made by no target")
        sys.exit(1)

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changes else f"modified, {len(changes)} paths differ from the commit"
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")

    rows = []
    for name in sorted(origins):
        path = os.path.join(args.folder, name)
        target, source = origins[name]
        rows.append((name, str(os.path.getsize(path)), checksum(path), target, source))

    out = os.path.join(args.folder, "MANIFEST.tsv")
    with open(out + ".new", "w") as handle:
        handle.write(f"# commit\t{commit}\n# tree\t{tree}\n# run\t{args.run}\n# written\t{written}\n")
        handle.write("file\tbytes\tsha256\ttarget\tsource\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    os.replace(out + ".new", out)
    print(f"{out}: {len(rows)} files, commit {commit[:12]}, tree {tree}")


if __name__ == "__main__":
    main()
