#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

# Liberty views fold in the fakeram timing, which the kit gives at one typical point only.
ESTIMATE_SUFFIXES = (".lib",)


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"handoff_manifest: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="copy the hand-off views into OUT and write its manifest")
    parser.add_argument("out", help="hand-off folder")
    parser.add_argument("views", nargs="+", metavar="NAME=FILE",
                        help="a view, copied to OUT/NAME")
    parser.add_argument("--readme", required=True, help="copied to OUT/README.md")
    parser.add_argument("--flow-current", action="store_true",
                        help="the flow targets of both levels ran just before, so build/ matches the checkout")
    args = parser.parse_args()

    # INPUTS
    pairs = [(args.readme, os.path.join(args.out, "README.md"))]
    for view in args.views:
        name, separator, source = view.partition("=")
        if not separator or not name or not source or os.path.isabs(name) or ".." in name.split("/"):
            sys.exit(f"handoff_manifest: {view} is not NAME=FILE with NAME inside the folder")
        pairs.append((source, os.path.join(args.out, name)))
    problems = []
    for source, target in pairs:
        if not os.path.isfile(source):
            problems.append(f"missing {source}")
        elif os.path.getsize(source) == 0:
            problems.append(f"empty {source}")
    targets = [target for source, target in pairs]
    if len(set(targets)) != len(targets):
        problems.append("two views have the same name")
    if problems:
        for problem in problems:
            print(f"handoff_manifest: {problem}", file=sys.stderr)
        sys.exit("handoff_manifest: no manifest written")

    # CHECKOUT
    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain", "--untracked-files=all").splitlines()

    # COPIES
    for source, target in pairs:
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)

    # MANIFEST
    files = []
    for source, target in sorted(pairs, key=lambda pair: pair[1]):
        files.append({
            "file": os.path.relpath(target, args.out),
            "size": os.path.getsize(target),
            "sha256": file_digest(target),
            "source": source,
            "estimate": target.endswith(ESTIMATE_SUFFIXES),
        })
    manifest = {
        "commit": commit,
        "tree_clean": not changes,
        "tree_changes": changes,
        "flow_current": args.flow_current,
        "files": files,
    }
    with open(os.path.join(args.out, "manifest.json"), "w") as stream:
        json.dump(manifest, stream, indent=2)
        stream.write("\n")
    with open(os.path.join(args.out, "SHA256SUMS"), "w") as stream:
        for item in files:
            stream.write(f"{item['sha256']}  {item['file']}\n")

    state = "clean" if not changes else f"{len(changes)} changed paths"
    print(f"handoff_manifest: {len(files)} files in {args.out}, commit {commit[:12]}, tree {state}")


if __name__ == "__main__":
    main()
