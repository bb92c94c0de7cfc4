import sys

import odb

# A copy of the final database with the clock pin of its first register left open
source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
register = min((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")),
               key=lambda inst: inst.getName())
register.findITerm("CLK").disconnect()
odb.write_db(db, target)
print(f"unclock: {register.getName()}/CLK disconnected")
