#!/usr/bin/env python3
"""Copy layout views under new cell names: file names, and the names where each format defines or places a cell."""
import argparse
import re
import struct
import sys
from pathlib import Path

GDS_STRNAME = 0x0606
GDS_SNAME = 0x1206


def fail(message):
    sys.exit(f"rename views: {message}")


# each record is kept byte for byte unless it names a structure or places one
def rename_gds(data, names):
    out = bytearray()
    counts = {}
    position = 0
    while position < len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4:
            fail(f"record of length {length} at byte {position}")
        record = data[position:position + length]
        if kind in (GDS_STRNAME, GDS_SNAME):
            name = record[4:].rstrip(b"\0").decode()
            if name in names:
                new = names[name].encode()
                new += b"\0" * (len(new) % 2)
                record = struct.pack(">HH", len(new) + 4, kind) + new
                counts[name] = counts.get(name, 0) + 1
        out += record
        position += length
    return bytes(out), counts


def word(name):
    return re.escape(name) + r"(?![\w$])"


# pattern of the places where a name stands as a cell, by format; group 1 is kept
PLACES = {
    ".lef": [r"(^MACRO\s+){name}", r"(^\s*FOREIGN\s+){name}", r"(^END\s+){name}"],
    ".def": [r"(^DESIGN\s+){name}", r"(^\s*-\s+\S+\s+){name}"],
    ".v": [r"(^module\s+){name}", r"(^\s*){name}(?=\s+\\?\S+\s*\()"],
    ".sdc": [r"(^current_design\s+){name}"],
    ".spef": [r'(^\*DESIGN\s+"){name}(?=")', r"(\*D\s+){name}"],
}


def rename_text(text, suffix, names):
    counts = {}
    for old, new in names.items():
        for place in PLACES[suffix]:
            text, found = re.subn(place.format(name=word(old)), lambda match: match.group(1) + new, text, flags=re.M)
            counts[old] = counts.get(old, 0) + found
    return text, counts


# a timing view names its library after the cell and the corner
def rename_liberty(text, names):
    counts = {}
    for old, new in names.items():
        text, libraries = re.subn(rf"^(library\s*\(\s*){re.escape(old)}(_\w+\s*\))", rf"\g<1>{new}\g<2>", text, flags=re.M)
        text, cells = re.subn(rf'^(\s*cell\s*\(\s*"?){word(old)}', lambda match: match.group(1) + new, text, flags=re.M)
        counts[old] = libraries + cells
    return text, counts


def renamed_file_name(name, names):
    for old in sorted(names, key=len, reverse=True):
        if name == old or re.match(rf"{re.escape(old)}[._]", name):
            return names[old] + name[len(old):]
    return name


def rename_file(source, target, names):
    suffix = source.suffix
    if suffix == ".gds":
        data, counts = rename_gds(source.read_bytes(), names)
        target.write_bytes(data)
    elif suffix == ".lib":
        text, counts = rename_liberty(source.read_text(), names)
        target.write_text(text)
    elif suffix in PLACES:
        text, counts = rename_text(source.read_text(), suffix, names)
        target.write_text(text)
    else:
        fail(f"no rule for {source.name}")
    found = {old: count for old, count in counts.items() if count}
    if not found:
        fail(f"{source} names none of {', '.join(names)} as a cell")
    print(f"rename views: {source.name} -> {target.name}: "
          + ", ".join(f"{old} {count} times" for old, count in sorted(found.items())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", action="append", required=True, metavar="OLD=NEW")
    parser.add_argument("--folder", nargs=2, metavar=("SOURCE", "TARGET"), help="every file of a folder")
    parser.add_argument("--file", nargs=2, action="append", default=[], metavar=("SOURCE", "TARGET"))
    args = parser.parse_args()

    names = dict(pair.split("=", 1) for pair in args.name)
    jobs = [(Path(source), Path(target)) for source, target in args.file]
    if args.folder:
        source, target = (Path(folder) for folder in args.folder)
        target.mkdir(parents=True, exist_ok=True)
        files = sorted(path for path in source.iterdir() if path.is_file())
        if not files:
            fail(f"{source} holds no views")
        jobs += [(path, target / renamed_file_name(path.name, names)) for path in files]
    if not jobs:
        fail("nothing to rename")
    for source, target in jobs:
        rename_file(source, target, names)


if __name__ == "__main__":
    main()
