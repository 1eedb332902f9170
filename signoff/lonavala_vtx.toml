# Lonavala-VTX revision A, flat block
include = "signoff/lonavala_vtx.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# kit macros; the register file's shipped model has other ports than its LEF
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lonavala_vtx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lonavala_vtx.shift.sdc"]

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement"

[power]
workload = "test=workload"
