#!/usr/bin/env python3
"""Write a hash of some files and a text, touching the stamp only when the hash changes."""
import argparse
import hashlib
import os
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--text", action="append", default=[], help="command line or setting that the stage depends on")
    parser.add_argument("--text-env", action="append", default=[], help="environment variable holding such a text")
    parser.add_argument("files", nargs="*")
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    for name in args.text_env:
        if name not in os.environ:
            sys.exit(f"stamp: environment variable {name} is not set")
        args.text.append(os.environ[name])
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for name in args.files:
        path = pathlib.Path(name)
        if path.is_dir():
            members = sorted(p for p in path.rglob("*") if p.is_file())
        elif path.is_file():
            members = [path]
        else:
            sys.exit(f"stamp: input {name} is missing")
        for member in members:
            digest.update(b"file\0" + str(member).encode() + b"\0")
            digest.update(member.read_bytes())
    line = digest.hexdigest() + "\n"

    # Keep the old stamp, and its date, while nothing has changed.
    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)


if __name__ == "__main__":
    main()
