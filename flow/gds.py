"""Stream the final DEF to GDS and merge in the layouts of its cells."""

import argparse
import pathlib
import re
import sys

import klayout.db as db

CELL_LIBRARIES = ("R", "L", "SL")


def component_masters(def_path):
    """Names of the masters that the DEF's components use."""
    masters = set()
    inside = False
    with open(def_path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if found:
                    masters.add(found.group(1))
    return masters


def block_macros(lef_paths):
    """Names of the LEF macros of class BLOCK, which are memories and hard blocks rather than cells."""
    blocks = set()
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:2] == ["CLASS", "BLOCK"] and macro:
                blocks.add(macro)
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--def", dest="def_path", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    platform = args.platform.resolve()

    masters = component_masters(args.def_path)
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in CELL_LIBRARIES]
    lefs += sorted(platform / "lef" / f"{name}.lef" for name in masters
                   if (platform / "lef" / f"{name}.lef").exists())
    gds_files = [platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in CELL_LIBRARIES]
    blocks = block_macros(lefs)

    # The technology's own list names its LEFs relative to the DEF's folder, so a DEF anywhere else would lose
    # its vias with only a warning. Every LEF is given here by its full path instead.
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(str(args.def_path), options)
    top = layout.top_cell()

    # Each cell read from the DEF holds its LEF abstract. Those are emptied and filled from the cells' GDS.
    for name in masters:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"master {name} of the DEF was not read")
        cell.clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in gds_files:
        layout.read(str(path), merge)

    # A memory without a GDS stays an empty cell, which the decks take as a black box. Any other empty cell
    # would be a cell missing from the layout.
    empty = sorted(name for name in masters if layout.cell(name).is_empty())
    missing = [name for name in empty if name not in blocks]
    if missing:
        sys.exit(f"{len(missing)} cells have no layout, such as {missing[:5]}")
    for name in empty:
        print(f"black box: {name} has no layout in the kit")

    # Only the design's own tree is written, without the unused cells of the libraries.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    result.write(str(args.out))

    vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA"))
    print(f"{args.out}: top {top.name}, {len(masters)} masters, {vias} via cells, {len(empty)} black boxes")
    if vias == 0:
        sys.exit("the GDS holds no via cells")


if __name__ == "__main__":
    main()
