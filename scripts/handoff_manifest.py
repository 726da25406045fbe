#!/usr/bin/env python3
# ===========================================================================
# handoff_manifest.py  Hashes and source commit of one hand-off folder
# ===========================================================================

import argparse
import hashlib
import json
import os
import subprocess
import sys

OWN_FILES = {"manifest.json", "SHA256SUMS", "done"}


def git(*arguments):
    try:
        result = subprocess.run(["git", *arguments], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"handoff manifest: git {' '.join(arguments)} failed: {error}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of a hand-off folder.")
    parser.add_argument("folder")
    parser.add_argument("--level", required=True)
    arguments = parser.parse_args()

    # Every view in the folder, in a fixed order
    names = []
    for root, _, files in os.walk(arguments.folder):
        for name in files:
            path = os.path.relpath(os.path.join(root, name), arguments.folder)
            if path not in OWN_FILES:
                names.append(path)
    if not names:
        sys.exit(f"handoff manifest: {arguments.folder} holds no view")
    views = [{"path": name, "sha256": sha256(os.path.join(arguments.folder, name)),
              "bytes": os.path.getsize(os.path.join(arguments.folder, name))} for name in sorted(names)]

    # Untracked files count as changes too, since a new script can change a view
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    manifest = {
        "level": arguments.level,
        "commit": git("rev-parse", "HEAD").strip(),
        "uncommitted_changes": bool(changes),
        "changes": changes,
        "views": views,
    }

    with open(os.path.join(arguments.folder, "manifest.json"), "w") as stream:
        json.dump(manifest, stream, indent=2)
        stream.write("\n")
    with open(os.path.join(arguments.folder, "SHA256SUMS"), "w") as stream:
        for view in views:
            stream.write(f"{view['sha256']}  {view['path']}\n")
    state = "with uncommitted changes" if changes else "clean"
    print(f"handoff manifest: {arguments.level}, {len(views)} views, commit {manifest['commit'][:12]} ({state})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
