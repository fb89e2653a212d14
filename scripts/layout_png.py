#!/usr/bin/env python3
# =============================================================================
# layout_png.py   Small layout picture of a txe database
# =============================================================================

import argparse
import os
import subprocess
import sys
import tempfile

import klayout.db as kdb
import klayout.lay as klay

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
MACROS = ["fakeram7_256x256", "fakeregfile_128x64", "fakeram_256x128", "fakeram7_256x32", "fakeram_256x64"]
LEF_FILES = (
    [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
    + [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS]
)
MAX_BYTES = 150_000

# -----------------------------------------------------------------------------
# Layers drawn, bottom first
# -----------------------------------------------------------------------------

# LEF/DEF layer name, fill colour, dither pattern (0 solid, 1 hollow)
STYLE = [
    ("OUTLINE", 0x8a96a3, 1),
    ("M4.OBS",  0x3b6ea5, 0),
    ("M9",      0xc0392b, 1),
    ("M4.PIN",  0x27ae60, 0),
    ("M5.PIN",  0x27ae60, 0),
    ("M6.PIN",  0x27ae60, 0),
]


# A streamed layout is drawn by GDS layer (ASAP7 numbers, datatype 0),
# bottom first: M4 and M5, where most signal wires run, M7 and the M9
# straps. M2, M3 and M6, which the grid's stripes and rails fill, are left
# out so that the wiring stays visible.
GDS_STYLE = [
    ("M4", 40, 0x27ae60, 0),
    ("M5", 50, 0xe0a030, 0),
    ("M7", 70, 0x2c3e90, 0),
    ("M9", 90, 0xc0392b, 1),
]


def write_def(database, folder):
    script = os.path.join(folder, "write_def.tcl")
    target = os.path.join(folder, "layout.def")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{database}}}\nwrite_def {{{target}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(target):
        sys.exit(f"layout_png: openroad could not write a DEF from {database}\n{result.stdout}{result.stderr}")
    return target


def load(def_path):
    config = kdb.LEFDEFReaderConfiguration()
    config.lef_files = LEF_FILES
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.produce_lef_pins = False
    config.produce_routing = False
    config.produce_via_geometry = False
    config.produce_labels = False
    config.produce_placement_blockages = False

    # The fakeram LEFs name a FOREIGN cell with no GDS here, so LEF geometry
    # is forced with macro_resolution_mode, and the configuration object must
    # be assigned back because the getter returns a copy.
    options = kdb.LoadLayoutOptions()
    options.lefdef_config = config
    layout = kdb.Layout()
    layout.read(def_path, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Write a small PNG of a placed or streamed txe layout.")
    parser.add_argument("database", help="an OpenROAD database (.odb), a DEF, or a GDS (metals drawn)")
    parser.add_argument("png", help="output picture")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory(prefix="layout_png_") as folder:
        def_path = args.database
        streamed = args.database.endswith(".gds")
        if streamed:
            layout = kdb.Layout()
            layout.read(args.database)
        else:
            if args.database.endswith(".odb"):
                def_path = write_def(os.path.abspath(args.database), folder)
            layout = load(def_path)
        top = layout.top_cell()
        if top is None:
            sys.exit(f"layout_png: no top cell in {args.database}")
        box = top.dbbox()

        view = klay.LayoutView()
        view.show_layout(layout, False)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.clear_layers()
        numbers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            numbers[info.name] = f"{info.layer}/{info.datatype}@1"
        if streamed:
            numbers = {name: f"{number}/0@1" for name, number, _, _ in GDS_STYLE}
            style = [(name, colour, pattern) for name, _, colour, pattern in GDS_STYLE]
        else:
            style = STYLE
        for name, colour, pattern in style:
            if name not in numbers:
                continue
            properties = klay.LayerPropertiesNode()
            properties.source = numbers[name]
            properties.name = name
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = pattern
            properties.width = 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))

        width = args.width
        while True:
            view.save_image(args.png, width, max(1, int(width * box.height() / box.width())))
            size = os.path.getsize(args.png)
            if size <= MAX_BYTES or width < 300:
                break
            width = int(width * 0.8)
        if size > MAX_BYTES:
            sys.exit(f"layout_png: {args.png} is {size} bytes, over {MAX_BYTES}")
    print(f"layout_png: wrote {args.png} ({size} bytes, {width} pixels wide)")


if __name__ == "__main__":
    main()
