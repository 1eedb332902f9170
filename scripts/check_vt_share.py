"""Threshold-voltage share of lonavala_vtx's logic cells."""
# Run with: openroad -python -no_splash -exit scripts/check_vt_share.py [DESIGN.odb | DESIGN.def]
import os
import sys
from pathlib import Path

import openroad

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# Tile leakage budget of the specification
SLVT_MOST_PERCENT = 28.0

# Fillers, decaps and well taps carry no logic, whatever their flavour
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")


def load(path):
    tech = openroad.Tech()
    if path.suffix == ".def":
        tech.readLef(str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef"))
        for vt in ("L", "R", "SL"):
            tech.readLef(str(PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
        design = openroad.Design(tech)
        design.readDef(str(path))
    else:
        design = openroad.Design(tech)
        design.readDb(str(path))
    return tech, design


def main():
    path = Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build" / "flow" / "3_place.odb")
    print(f"check_vt_share: {path}")
    tech, design = load(path)

    # Count logic cells by their flavour suffix; macros have none
    counts = {"L": 0, "R": 0, "SL": 0}
    physical = {prefix: 0 for prefix in PHYSICAL_PREFIXES}
    for inst in design.getBlock().getInsts():
        name = inst.getMaster().getName()
        if "_ASAP7_75t_" not in name:
            continue
        prefix = next((prefix for prefix in PHYSICAL_PREFIXES if name.startswith(prefix)), None)
        if prefix:
            physical[prefix] += 1
            continue
        flavour = name.rsplit("_", 1)[-1]
        if flavour in counts:
            counts[flavour] += 1
    total = sum(counts.values())
    if total == 0:
        print("check_vt_share: FAIL (no logic cells found)")
        sys.exit(1)

    # Report physical cells apart
    for prefix, count in physical.items():
        print(f"{prefix + '*':10s} {count:7d} physical cells, not counted")
    for flavour, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"{label:5s} {counts[flavour]:7d} logic cells {100.0 * counts[flavour] / total:5.1f}%")
    share = 100.0 * counts["SL"] / total
    passed = share <= SLVT_MOST_PERCENT
    print(f"check_vt_share: {'PASS' if passed else 'FAIL'} (SLVT {share:.1f}% of {total} logic cells, at most {SLVT_MOST_PERCENT:g}%)")
    sys.exit(0 if passed else 1)


main()
