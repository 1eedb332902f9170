#!/usr/bin/env python3
# Revision B file list
import json
import sys

copy = sys.argv[1]
with open("design.json") as source:
    design = json.load(source)

# Point the RTL and the bench at the patched copies
design["files"] = [f"{copy}/{path}" if path.startswith("rtl/") else path for path in design["files"]]
bench = design["bench"]
bench["files"] = [f"{copy}/{path}" if path.startswith("tb/") else path for path in bench["files"]]

# Select the model's revision B release rule and add the cut-through run
bench["defines"] = ["VTX_REVISION_B"]
bench["plusargs"].append("+test=cut_through")

with open(f"{copy}/design.json", "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
print(f"wrote {copy}/design.json with {len(design['files'])} RTL files")
