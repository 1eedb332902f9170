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
checksum offload cut through the reorder buffer, adds 88 cells to revision
A's routed database: `eco/revision_b.tcl`, with `eco/revision_b_select.tcl`,
builds a 64-to-1 selection of the packets' `NEEDS_CSUM` flags by the
assembler's start packet and an OR2 in front of the permit register.

The RTL of 08a7676 carries twelve mends (see Repaired RTL). Neither
revision of it is signed off at this commit. Its revision A was built again
from an empty build folder (clean clone of 08a7676, brought to 1b84596 for
the timing ECO), and a clock skew ECO stage added after routing at 194cd43
brought the port registers, up to 64.1 ps after the register mean, within
the bar; the timing ECO, the final stage and revision B's 88-cell ECO then
ran again (run records "Rebuild with the core reset, fetch and release
mends" and "Clock skew ECO on the rebuild of the RTL of 08a7676" in
`runs/`). `make signoff` on a clean clone of 194cd43 passed every sign-off
check of both revisions but one: `clocks` 16 of 16 (port registers within
+39.4 ps of the mean at SS, +26.9 at TT, +20.1 at FF, against 55.55), slack
42 of 42, electrical, drc, lvs, routing, IR, power and the rest. `goals`
fails in both on the die area, 67,418 um2 against the frozen 65,841
(`fail die_area_um2/max: 67418 (at most 65842)`): the floorplan stage sized
the outline from the larger netlist of the mended RTL, 367.20 x 183.60 um.
Commit d6be56a keeps the frozen outline, 362.88 x 181.44 um, which changes
every stage from the floorplan on; that rebuild, from an empty build on a
clean clone of d6be56a, had routed (0 violations, +35.02 ps setup and
-20.30 ps hold on its extraction) and was in its skew stage at this
commit. The last signed-off layout is that of the RTL of 4894af5 (see
Earlier layouts and releases).

![Revision A of the RTL of 08a7676 after the skew ECO, the timing ECO and the final stage (die 367.20 x 183.60 um): the four ROBs along the south edge, CTX0 and CTX1 in the north-west, DCACHE and INFL in the north-east, pins on the south, west and north edges](runs/final-skew-eco-194cd43.png)

## Repaired RTL

Simulation against the interface description and the specification found
nine faults in release 1.0's RTL, mended at 4894af5, and three more in that
RTL, mended at 08a7676: the first core reset mend missed resets of 10 to 14
cycles, the split descriptor reads at 16 mod 32 slowed 64-byte packets, and
chains of short buffers missed the first-beat bound. Each fault has a case
in the top-level bench that fails on the RTL before its mend and passes
after it (run records "Rebuild with the repaired RTL" and "Rebuild with the
core reset, fetch and release mends" in `runs/`):

| unit | fault | mend | commit |
|---|---|---|---|
| `vtx_register_access` | a freeze before software wrote IMAGE_ADDR, or after a core reset alone, used the core's unreset copy of IMAGE_ADDR | the first command transfer after any core reset loads IMAGE_ADDR, marked or not | 4894af5 |
| `lonavala_vtx`, `vtx_ring_node`, `vtx_register_access` | after a core reset of 1 to 14 cycles STATUS kept the word from before it until INIT_DONE rose | the core reset reaches the ring node through its own synchronizer on `ring_clk`, which drops the node's acknowledge and request, and the core starts a transfer only after the node has seen the reset and then `core_active` | e8b4aa9 |
| `vtx_snapshot` and the INFL pointers | with all 256 INFL entries held by unbegun chains the image held none | INFL positions carry a lap bit | 4894af5 |
| `vtx_snapshot` | FROZEN rose before the write transfer of the last image beat | FROZEN rises the cycle after that transfer | 4894af5 |
| `vtx_doorbell` | an older index replaced a newer one in the merge buffer | a waiting index is replaced only by one 1 to 2^15 ahead | 4894af5 |
| `vtx_scheduler` | grants went round groups of 16 queues, not queues | round robin over the 256 queues, with the two-level search kept | 4894af5 |
| `vtx_descriptor_fetch` | heads and next indices at or above the queue size were walked modulo the size | such chains are rejected with the head as posted | 4894af5 |
| `vtx_descriptor_fetch` | a descriptor read at 16 mod 32 was nine beats; split in two, such blocks slowed 64-byte packets to 4.2 cycles | at most 15 descriptors there, so at most 8 beats, and 16 descriptor reads tracked, 15 of them ahead of the walk | 4894af5, 4fc006e |
| `vtx_reorder`, `vtx_assembler` | a first stream beat of k completion beats left 7 + k cycles after the last one, 39 at 16 descriptors | beats leave the reorder as their reads land, and the first stream beat waits in the assembler for its packet's permit | 21a1467 |

Two targets are missed by the architecture, not by a fault, and the
specification states what holds: a first stream beat leaves 7 + m cycles
after the last completion beat, m of its completion beats still to be read
once the last read has landed (Release latency), so the 10-cycle bound holds
for reads answered in chain order (m at most 3) but not for every order, and
full rate holds to a round trip of 509 cycles at 64 tags, 3 cycles short of
the requirements' 569 ns (Round trip). `signoff/pending` lists the first as
the project's own row `release_latency`, which leaves sign-off's verdict as
it is.

## Earlier layouts and releases

The RTL of 4894af5, with the first nine mends, was built from an empty
build folder and signed off in both revisions by `make signoff` on a clean
clone of a5ae274 (run records "Rebuild with the repaired RTL" and "Sign-off
of the repaired RTL"). That layout is superseded. Its revision B stage, a
NAND2 in place of an inverter at `head_at_start`, and its RTL and bench
patches are kept in `eco/layout-4894af5/`, outside the build and CI; they
apply to that layout's database and run as `make revb-eco` at commit
d3af74f.

Release 1.0 is commit b1cd9c3, the RTL before the mends, signed off in both
revisions by `JOBS=8 FLOW_THREADS=12 ECO_ROUNDS=2 make signoff` on a clean
clone of bb958d2 (run record "Release 1.0 run"), with its hand-off views
written by `make views` on a clean clone of e784e31. The repository carries
no tag for it. Release 1.0.1, a rebuild of release 1.0 from an empty build
folder, is not marked, since no single run from an empty build passed (run
record "Release 1.0.1 run"); its flow changes are in every later build.

## RTL freeze

The RTL was frozen at commit 39a962c, which adds the skid registers on the
`dma_wr_ready` and `tx_tready` paths and the descriptor fetch's store stage.
Its synthesis gives 105,775 cells and 15,681 um2 of standard cells after the
scan swap, and 52% utilization in a 2:1 rectangle fixes the die at
**362.88 x 181.44 um (65,841 um2)**, core 358.56 x 177.12 um. The derivation
is in the Floorplan section of the Lonavala-VTX specification. A later RTL
change needs a reason from a report, a review or a failing test. The floorplan
stage builds this outline for the mended RTL of 08a7676 from d6be56a on;
before that commit it sized the outline afresh from each netlist, which gave
367.20 x 183.60 um for that RTL.

## Targets and results

The layout rows come from the rebuild of the RTL of 08a7676 after the clock
skew ECO (run record "Clock skew ECO on the rebuild of the RTL of 08a7676"
in `runs/`): `signoff run` of each revision with `--record` in `make
signoff` on a clean clone of 194cd43, the project's floorplan, SLVT,
scan-shift and four-state reset checks, and the clock report on sign-off's
extraction. That layout's die is larger than the frozen outline, so its
figures are not those of a signed-off layout. The bench rows come from the
same sign-off runs. `signoff/pending` holds the project's own rows for the
release latency miss and the die area of this layout (`die_area`), which
leave sign-off's verdict as it is. SRAM timing
and power rest on the kit's typical-only fakeram views, so those figures
are estimates.

| target | specification | revision A | revision B | state |
|---|---|---|---|---|
| core clock | 1.111 ns at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | setup +27.9 ps at SS on sign-off's timing reports; slack check passes 42 of 42 | slack check passes 42 of 42 (+27.9 ps); +241.2 ps through the new gates on the stage's own extraction (estimate) | met |
| hold | 8 ps at SS and FF | +8.1 ps at FF on sign-off's timing reports | +8.1 ps at FF | met |
| ring clock | 10 ns, asynchronous | crossings pass 6 of 6 | crossings pass 6 of 6 | met |
| port budgets | DMA 445 ps, stream 555 ps, doorbell 500 ps, ring 5 ns; port registers within 55.55 ps of the mean | port registers -36.4 to +39.4 ps from the mean at SS (+26.9 at TT, +20.1 at FF); sign-off's clocks check passes 16 of 16 | the same | met |
| clock slew | 60 ps at TT on register clock pins | 29.8 ps (clock report) | the same | met |
| signal slew | Liberty's 320 ps | electrical passes 13 of 13 | electrical passes 13 of 13 | met |
| SLVT share | at most 28% of cells | 6.3% of 124,682 logic cells routed (fillers, decaps and taps left out, `scripts/check_vt_share.py`) | 6.3% of 124,770 routed | met |
| utilization | 52% in a 2:1 rectangle, on the placed design | placement passes 4 of 4; die 367.20 x 183.60 um (67,418 um2), over the frozen 362.88 x 181.44 um: goals fails on die_area_um2 | the same | missed on this layout; the floorplan keeps the frozen outline from d6be56a |
| signal layers | M1 to M7 | routing passes 5 of 5 | routing passes 5 of 5 | met |
| DRC, LVS | no class of error beyond a stock block's | drc (3 of 3) and lvs (7 of 7) pass | drc (3 of 3) and lvs (7 of 7) pass | met |
| cells | about 50,000 (planned size corrected to 100,000 in the limits) | 109,110 synthesized; size passes | 88 cells added, 0 removed, 0 moved (at most 150 added and 300 moved); frozen passes 5 of 5 | size check passes; over the estimate, see below |
| completion beats a kilocycle | at least 1000 | 1000 | 1000 | met |
| cycles a 64-byte packet | at most 4.0 | 3.84 with descriptor tables 32-byte aligned, 3.97 with tables at 16 mod 32 (`cycles_per_small_packet`, `cycles_per_table16_packet`) | the same | met |
| first stream beat after the last completion beat, reads answered in chain order | at most 10 cycles with none ahead | 10; 7 for a header alone, eight 4-byte buffers and an 8-byte buffer, 8 for twelve 1-byte buffers, 9 at 16 descriptors (`+test=latency`) | the same; a cut-through packet 8 or 9 after its reference beat for the same chains (`+test=cut_through`) | met |
| first stream beat, reads landing out of chain order | at most 10 cycles with none ahead | 7 + m cycles, m of its completion beats still to be read once the last read has landed: 20 for twelve 1-byte buffers whose header read lands last (`+test=latency`) | the same | missed when m is above 3 |
| cut-through first beat | revision B: at most 10 cycles after the first read's last beat | - | 10 | met |
| DMA round trip at full rate | 569 ns at 64 tags | 509 cycles, about 565 ns, for 256-byte reads at 64 tags (317 cycles, about 352 ns, at 40 tags), from the specification's formula | the same | missed by 3 cycles |
| static IR drop | 3% a rail | 1.06% on VDD, 1.31% on VSS (ir passes 2 of 2; estimate) | ir passes 2 of 2 | met |
| netlist against its reference | equal | equiv (6 of 6) and rtl (7 of 7) pass; rtl rests some points on random cycles | the same, against the synthesis of the patched RTL | met (rtl not a full proof) |

The flow's own figures before sign-off, and how they came about pass by
pass (the clock trees with the macros ahead and the branches for the
pocket and the late leaves, the prefix adders, the ECO's rounds), are in
the runs table `runs/runs.rst` and its records.

The cell count is about twice the estimate. `TAGS` moves it by 466 cells
(78,343 generic Yosys cells at 64 tags against 77,877 at 40), so it stays at
the planned 64: at 40 tags the sustained workload falls to 769 completion
beats a kilocycle, and by the specification's rule `r x (round trip + 3) <=
TAGS` a 64-byte packet takes at least 6.4 cycles at the 250 ns (225-cycle)
round trip that it derives, and 5.7 cycles at 200 cycles. The flops of the
reorder write queues, the slot table, the aligner, the fetch's landing buffer
and the per-packet checksum accumulators make up most of the area.

## What is closed and what is open

Closed, as of the commit that carries this README:

- the specification, interface description, microarchitecture, design review
  and integration notes in `doc/`, with the Murphi models of the message
  protocol and the reorder pipeline (`make model`, both passing at 5035b4c);
- the full-size RTL with the twelve mends, and its unit benches in
  `tests/unit/`;
- the top-level bench and reference model: all runs pass in both
  revisions, each mend has a case that fails on the RTL before it, and
  mutants and coverage pass sign-off's bars (28 of 30 mutants caught in both revisions, the two survivors taken as
  equivalent under Weaknesses in the Verification section of the
  Lonavala-VTX specification; `make revb-function` on c15a097, and the same
  checks of revision A on the same bench and RTL); the case with
  IMAGE_ADDR never written passes on the RTL before its mend too, because
  the simulator starts its flops at 0, and only the case with a core reset
  shows that fault;
- the flow from synthesis to GDS (`make final`): wide adders mapped as
  prefix adders (proved equal to Yosys's adder by `tests/unit/adder_prefix`),
  scan chains stitched by clock leaf, clock trees with the macros ahead of
  their registers and branches for the pocket and the late leaves,
  resistance-aware global routing, detailed routing, a clock skew ECO on
  the routed database that moves late branches and port registers to taps
  near the register mean on the extracted routes, a timing ECO in rounds on
  its own extraction, with a step for nets that its slew repair leaves, fill
  and stream-out;
- revision A of the RTL of 08a7676 built to GDS from an empty build folder
  (clean clone of 08a7676, brought to 1b84596 for the timing ECO), and the
  skew, timing ECO, final and revision B stages run again on it at 194cd43,
  with every sign-off check of both revisions passing but goals (die area);
- the design review's states, read on the rebuild before the skew stage,
  and the integration notes' input hold table and SLVT share, read on the
  same database (with the hand-off views of both revisions, written by
  `scripts/write_views.sh` as `make views` runs it), and their clock
  latency, power and static drop, read on the layout of 194cd43;
- the floorplan check holds the die to the frozen outline (it fails on the
  layout of 194cd43 and passes on the floorplan of d6be56a);

Open:

- misses of the architecture, stated in the specification and the targets
  table: a first stream beat leaves 7 + m cycles after the last completion
  beat, which exceeds 10 only when reads land out of chain order and leave
  more than 3 of its beats to be read (`release_latency` in
  `signoff/pending`), and full rate holds to a round trip of 509 cycles at 64
  tags against the requirements' 512;
- no release number or tag marks the signed-off RTL, and release 1.0.1 is
  not marked;
- sign-off of both revisions of the RTL of 08a7676: on the layout of
  194cd43 `goals` fails on the die area (67,418 um2 against the frozen
  65,841; `die_area` in `signoff/pending`), and every other check passes. The rebuild with the frozen
  outline (d6be56a) starts again at the floorplan; it had routed and was
  in its skew stage at this commit; whether the clock tree, the skew stage and the ECO meet the
  port bar and timing on it is not known;
- the skew stage's detailed route and the timing ECO's stop on DRT-1231 at
  flops whose nets they did not change (four pins of `u_fetch` on the
  rebuild), and `scripts/flow.py` starts the stage again with those cells'
  nets taken up, at the cost of an attempt (10 to 20 minutes) for each pin;
  on the layout of 194cd43 both stages' access files were seeded by hand
  from earlier runs on the same database;
- review findings open in the design review, with their cost on the new
  revision A;
- the route stage's reading of its database (`flow/route.tcl`) repeats
  `read_routed` in `flow/routed.tcl`, and the late-leaf step of
  `flow/cts.tcl` repeats the pocket step's code;
- the `rtl` check rests some compare points on random cycles instead of a
  proof (`points.txt` in its folder);
- the doorbell merge buffer replaces a waiting index with any index 1 to
  2^15 ahead, so a newer doorbell more than a queue size past next-avail (a
  guest error) replaces it, the context then drops it, and the waiting
  chains wait for the next doorbell;
- the scheduler's wait bound is measured in its unit bench (206 grants),
  not proved;
- a core reset pulse shorter than the reset synchronizers' minimum pulse
  width is outside what the core reset handshake is built for, and a
  command that completes just before a core reset can report DROPPED;
- the 64-byte rate at `TAGS = 40` with descriptor tables at 16 mod 32 was
  not measured on the mended fetch.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the continuous-integration run: `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database, and the floorplan, threshold, scan shift and four-state reset checks (16.4 minutes for `.ci/run` with its defaults, `JOBS=8` and 8 flow threads, on a clean clone of 137e43d with an empty build and an empty environment, beside a flow run; every check printed PASS) |
| `make flow` | synthesis, floorplan and placement into `build/flow/` (`python3 scripts/flow.py STAGE` runs one stage) |
| `make report` | placed timing, congestion and the layout picture |
| `make final` | the flow on to GDS: clock trees, routing, the clock skew ECO (22.8 minutes on 12 threads at 194cd43), the timing ECO, fill and stream-out (for the RTL of 08a7676 from an empty build, 3 h 45 min of stage time on 12 threads, with two ECO rounds once its detailed route was let go on past three stops on DRT-1231; up to 29 GB in detailed routing) |
| `make signoff` | `make final` and `make revb-eco`, then the whole `signoff run` of both revisions side by side (with `--record`), the project's checks and the clock report on both routed databases; it fails if any step fails. `ECO_ROUNDS` bounds the timing ECO's rounds (default 3). Revision B's stage takes about 33 minutes and its detailed route about 29 GB, so run no other large job beside it; the two sign-offs side by side take more than 1 h 25 min |
| `make views` | the hand-off views of both revisions from their routed databases into `build/views/` (GDS, LEF abstract, netlist, Liberty models at SS, TT and FF a corner a session, SPEF, the SDC of each mode, and each session's timing report); nothing it writes is committed (4.5 minutes with the flow cached, on a clean clone of e784e31) |
| `make revb-rtl`, `make revb-function` | revision B's RTL and bench, patched into `build/revb/`, and its function sign-off |
| `make revb-eco`, `make signoff-revb` | revision B's synthesis and ECO stage on `build/flow`'s routed database, and its whole `signoff run` alone |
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
| `eco/` | revision B's RTL and bench patches, its ECO stage and its timing report, and the generator of its file list |
