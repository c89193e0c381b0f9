#!/usr/bin/env python3
# ============================================================================
# views_signoff.py  Sign-off reports gathered beside the hand-off views
# ============================================================================

import argparse
import hashlib
import json
import pathlib
import shutil
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stale_inputs(report):
    """Files judged by the run that have changed or gone since."""
    stale = []
    for name, digest in sorted(report.get("inputs", {}).items()):
        path = pathlib.Path(name)
        if not path.is_file() or sha256(path) != digest:
            stale.append(name)
    return stale


def main():
    parser = argparse.ArgumentParser(description="Copies each level's sign-off report and the project "
                                     "checks' summary into the views folder.")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--release", action="store_true",
                        help="every report must be present, passed and judge the present files")
    args = parser.parse_args()

    source = pathlib.Path(args.signoff)
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    faults = []
    for level in args.level:
        path = source / level / "report.json"
        if not path.is_file():
            faults.append(f"{path} is missing: run make signoff")
            continue
        try:
            report = json.loads(path.read_text(encoding="utf-8"))
        except (OSError, ValueError) as error:
            faults.append(f"{path} cannot be read: {error}")
            continue
        shutil.copyfile(path, out / f"{level}.report.json")
        stale = stale_inputs(report)
        print(f"signoff {level:9s} {report.get('verdict', '?')}, release {report.get('release')}, "
              f"{len(report.get('inputs', {}))} inputs, {len(stale)} changed since the run")
        for name in stale[:5]:
            print(f"  changed: {name}")
        if report.get("verdict") != "PASS":
            faults.append(f"{path}: verdict {report.get('verdict')}, not PASS")
        if args.release and report.get("release") is not True:
            faults.append(f"{path}: not a release run")
        if stale:
            faults.append(f"{path}: {len(stale)} judged files have changed since the run, such as {stale[0]}")

    summary = source / "summary.txt"
    if summary.is_file():
        shutil.copyfile(summary, out / "summary.txt")
        print(f"signoff project checks: {summary} copied")
        lines = summary.read_text(encoding="utf-8").splitlines()
        if not lines or lines[-1].strip() != "0 steps failed":
            faults.append(f"{summary}: the project checks did not all pass")
    else:
        faults.append(f"{summary} is missing: run make signoff")

    for fault in faults:
        print(f"{'FAIL ' if args.release else 'note '} {fault}")
    if args.release and faults:
        print("FAIL  release views need the reports of a sign-off run on these very files")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
