#!/usr/bin/env python3
# ============================================================================
# gds_merge.py  Routed DEF merged with cell layouts into GDS
# ============================================================================

import argparse
import fnmatch
import pathlib
import sys

import klayout.db as db


class MergeError(Exception):
    pass


def read_lef_list(path, root):
    lefs = []
    for line in pathlib.Path(path).read_text(encoding="utf-8").splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        lef = pathlib.Path(line)
        lefs.append(str(lef if lef.is_absolute() else root / lef))
    if not lefs:
        raise MergeError(f"{path}: no LEF listed")
    for lef in lefs:
        if not pathlib.Path(lef).is_file():
            raise MergeError(f"LEF {lef} is missing")
    return lefs


def lef_macros(lefs):
    macros = set()
    for lef in lefs:
        for line in pathlib.Path(lef).read_text(encoding="utf-8").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macros.add(words[1])
    return macros


def cell_names(gds):
    layout = db.Layout()
    layout.read(gds)
    return {cell.name for cell in layout.each_cell()}


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS, with the standard cells' "
                                     "own layouts in place of their LEF views.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-list", required=True, help="LEF files in reading order, one a line")
    parser.add_argument("--lef", action="append", default=[], help="block abstract read after the list")
    parser.add_argument("--platform", required=True, help="platform folder with KLayout/ and gds/")
    parser.add_argument("--gds", action="append", default=[],
                        help="cell or block layout; default the platform's cell layouts")
    parser.add_argument("--abstract", action="append", default=["fakeram*"],
                        help="pattern of cells that may stay LEF abstracts (no layout shipped)")
    parser.add_argument("--root", default=".", help="folder that relative LEF paths count from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = pathlib.Path(args.platform)
    root = pathlib.Path(args.root).resolve()
    try:
        # Reader settings and layer map from the kit's technology file; the LEF
        # paths are given whole, since the file's own count from the DEF folder.
        technology = db.Technology()
        technology.load(str(platform / "KLayout" / "asap7.lyt"))
        options = technology.load_layout_options
        lefs = read_lef_list(args.lef_list, root)
        for lef in args.lef:
            if not pathlib.Path(lef).is_file():
                raise MergeError(f"LEF {lef} is missing")
            lefs.append(str(pathlib.Path(lef).resolve()))
        options.lefdef_config.lef_files = lefs

        layout = db.Layout()
        layout.read(args.def_file, options)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise MergeError(f"DEF gives {len(tops)} top cells")
        top = tops[0]

        # Cell layouts replace the views read from LEF.
        gds_files = args.gds or [str(platform / "gds" / f"asap7sc7p5t_28_{flavor}_220121a.gds")
                                 for flavor in ("R", "L", "SL")]
        for gds in gds_files:
            if not pathlib.Path(gds).is_file():
                raise MergeError(f"cell layout {gds} is missing")
        drawn = set()
        merge = db.LoadLayoutOptions()
        merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        for gds in gds_files:
            drawn |= cell_names(gds)
            layout.read(gds, merge)

        # Library cells that the design does not use
        for cell in layout.top_cells():
            if cell.cell_index() != top.cell_index():
                cell.prune_cell()

        # Via cells come from the LEF and DEF themselves; only macros need layouts.
        used = {layout.cell(index).name for index in top.called_cells()} & lef_macros(lefs)
        abstract = sorted(name for name in used if name not in drawn)
        refused = [name for name in abstract if not any(fnmatch.fnmatch(name, pattern) for pattern in args.abstract)]
        if refused:
            raise MergeError(f"no layout for {' '.join(refused)}")

        # No timestamps, so the same layout gives the same bytes.
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        layout.write(args.out, options)
    except (MergeError, RuntimeError, OSError) as error:
        print(f"gds_merge: {error}", file=sys.stderr)
        return 1

    print(f"{args.out}: top {top.name}, {len(used)} cells, {len(used) - len(abstract)} from "
          f"{len(gds_files)} layout files")
    for name in abstract:
        print(f"  LEF abstract: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
