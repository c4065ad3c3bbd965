#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Save a picture of a placed or routed database.")
parser.add_argument("database", help="OpenROAD database (.odb)")
parser.add_argument("picture", help="PNG to write")
parser.add_argument("--height", type=int, default=900, help="picture height in pixels")
parser.add_argument("--units", action="store_true", help="colour the cells by unit instead of by kind")
args = parser.parse_args()

if not os.path.isfile(args.database):
    sys.exit(f"no database at {args.database}")

# shapes from the database
dump_script = """
set out [open $::env(PICTURE_SHAPES) w]
proc emit {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
emit $out die [$block getDieArea]
emit $out core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {$::env(PICTURE_UNITS)} {
    set kind other
    foreach {pattern unit} {u_front_end/* front u_fold/* fold u_copy_* fold u_back_end/* back
                            u_offset_in/* back u_registers/* registers *clk* clock u_*_clock/* clock} {
      if {[string match $pattern [$inst getName]]} {
        set kind $unit
        break
      }
    }
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind cell
  }
  emit $out $kind [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  emit $out [expr {[$blockage isSoft] ? "soft" : "blockage"}] [$blockage getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      emit $out pin $box
    }
  }
}
close $out
"""

styles = {
    "core": (0x404040, 0x202020),
    "soft": (0x806000, 0x302000),
    "blockage": (0x803030, 0x301010),
    "tap": (0x303050, 0x303050),
    "cell": (0x3070c0, 0x3070c0),
    "flop": (0x40c070, 0x40c070),
    "front": (0x40c070, 0x40c070),
    "fold": (0xe07030, 0xe07030),
    "back": (0x3070c0, 0x3070c0),
    "registers": (0xc050c0, 0xc050c0),
    "clock": (0xffffff, 0xffffff),
    "other": (0x808080, 0x808080),
    "macro": (0xb0b0b0, 0x505050),
    "pin": (0xffd040, 0xffd040),
    "die": (0x808080, 0x000000),
}

with tempfile.TemporaryDirectory() as work:
    shapes_file = os.path.join(work, "shapes.txt")
    script_file = os.path.join(work, "dump.tcl")
    with open(script_file, "w") as handle:
        handle.write(dump_script)
    environment = dict(os.environ, PICTURE_SHAPES=shapes_file,
                       PICTURE_DATABASE=os.path.abspath(args.database),
                       PICTURE_UNITS="1" if args.units else "0")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script_file],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(shapes_file):
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"openroad could not read {args.database}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cpi")
    layer_of = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, start=1)}
    die = None
    with open(shapes_file) as handle:
        for line in handle:
            kind, *corners = line.split()
            x0, y0, x1, y1 = map(int, corners)
            top.shapes(layer_of[kind]).insert(db.Box(x0, y0, x1, y1))
            if kind == "die":
                die = db.Box(x0, y0, x1, y1)

# Pins are a fraction of a micron wide, so each is drawn as a mark 10 um
# across.
pins = top.shapes(layer_of["pin"])
marks = [shape.bbox().enlarged(5000, 5000) for shape in pins.each()]
pins.clear()
for mark in marks:
    pins.insert(mark)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, (frame, fill) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind) + 1}/0"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 1 if kind == "die" else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
if die is None:
    sys.exit(f"{args.database} has no die area")
view.zoom_box(die.to_dtype(layout.dbu).enlarged(20, 20))

width = int(args.height * die.width() / die.height())
view.save_image(args.picture, width, args.height)
print(args.picture)
