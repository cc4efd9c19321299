#!/usr/bin/env python3
# ============================================================================
# stream_gds.py : ECO DEF to GDS with cell and block layouts
# ============================================================================

import argparse
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))
import settings  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Stream an ECO's routed DEF to GDS.")
    parser.add_argument("level")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--blocks", type=Path, required=True,
                        help="folder that holds BLOCK/BLOCK.lef and BLOCK/6_final.gds")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    values = settings.read(args.level)
    platform = Path(values["platform_dir"])
    blocks = settings.split_list(values.get("block_masters", ""))

    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    lefs = [values["tech_lef"], *settings.split_list(values["cell_lefs"]), values["sram_lef"]]
    lefs += [str(args.blocks / block / f"{block}.lef") for block in blocks]
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.top_cell()

    # drawn cells and blocks replace their abstracts; SRAMs keep their pins
    drawn = sorted(str(path) for path in (platform / "gds").glob("asap7sc7p5t_28_*_220121a.gds")
                   if "SRAM" not in path.name)
    drawn += [str(args.blocks / block / "6_final.gds") for block in blocks]
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in drawn:
        layout.read(path, merge)

    used = {top.cell_index()} | set(top.called_cells())
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used:
            layout.delete_cell(cell.cell_index())
    empty = sorted(layout.cell(index).name for index in used
                   if layout.cell(index).is_empty() and index != top.cell_index())

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    args.out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.out), save)
    print(f"stream_gds.py: {args.out}, top cell {top.name}, {len(used) - 1} cells below it"
          + (f", empty: {' '.join(empty)}" if empty else ""))


if __name__ == "__main__":
    main()
