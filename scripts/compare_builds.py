import argparse
import collections
import hashlib
import os
import re
import struct
import sys

import odb

STAGES = ["2_1_floorplan", "2_2_pdn", "3_1_global", "3_2_scan", "3_3_placed", "4_1_cts", "4_1_scan", "4_2_repaired",
          "5_1_grt", "5_2_route", "5_3_eco", "6_final"]
TEXT_FILES = ["dpd/1_synth.v", "dpd/3_3_placed.v", "dpd/5_2_route.spef", "dpd/5_3_eco.spef", "dpd/6_final.spef",
              "dpd/6_final.def", "dpd/6_final.v"]
GDS_FILES = ["dpd/6_final.gds", "views/dpd.gds"]
VIEW_FILES = ["views/dpd.lef", "views/dpd.v", "views/dpd_func.sdc", "views/dpd_shift.sdc"] + \
    [f"views/dpd_{corner}.{kind}" for corner in ("ss", "tt", "ff") for kind in ("lib", "spef")]

# Lines that carry the time of writing, not the design
DATED = re.compile(r"^\s*(\*DATE\b|date\s*:)")
# GDS records whose first 24 bytes are two timestamps
GDS_DATED = {0x0102, 0x0502}


def text_digest(path):
    digest = hashlib.sha256()
    masked = 0
    with open(path, "rb") as stream:
        for line in stream:
            if DATED.match(line.decode("latin-1")):
                masked += 1
                continue
            digest.update(line)
    return digest.hexdigest(), masked


def gds_digest(path):
    digest = hashlib.sha256()
    masked = 0
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: broken record at byte {offset}")
        record = data[offset:offset + length]
        if kind in GDS_DATED:
            record = record[:4] + bytes(24) + record[28:]
            masked += 1
        digest.update(record)
        offset += length
        if kind == 0x0400:
            break
    return digest.hexdigest(), masked


# The DEF and the global-route guides, which DEF leaves out
def def_lines(path, out):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    odb.write_def(block, out)
    guides = []
    for net in block.getNets():
        for guide in net.getGuides():
            box = guide.getBox()
            guides.append(f"{net.getName()} {guide.getLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    odb.dbDatabase.destroy(db)
    with open(out) as stream:
        return [line for line in stream if not DATED.match(line)], guides


def changed_lines(first, second):
    return sum((collections.Counter(first) - collections.Counter(second)).values())


def component_difference(lines_a, lines_b):
    def components(lines):
        found, inside = set(), False
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found.add(line.strip())
        return found

    first, second = components(lines_a), components(lines_b)
    return len(first ^ second) // 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a", required=True, help="first build folder (holds dpd/ and views/)")
    parser.add_argument("--b", required=True, help="second build folder")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    rows = []

    def compare(item, digests, note=""):
        first, second = digests
        if first is None or second is None:
            rows.append((item, "missing", "in neither build" if first == second else "in one build only"))
        else:
            rows.append((item, "equal" if first == second else "differs", note))

    # STAGE DATABASES AS DEF
    for stage in STAGES:
        paths = [os.path.join(root, "dpd", stage + ".odb") for root in (arguments.a, arguments.b)]
        if not all(os.path.exists(path) for path in paths):
            compare(stage + ".odb", [path if os.path.exists(path) else None for path in paths])
            continue
        written = [def_lines(path, os.path.join(arguments.out, f"{stage}_{side}.def"))
                   for path, side in zip(paths, "ab")]
        lines = [part[0] for part in written]
        digests = [hashlib.sha256("".join(part).encode()).hexdigest() for part in lines]
        note = ""
        if digests[0] != digests[1]:
            note = f"{changed_lines(*lines)} DEF lines, {component_difference(*lines)} components"
        compare(stage + ".odb (DEF)", digests, note)
        guides = [part[1] for part in written]
        if guides[0] or guides[1]:
            digests = [hashlib.sha256("".join(part).encode()).hexdigest() for part in guides]
            note = f"{changed_lines(*guides)} of {len(guides[0])} guides" if digests[0] != digests[1] else ""
            compare(stage + ".odb (guides)", digests, note)

    # NETLISTS, PARASITICS, GDS AND VIEWS
    for item in TEXT_FILES + GDS_FILES + VIEW_FILES:
        digests, masked = [], 0
        for root in (arguments.a, arguments.b):
            path = os.path.join(root, item)
            if not os.path.exists(path):
                digests.append(None)
                continue
            digest, count = gds_digest(path) if item.endswith(".gds") else text_digest(path)
            digests.append(digest)
            masked = max(masked, count)
        compare(item, digests, f"{masked} dated lines or records masked" if masked else "")

    width = max(len(row[0]) for row in rows)
    with open(os.path.join(arguments.out, "compare.txt"), "w") as report:
        for item, verdict, note in rows:
            line = f"{item:<{width}}  {verdict:<8}  {note}".rstrip()
            print(line)
            report.write(line + "\n")

    unequal = [row for row in rows if row[1] != "equal"]
    if unequal:
        print(f"FAIL compare_builds: {len(unequal)} of {len(rows)} items differ or are missing, "
              f"first {unequal[0][0]}")
        sys.exit(1)
    print(f"PASS compare_builds: {len(rows)} items equal")


main()
