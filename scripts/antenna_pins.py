"""Signal pin shapes of ODB with their nets, as a table in OUT, for scripts/gds_antenna.py.

Run as `openroad -python -no_splash -exit scripts/antenna_pins.py`.
"""
import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ODB"])
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit(f"antenna pins: {os.environ['ODB']} holds no block")
block = chip.getBlock()
if block.getDbUnitsPerMicron() != 1000:
    sys.exit(f"antenna pins: {block.getDbUnitsPerMicron()} database units a micron, the GDS has 1000")

rows = 0
with open(os.environ["OUT"], "w") as table:
    for instance in block.getInsts():
        for iterm in instance.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            direction = iterm.getIoType()
            for layer, rect in iterm.getGeometries():
                table.write(f"{instance.getName()}\t{iterm.getMTerm().getName()}\t{direction}\t{net.getName()}\t"
                            f"{layer.getName()}\t{rect.xMin()}\t{rect.yMin()}\t{rect.xMax()}\t{rect.yMax()}\n")
                rows += 1
if rows == 0:
    sys.exit("antenna pins: no pin shapes written")
print(f"antenna pins: {rows} pin shapes of {block.getName()}")
