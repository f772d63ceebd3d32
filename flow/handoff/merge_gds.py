"""Merge the engine's GDS into the top's and check that no cell is left empty."""

import argparse
import re
import sys

import klayout.db as db


def empty_cells(layout):
    names = []
    for cell in layout.each_cell():
        if cell.is_empty():
            names.append(cell.name)
    return names


def cell_count(layout):
    return sum(1 for _ in layout.each_cell())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--engine", required=True)
    parser.add_argument("--engines", type=int, required=True)
    parser.add_argument("--allow-empty", required=True)
    parser.add_argument("--out-top", required=True)
    parser.add_argument("--out-engine", required=True)
    args = parser.parse_args()
    allowed = re.compile(args.allow_empty)

    # Read the engine on its own
    engine = db.Layout()
    engine.read(args.engine)
    engine_top = engine.top_cells()
    if len(engine_top) != 1 or engine_top[0].name != "rdoq_engine":
        sys.exit(f"gds: {args.engine} must have rdoq_engine as its only top cell, found "
                 f"{[cell.name for cell in engine_top]}")
    print(f"gds: read {args.engine}, {cell_count(engine)} cells")

    # Read the top, then the engine over it
    # Cells of the second file replace those of the same name, so the
    # engine's own layout stands in its four places even where the top was
    # streamed without it, and the shared kit cells are not doubled.
    top = db.Layout()
    top.read(args.top)
    top_cells = top.top_cells()
    if len(top_cells) != 1 or top_cells[0].name != "tobol_rdoq":
        sys.exit(f"gds: {args.top} must have tobol_rdoq as its only top cell")
    print(f"gds: read {args.top}, {cell_count(top)} cells")
    if top.dbu != engine.dbu:
        sys.exit(f"gds: database units differ, {top.dbu} in the top and {engine.dbu} in the engine")
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    top.read(args.engine, options)

    # Count the engine's placements
    engine_cell = top.cell("rdoq_engine")
    placements = 0
    if engine_cell is not None:
        placements = sum(1 for inst in top.top_cell().each_inst() if inst.cell_index == engine_cell.cell_index())
    print(f"gds: rdoq_engine placed {placements} times in tobol_rdoq")

    failures = 0
    if placements != args.engines:
        print(f"FAIL rdoq_engine placed {placements} times, expected {args.engines}")
        failures += 1

    # Check every cell of both layouts
    # The fakeram and fakeregfile models have an abstract and no layout.
    for name, layout in (("rdoq_engine", engine), ("tobol_rdoq", top)):
        empty = empty_cells(layout)
        known = sorted(cell for cell in empty if allowed.fullmatch(cell))
        unknown = sorted(cell for cell in empty if not allowed.fullmatch(cell))
        print(f"gds: {name} has {cell_count(layout)} cells, {len(known)} empty SRAM models ({', '.join(known)})")
        for cell in unknown:
            print(f"FAIL {name}: cell {cell} is empty")
            failures += 1

    if failures:
        print(f"GDS FAIL ({failures})")
        sys.exit(1)

    engine.write(args.out_engine)
    top.write(args.out_top)
    print(f"gds: wrote {args.out_engine} and {args.out_top}")
    print("GDS PASS")


if __name__ == "__main__":
    main()
