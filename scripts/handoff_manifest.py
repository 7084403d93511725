#!/usr/bin/env python3
"""Find the signed-off layout, and list the hand-off folder with sizes, hashes and the commit it was built from."""
import argparse
import hashlib
import os
import pathlib
import re
import subprocess
import sys
import tomllib


class ManifestError(Exception):
    pass


def expand(path, variables):
    """A path with the configuration's [vars] put in, as sign-off reads it."""
    def value(match):
        name = match.group(1) or match.group(2)
        if name in ("PDK_ROOT", "FLOW_HOME"):
            return match.group(0)
        if name not in variables:
            raise ManifestError(f"{path}: ${name} is not among the configuration's [vars]")
        return str(variables[name])
    return re.sub(r"\$\{(\w+)\}|\$(\w+)", value, path)


def source(args):
    """The folder of the layout that the sign-off configuration names."""
    with open(args.config, "rb") as stream:
        config = tomllib.load(stream)
    files = config.get("files", {})
    variables = config.get("vars", {})
    folders = {os.path.dirname(expand(files[key], variables)) for key in ("def", "gds") if key in files}
    if len(folders) != 1:
        raise ManifestError(f"{args.config}: [files] def and gds name {sorted(folders) or 'no'} folders, need one")
    print(folders.pop())
    return 0


def commit():
    """HEAD, with ' dirty' when tracked or untracked files differ from it."""
    def git(*words):
        result = subprocess.run(["git", *words], capture_output=True, text=True)
        if result.returncode:
            raise ManifestError(f"git {' '.join(words)}: {result.stderr.strip()}")
        return result.stdout
    head = git("rev-parse", "HEAD").strip()
    return head + (" dirty" if git("status", "--porcelain").strip() else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write(args):
    folder = pathlib.Path(args.dir)
    out = pathlib.Path(args.out)
    expected = {pathlib.Path(name).relative_to(folder) for name in args.file}
    missing = sorted(str(name) for name in expected if not (folder / name).is_file())
    if missing:
        raise ManifestError(f"package files missing: {', '.join(missing)}")

    # Every file in the folder, logs too; anything else that make did not
    # build there is refused rather than shipped unnamed.
    found = sorted(path.relative_to(folder) for path in folder.rglob("*") if path.is_file() and path != out)
    stray = [str(name) for name in found if name not in expected and name.parts[0] != "logs"]
    if stray:
        raise ManifestError(f"files in {folder} that the hand-off does not build: {', '.join(stray)}; remove them")

    built = commit()
    rows = [(str(name), (folder / name).stat().st_size, sha256(folder / name)) for name in found]
    lines = [f"# source layout: {args.source}",
             f"# sign-off configuration: {args.config}",
             f"# built from commit: {built}",
             "path\tbytes\tsha256\tcommit"]
    lines += [f"{name}\t{size}\t{digest}\t{built}" for name, size, digest in rows]
    out.write_text("\n".join(lines) + "\n")
    print(f"{out}: {len(rows)} files, {sum(size for _, size, _ in rows) / 1e6:.1f} MB, commit {built}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    find = commands.add_parser("source", help="print the folder of the signed-off layout")
    find.add_argument("--config", required=True, help="sign-off configuration")
    listing = commands.add_parser("write", help="write the manifest")
    listing.add_argument("--dir", required=True, help="hand-off folder")
    listing.add_argument("--file", action="append", required=True, help="a file that the hand-off builds")
    listing.add_argument("--source", required=True)
    listing.add_argument("--config", required=True)
    listing.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return {"source": source, "write": write}[args.command](args)
    except (ManifestError, OSError, tomllib.TOMLDecodeError, ValueError) as error:
        print(f"handoff_manifest {args.command}: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
