#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def walk(path):
    if os.path.isfile(path):
        yield path
        return
    if not os.path.isdir(path):
        raise FileNotFoundError(path)
    for root, folders, files in os.walk(path):
        folders.sort()
        for name in sorted(files):
            yield os.path.join(root, name)


def main():
    parser = argparse.ArgumentParser(description="rewrite STAMP only when the SHA-256 of the inputs changes")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*", help="files or folders")
    parser.add_argument("--value", action="append", default=[],
                        help="a setting that belongs to the stage, NAME=VALUE")
    args = parser.parse_args()

    lines = [f"value {value}" for value in args.value]
    try:
        for item in args.inputs:
            for path in walk(item):
                lines.append(f"{file_digest(path)}  {os.path.relpath(path, item) if os.path.isdir(item) else path}")
    except FileNotFoundError as missing:
        sys.exit(f"stage_stamp: missing input {missing}")

    digest = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    record = f"{digest}\n" + "\n".join(lines) + "\n"

    if os.path.exists(args.stamp):
        with open(args.stamp) as stream:
            if stream.readline().strip() == digest:
                return
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp + ".tmp", "w") as stream:
        stream.write(record)
    os.replace(args.stamp + ".tmp", args.stamp)
    print(f"stage_stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
