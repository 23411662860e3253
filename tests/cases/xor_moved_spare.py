import re
import sys
import pya


# KLayout ends with status 0 on sys.exit with a message, so a fault prints its line and exits with 1.
def fail(message):
    print(message)
    sys.exit(1)

# Moves one spare NAND gate by one site (0.46 um) east in a copy of a GDS. A layer XOR against the
# original must then find differences on the layers below mcon.
SPARE = "spare_0_nand2_2_1"

placed = None
with open(def_file) as design:
    for line in design:
        match = re.match(r"\s*- %s (\S+) .*PLACED \( (-?\d+) (-?\d+) \) N ;" % SPARE, line)
        if match:
            placed = (match.group(1), int(match.group(2)), int(match.group(3)))
            break
if placed is None:
    fail("xor_moved_spare: %s not found, or not placed N, in %s" % (SPARE, def_file))
master, x, y = placed

layout = pya.Layout()
layout.read(input_gds)
top = layout.top_cell()
cell = layout.cell(master)
if cell is None:
    fail("xor_moved_spare: no cell %s in %s" % (master, input_gds))
scale = 1000 * layout.dbu
moved = 0
for instance in top.each_inst():
    if instance.cell_index != cell.cell_index():
        continue
    # The spare is placed unrotated (N), so its origin is its placement corner.
    origin = instance.trans.disp
    if instance.trans.rot == 0 and abs(origin.x * scale - x) < 1 and abs(origin.y * scale - y) < 1:
        instance.transform(pya.Trans(int(round(0.46 / layout.dbu)), 0))
        moved += 1
        break
if moved != 1:
    fail("xor_moved_spare: no instance of %s at (%d %d)" % (master, x, y))
layout.write(output_gds)
print("xor_moved_spare: %s (%s) moved 0.46 um east" % (SPARE, master))
