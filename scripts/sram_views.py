#!/usr/bin/env python3
"""Run-time copies of the SRAM Liberty views for sign-off power and for the flow."""
import argparse
import pathlib
import re
import sys

MACROS = [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
]


def drop_groups(text, keyword):
    out = []
    count = 0
    pos = 0
    pattern = re.compile(r"\b" + keyword + r"\s*\([^)]*\)\s*\{")
    while True:
        match = pattern.search(text, pos)
        if not match:
            out.append(text[pos:])
            break
        out.append(text[pos:match.start()])
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                sys.exit(f"unbalanced braces after {keyword} at offset {match.start()}")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        count += 1
        pos = index
    return "".join(out), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder with the kit's SRAM Liberty files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--mode", choices=["power", "flow"], required=True)
    args = parser.parse_args()

    out_dir = pathlib.Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        source = pathlib.Path(args.kit) / f"{macro}_TT_1p8V_25C.lib"
        text = source.read_text()

        # POWER VIEW
        # Sign-off adds the specification's 6 mW to each SRAM, so its own
        # internal and leakage power are taken out to count it exactly once.
        if args.mode == "power":
            text, groups = drop_groups(text, "internal_power")
            if groups == 0:
                sys.exit(f"{source}: no internal_power group found")
            text, leakage_groups = drop_groups(text, "leakage_power")
            text, cells = re.subn(r"(?<!default_)cell_leakage_power\s*:\s*[-0-9.eE+]+", "cell_leakage_power : 0.0", text)
            if cells != 1:
                sys.exit(f"{source}: expected one cell_leakage_power, found {cells}")
            print(f"{macro}: removed {groups} internal_power and {leakage_groups} leakage_power groups")

        # FLOW VIEW
        # The 40 ps pin transition limit is met by no cell, and the view's
        # 0.5 ns default reaches no input pin in the timer. Every input of
        # the flow's copy gets 0.5 ns of its own.
        else:
            text, limits = re.subn(r"(\n\s*max_transition\s*:\s*)0\.04(\s*;)", r"\g<1>0.5\g<2>", text)
            if limits == 0:
                sys.exit(f"{source}: no 0.04 ns max_transition found")
            groups = re.split(r"(?m)^(?=    (?:bus|pin)\()", text)
            added = 0
            for index, group in enumerate(groups):
                head = group.split("pin(", 2)
                own = head[0] if group.startswith("    bus(") else group
                if re.search(r"direction\s*:\s*input", own) and "max_transition" not in own:
                    groups[index] = re.sub(r"(direction\s*:\s*input\s*;)", r"\1\n        max_transition : 0.5 ;", group, count=1)
                    added += 1
            if added == 0:
                sys.exit(f"{source}: no input pin without a transition limit found")
            text = "".join(groups)
            print(f"{macro}: set {limits} pin transition limits to 0.5 ns and gave {added} inputs the same")

        (out_dir / f"{macro}.lib").write_text(text)


if __name__ == "__main__":
    main()
