# Lonavala-VTX revision B, the cut-through ECO on revision A's routed database
include = "signoff/lonavala_vtx.limits.toml"
design = "build/revb/design.json"
patience = 3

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

# Registers that synthesis merges, listed as the RTL names them
[[retimed]]
registers = [
  "dma_wr_be[0]", "dma_wr_be[2]", "dma_wr_be[4]", "dma_wr_be[6]", "dma_wr_be[8]", "dma_wr_be[10]",
  "dma_wr_be[12]", "dma_wr_be[14]", "dma_wr_be[16]", "dma_wr_be[18]", "dma_wr_be[20]",
  "dma_wr_be[22]", "dma_wr_be[24]", "dma_wr_be[26]", "dma_wr_be[28]", "dma_wr_be[31]",
  "u_used_writer.skid_be[0]", "u_used_writer.skid_be[2]", "u_used_writer.skid_be[4]",
  "u_used_writer.skid_be[6]", "u_used_writer.skid_be[8]", "u_used_writer.skid_be[10]",
  "u_used_writer.skid_be[12]", "u_used_writer.skid_be[14]", "u_used_writer.skid_be[16]",
  "u_used_writer.skid_be[18]", "u_used_writer.skid_be[20]", "u_used_writer.skid_be[22]",
  "u_used_writer.skid_be[24]", "u_used_writer.skid_be[26]", "u_used_writer.skid_be[28]",
  "u_used_writer.skid_be[31]", "u_completion.sum_packet[0]", "u_completion.sum_packet[1]",
  "u_completion.sum_packet[2]", "u_completion.sum_packet[3]", "u_completion.sum_packet[4]",
  "u_completion.sum_packet[5]", "meta1_write_addr[0]", "meta1_write_addr[1]",
  "meta1_write_addr[2]", "meta1_write_addr[3]", "meta1_write_addr[4]", "meta1_write_addr[5]",
  "meta1_write_mask[0]", "meta1_write_mask[1]", "meta1_write_mask[2]", "meta1_write_mask[3]",
  "meta1_write_mask[4]", "meta1_write_mask[5]", "meta1_write_mask[6]", "meta1_write_mask[8]",
  "meta1_write_mask[9]", "meta1_write_mask[10]", "meta1_write_mask[11]", "meta1_write_mask[12]",
  "meta1_write_mask[13]", "meta1_write_mask[14]", "meta1_write_mask[16]", "meta1_write_mask[17]",
  "meta1_write_mask[18]", "meta1_write_mask[19]", "meta1_write_mask[20]", "meta1_write_mask[21]",
  "meta1_write_mask[22]", "meta1_write_mask[24]", "meta1_write_mask[25]", "meta1_write_mask[26]",
  "meta1_write_mask[27]", "meta1_write_mask[28]", "meta1_write_mask[29]", "meta1_write_mask[30]",
  "meta1_write_mask[32]", "meta1_write_mask[33]", "meta1_write_mask[34]", "meta1_write_mask[35]",
  "meta1_write_mask[36]", "meta1_write_mask[37]", "meta1_write_mask[38]", "meta1_write_mask[40]",
  "meta1_write_mask[41]", "meta1_write_mask[42]", "meta1_write_mask[43]", "meta1_write_mask[44]",
  "meta1_write_mask[45]", "meta1_write_mask[46]", "meta1_write_mask[47]", "meta1_write_mask[48]",
  "meta1_write_mask[49]", "meta1_write_mask[50]", "meta1_write_mask[51]", "meta1_write_mask[52]",
  "meta1_write_mask[53]", "meta1_write_mask[54]", "meta1_write_mask[55]", "meta1_write_mask[56]",
  "meta1_write_mask[57]", "meta1_write_mask[58]", "meta1_write_mask[59]", "meta1_write_mask[60]",
  "meta1_write_mask[61]", "meta1_write_mask[62]", "meta1_write_mask[63]", "meta0_write_addr[0]",
  "meta0_write_addr[1]", "meta0_write_addr[2]", "meta0_write_addr[3]", "meta0_write_addr[4]",
  "meta0_write_addr[5]", "u_assembler.insert_low_next", "beat_valid", "header_needs_csum",
  "meta0_write_valid"]
reason = "Yosys merges each of these registers into another one with the same next state and reset, so the netlist has no flop of its name: beat_valid into u_reorder.beats_released[0] (both load release_beat), half of the bits of dma_wr_be and of the used writer's skid_be into the other half (the used ring's byte enables come in pairs), u_completion.sum_packet and meta1_write_addr (both load rob_write_packet), the repeated bits of meta1_write_mask, and the completion's, gather's and assembler's single registers header_needs_csum, meta0_write_valid, meta0_write_addr and u_assembler.insert_low_next"

[[retimed]]
registers = [
  "u_assembler.input_write[0]", "u_assembler.input_write[1]", "u_assembler.input_count[0]",
  "u_assembler.input_count[1]"]
reason = "the netlist keeps these names, but the check finds no partner for them: the assembler's input count and write pointer load beat_valid, which synthesis merges into u_reorder.beats_released[0] (entry above)"

[[retimed]]
registers = ["u_assembler.input_read", "u_assembler.fill"]
reason = "the netlist keeps these names, but the check finds no partner for them, as for the input count and write pointer above: the input queue's read pointer and the aligner's fill load on each read of that queue"

[[retimed]]
registers = ["u_reorder.counted_packet"]
reason = "the two stages of the landed-read count's packet number repeat rob_write_packet one and two edges late, as u_completion.sum_packet and u_completion.partial_packet do, and synthesis merges each stage into that register"

[power]
workload = "test=workload"

# clock-domain crossings between ring_clk and core_clk
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "reset inputs, asserted at any time and released through two-stage reset synchronizers, one in each pin's own domain and one more that takes core_rst_n into the ring domain for the ring node"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_access.command_acknowledge", "u_register_access.core_active", "u_register_access.status_request",
        "u_ring_node.command_request", "u_ring_node.status_acknowledge", "u_ring_node.ring_active",
        "u_ring_node.core_reset_seen"]
reason = "four-phase request and acknowledge of the command and status handshakes, each domain's active level, and the ring node's level that it holds the core as in reset, which rises with every core reset and falls once the node has seen core_active after it"

[[crossing]]
scheme = "qualified"
from = ["u_register_access.response_row", "u_register_access.status_frozen", "u_register_access.status_init_done",
        "u_register_access.status_packets", "u_register_access.status_rejected", "u_register_access.status_restore_done"]
reason = "response and status words held by the core domain while the ring node can sample them: a response row from the cycle before its acknowledge rises until the next command, a status word from before its request until the core has seen the acknowledge fall, across a core reset as well"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.command_row", "u_ring_node.command_queue", "u_ring_node.command_queue_valid",
        "u_ring_node.command_select", "u_ring_node.command_write", "u_ring_node.command_image_addr",
        "u_ring_node.command_image_write", "u_ring_node.command_control", "u_ring_node.command_control_write"]
reason = "command words held by the ring node from its request until the synchronized acknowledge"

# first stream beat of a cut-through packet, from the bench's cut_through run
[[goal]]
figure = "bench_cut_through_cycles"
max = 10

# ECO database: [files], [frozen] and the disturbance goals on cells_added and
# cells_moved belong below this line

[vars]
revision_a = "build/flow"

[files]
synth = "build/revb-eco/1_synth.v"
odb = "build/revb-eco/6_final.odb"
gds = "build/revb-eco/6_final.gds"

# The ECO adds and moves cells, so placement is judged by the goals below
[frozen]
start = "$revision_a/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "revision B is an ECO on revision A's routed database, with macros, pins, outline and clock tree unchanged"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
