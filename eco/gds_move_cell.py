# Bad input for the XOR selftest: one standard cell of the top cell moved by one site
# Run: klayout -b -r eco/gds_move_cell.py -rd in=A.gds -rd out=moved.gds
import sys

import pya

layout = pya.Layout()
layout.read(globals()["in"])
top = layout.top_cells()[0]
step = int(round(0.054 / layout.dbu))
for instance in top.each_inst():
    if instance.cell.name.endswith("_ASAP7_75t_R") and not instance.cell.name.startswith(("TAP", "FILL", "DECAP")):
        name = instance.cell.name
        instance.transform(pya.Trans(step, 0))
        break
else:
    print("move cell: no standard cell in %s" % top.name)
    sys.exit(1)
layout.write(out)
print("move cell: one %s moved by 0.054 um into %s" % (name, out))
