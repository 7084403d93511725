#!/usr/bin/env python3
"""Find the signed-off layout, and list the hand-off folder with sizes, hashes, its grade and the commit it was built from."""
import argparse
import copy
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


def read_config(path):
    with open(path, "rb") as stream:
        return tomllib.load(stream)


def source(args):
    """The folder of the layout that the sign-off configuration names."""
    config = read_config(args.config)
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


def clock_period(text, clock):
    periods = re.findall(r"^\s*create_clock\s+-name\s+" + re.escape(clock) + r"\s+-period\s+([\d.]+)", text, re.M)
    return [float(period) for period in periods]


# PACKAGE CHECKS
def problems(package):
    """What keeps the folder from being listed as the package of its grade."""
    found = []
    missing = sorted(str(name) for name in package["expected"] if name not in package["files"])
    if missing:
        found.append(f"package files missing: {', '.join(missing)}")

    # Every file in the folder, logs too; anything else that make did not
    # build there is refused rather than shipped unnamed.
    stray = sorted(str(name) for name in package["files"] if name not in package["expected"] and name.parts[0] != "logs")
    if stray:
        found.append(f"files that the hand-off does not build: {', '.join(stray)}; remove them")

    grade = package["grade"]
    if not grade["mhz"] or not grade["release"] or not grade["configuration"]:
        found.append("no grade: the clock in MHz, the release and the configuration's name are all needed")
        return found

    # The written functional SDC must clock the grade that the manifest names.
    periods = clock_period(package["period_text"], grade["clock"])
    wanted = 1000.0 / grade["mhz"]
    if len(periods) != 1 or abs(periods[0] - wanted) > 1e-3:
        found.append(f"{package['period_sdc']}: {grade['clock']} period {periods or 'not found'} ns, "
                     f"the {grade['mhz']:g} MHz grade needs {wanted:g} ns")

    # The committed SDC files in the package are those that the sign-off
    # configuration reads, and the files that they source beside them.
    if not package["sources"]:
        found.append("no committed SDC files in the package")
    for name, (copied, signed_off) in package["sources"].items():
        if copied != signed_off:
            found.append(f"{name}: not the file that {package['config']} signs off")
    return found


def plant(fault, package):
    package = copy.deepcopy(package)
    if fault == "no_grade":
        package["grade"]["mhz"] = None
    elif fault == "other_period":
        # 1.25 times the period turns the 100 MHz grade's 10 ns into the 80 MHz grade's 12.5 ns.
        package["period_text"] = re.sub(r"(create_clock\s+-name\s+" + re.escape(package["grade"]["clock"]) + r"\s+-period\s+)([\d.]+)",
                                        lambda match: match.group(1) + f"{1.25 * float(match.group(2)):.4f}",
                                        package["period_text"])
    elif fault == "other_constraints":
        name = sorted(package["sources"])[0]
        copied, signed_off = package["sources"][name]
        package["sources"][name] = (copied + b"# edited after sign-off\n", signed_off)
    elif fault == "missing_file":
        package["files"].discard(sorted(package["expected"])[0])
    elif fault == "stray_file":
        package["files"].add(pathlib.Path("spare.txt"))
    return package


FAULTS = ("no_grade", "other_period", "other_constraints", "missing_file", "stray_file")


def write(args):
    folder = pathlib.Path(args.dir)
    out = pathlib.Path(args.out)
    config = read_config(args.config)

    # Each packaged mode's SDC, and the folder that the configuration reads
    # it from.
    folders = set()
    for mode in args.mode:
        signed_off = [entry.get("sdc", []) for entry in config.get("mode", []) if entry.get("name") == mode]
        if len(signed_off) != 1 or len(signed_off[0]) != 1:
            raise ManifestError(f"{args.config}: mode {mode} must name exactly one SDC file")
        path = pathlib.Path(signed_off[0][0])
        if not (pathlib.Path(args.sdc_source) / path.name).is_file():
            raise ManifestError(f"{args.sdc_source}: no copy of {path}, the SDC of mode {mode}")
        folders.add(path.parent)
    if len(folders) != 1:
        raise ManifestError(f"{args.config}: the modes {', '.join(args.mode)} read SDC files from {len(folders)} folders, need one")
    folder_sdc = folders.pop()
    sources = {}
    for path in sorted(pathlib.Path(args.sdc_source).glob("*")):
        original = folder_sdc / path.name
        sources[path.name] = (path.read_bytes(), original.read_bytes() if original.is_file() else b"")
    package = {
        "expected": {pathlib.Path(name).relative_to(folder) for name in args.file},
        "files": {path.relative_to(folder) for path in folder.rglob("*") if path.is_file() and path != out},
        "grade": {"mhz": args.grade_mhz, "release": args.release, "configuration": config.get("name"), "clock": args.clock},
        "period_sdc": args.period_sdc,
        "period_text": open(args.period_sdc).read() if os.path.isfile(args.period_sdc) else "",
        "config": args.config,
        "sources": sources,
    }

    found = problems(package)
    if found:
        raise ManifestError("; ".join(found))
    if args.faults:
        missed = []
        for fault in FAULTS:
            caught = problems(plant(fault, package))
            print(f"{'caught' if caught else 'MISSED'}  fault {fault}" + (f": {caught[0]}" if caught else ""))
            if not caught:
                missed.append(fault)
        if missed:
            raise ManifestError(f"planted faults passed: {', '.join(missed)}")

    built = commit()
    grade = package["grade"]
    rows = [(str(name), (folder / name).stat().st_size, sha256(folder / name)) for name in sorted(package["files"])]
    lines = [f"# grade: {grade['mhz']:g} MHz, release {grade['release']}, configuration {grade['configuration']}",
             f"# source layout: {args.source}",
             f"# sign-off configuration: {args.config}",
             f"# built from commit: {built}",
             "path\tbytes\tsha256\tcommit"]
    lines += [f"{name}\t{size}\t{digest}\t{built}" for name, size, digest in rows]
    out.write_text("\n".join(lines) + "\n")
    print(f"{out}: {grade['mhz']:g} MHz, release {grade['release']}, {len(rows)} files, "
          f"{sum(size for _, size, _ in rows) / 1e6:.1f} MB, commit {built}")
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
    listing.add_argument("--grade-mhz", type=float, required=True, help="the grade's clk frequency")
    listing.add_argument("--release", required=True)
    listing.add_argument("--clock", default="clk")
    listing.add_argument("--period-sdc", required=True, help="the written functional SDC, which must clock the grade")
    listing.add_argument("--mode", action="append", required=True, help="a mode whose views the package holds")
    listing.add_argument("--sdc-source", required=True, help="the package's folder of committed SDC files")
    listing.add_argument("--faults", action="store_true", help="also plant each fault and fail if one is missed")
    listing.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return {"source": source, "write": write}[args.command](args)
    except (ManifestError, OSError, tomllib.TOMLDecodeError, ValueError) as error:
        print(f"handoff_manifest {args.command}: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
