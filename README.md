# Lonavala-VTX

Lonavala-VTX is the transmit engine of a virtio-net device for one 200 Gb/s
port of a DPU's network-emulation tile. It serves 256 split virtqueues: it takes
doorbells, fetches descriptor chains and packet data over a 256-bit DMA read
port with 64 tags, puts the completions back in order in a 32 KB reorder
buffer, strips the virtio-net header, inserts the Internet checksum and sends
each frame on a 256-bit AXI4-Stream port. For live migration a freeze drains
the engine and writes its queue contexts and inflight chains to host memory,
and a restore reads them back. The block is `lonavala_vtx`, built flat in ASAP7
at 900 MHz with 11 SRAM macros. Revision B, an ECO that lets packets without
checksum offload cut through the reorder buffer, is planned on revision A's
routed database.

![Placed revision A](runs/place-2026-12-22.png)

## Targets and results

Timing, area and congestion come from the third placement in the run record
"Placement of the full RTL" (RTL and flow of commit dd172f3), and the
throughput and latency figures from the run record "First bench runs on the
full RTL" on the same commit; both are in `runs/`. SRAM timing rests on the kit's typical-only fakeram views, so
every timing figure is an estimate. Nothing has a clock tree or routing yet.

| target | specification | measured | state |
|---|---|---|---|
| core clock | 1.111 ns at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | WNS -2.38 ps, TNS -2.38 ps after detailed placement, ideal clocks | within 5% of the period at placement; not closed |
| hold | 8 ps at SS and FF | +12.5 ps at SS after placement, ideal clocks | FF not yet timed |
| ring clock | 10 ns, asynchronous | crossings bounded at 1,111 ps | met at placement |
| port budgets | DMA 445 ps, stream 555 ps, doorbell 500 ps, ring 5 ns | met at placement, worst `tx_tready` +3.7 ps | met at placement; ready inputs not yet registered at the pin |
| SLVT share | at most 28% of cells | 4.6% | met |
| utilization | 52% in a 2:1 rectangle | 51.5%, die 362.88 x 181.44 um | met; outline set at RTL freeze |
| signal layers | M1 to M7 | M2 to M7 in the flow settings | not yet routed |
| cells | about 50,000 (ceiling 100,000 in the limits) | 102,759 (94,767 without buffers and ties) at `TAGS` = 64 | over the estimate, see below |
| completion beats a kilocycle | at least 1000 | 1000 | met |
| cycles a 64-byte packet | at most 4.0 | 3.78 | met |
| first stream beat after the last completion beat | at most 10 cycles | 10 | met |
| static IR drop | 3% a rail | not yet run | open |
| DRC, LVS, routing | clean | not yet run | open |

The cell count is about twice the estimate. `TAGS` moves it by 466 cells
(78,343 generic Yosys cells at 64 tags against 77,877 at 40), so it stays at
the planned 64: at 40 tags the sustained workload falls to 769 completion
beats a kilocycle and 64-byte packets to 5.8 cycles at the 250 ns round trip
that the specification derives. The flops of the reorder write queues, the
slot table, the aligner, the fetch's landing buffer and the per-packet
checksum accumulators make up most of the area.

## What is closed and what is open

Closed, as of the commit that carries this README:

- the specification, interface description, microarchitecture, design review
  and integration notes in `doc/`, with the Murphi models of the message
  protocol and the reorder pipeline (`make model`);
- the full-size RTL, with its unit benches in `tests/unit/`;
- the top-level bench and reference model: all eleven runs pass under
  `signoff run --only lock,design,bench`, mutants catch 28 of 30 over all
  modules and 20 of 20 in control logic, and coverage is 98.27% of lines and
  97.93% of branches. The two survivors and the reasons that no test is
  written for them are under Weaknesses in the Verification section of the
  Lonavala-VTX specification;
- the constraints of the `func` and `shift` modes, which pass
  `signoff run --early` on the placed database;
- the flow through detailed placement, with scan chains stitched by location,
  and the project's checks of the floorplan, the SLVT share, the scan shift
  through all 16 chains and the four-state reset.

Open:

- the clock tree, routing, GDS, power and IR drop, and so every check of a
  full `signoff run` that needs a routed database. The first trials of the
  clock-tree and global-route stages (run record "First clock-tree and
  global-route trials") built a tree with port registers within 21.7 ps of
  the mean arrival, but left setup at -251.7 ps after repair at global route
  and hold unrepaired, so detailed routing has not started;
- registers at the `dma_wr_ready`, `tx_tready` and `dma_rd_req_ready` pins,
  which now reach their registers through about 15 gates;
- RTL freeze and the die outline that it fixes;
- revision B: its RTL patch is in `eco/revision_b.patch` and passes the
  reorder and assembler unit benches, but the ECO script, its sign-off
  configuration and its bench runs do not exist yet.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the continuous-integration run: `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database, and the floorplan, threshold, scan shift and four-state reset checks (about 25 minutes) |
| `make flow` | synthesis, floorplan and placement into `build/flow/` (`python3 scripts/flow.py STAGE` runs one stage) |
| `make report` | placed timing, congestion and the layout picture |
| `make lint`, `make unit` | Verilator lint of the whole RTL, and the unit benches in `tests/unit/` |
| `make model` | the Murphi models (installs rumur; outside CI) |

The project needs the machine's `signoff` command (the sign-off tool),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator and Python 3. Only `SIGNOFF PASS` from
`signoff run signoff/lonavala_vtx.toml` is signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module a file, with the SRAM, clock-gate and synchronizer wrappers |
| `sim/` | behavioural models of the register file and the clock-gate cell |
| `tb/`, `model/` | the top-level bench and its reference model |
| `model/murphi/` | the protocol and reorder-pipeline models |
| `constraints/` | the SDC of each mode |
| `flow/` | synthesis settings and the floorplan, placement and report stages |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, microarchitecture, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | unit benches, and test inputs in `tests/cases/` |
| `eco/` | revision B's RTL patch |
