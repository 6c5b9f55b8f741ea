#!/usr/bin/env python3
# ===========================================================================
# fold_check.py : the folded tree against release 1.5's patched copy
# ===========================================================================

"""Compare the tree with a release's copy patched by that release's patches.

Release 1.5 kept HALT_SAT as four patches (eco/*.patch) on release 1.4's
tree. Release 1.6 applies them in the tree. This check takes the release's
commit from git, applies its patches to a copy in the order of their names,
and then requires:

- rtl/, tb/, model/ and tests/cases/ equal the patched copy file for file
  (the same names, the same bytes);
- design.json and designs/solver.json equal the patched copy's apart from the
  clock periods, which the speed grade sets (each difference is printed);
  nothing else in them may differ.

--tree REVISION compares that commit's tree instead of the checkout, for
releases after the fold that change the RTL on purpose (release 1.7 changes
the host path's resets).

--spoil NAME changes one byte of the tree's copy of NAME before comparing,
and the check must then fail (make fold-check BAD=1).
"""

import argparse
import filecmp
import json
import os
import pathlib
import shutil
import subprocess
import sys
import tarfile
import io

FOLDERS = ("rtl", "tb", "model", "tests/cases")
DESIGNS = ("design.json", "designs/solver.json")


def export(revision, paths, target):
    """The release's files at REVISION, unpacked under TARGET."""
    archive = subprocess.run(["git", "archive", revision, *paths], check=True, capture_output=True).stdout
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        tar.extractall(target)


def apply_patches(tree, patches):
    environment = dict(os.environ, GIT_CEILING_DIRECTORIES=str(tree.resolve().parent))
    for patch in patches:
        # apply, then check that it also applies in reverse, which shows that
        # it took effect (git apply skips paths silently inside a repository)
        for step in ([], ["--check", "--reverse"]):
            result = subprocess.run(["git", "apply", *step, str(patch.resolve())], cwd=tree, env=environment,
                                    capture_output=True, text=True)
            if result.returncode != 0:
                sys.stderr.write(result.stderr)
                sys.exit(f"fold_check: {patch.name} does not apply to the release's copy")
        print(f"fold_check: applied {patch.name} to the release's copy")


def files_under(root, folder):
    base = root / folder
    return sorted(str(path.relative_to(root)) for path in base.rglob("*")
                  if path.is_file() and "__pycache__" not in path.parts)


def compare_folders(tree, release):
    failures = 0
    for folder in FOLDERS:
        ours, theirs = files_under(tree, folder), files_under(release, folder)
        for name in sorted(set(ours) ^ set(theirs)):
            where = "tree" if name in ours else "release's copy"
            print(f"fold_check: FAIL {name} only in the {where}")
            failures += 1
        same = 0
        for name in sorted(set(ours) & set(theirs)):
            if filecmp.cmp(tree / name, release / name, shallow=False):
                same += 1
            else:
                print(f"fold_check: FAIL {name} differs")
                failures += 1
        print(f"fold_check: {folder}/: {same} of {len(theirs)} files equal")
    return failures


def clock_periods(design):
    return {clock["port"]: (clock.get("period_ns"), clock.get("target_ns")) for clock in design.get("clocks", [])}


def compare_designs(tree, release):
    failures = 0
    for name in DESIGNS:
        ours = json.loads((tree / name).read_text())
        theirs = json.loads((release / name).read_text())
        for port, (period, target) in clock_periods(ours).items():
            old = clock_periods(theirs).get(port)
            if old != (period, target):
                print(f"fold_check: {name}: clock {port} period {old[0] if old else None} -> {period} ns "
                      f"(target {old[1] if old else None} -> {target} ns), the speed grade's")
        ports_ours = [clock["port"] for clock in ours.get("clocks", [])]
        ports_theirs = [clock["port"] for clock in theirs.get("clocks", [])]
        if ports_ours != ports_theirs:
            print(f"fold_check: FAIL {name}: clocks {ports_ours} against {ports_theirs}")
            failures += 1
        rest_ours = {key: value for key, value in ours.items() if key != "clocks"}
        rest_theirs = {key: value for key, value in theirs.items() if key != "clocks"}
        if rest_ours != rest_theirs:
            for key in sorted(set(rest_ours) | set(rest_theirs)):
                if rest_ours.get(key) != rest_theirs.get(key):
                    print(f"fold_check: FAIL {name}: key {key} differs")
            failures += 1
        else:
            runs = len(ours.get("bench", {}).get("plusargs", []))
            print(f"fold_check: {name}: equal apart from the clock periods ({runs} bench runs)")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--release", required=True, help="commit of the release whose patches are folded")
    parser.add_argument("--patches", default="eco", help="folder of the patches in the release's commit")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--tree", help="commit whose tree is compared instead of the checkout")
    parser.add_argument("--spoil", help="a file of the tree to spoil in a copy (self-test)")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    release = work / "release"
    release.mkdir(parents=True)
    export(args.release, [*FOLDERS, *DESIGNS, args.patches], release)
    patches = sorted((release / args.patches).glob("*.patch"))
    if not patches:
        sys.exit(f"fold_check: no patches in {args.patches}/ at {args.release}")
    apply_patches(release, patches)

    tree = pathlib.Path(".")
    if args.tree:
        tree = work / "tree"
        tree.mkdir(parents=True)
        export(args.tree, [*FOLDERS, *DESIGNS], tree)
        print(f"fold_check: comparing the tree of {args.tree}")
    if args.spoil and args.tree:
        spoiled = tree / args.spoil
        data = bytearray(spoiled.read_bytes())
        data[len(data) // 2] ^= 0x01
        spoiled.write_bytes(bytes(data))
        print(f"fold_check: spoiled one byte of {args.spoil} in the copy of {args.tree}")
    elif args.spoil:
        tree = work / "tree"
        for name in [*FOLDERS, *DESIGNS]:
            target = tree / name
            target.parent.mkdir(parents=True, exist_ok=True)
            if pathlib.Path(name).is_dir():
                shutil.copytree(name, target, ignore=shutil.ignore_patterns("__pycache__"))
            else:
                shutil.copy2(name, target)
        spoiled = tree / args.spoil
        data = bytearray(spoiled.read_bytes())
        data[len(data) // 2] ^= 0x01
        spoiled.write_bytes(bytes(data))
        print(f"fold_check: spoiled one byte of {args.spoil} in a copy of the tree")

    failures = compare_folders(tree, release) + compare_designs(tree, release)
    if failures:
        print(f"FOLD CHECK FAIL: {failures} differences from {args.release}'s patched copy")
        sys.exit(1)
    which = f"the tree of {args.tree}" if args.tree else "the tree"
    print(f"FOLD CHECK PASS: {which} equals {args.release}'s patched copy ({len(patches)} patches)")


if __name__ == "__main__":
    main()
