# GDS merge of the routed layout

import fnmatch
import os
import sys

import klayout.db as db


def main():
    def_file, gds_file = sys.argv[1:3]
    platform = os.environ["PLATFORM_DIR"]
    allow_empty = os.environ.get("GDS_ALLOW_EMPTY", "").split()
    lef_dir = os.path.join(platform, "lef")
    gds_dir = os.path.join(platform, "gds")

    # Read the DEF with the platform's layer map, cells as empty placeholders
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.lef_files = [os.path.join(lef_dir, name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_64x256.lef",
        "fakeram_256x128.lef",
        "fakeregfile_128x64.lef",
    )]
    layout = db.Layout()
    print(f"gds: reading {def_file}", flush=True)
    layout.read(def_file, options)
    top = layout.top_cell()

    # Fill the cells from the kit's GDS
    for name in ("asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
        print(f"gds: merging {name}", flush=True)
        layout.read(os.path.join(gds_dir, name))

    # Drop the library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    # Stop on any used cell without a layout, other than those allowed empty
    used = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in used
                     if layout.cell(name).bbox().empty()
                     and not any(fnmatch.fnmatch(name, pattern) for pattern in allow_empty))
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, first {missing[:5]}")
    empty = sorted(name for name in used if layout.cell(name).bbox().empty())
    print(f"gds: {len(used)} cells used, {len(empty)} left empty ({', '.join(empty)})", flush=True)

    layout.write(gds_file)
    print(f"gds: wrote {gds_file}", flush=True)


if __name__ == "__main__":
    main()
