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
checksum offload cut through the reorder buffer, is one AND2 gate added to
revision A's routed database by `eco/revision_b.tcl`. Both revisions are
signed off in one `make signoff`, and release 1.0 (tag `v1.0`) is marked
(see Release 1.0). Release 1.0.1, which is to rebuild the same from its
commit, is not marked: its run from an empty build met every timing figure
and the port bar, but failed sign-off's slew limit on one pin. With a fix in
the timing ECO, the same build signs off both revisions (commit 7203162),
but no single run from an empty build has passed yet (see Release 1.0.1
run).

![Revision A placed (third pass): the four ROBs flush south with channel A, the centre gap with META0 and META1, and channel B between them, TAGRF to their east, CTX0 and CTX1 in the north-west and DCACHE and INFL in the north-east; pins on the south, west and north edges](runs/place-third-2026-12-23.png)

The picture is the placed design of the third full pass (clean clone of
e45c88d), drawn by the flow's report stage without the supply straps; the
macros, channels and pin edges have not moved since. The signed-off layout
of the seventh pass is in the run record "Seventh full pass, with branches
for the late leaves" (`runs/final-seventh-2026-12-24.png`), and that of the
release 1.0.1 run, which is not signed off, in the run record "Release 1.0.1
run" (`runs/final-release-1.0.1-5999102.png`).

## Release 1.0.1 run (not marked)

Release 1.0.1 answers a rebuild of release 1.0's commit from an empty build
folder, which signed off revision A with +0.1 ps of setup where release 1.0
had +14.2 ps. Synthesis, floorplan, placement, the clock trees and the
route stage's global route and repair had repeated to the byte from release
1.0's inputs (the route at 1, 4, 8 and 12 threads), but `optimize_mirroring`
at the end of the clock-tree stage mirrored four hold buffers differently,
and the routes departed from there. The clock-tree stage now legalizes
without it (726f442; 51d301d keeps it in the placement stage, whose
placement without it gave a tree that failed the port bar in a first run
from an empty build of 4e302f1), and the timing ECO works to a setup target
of 10 ps on its own extraction, derived in the specification from the
spread between the two builds (Clocks and modes, Closure margin; commits
17182c5 and 8868e32).

`JOBS=8 FLOW_THREADS=12 ECO_ROUNDS=3 make signoff` then ran on a clean clone
of 5999102 with an empty build folder (run record "Release 1.0.1 run" in
`runs/`). Its flow took 2 h 37 min (synthesis 1.8 min, floorplan 0.3,
placement 7.0, clock trees 18.0, route 67.4, ECO 35.0 with one round, final
3.4, revision B 23.6), and the ECO met its target in its first round
(setup +42.86 ps, hold +7.98 ps on its own extraction). Its sign-off step
was stopped because `signoff/pending` still held the first run's port-bar
rows, under which nothing failed any more and which sign-off fails;
01b312c removes them, and `make signoff` on a clean clone of it with the
same build folder found every flow stage up to date and ran the sign-off
step in 1 h 11 min:

    SIGNOFF FAIL lonavala_vtx (not signed off): 27 passed; failed: electrical
    SIGNOFF FAIL lonavala_vtx_revb (not signed off): 28 passed; failed: electrical
      fail slew/func/SS: 1 pins over; worst place31982/A 0.3343 ns (at most 0.32)

Every other check passed, with setup +42.9 ps at SS (revision B +32.7),
hold +8.0 ps at FF, the port registers within 31.4 ps of the mean and the
project's checks and clock report passing on both databases. The one pin
sits on a net that a BUFx5 drives 51 um to each of two far loads; the ECO's
slew repair left it at 334.35 ps on its own extraction, and the ECO's stop
test read setup and hold only.

Commit 333f5f3 gives the ECO a step that buffers, halfway to their loads,
the nets that `repair_design` leaves over the slew limit on the extracted
routes, and stops a round only with no pin over the limit. `make signoff`
on a clean clone of 7203162 (333f5f3 with `signoff/pending` emptied) with
the release run's build folder ran the ECO, final and revision B stages
again (one ECO round: 3 buffers for slew, setup +42.63 ps, hold +7.15 ps, 0
pins over the slew limit) and then the sign-off step, in 2 h 17 min:

    SIGNOFF PASS lonavala_vtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lonavala_vtx_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    make signoff: every step passed

with setup +42.6 ps at SS (revision B +31.8), hold +7.1 ps at FF, the port
registers within 31.2 ps of the mean and clock slew 28.9 ps; `runs/signoff.csv`
holds this run's figures. These databases come from a cached build, not
from one run from an empty folder, so release 1.0.1 is not marked on them,
and the design review, integration notes and hand-off views were not read
again on them.

Against a second build of the same flow on this machine at the same thread
count, every database from the clock-tree stage's `4_cts.odb` to the route
stage's detailed route (`5_route.odb`) was the same to the byte, and so were
synthesis and floorplan. The placement differed in two cells' orientation
after `optimize_mirroring` (once in seven builds; from one database the
command repeated 48 times of 48), which the clock-tree stage's legalization
undid. The ECO and later stages have no second build. Views of both
revisions and the models' comparison with flat timing were written from the
databases of the run of 5999102 (run record "Hand-off views of the release
1.0.1 run"), but release 1.0's views stand.

## Release 1.0

Release 1.0 is tag `v1.0`. Its figures come from one
`JOBS=8 FLOW_THREADS=12 ECO_ROUNDS=2 make signoff` on a clean clone of
commit bb958d2, with the build folder of the seventh pass (run record
"Release 1.0 run" in `runs/`):

    SIGNOFF PASS lonavala_vtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lonavala_vtx_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    make signoff: every step passed

The run rebuilt the ECO, final and revision B stages, whose scripts
bb958d2 had changed (shared procedures in `flow/routed.tcl`); all three
databases came out the same to the byte as before, and the stages before
them were up to date by their content digests. The project's checks and
clock report passed on both databases, and `runs/signoff.csv` was written
by `--record` with the same content as committed. `make views` then wrote
both revisions' hand-off views on a clean clone of e784e31 (run record
"Hand-off views of both signed-off databases"). The tagged commit differs
from bb958d2 only in `flow/views.tcl`, `scripts/write_views.sh`, the
documents and the run records; no flow stage or sign-off input differs.

## RTL freeze

The RTL was frozen at commit 39a962c, which adds the skid registers on the
`dma_wr_ready` and `tx_tready` paths and the descriptor fetch's store stage.
Its synthesis gives 105,775 cells and 15,681 um2 of standard cells after the
scan swap, and 52% utilization in a 2:1 rectangle fixes the die at
**362.88 x 181.44 um (65,841 um2)**, core 358.56 x 177.12 um. The derivation
is in the Floorplan section of the Lonavala-VTX specification. A later RTL
change needs a reason from a report, a review or a failing test. The RTL of
4894af5 mends nine faults that the bench's new cases show (run record
"Rebuild with the repaired RTL"), on the same die.

## Targets and results

Both revisions are signed off: `JOBS=8 FLOW_THREADS=12 ECO_ROUNDS=2 make
signoff` on a clean clone of commit bb958d2 (run record "Release 1.0 run"
in `runs/`) printed `SIGNOFF PASS lonavala_vtx: 28 passed` for the
database of the seventh full pass and `SIGNOFF PASS lonavala_vtx_revb: 29
passed` for revision B's ECO on it, and the project's floorplan, SLVT,
scan-shift, four-state reset and clock-report checks passed on both. The
same databases had passed before, revision A in the release run of 925e12f
and revision B on the stage of 0434d4f (run records "Release run of the
seventh pass" and "Revision B ECO on the seventh pass's database"), with
the same figures. `signoff/pending` holds only the project's own row for the
release latency miss below, which leaves the verdict as it is (see the open
list for the release 1.0.1 run's slew miss). SRAM timing and power rest
on the kit's typical-only fakeram views, so those figures are estimates.
Both columns come from the run of bb958d2.

| target | specification | revision A | revision B | state |
|---|---|---|---|---|
| core clock | 1.111 ns at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | setup +14.2 ps at SS (+177.8 TT, +247.0 FF) | +14.2 ps at SS (+177.9 TT, +245.9 FF) | met |
| hold | 8 ps at SS and FF | +14.5 ps at SS, +16.0 at TT, +10.0 at FF | +14.1, +16.2, +10.0 ps | met |
| ring clock | 10 ns, asynchronous | setup and hold met; crossings pass 6 of 6 | the same | met |
| port budgets | DMA 445 ps, stream 555 ps, doorbell 500 ps, ring 5 ns; port registers within 55.55 ps of the mean | met in `func`; port registers within 35.3, 26.0 and 20.8 ps at SS, TT and FF (0 of 1,021 over) | the same | met |
| clock slew | 60 ps at TT on register clock pins | 29.1 ps, 0 of 22,186 pins over | the same | met |
| signal slew | Liberty's 320 ps | 289.1 ps at SS, 0 pins over at any corner | the same | met |
| SLVT share | at most 28% of cells | 7.2% of 122,573 logic cells routed, 7.2% of 111,378 placed (fillers, decaps and taps left out; `scripts/check_vt_share.py` of 8790c98 on the same databases) | 7.2% of 122,574 routed | met |
| utilization | 52% in a 2:1 rectangle, on the placed design | 52.5% placed, 55.1% routed (not judged); die 362.88 x 181.44 um | the same | met |
| signal layers | M1 to M7 | M2 to M7; routing check 0 violations, 0 shorts, 0 opens | the same | met |
| DRC, LVS | no class of error beyond a stock block's | drc (258 rules) and lvs pass | the same | met |
| cells | about 50,000 (planned size corrected to 100,000 in the limits) | 107,979 synthesized | 1 cell added, 0 moved (at most 150 and 300) | size check passes; over the estimate, see below |
| completion beats a kilocycle | at least 1000 | 1000 | 1000 | met |
| cycles a 64-byte packet | at most 4.0 | 3.81 | 3.81 | met |
| first stream beat after the last completion beat, at most three completion beats in it | at most 10 cycles | 10 | 10 | met |
| first stream beat of k completion beats, k above 3 | at most 10 cycles with none ahead | 7 + k cycles: 16 and 17 for a header alone, eight 4-byte buffers and an 8-byte buffer, 20 for twelve 1-byte buffers, 39 at 16 descriptors (`+test=latency`) | the same with checksum; a cut-through packet 7 + m after its reference beat, m of the k beats still to be read (20 for twelve 1-byte buffers whose header read lands last) | missed for such chains |
| cut-through first beat | revision B: at most 10 cycles after the first read's last beat | - | 10 | met |
| DMA round trip at full rate | 569 ns at 64 tags | 509 cycles, about 565 ns, for 256-byte reads at 64 tags (317 cycles, about 352 ns, at 40 tags), from the specification's formula | the same | missed by 3 cycles |
| static IR drop | 3% a rail | 1.13% VDD, 1.07% VSS at 122.8 mW on the workload | the same | met (estimate) |
| netlist against its reference | equal | equiv proves every output, register and macro input equal to the synthesized netlist; the rtl check passes with 1,265 of 69,573 compare points on random cycles | equiv against the synthesis of the patched RTL passes | met (rtl not a full proof) |

The flow's own figures before sign-off, and how they came about pass by
pass (the clock trees with the macros ahead and the branches for the
pocket and the late leaves, the prefix adders, the ECO's rounds), are in
the runs table `runs/runs.rst` and its records. On the seventh pass the
flow's extraction after the ECO's second round read +14.22 ps of setup,
the figure that sign-off gave.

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
  protocol and the reorder pipeline (`make model`);
- the full-size RTL, frozen, with its unit benches in `tests/unit/`;
- the top-level bench and reference model: all runs pass, mutants and
  coverage pass sign-off's bars, and the latency run's lone-chain case
  catches `finish_bypass` stuck at 0 (the one survivor, an equivalent
  mutant, is under Weaknesses in the Verification section of the
  Lonavala-VTX specification; the mutants check of the release 1.0.1 run
  caught 96.7% in both revisions with that one survivor);
- the flow from synthesis to GDS (`make final`): wide adders mapped as
  prefix adders (proved equal to Yosys's adder by `tests/unit/adder_prefix`),
  scan chains stitched by clock leaf, clock trees with the macros ahead of
  their registers and branches for the pocket and the late leaves,
  resistance-aware global routing, detailed routing, a timing ECO in
  rounds on its own extraction, with a step for nets that its slew repair
  leaves (333f5f3), fill and
  stream-out;
- revision A's sign-off: `SIGNOFF PASS lonavala_vtx`, with the project's
  checks passing on its database; the clock report, read with sign-off's
  parasitics, gives sign-off's own port-register and clock-slew figures on it;
- revision B's specification, interface and integration notes, reference
  model, bench and ECO, and its sign-off: `SIGNOFF PASS lonavala_vtx_revb`
  (1 cell added, 0 moved, cut-through 10 cycles), with the project's checks
  passing on its database;
- release 1.0: both sign-offs in one `make signoff` on a clean clone of
  bb958d2, and `make views` for both revisions on a clean clone of e784e31
  (tag `v1.0`);
- the design review's clock-tree, macro-lead and late-leaf findings each
  have a state read on release 1.0's database by
  `scripts/review_figures.tcl`: K2, K6 and K8 fixed, K3, L2, L3, L5, L6, N3,
  N4, N6, N9, N12 and N13 not arising, the rest open with their cost;
- the integration notes give the power split of the release 1.0 run, the
  SLVT share of logic cells (`scripts/check_vt_share.py` now leaves fillers,
  decaps and taps out) and every input hold requirement that the timing
  models carry, beside the same paths timed flat
  (`scripts/compare_models.tcl`, run record "Hand-off views of both
  signed-off databases").

Open:

- release 1.0.1: the run from an empty build of 5999102 (sign-off step on
  01b312c) failed sign-off's slew limit on one pin in both revisions,
  `place31982/A` at 334.3 ps against 320 at SS. With the ECO's slew step of
  333f5f3 the same build passes sign-off in both revisions (7203162), but
  no single `make signoff` from an empty build of a commit with that step
  has run, so the tag `v1.0.1` is not set. Release 1.0 stays the marked
  release; the design review's states and the integration notes keep its
  figures, and `runs/signoff.csv` holds the run of 7203162;
- `optimize_mirroring` in the placement stage gave another result once in
  seven builds (two cells' orientation in the release 1.0.1 run), which the
  clock-tree stage undid; the cause was not found. The ECO, final and
  revision B stages of the release 1.0.1 run have no second build; in the
  release 1.0 run the ECO's and revision B's detailed routes repeated to
  the byte;
- the timing models carry no OCV derate and no clock uncertainty, so the
  flat hold requirement on the inputs is up to 38.7 ps above the models' at
  SS (37.5 ps on the release 1.0.1 run's views), and they give no earliest clock-to-output (integration notes,
  Hand-off);
- review findings open in the design review, with their cost on release
  1.0's database: K1 and N1 (no common clock path between the gated and
  ungated trees), K4, K5, K7, L1 and N7 (macros outside their window), L7,
  L9, N2, N5, N8, N10 and N11; each fix changes the clock-tree stage;
- the route stage's reading of its database (`flow/route.tcl`) repeats
  `read_routed` in `flow/routed.tcl`, and the late-leaf step of
  `flow/cts.tcl` repeats the pocket step's code;
- the ECO's detailed route stops on DRT-1231 (twice in the first round of
  the run of 4e302f1, once in the release 1.0.1 run, on the same pin as in
  a second build), and `scripts/flow.py` starts the round again with
  that cell's nets open, at the cost of an attempt (about 15 minutes), and
  at most three attempts a round;
- the `rtl` check rests 1,265 of its 69,573 compare points on random cycles
  instead of a proof (revision B 2 of 69,760 in the release 1.0.1 run).

## Using the repository

| command | what it does |
|---|---|
| `make test` | the continuous-integration run: `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database, and the floorplan, threshold, scan shift and four-state reset checks (16.4 minutes for `.ci/run` with its defaults, `JOBS=8` and 8 flow threads, on a clean clone of 137e43d with an empty build and an empty environment, beside a flow run; every check printed PASS) |
| `make flow` | synthesis, floorplan and placement into `build/flow/` (`python3 scripts/flow.py STAGE` runs one stage) |
| `make report` | placed timing, congestion and the layout picture |
| `make final` | the flow on to GDS: clock trees, routing, the timing ECO, fill and stream-out (about 3.2 hours on 12 threads in the sixth and seventh passes, with two ECO rounds; up to 29 GB in detailed routing) |
| `make signoff` | `make final` and `make revb-eco`, then the whole `signoff run` of both revisions side by side (with `--record`), the project's checks and the clock report on both routed databases; it fails if any step fails. `ECO_ROUNDS` bounds the timing ECO's rounds (default 3). From an empty build on 12 flow threads its flow took 2 h 37 min (clean clone of 5999102, up to 28.7 GB in detailed routing) and its sign-off step 1 h 11 min (clean clone of 01b312c, 22.2 GB); the run of 4e302f1 took 5 h 6 min in all |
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
| `eco/` | revision B's RTL and bench patches, its ECO stage and the generator of its file list |
