"""GDS of the final DEF, with the kit's cell layouts kept as instances."""

import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
VTS = ["R", "L", "SL"]
MACROS = ["fakeram_256x64", "fakeregfile_128x64"]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds.py FINAL.def OUT.gds")
    def_path, gds_path = sys.argv[1:]

    # The platform's layer map, with the LEF files named in full so that the
    # vias are found wherever the DEF lies
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lef_dir = os.path.join(PLATFORM, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VTS]
    lefs += [os.path.join(lef_dir, f"{name}.lef") for name in MACROS]
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # Kit cells: each cell that the DEF placed takes its layout from the
    # kit's GDS, and keeps its name
    kit = db.Layout()
    for vt in VTS:
        kit.read(os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    replaced = 0
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        source = kit.cell(cell.name)
        if source is None:
            missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1

    # The platform gives no layout for the fake memories: they stay black
    # boxes with their LEF pins. Any other cell without a layout is an error.
    unexplained = [name for name in missing if name not in MACROS and not name.startswith("VIA")]
    vias = sum(1 for name in missing if name.startswith("VIA"))
    if unexplained:
        sys.exit(f"no layout for {len(unexplained)} cells, such as {unexplained[:5]}")
    if vias == 0:
        sys.exit("the DEF gave no via cells: the LEF vias were not found")

    layout.write(gds_path)
    print(f"{replaced} kit cells from the kit's GDS, {vias} via cells, black boxes: "
          f"{', '.join(name for name in missing if name in MACROS)}")
    print(f"wrote {gds_path}, top cell {top.name}")


if __name__ == "__main__":
    main()
