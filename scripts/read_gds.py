import sys

import pya

ACTIVE = pya.LayerInfo(1, 0)  # Activ of the IHP SG13G2 layer map


def fail(message):
    print(f"GDS read-back failed: {message}")
    sys.exit(1)


layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"top cells {tops}, expected only {top}")
block = layout.cell(top)
box = block.dbbox()
print(f"top cell {top}: {box.width():.2f} x {box.height():.2f} um")

# SRAM MACROS
# A macro counts only with its own layout merged in, which holds active area. A macro streamed
# from its LEF view alone would be an empty outline.
placed = {}
for instance in block.each_inst():
    placed[instance.cell.name] = placed.get(instance.cell.name, 0) + 1
active = layout.find_layer(ACTIVE)
for name in macros.split():
    cell = layout.cell(name)
    if cell is None:
        fail(f"macro {name} is missing")
    if not placed.get(name):
        fail(f"macro {name} is not placed in {top}")
    shapes = 0
    if active is not None:
        for index in [cell.cell_index()] + list(cell.called_cells()):
            shapes += layout.cell(index).shapes(active).size()
    if shapes == 0:
        fail(f"macro {name} has no active area, so its layout was not merged")
    print(f"macro {name}: {placed[name]} placed, {shapes} active shapes in its cells")
