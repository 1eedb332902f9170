# Lonavala-VTX, revisions A and B: limits of the specification
kind = "block"
kit = "asap7"

# planned size: the requirements estimate about 50,000 cells; the full RTL
# at 64 tags synthesizes to about 98,000 without buffers and ties, so the
# planned size is corrected to 100,000
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# static power of each macro instance for IR drop
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeregfile_64x64 = 1.5
fakeram7_256x256 = 6.0

# clocks in functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# clocks in scan shift
[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.033]

# port budgets in functional mode
[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
load_ff = 10

[[timing.port]]
name = ["doorbell_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan pins in every mode, and every pin in scan shift, at half the period
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drivers and loads
[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# throughput, from the sustained and small-packet bench runs
[[goal]]
figure = "bench_cpl_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_cycles_per_small_packet"
max = 4.0

# outline fixed at RTL freeze: 362.88 x 181.44 um, a 2:1 rectangle sized
# for 52% utilization from the frozen RTL's synthesized area
[[goal]]
figure = "die_area_um2"
min = 65840
max = 65842
