import sys

import odb

# boxes of a placed or routed database for the layout picture, in um
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

def emit(stream, kind, box):
    stream.write(f"{kind} {box.xMin() / scale:.3f} {box.yMin() / scale:.3f} {box.xMax() / scale:.3f} {box.yMax() / scale:.3f}\n")

with open(sys.argv[2], "w") as stream:
    emit(stream, "die", block.getDieArea())
    emit(stream, "core", block.getCoreArea())
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            emit(stream, "macro", instance.getBBox())
        elif master.isCore() and not master.isFiller():
            kind = "tap" if master.getType() == "CORE_WELLTAP" else "cell"
            emit(stream, kind, instance.getBBox())
    for blockage in block.getBlockages():
        emit(stream, "keepout", blockage.getBBox())
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in port.getBPins():
            for shape in pin.getBoxes():
                emit(stream, "pin", shape)
