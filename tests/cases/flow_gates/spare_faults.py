"""Spare cells broken three ways on a placed database: group 0 loses a NAND2, a NOR2 input of
group 1 is untied, and every group in the west 150 um of the core moves 300 um east, so that the
registers there fall out of reach.

Run: openroad -no_splash -exit -python spare_faults.py IN.odb OUT.odb"""

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def group_cells(group, master_prefix=""):
    return [inst for inst in block.getInsts()
            if inst.getName().startswith(f"spare_g{group:02d}_c") and inst.getMaster().getName().startswith(master_prefix)]


for name in ("spare_g00_low", "spare_g00_high", "spare_g01_low", "spare_g01_high"):
    block.findNet(name).setDoNotTouch(False)

nand = group_cells(0, "NAND2x1")[0]
nand.setDoNotTouch(False)
odb.dbInst.destroy(nand)

nor = group_cells(1, "NOR2x1")[0]
nor.setDoNotTouch(False)
nor.findITerm("A").disconnect()

for inst in block.getInsts():
    x, y = inst.getLocation()
    if inst.getName().startswith("spare_g") and x < 150 * dbu:
        inst.setLocation(x + 300 * dbu, y)

odb.write_db(db, sys.argv[2])
