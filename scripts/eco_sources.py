#!/usr/bin/env python3
import argparse
import filecmp
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "design.json"]


def keep(fresh, source):
    """Make source equal to fresh, leaving files of equal content untouched."""
    wanted = {path.relative_to(fresh) for path in fresh.rglob("*") if path.is_file()}
    if source.exists():
        for path in sorted(source.rglob("*"), reverse=True):
            name = path.relative_to(source)
            if path.is_file() and name not in wanted:
                path.unlink()
            elif path.is_dir() and not (fresh / name).is_dir():
                shutil.rmtree(path)
    for name in sorted(wanted):
        target = source / name
        if target.is_file() and filecmp.cmp(fresh / name, target, shallow=False):
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(fresh / name, target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, action="append",
                        help="applied in the order given, each to the copy that the ones before it left")
    parser.add_argument("--out", required=True, help="folder of the patched copy and its design file")
    args = parser.parse_args()
    out = Path(args.out)
    source = out / "src"

    # the copy is patched aside, and a file whose content is unchanged keeps its date, so that a
    # new patch of the bench does not remake the layouts
    fresh = out / "src.new"
    if fresh.exists():
        shutil.rmtree(fresh)
    fresh.mkdir(parents=True)
    for name in COPIED:
        if Path(name).is_dir():
            shutil.copytree(name, fresh / name)
        else:
            shutil.copy(name, fresh / name)
    for patch in args.patch:
        applied = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "--forward", "-d", str(fresh),
                                  "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        print(applied.stdout, end="")
        if applied.returncode != 0:
            print(applied.stderr, end="")
            print(f"FAIL: {patch} does not apply to the sources")
            return 1
    keep(fresh, source)
    shutil.rmtree(fresh)

    # files that the patch leaves alone keep their own paths
    def placed(name):
        copy = source / name
        if not copy.is_file():
            raise SystemExit(f"FAIL: {name} is not in the patched copy")
        return name if filecmp.cmp(name, copy, shallow=False) else str(copy)

    design = json.loads((source / "design.json").read_text())
    design["files"] = [placed(name) for name in design["files"]]
    design["bench"]["files"] = [placed(name) for name in design["bench"]["files"]]
    design["model"] = placed(design["model"])
    (out / "design.json").write_text(json.dumps(design, indent=1) + "\n")
    changed = [name for name in design["files"] + design["bench"]["files"] if name.startswith(str(source))]
    print(f"eco sources: {len(changed)} patched files: {' '.join(changed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
