# ============================================================================
# stream_gds.py
# GDS of pcs_top from its DEF and the cell layouts
# ============================================================================

# klayout -zz -rd def_file=DEF -rd gds_file=GDS -rd platform=DIR -r stream_gds.py

import os
import re
import sys

import pya

TOP = "pcs_top"
VTS = os.environ.get("FLOW_VTS", "R L").split()
MACROS = ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64"]

# The kit has no layout of its SRAM models, so these stay empty instances.
EMPTY_ALLOWED = re.compile(r"^fake(ram|regfile)")

platform = os.path.abspath(platform)
def_path = os.path.realpath(def_file)
gds_path = os.path.abspath(gds_file)

# ============================================================================
# Technology
# ============================================================================

# The platform's technology gives the layer map. KLayout takes LEF paths
# relative to the DEF's real folder, and a missing LEF costs the vias and
# cells with only a warning, so the paths are given from there, checked
# first, and the vias are checked after reading.
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VTS]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in MACROS]
for path in lef_files:
    if not os.path.isfile(path):
        sys.exit(f"stream: missing LEF {path}")

tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.relpath(path, os.path.dirname(def_path)) for path in lef_files]

# ============================================================================
# Design
# ============================================================================

layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(TOP)
if top is None:
    sys.exit(f"stream: {def_path} has no cell {TOP}")
vias = [cell for cell in layout.each_cell() if cell.name.startswith("VIA")]
if not vias or any(cell.is_empty() for cell in vias):
    sys.exit("stream: the DEF's vias have no layers, so the LEFs were not read")

# The DEF reader draws each cell from its LEF. Those drawings are cleared
# and the kit's layouts read in their place, so every cell stays an
# instance of the kit's own cell. The vias that the reader made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for vt in VTS:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# ============================================================================
# Pins
# ============================================================================

# The ports' shapes come out on the pin datatype only. They are copied to
# the drawing datatype, so the metal traced to each port reaches its pin.
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 251:
        continue
    source = layout.layer(info)
    target = layout.layer(info.layer, 0)
    shapes = top.shapes(source)
    copied += shapes.size()
    top.shapes(target).insert(shapes)
print(f"stream: {copied} port shapes copied to the drawing datatype")

# ============================================================================
# Checks and output
# ============================================================================

used = set(top.called_cells())
missing = []
for index in used:
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA") and not EMPTY_ALLOWED.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"stream: no layout for {len(missing)} cells, first {sorted(missing)[:5]}")

instances = sum(1 for _ in top.each_inst())
print(f"stream: {instances} instances of {len(used)} cells in {TOP}")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(gds_path, save)
print(f"stream: wrote {gds_path}")
