#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# manifest.py  File list of a level's hand-off release
# ----------------------------------------------------------------------------
"""Write MANIFEST in a release folder.

    manifest.py DIR --commit COMMIT --flow-commit COMMIT FILE=SOURCE:MAKER ...

One line for each file: its name, size, SHA-256, the stage or database
that it came from (SOURCE) and the commit that made it (MAKER is "flow",
for a file that the flow wrote and the release copied, or "release").
Every file in DIR must be listed, and every listed file must exist.
"""

import argparse
import hashlib
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--flow-commit", required=True)
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    commits = {"release": options.commit, "flow": options.flow_commit}
    rows = []
    for entry in options.files:
        name, rest = entry.split("=", 1)
        source, maker = rest.rsplit(":", 1)
        path = os.path.join(options.folder, name)
        if not os.path.isfile(path):
            sys.exit(f"manifest.py: {path} is missing")
        rows.append((name, os.path.getsize(path), digest(path), source, commits[maker]))

    listed = {row[0] for row in rows}
    unlisted = sorted(set(os.listdir(options.folder)) - listed - {"MANIFEST"})
    if unlisted:
        sys.exit(f"manifest.py: not listed: {' '.join(unlisted)}")

    width = max(len(row[0]) for row in rows)
    source_width = max(len(row[3]) for row in rows)
    with open(os.path.join(options.folder, "MANIFEST"), "w") as file:
        file.write(f"# {'file':<{width - 2}}  {'bytes':>11}  {'sha256':<64}  "
                   f"{'source':<{source_width}}  commit\n")
        for name, size, sha, source, commit in sorted(rows):
            file.write(f"{name:<{width}}  {size:>11}  {sha}  {source:<{source_width}}  {commit}\n")
    print(f"manifest: {len(rows)} files in {options.folder}/MANIFEST")


if __name__ == "__main__":
    main()
