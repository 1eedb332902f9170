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

![Revision A, second pass, after detailed routing and before its ECO](runs/route-second-2026-12-23.png)

## RTL freeze

The RTL is frozen at commit 39a962c, which adds the skid registers on the
`dma_wr_ready` and `tx_tready` paths and the descriptor fetch's store stage.
Its synthesis gives 105,775 cells and 15,681 um2 of standard cells after the
scan swap, and 52% utilization in a 2:1 rectangle fixes the die at
**362.88 x 181.44 um (65,841 um2)**, core 358.56 x 177.12 um. The derivation
is in the Floorplan section of the Lonavala-VTX specification. A later RTL
change needs a reason from a report, a review or a failing test.

## Targets and results

The sign-off figures in the table come from `make signoff` on a clean clone
of commit 51d78d2 (frozen RTL), whose `signoff run` read the configuration
and bench of commit b04e327; the flow's inputs are the same in both. That
run's verdict is SIGNOFF FAIL: setup, slew and the run record fail, and rtl
and clock slew stand open. It is the run record "First full pass to GDS" in
`runs/`. SRAM timing and power rest on the kit's typical-only fakeram views,
so those figures are estimates.

A second `make signoff`, from a clean clone of commit 75b77a4 on 12 threads
(the run record "Second full pass, with calibrated wire estimates"), stopped in the ECO's
detailed routing with DRT-1231, a pin without access point beside a new
cell, so `signoff run` has not run on it. On the flow's own extraction (OpenRCX with the platform's rules,
which equalled sign-off's timing to the picosecond in the first pass) it
reads:

| step | setup WNS | setup TNS | worst hold |
|---|---|---|---|
| detailed route, first pass (51d78d2) | -147.04 ps | -85.13 ns | -14.15 ps |
| after the ECO, first pass (51d78d2) | -83.26 ps | -49.50 ns | -10.32 ps |
| detailed route, second pass (75b77a4) | -78.65 ps | -19.77 ns | -23.81 ps |

| target | specification | measured | state |
|---|---|---|---|
| core clock | 1.111 ns at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | WNS -83.3 ps, TNS -49.7 ns over 1,327 of 46,802 endpoints | open |
| hold | 8 ps at SS and FF | met at SS; -10.3 ps at FF on 2 endpoints into the ROB0 write data | open |
| ring clock | 10 ns, asynchronous | setup and hold met; crossings pass 6 of 6 | met |
| port budgets | DMA 445 ps, stream 555 ps, doorbell 500 ps, ring 5 ns | port registers pass the clocks check's skew bar; port paths were not separated from the setup misses | skew met, paths open |
| clock slew | 60 ps at TT on register clock pins | 97.6 ps, 14 of 22,210 pins over | open |
| signal slew | Liberty's 320 ps | 434 ps at SS, 63 pins over (46 at TT, 57 at FF) | open |
| SLVT share | at most 28% of cells | 5.2% after placement | met |
| utilization | 52% in a 2:1 rectangle | 52.2% placed, 55.2% routed, die 362.88 x 181.44 um | placed met; routed open |
| signal layers | M1 to M7 | M2 to M7, 0 router violations, 0 antenna violations | met |
| cells | about 50,000 (ceiling 100,000 in the limits) | 105,775 synthesized at `TAGS` = 64 | size check passes; over the estimate, see below |
| completion beats a kilocycle | at least 1000 | 1000 | met |
| cycles a 64-byte packet | at most 4.0 | 3.81 | met |
| first stream beat after the last completion beat | at most 10 cycles | 10 | met |
| static IR drop | 3% a rail | 1.12% VDD, 1.07% VSS at 121.5 mW on the sustained workload | met (estimate) |
| DRC, LVS | no class of error beyond a stock block's | drc and lvs pass | met |
| RTL against the final netlist | equal | first pass: 2,178 registers not proved; since commit 75b77a4 the check passes on the placed database of 7995a78, with 1,265 of 69,573 compare points on random cycles; not yet run on a routed database | open until a routed run passes |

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
- the full-size RTL, frozen, with its unit benches in `tests/unit/`;
- the top-level bench and reference model: all eleven runs pass under
  `signoff run --only lock,design,bench`, mutants catch 28 of 30 over all
  modules and 20 of 20 in control logic, and coverage is 98.27% of lines and
  97.93% of branches. The two survivors and the reasons that no test is
  written for them are under Weaknesses in the Verification section of the
  Lonavala-VTX specification;
- the constraints of the `func` and `shift` modes, which pass
  `signoff run --early` on the placed database;
- the `rtl` check on the placed database of commit 7995a78, which keeps
  every flop's RTL name through synthesis, with the 117 registers that
  Yosys merges into equal ones listed under `[[retimed]]` in the sign-off
  configuration: 7 of 7 items pass, and 1,265 of the 69,573 compare points
  rest on 20,000 random cycles instead of a proof (a weakness; eight macro
  and assembler inputs behind those registers never changed in the random
  cycles);
- the flow from synthesis to GDS (`make final`): scan chains stitched by
  clock leaf, clock trees with the macros on the register tree, resistance-aware
  global routing, detailed routing, a timing ECO on the extracted routes, fill
  and stream-out, and the project's checks of the floorplan, the SLVT share,
  the scan shift through all 16 chains and the four-state reset, which pass
  on the placed database. On the routed database only the floorplan check
  has run, and it fails (see below).

Open, each with its row in `signoff/pending`:

- setup at the slow corner, and hold. The flow's estimates are now scaled to
  the extraction (commit 378cd6d), and the second pass's extracted routes
  read within 4 ps of its global-route estimate; what is left is mostly clock
  skew: a branch of `core_clk` between the first two ROBs is clocked up to
  108 ps after the mean, and the worst path has 116 ps of skew against it.
  Commit 6c25b29 clocks the macros beside leaves near the mean and orders the
  scan chains' leaves latest first, which at the clock-tree stage cut its
  hold buffers from 9,363 to 7,275; it has not been routed yet;
- slew on 63 signal pins and 14 clock pins (first pass);
- the routed utilization of 55.2% (first pass);
- the run record, `runs/signoff.csv`: `make signoff` now passes
  `--record`, but no run of it has reached `signoff run` since;
- the ECO stage's mend for DRT-1231 (it now also reroutes the nets of the
  cells beside each changed cell): run again on the second pass's routed
  database, its detailed route went past the point of the stop, but the run
  had not ended when the session's runs did;
- a `make signoff` that ends in one session: on the machine of the second
  pass synthesis and placement ran about 1.8 times slower than on the first
  pass's and the route stage took 185 minutes on 12 threads, so with the
  ECO and `signoff run` the whole run takes about 8 hours;
- revision B: its RTL patch is in `eco/revision_b.patch` and passes the
  reorder and assembler unit benches, but the ECO script, its sign-off
  configuration and its bench runs do not exist yet.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the continuous-integration run: `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database, and the floorplan, threshold, scan shift and four-state reset checks (31 minutes for `.ci/run` on a clean clone of 75b77a4, beside another run) |
| `make flow` | synthesis, floorplan and placement into `build/flow/` (`python3 scripts/flow.py STAGE` runs one stage) |
| `make report` | placed timing, congestion and the layout picture |
| `make final` | the flow on to GDS: clock trees, routing, the timing ECO, fill and stream-out (about 2.5 hours on 8 threads on the first pass's machine; over 4.5 hours on 12 threads on the second's; up to 29.4 GB in detailed routing) |
| `make signoff` | `make final`, then the whole `signoff run` and the project's checks on the routed database; it fails if any step fails |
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
| `flow/` | synthesis settings and the stages from floorplan to GDS |
| `signoff/` | the sign-off configuration, the locked limits and the pending misses |
| `doc/` | specification, interface, microarchitecture, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | unit benches, and test inputs in `tests/cases/` |
| `eco/` | revision B's RTL patch |
