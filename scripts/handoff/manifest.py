#!/usr/bin/env python3
"""Size and SHA-256 of every file in a level's hand-off folder."""

import argparse
import hashlib
import pathlib
import subprocess
import sys


def fail(message):
    print(f"manifest: FAIL: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--expect", nargs="+", required=True, help="views that the folder must hold")
    parser.add_argument("--name", default="manifest.txt", help="file name of the manifest in the folder")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.folder)
    if not folder.is_dir():
        fail(f"no folder {folder}")

    missing = [name for name in arguments.expect if not (folder / name).is_file()]
    if missing:
        fail(f"{folder} lacks {' '.join(missing)}")
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != arguments.name)
    empty = [str(path.relative_to(folder)) for path in files if path.stat().st_size == 0]
    if empty:
        fail(f"empty in {folder}: {' '.join(empty)}")

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True)
    if commit.returncode != 0:
        fail(f"git describe: {commit.stderr.strip()}")
    lines = [f"# {folder.name} hand-off at {commit.stdout.strip()}, written by scripts/handoff/manifest.py",
             "# sha256, bytes, file"]
    for path in files:
        lines.append(f"{sha256(path)}  {path.stat().st_size:>10}  {path.relative_to(folder)}")
    (folder / arguments.name).write_text("\n".join(lines) + "\n")

    extra = sorted(set(str(path.relative_to(folder)) for path in files) - set(arguments.expect))
    print(f"manifest: {folder / arguments.name}, {len(files)} files")
    if extra:
        print(f"manifest: listed but not expected: {' '.join(extra)}")


if __name__ == "__main__":
    main()
