#!/usr/bin/env python3
"""Digest of a final layout's DEF."""

import argparse
import hashlib
import re
import sys

# Sections that make up the layout: cells with their places (fill cells
# among them), pins, blockages, the supply grid's wires and the signal wires
SECTIONS = ["DIEAREA", "ROW", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"]


class DigestError(Exception):
    pass


def read_sections(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise DigestError(f"can't read {path}: {error}")
    sections = {}
    counts = {}
    current = None
    for line in lines:
        word = line.split(" ", 1)[0]
        if current is None:
            if word in ("DIEAREA", "ROW"):
                sections.setdefault(word, []).append(line)
                counts[word] = counts.get(word, 0) + 1
            elif word in SECTIONS:
                match = re.match(r"^(\w+) (\d+) ;$", line)
                if not match:
                    raise DigestError(f"{path}: can't read the section line '{line}'")
                if word in sections:
                    raise DigestError(f"{path}: section {word} appears twice")
                current = word
                counts[word] = int(match.group(2))
                sections[word] = []
        elif line == f"END {current}":
            current = None
        else:
            sections[current].append(line)
    if current is not None:
        raise DigestError(f"{path}: section {current} does not end")
    missing = [name for name in SECTIONS if name not in sections]
    if missing:
        raise DigestError(f"{path}: no section {', '.join(missing)}")
    return sections, counts


# Plant a fault: move the first placed cell by one site
def move_first_cell(sections):
    lines = sections["COMPONENTS"]
    for index, line in enumerate(lines):
        match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            moved = f"+ {match.group(1)} ( {int(match.group(2)) + 460} {match.group(3)} )"
            lines[index] = line[:match.start()] + moved + line[match.end():]
            return line.split()[1]
    raise DigestError("no placed cell to move")


def digest(sections, counts):
    rows = []
    whole = hashlib.sha256()
    for name in SECTIONS:
        text = "\n".join(sections[name]).encode()
        section_digest = hashlib.sha256(text).hexdigest()
        whole.update(name.encode() + b"\0" + section_digest.encode() + b"\n")
        rows.append((name, counts[name], section_digest))
    rows.append(("layout", sum(count for _, count, _ in rows), whole.hexdigest()))
    return rows


def read_expected(path):
    expected = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0].strip()
                if not line:
                    continue
                fields = line.split()
                if len(fields) != 3 or not fields[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
                    raise DigestError(f"{path}:{number}: can't read '{line}'")
                expected[fields[0]] = (int(fields[1]), fields[2])
    except OSError as error:
        raise DigestError(f"can't read {path}: {error}")
    missing = [name for name in SECTIONS + ["layout"] if name not in expected]
    if missing:
        raise DigestError(f"{path}: no digest of {', '.join(missing)}")
    return expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--expect", help="digest file to compare with")
    parser.add_argument("--fault", choices=["move_cell"], help="plant a fault before the digest")
    args = parser.parse_args()
    try:
        sections, counts = read_sections(args.def_file)
        if args.fault:
            moved = move_first_cell(sections)
            print(f"def_digest: fault planted, {moved} moved by one site")
        rows = digest(sections, counts)
        for name, count, value in rows:
            print(f"def_digest: {name} {count} {value}")
        if not args.expect:
            return 0
        expected = read_expected(args.expect)
        differ = 0
        for name, count, value in rows:
            if expected[name] != (count, value):
                print(f"def_digest: {name} differs from {args.expect}: {count} {value}, expected {expected[name][0]} {expected[name][1]}")
                differ += 1
        if differ:
            print(f"def_digest: FAIL, {differ} digests differ")
            return 1
        print(f"def_digest: PASS, equal to {args.expect}")
        return 0
    except DigestError as error:
        print(f"def_digest: FAIL, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
