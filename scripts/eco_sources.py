#!/usr/bin/env python3
"""ECO revision sources"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ("rtl", "tb", "tests/cases")


def relocate(path, out):
    return str(out.with_name(out.name.removesuffix(".partial")) / path)


def make_sources(name, out, base, eco_dir):
    root = Path.cwd()
    final = Path(out)
    if final.exists():
        shutil.rmtree(final)

    # Build in a folder of another name, so that a failed build leaves no
    # description behind
    out = final.with_name(final.name + ".partial")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Copy the base revision, or the revision the patches build on
    source = Path(base) if base else root
    for folder in COPIED:
        shutil.copytree(source / folder, out / folder)
    shutil.copy(source / "design.json", out / "design.json")
    if base:
        description = json.loads((out / "design.json").read_text())
        description = restore(description, Path(base))
        (out / "design.json").write_text(json.dumps(description, indent=2) + "\n")
    print(f"eco: {name} sources copied from {source}")

    # Apply the revision's patches in name order
    patches = sorted((root / eco_dir / name).glob("*.patch"))
    for patch in patches:
        print(f"eco: applying {patch}")
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--forward", "--batch", "-i", str(patch)],
                                cwd=out, capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0:
            sys.stderr.write(result.stderr)
            sys.exit(f"eco: {patch} does not apply")
        if "offset" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"eco: {patch} applies only with an offset")
        if list(out.rglob("*.orig")) or list(out.rglob("*.rej")):
            sys.exit(f"eco: {patch} left .orig or .rej files")
    if not patches:
        print(f"eco: {name} has no patch")

    # Add the revision's own cases
    cases = root / eco_dir / name / "cases"
    if cases.is_dir():
        shutil.copytree(cases, out / "tests" / "cases", dirs_exist_ok=True)
        print(f"eco: cases of {name} added")

    # Point the design description at the copy
    description = json.loads((out / "design.json").read_text())
    description["files"] = [relocate(path, out) for path in description["files"]]
    bench = description["bench"]
    bench["files"] = [relocate(path, out) for path in bench["files"]]
    bench["data"] = [relocate(path, out) for path in bench["data"]]
    defines = [item for item in bench.get("defines", []) if not item.startswith("CASES=")]
    bench["defines"] = defines + [f'CASES="{final}/tests/cases/"']
    (out / "design.json").write_text(json.dumps(description, indent=2) + "\n")
    out.rename(final)
    print(f"eco: {final}/design.json written, {len(description['files'])} RTL files")


def restore(description, base):
    """Turn a relocated description back into repository paths"""
    prefix = str(base) + "/"

    def strip(path):
        if not path.startswith(prefix):
            sys.exit(f"eco: {path} is not inside {base}")
        return path[len(prefix):]

    description["files"] = [strip(path) for path in description["files"]]
    bench = description["bench"]
    bench["files"] = [strip(path) for path in bench["files"]]
    bench["data"] = [strip(path) for path in bench["data"]]
    bench["defines"] = [item for item in bench.get("defines", []) if not item.startswith("CASES=")]
    if not bench["defines"]:
        del bench["defines"]
    return description


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", help="revision, the folder under eco/")
    parser.add_argument("--out", help="folder of the patched copy")
    parser.add_argument("--base", help="patched copy of the revision this one builds on")
    parser.add_argument("--eco-dir", default="eco", help="folder that holds the revisions' patches")
    parser.add_argument("--files", metavar="DESIGN_JSON", help="print the RTL files of a description")
    args = parser.parse_args()

    if args.files:
        print(" ".join(json.loads(Path(args.files).read_text())["files"]))
        return
    if not args.name or not args.out:
        parser.error("--name and --out are needed")
    make_sources(args.name, args.out, args.base, args.eco_dir)


if __name__ == "__main__":
    main()
