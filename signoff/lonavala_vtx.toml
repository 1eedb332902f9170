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

# used-ring writes are 32-byte aligned
[[allow]]
what = "constant_output"
names = ["dma_wr_addr[0]", "dma_wr_addr[1]", "dma_wr_addr[2]", "dma_wr_addr[3]", "dma_wr_addr[4]"]
reason = "the used writer writes whole 32-byte beats, so the interface description gives dma_wr_addr as 32-byte aligned and its five low bits are 0"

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

# clock-domain crossings between ring_clk and core_clk
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "reset inputs, asserted at any time and released through each domain's two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_access.command_acknowledge", "u_register_access.core_active", "u_register_access.status_request",
        "u_ring_node.command_request", "u_ring_node.status_acknowledge", "u_ring_node.ring_active"]
reason = "four-phase request and acknowledge of the command and status handshakes, and each domain's active level"

[[crossing]]
scheme = "qualified"
from = ["u_register_access.response_row", "u_register_access.status_frozen", "u_register_access.status_init_done",
        "u_register_access.status_packets", "u_register_access.status_rejected", "u_register_access.status_restore_done"]
reason = "response and status words held by the core domain from its request until the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.command_row", "u_ring_node.command_queue", "u_ring_node.command_queue_valid",
        "u_ring_node.command_select", "u_ring_node.command_write", "u_ring_node.command_image_addr",
        "u_ring_node.command_image_write", "u_ring_node.command_control", "u_ring_node.command_control_write"]
reason = "command words held by the ring node from its request until the synchronized acknowledge"
