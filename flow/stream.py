import os
import re

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.environ["PLATFORM_DIR"]
macros = os.environ["MACROS"].split()
bondpad = os.environ["BONDPAD_MASTER"]

lefs = [
    f"{kit}/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{kit}/sg13g2_io/lef/sg13g2_io.lef",
    f"{platform}/lef/{bondpad}.lef",
] + [f"{kit}/sg13g2_sram/lef/{macro}.lef" for macro in macros]
cell_gds = [
    f"{kit}/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    f"{kit}/sg13g2_io/gds/sg13g2_io.gds",
    f"{platform}/gds/{bondpad}.gds",
] + [f"{kit}/sg13g2_sram/gds/{macro}.gds" for macro in macros]

# the technology's LEF paths would count from the DEF's folder, so every LEF is given by its absolute path
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.map_file = os.path.abspath(f"{platform}/sg13g2.map")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# cell views from the kit
# the DEF reader leaves each cell with its LEF abstract, which the GDS views replace
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(layout.cell(top))

# the SRAM views hold empty placeholder cells of their bit cell kit
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed")
        errors += 1

# seal ring, as an instance in the top cell
seal_layout = pya.Layout()
seal_layout.read(seal)
seal_top = seal_layout.top_cell()
seal_cell = result.create_cell(seal_top.name)
seal_cell.copy_tree(seal_top)
result_top.insert(pya.CellInstArray(seal_cell.cell_index(), pya.Trans()))

# klayout exits with 0 on a SystemExit that carries a message
if errors:
    raise RuntimeError(f"{errors} cells without layout")
result.write(output)
print(f"wrote {output}: {result_top.dbbox()}")
