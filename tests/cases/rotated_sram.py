# Floorplan with one SRAM turned the wrong way

import sys

import odb

source, target, wrapper = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
sram = next(inst for inst in block.getInsts() if inst.isBlock() and inst.getName().startswith(wrapper + "."))
print(f"turning {sram.getName()} from {sram.getOrient()} to R0")
sram.setPlacementStatus("PLACED")
sram.setOrient("R0")
sram.setPlacementStatus("FIRM")
odb.write_db(database, target)
