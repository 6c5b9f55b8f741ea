#!/usr/bin/env python3
# ===========================================================================
# variant_tree.py : a patched copy of the tree
# ===========================================================================

"""Copy parts of the tree, apply patches to the copy, and root its design files.

The copy is made afresh. Each patch must apply whole (git apply checks it
first and changes nothing on a failure), in the order given. The design
files of the copy then name the copy's files from the project's root, so
that synthesis and the sign-off command read them where they stand.
"""

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys


def root_design(path, tree):
    design = json.loads(path.read_text())
    for key in ("files", "inc"):
        design[key] = [f"{tree}/{name}" for name in design.get(key, [])]
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            if key in bench:
                bench[key] = [f"{tree}/{name}" for name in bench[key]]
    path.write_text(json.dumps(design, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", required=True, help="folder of the copy, from the project's root")
    parser.add_argument("--copy", required=True, help="files and folders to copy, separated by spaces")
    parser.add_argument("patches", nargs="*", help="patches in the order to apply")
    args = parser.parse_args()

    tree = pathlib.Path(args.tree)
    if tree.exists():
        shutil.rmtree(tree)
    tree.mkdir(parents=True)
    for name in args.copy.split():
        source = pathlib.Path(name)
        target = tree / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(source, target)

    # Inside a repository git apply skips paths outside the current folder
    # without a word, so the copy is kept out of any repository above it, and
    # each patch must then also apply in reverse, which shows it took effect.
    environment = dict(os.environ, GIT_CEILING_DIRECTORIES=str(tree.resolve().parent))
    for patch in args.patches:
        patch_path = pathlib.Path(patch).resolve()
        for step in (["--check"], [], ["--check", "--reverse"]):
            result = subprocess.run(["git", "apply", *step, str(patch_path)], cwd=tree, env=environment,
                                    capture_output=True, text=True)
            if result.returncode != 0:
                sys.stderr.write(result.stderr)
                sys.exit(f"variant_tree: {patch} does not apply")
        print(f"variant_tree: applied {patch}")

    for name in ("designs/solver.json", "design.json"):
        root_design(tree / name, args.tree)
    print(f"variant_tree: {tree} holds the patched copy")


if __name__ == "__main__":
    main()
