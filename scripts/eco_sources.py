#!/usr/bin/env python3
import argparse
import filecmp
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "design.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, action="append",
                        help="applied in the order given, each to the copy that the ones before it left")
    parser.add_argument("--out", required=True, help="folder of the patched copy and its design file")
    args = parser.parse_args()
    out = Path(args.out)
    source = out / "src"

    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for name in COPIED:
        if Path(name).is_dir():
            shutil.copytree(name, source / name)
        else:
            shutil.copy(name, source / name)
    for patch in args.patch:
        applied = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "--forward", "-d", str(source),
                                  "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        print(applied.stdout, end="")
        if applied.returncode != 0:
            print(applied.stderr, end="")
            print(f"FAIL: {patch} does not apply to the sources")
            return 1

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
