import os
import sys

import odb

# Two build folders from the layout check's bad floorplan: the second has one cell
# flipped, a synthesis netlist with one gate changed, and a SPEF written at
# another time.
here = os.path.dirname(os.path.abspath(__file__))
out = sys.argv[1]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_64x64.lef", "fakeregfile_128x64.lef", "fakeram_256x64.lef", "fakeram7_128x64.lef"]

for side in ("a", "b"):
    os.makedirs(os.path.join(out, side, "dpd"), exist_ok=True)
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, os.path.join(platform, lef))
    odb.read_def(db.getTech(), os.path.join(here, "..", "bad_floorplan.def"))
    block = db.getChip().getBlock()
    if side == "b":
        cell = sorted(block.getInsts(), key=lambda inst: inst.getName())[0]
        status = cell.getPlacementStatus()
        cell.setPlacementStatus("PLACED")
        cell.setOrient("MY" if cell.getOrient() == "R0" else "R0")
        cell.setPlacementStatus(status)
    odb.write_db(db, os.path.join(out, side, "dpd", "3_3_placed.odb"))

    with open(os.path.join(here, "synth.v")) as source:
        netlist = source.read()
    if side == "b":
        netlist = netlist.replace("AND2x2_ASAP7_75t_L", "AND2x4_ASAP7_75t_L")
    with open(os.path.join(out, side, "dpd", "1_synth.v"), "w") as target:
        target.write(netlist)

    with open(os.path.join(here, "route.spef")) as source:
        spef = source.read()
    if side == "b":
        spef = spef.replace("*DATE \"Mon Dec 21 10:00:00 2026\"", "*DATE \"Mon Dec 21 11:30:00 2026\"")
    with open(os.path.join(out, side, "dpd", "6_final.spef"), "w") as target:
        target.write(spef)
