# The stage that first holds each standard cell of a final database, read from
# the databases of every stage in order. Usage: openroad -python -exit with
# ORIGIN_STAGES="name=path name=path ..." and OUT (a TSV of cell, master,
# first stage).
import os

import odb

stages = [entry.split("=", 1) for entry in os.environ["ORIGIN_STAGES"].split()]
first = {}
final_cells = {}
for index, (stage, path) in enumerate(stages):
    if not os.path.exists(path):
        raise SystemExit(f"cell_origin: {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    for inst in block.getInsts():
        name = inst.getName()
        first.setdefault(name, stage)
        if index == len(stages) - 1:
            final_cells[name] = inst.getMaster().getName()
    print(f"cell_origin: {stage} {block.getInsts().__len__()} cells")
    odb.dbDatabase.destroy(db)

with open(os.environ["OUT"], "w") as table:
    table.write("cell\tmaster\tstage\n")
    for name, master in sorted(final_cells.items()):
        table.write(f"{name}\t{master}\t{first[name]}\n")
