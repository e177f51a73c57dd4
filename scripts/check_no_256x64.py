#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import struct
import subprocess
import sys
import tempfile

SHAPE = re.compile(r"[A-Za-z0-9_]*256x64[A-Za-z0-9_]*")

VERILOG_SUFFIXES = (".v", ".sv", ".vg", ".vh")
DEF_SUFFIXES = (".def",)
GDS_SUFFIXES = (".gds",)
ODB_SUFFIXES = (".odb",)


def read_bytes(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as stream:
        return stream.read()


def base_name(path):
    return path[:-3] if path.endswith(".gz") else path


# NETLISTS

def verilog_instances(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"(?<![\w$])(" + SHAPE.pattern + r")\s*(?:#\s*\([^;]*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(")
    found = []
    for match in pattern.finditer(text):
        before = text[:match.start()].rstrip()
        if before.endswith("module") or before.endswith("macromodule"):
            continue
        found.append((match.group(2), match.group(1)))
    return found


# LAYOUTS

def def_instances(text):
    found = []
    inside = False
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            inside = False
        elif inside and len(words) >= 3 and words[0] == "-" and SHAPE.fullmatch(words[2]):
            found.append((words[1], words[2]))
    return found


def gds_instances(data):
    found = []
    position = 0
    structure = ""
    while position + 4 <= len(data):
        length, record, kind = struct.unpack(">HBB", data[position:position + 4])
        if length < 4:
            break
        payload = data[position + 4:position + length]
        if record == 0x06:
            structure = payload.rstrip(b"\0").decode("ascii", "replace")
        elif record == 0x12:
            name = payload.rstrip(b"\0").decode("ascii", "replace")
            if SHAPE.fullmatch(name):
                found.append((f"reference in {structure}", name))
        position += length
    return found


ODB_QUERY = """
import odb, sys
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
with open(sys.argv[2], "w") as out:
    chip = database.getChip()
    if chip is not None:
        for inst in chip.getBlock().getInsts():
            out.write(inst.getName() + " " + inst.getMaster().getName() + "\\n")
"""


def odb_instances(path):
    if b"256x64" not in read_bytes(path):
        return []
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "query.py")
        listing = os.path.join(scratch, "instances.txt")
        with open(script, "w") as stream:
            stream.write(ODB_QUERY)
        subprocess.run(["openroad", "-python", "-exit", script, path, listing],
                       stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, check=False)
        if not os.path.exists(listing):
            raise RuntimeError(f"openroad could not read {path}")
        with open(listing) as stream:
            rows = [line.split() for line in stream if line.strip()]
    return [(name, master) for name, master in rows if SHAPE.fullmatch(master)]


def check(path):
    name = base_name(path)
    if name.endswith(VERILOG_SUFFIXES):
        return verilog_instances(read_bytes(path).decode("utf-8", "replace"))
    if name.endswith(DEF_SUFFIXES):
        return def_instances(read_bytes(path).decode("utf-8", "replace"))
    if name.endswith(GDS_SUFFIXES):
        return gds_instances(read_bytes(path))
    if name.endswith(ODB_SUFFIXES):
        return odb_instances(path)
    return None


def main():
    parser = argparse.ArgumentParser(
        description="fail when a netlist or layout under the given folders instantiates a 256x64 macro")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    scanned = 0
    failures = 0
    for folder in args.folders:
        if not os.path.exists(folder):
            print(f"check_no_256x64: {folder} does not exist")
            failures += 1
            continue
        paths = [folder] if os.path.isfile(folder) else [
            os.path.join(root, name) for root, _, names in os.walk(folder) for name in sorted(names)]
        for path in paths:
            try:
                found = check(path)
            except (OSError, RuntimeError, EOFError) as error:
                print(f"check_no_256x64: {path}: cannot read ({error})")
                failures += 1
                continue
            if found is None:
                continue
            scanned += 1
            for instance, master in found:
                print(f"{path}: {instance} is a {master}")
                failures += 1

    if scanned == 0:
        print("check_no_256x64: no netlist or layout found")
        sys.exit(1)
    print(f"check_no_256x64: {scanned} files, {failures} findings")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
