# ==============================================================================
# stream_gds.py  GDS of a level from its final DEF
# ==============================================================================

# Run by klayout -zz -rd level=LEVEL -rd build=BUILD -rd blocks="GDS ..." -r

import os
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

definition = os.path.join(build, "7_final.def")      # noqa: F821, set by -rd
target = os.path.join(build, "7_final.gds")          # noqa: F821
block_streams = blocks.split()                       # noqa: F821

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

flavours = ["R", "L", "SL"]
memories = ["fakeram_256x64", "fakeregfile_128x64"]

lefs = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
lefs += [os.path.join(platform_dir, "lef", f"{memory}.lef") for memory in memories]
for stream in block_streams:
    name = os.path.basename(os.path.dirname(stream)).rsplit("-", 1)[0]
    lefs.append(os.path.abspath(os.path.join(os.path.dirname(stream), f"{name}.lef")))

cell_streams = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours]

# The memories are black boxes with no layout in the kit
empty_allowed = set(memories)

# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

# The platform's .lyt gives the layer map. Its LEF paths count from the DEF's
# folder, so the LEFs are named here with full paths.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(definition, options)
top = layout.top_cell()

# Cells are emptied of their LEF shapes, and the streams fill them again
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for stream in cell_streams:
    layout.read(stream)

# A block's stream holds its own copies of the standard cells and vias. The
# block's cell is filled from its stream, and its children are taken by name
# where the layout already has the same cell, or copied where it has not.
def copied_cell(source, index, mapping):
    if index in mapping:
        return mapping[index]
    cell = source.cell(index)
    existing = layout.cell(cell.name)
    # The memories are black boxes in every stream, so the top's own serves
    same = existing is not None and (cell.name in empty_allowed or
                                     (not existing.is_empty() and existing.bbox() == cell.bbox()))
    if same:
        mapping[index] = existing.cell_index()
        return mapping[index]
    name = cell.name if existing is None else f"{cell.name}_{source.top_cell().name}"
    target_cell = layout.create_cell(name)
    fill_cell(source, cell, target_cell, mapping)
    mapping[index] = target_cell.cell_index()
    return mapping[index]


def fill_cell(source, cell, target_cell, mapping):
    target_cell.copy_shapes(cell)
    for instance in cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = copied_cell(source, instance.cell_index, mapping)
        target_cell.insert(array)


for stream in block_streams:
    source = pya.Layout()
    source.read(stream)
    block_top = source.top_cell()
    target_cell = layout.cell(block_top.name)
    if target_cell is None:
        sys.exit(f"stream_gds.py: {block_top.name} from {stream} is not placed in {top.name}")
    target_cell.clear()
    fill_cell(source, block_top, target_cell, {})

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

errors = 0
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top.name)
output_top.copy_tree(top)

for cell in output.each_cell():
    if cell.name == top.name:
        continue
    if cell.is_empty() and cell.name not in empty_allowed:
        print(f"stream_gds.py: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"stream_gds.py: cell {cell.name} is placed nowhere")
        errors += 1

if errors:
    sys.exit(f"stream_gds.py: {errors} faults, no GDS written")

output.write(target)
print(f"stream_gds.py: {target} written, {output.cells()} cells")
