Lonavala-VTX design review
==========================

The plan was read against the requirements, with concrete cases worked
through it, and each fault that a case could show is listed (R1 to R16). A second reading of the revised plan found six more (C1 to
C6). Writing the specification, its Murphi models and its budgets found the
rest (M1 to M3 from the protocol model, S1 to S5 from the derivations). Each
fault is fixed in the specification, the interface description or the
microarchitecture document, and the last column names the testbench run
(``test=NAME``) or the model that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - serious
     - DCACHE planned as 16 chain slots, each held for a round trip. At a
       256-cycle round trip 64-byte frames come out about one in 16 cycles.
     - DCACHE is a 256-row ring with one descriptor a row, and a chain takes
       consecutive rows.
     - test=small, test=workload
   * - R2
     - serious
     - A descriptor beat holds two descriptors and DCACHE writes one row a
       cycle, so an 8-beat block stalls the completion port for 8 cycles
       (4.125 cycles a 64-byte packet).
     - A landing buffer drains one descriptor a cycle with its own ready
       term. Its size was later raised to 10 beats (C6).
     - test=small, test=review
   * - R3
     - serious
     - Three units read and write one CTX1 row without a mask. A doorbell
       and a used update on one queue interleave and the doorbell's index is
       written back over, so an entry is never fetched.
     - ``vtx_context`` is the only user of the context macros, every update
       is an unbroken read-write pair with forwarding, and doorbells merge
       per queue with a ``ready`` that can fall.
     - test=random, test=review, vtx_protocol model
   * - R4
     - serious
     - ``ready`` is registered and a beat's bank is known two stages later.
       With eight tags interleaved beat by beat one bank takes eight writes
       in eight cycles and the accepted beats find its queue full.
     - Four-beat write queues, ``ready`` falls below three free entries, and
       the specification states the completion orders under which it never
       falls (no five consecutive beats to one bank).
     - test=random, test=review
   * - R5
     - serious
     - One final swap of an address-parity sum is wrong when a later buffer's
       address parity differs from its frame-offset parity (57 bytes at
       0x1000, then 19 at 0x2000). The bytes before ``csum_start`` can lie in
       any read.
     - A swap bit for each read, header bytes masked by position, and the
       prefix summed from the released beats and subtracted before the
       insert.
     - test=chains, test=review
   * - R6
     - serious
     - A done bit set by a read's last beat while an earlier beat of the read
       still waits in another bank's queue lets the reader send that beat's
       stale contents.
     - A slot is done only when landed and none of its beats waits in a
       queue.
     - vtx_reorder model, test=random
   * - R7
     - serious
     - The 10-cycle release followed beat 0 only, but the first stream beat
       also needs beat 1, which made it 11 cycles.
     - Done is set on the write edge and the release reads beats 0 and 1 on
       consecutive edges: 9 cycles, 10 with a queued write.
     - test=latency
   * - R8
     - serious
     - Revision B's first read need not hold the first stream beat (a header
       in its own descriptor, or a buffer 20 bytes below a 256-byte
       boundary), so the bound from that read fails.
     - Reads are split from the buffer's start, and for a separate header
       the bound counts from the later of the header read and the read
       holding frame byte 31, with any short buffer between them.
     - test=cut_through (revision B)
   * - R9
     - serious
     - A chain needing more reads than there are tags deadlocks revision A,
       and a chain with no frame bytes is never released and leaks its INFL
       entry.
     - The fetch checks each chain and returns a rejected one at once with a
       zero-length used element. The largest frame is 9216 bytes, which needs
       at most 53 reads and 319 beats.
     - test=chains
   * - R10
     - serious
     - A ring reset returns the ring's toggle to 0, which the core reads as a
       new command, and a core reset replays the last one. A node leaving
       reset mid-frame serves the frame's tail.
     - Four-phase handshakes that go idle on either reset, each reset carried
       across as a level, level freeze and restore bits, and the node drops
       input until ``ring_in_valid`` is low for a cycle.
     - test=reset_ring, test=reset_core
   * - R11
     - serious
     - A core reset with reads outstanding lets a stale completion land on a
       reused tag, and a reset in mid-frame leaves the receiver without
       ``tlast``.
     - The tile resets the adapter's read channel and the stream receiver
       with ``core_rst_n``.
     - test=reset_core
   * - R12
     - minor
     - Doorbells during a freeze change CTX1 after it is imaged, and a freeze
       that stops the gather between two reads of a packet never drains.
     - Doorbells are held off during a freeze (later dropped, C3), the fetch
       and scheduler stop at a chain boundary, and the gather finishes every
       chain it has begun.
     - test=freeze, vtx_protocol model
   * - R13
     - minor
     - The round trip of 284 ns claimed for 64-byte frames ignores the tags
       that avail and descriptor reads take and the time a tag is held.
     - The specification derives each workload's bound (about 250 ns for
       64-byte frames) and each bench workload states its round trip.
     - test=workload, test=small
   * - R14
     - minor
     - The 3.6 beats a 64-byte packet hold only for contiguous descriptors,
       blocks of 16 and buffers at lane 20 or below.
     - The specification lists the conditions and the bench reports the
       spread-queue case apart.
     - test=small
   * - R15
     - minor
     - CTX1's fields add up to 129 bits.
     - The used ring address is stored without its two low bits.
     - test=freeze (image of CTX1 rows)
   * - R16
     - minor
     - Revision B could need aligner changes beyond the 150-cell ECO limit.
     - None needed: revision A's reader already checks each read's done bit,
       so the assembler's beat-valid path is in revision A.
     - lonavala_vtx_revb sign-off, test=cut_through (revision B)
   * - C1
     - serious
     - Next-avail moves past a whole block at the claim. A freeze after three
       of sixteen chains are walked leaves thirteen entries in neither the
       image nor INFL.
     - Every claimed chain stays in INFL. The fetch finishes the chain it is
       walking and records each claimed, unwalked chain with its queue and
       head, so the image holds it; an unfreeze walks it again and a restore
       replays it from its head.
     - test=freeze, test=review, vtx_protocol model
   * - C2
     - serious
     - CTX1 holds random data after power-up, so a queue that software never
       set up can be enabled and pending, and a stray doorbell or a restore
       sends random host memory.
     - CTX1 is cleared after every core reset, with ``doorbell_ready`` low
       and queue commands held until INIT_DONE.
     - test=reset_core, test=review
   * - C3
     - serious
     - A doorbell held off by a freeze is lost to its guest, and released
       later it sets the index of another guest's queue after a restore.
     - Doorbells are accepted and dropped while frozen, and the avail indices
       are re-read from host memory after a restore or an unfreeze.
     - test=freeze, vtx_protocol model
   * - C4
     - serious
     - With tags held until release, 9000-byte frames keep full rate only to
       about 250 ns, and reach 0.56 beat a cycle at 500 ns.
     - Tags are freed on landing, done bits are kept by read slot, and there
       are 128 slots. The bound is now about 550 ns.
     - test=workload, vtx_reorder model
   * - C5
     - serious
     - Reads split from the buffer's start fetch the boundary beat twice: a
       268-byte chain at lane 4 costs 10 beats instead of 9.
     - A read that does not finish its buffer ends on a 32-byte boundary.
     - test=workload, test=review
   * - C6
     - serious
     - A 16-descriptor block lands in 8 back-to-back beats but drains in 16
       cycles, so a 4-beat landing buffer stalls the completion port on every
       block.
     - A 10-beat landing buffer, and a fetch read is issued only with room
       reserved for all its beats. With 6 or 8 beats the sustained workload
       still refused 22 or 7 cycles when reads of several queues returned
       back to back.
     - test=workload, test=small, test=review
   * - M1
     - serious
     - A doorbell sent before an avail re-read is written after it and moves
       the avail index behind next-avail. The fetch then reads entries never
       posted.
     - An avail index is written only when it is further ahead of next-avail
       than the stored one and at most the queue size ahead.
     - vtx_protocol model, test=review
   * - M2
     - serious
     - Dropping doorbells until the re-read ends loses a doorbell rung after
       the re-read has read the old index, and the queue stops.
     - Doorbells are dropped only until the first re-read is issued.
     - vtx_protocol model, test=freeze
   * - M3
     - serious
     - A rejected chain at the begin pointer when the image is written is
       returned after it and again after the restore, giving two used
       elements for one chain.
     - The image waits until no rejected chain waits at the begin pointer.
     - vtx_protocol model, test=review
   * - S1
     - serious
     - A stream of doorbells for different queues keeps the context busy
       every cycle, and the fetch, below the doorbell in priority, never
       gets a claim.
     - A fetch claim that has waited through one doorbell update is served
       before the next.
     - test=review
   * - S2
     - minor
     - A block of 16 descriptors at an address 16 bytes past a 32-byte
       boundary returns 9 beats, more than the landing buffer reserves.
     - Every read takes at most ``256 - addr mod 32`` bytes, so such a block
       holds 15 descriptors.
     - test=chains
   * - S3
     - minor
     - With an odd ``csum_start`` the words from ``csum_start`` pair bytes in
       the other parity, so the inserted checksum is byte-swapped.
     - The result is swapped before the insert when ``csum_start`` is odd.
     - test=chains
   * - S4
     - minor
     - A checksum field that lies past the frame's end has no defined place.
     - The frame is sent unchanged.
     - test=chains
   * - S5
     - serious
     - After a ring reset the ring's CONTROL reads 0, and the next queue
       command carries it to the core, which lifts a freeze.
     - Software writes CONTROL and IMAGE_ADDR first after a ring reset.
     - test=reset_ring

Clock tree plan
---------------

The Clocks and modes section and its Clock trees subsection were read later,
with the clock-tree stage that carries them out, by a reviewer who had no part
in the plan. The cases were worked on the first run of the stage as planned,
from its log, its clock report and its tree database timed at FF, and they
gave K1 to K8. Their fixes were proposals for that subsection and the stage.

The last column of this table and of the two that follow now gives each
finding's state in the latest revision A, which is not yet signed off. A fixed finding names the commit
that fixed it, one that does not arise there names the figure that shows it,
and an open one says what it costs. The states were read on revision A of
the rebuild of the RTL of 08a7676 (``make signoff`` on a clean clone of
1b84596, from an empty build folder) with its sign-off's extraction by
``openroad -exit -no_splash -threads 2 scripts/review_figures.tcl``, which
times ``func`` mode at SS, TT and FF with 5% OCV and prints each figure on a
line labelled with the finding's id. On that database it reads sign-off's own
worst setup (+41.0 ps at SS) and hold (+11.8 ps at FF). A few figures come
from the rebuild's clock-tree stage log instead, and each says so. Release
1.0's database (the seventh full pass, signed off in the run of bb958d2) and
the repaired RTL's of 4894af5 (signed off in the run of eaf3419) were read
the same way before, and a figure that the script does not print and that
was not read again is marked as release 1.0's. The script does not time
``shift`` mode, because the kit's clock-gate views clock no gated register
while ``scan_en`` is held high, so scan hops are read in ``func`` mode.
Figures on paths into the SRAM macros rest on the typical-only fakeram views
and are estimates. No open finding is fixed in this release, because each fix
changes the clock-tree stage, and a change there reruns the trees, routing and
every stage after them (about five hours).

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - K1
     - serious
     - The two H-trees share no root buffer. The net of the clock port
       drives the first buffer of each (``clkbuf_0_core_clk`` and
       ``delaybuf_81_core_clk``), so a path between a gated register (10,888
       of them) and an ungated one (10,878) gets no CRPR credit. By the
       plan's rule that costs a tenth of the whole insertion delay, about
       44 ps at SS and 26 ps at FF. The plan blames the spread for the hold
       buffers, but its run halved the spread (159.9 to 77.8 ps) and still
       needed 7,722 hold buffers at the tree stage against 7,275.
     - Open. The clock port still drives both trees (``clkbuf_0_core_clk``,
       over all 674 leaf gates, and ``clkbuf_regs_0_core_clk``). In the
       rebuild's database the worst hold paths at FF from a gated to an ungated
       register and back hold +12.5 and +12.3 ps with no CRPR credit, where the
       worst path inside the register tree gets 23.5 ps of it. The credit is
       paid for in hold buffers, which are not counted by cause. The fix
       changes the clock-tree stage, so it waits for the next release.
     - hold buffer census at the tree stage, sign-off slack
   * - K2
     - serious
     - The reorder banks hang on the register tree, but their write data
       come from the gated queue entries. Timed at FF on the tree database,
       ``u_reorder.g_queue[1].g_entry[3].data[22]`` is clocked at 238.1 ps
       and ROB1 at 299.6 ps with no CRPR credit, and the fakeram7 view asks
       50 ps of hold, so the path misses by 49.7 ps. The four ROBs took 1,294
       hold buffers on 957 of their 1,068 inputs, all in channels A and B,
       where CTX1 (launch and macro on one tree, 28.2 ps of credit) took
       none. Every macro clock pin arrives 11 to 35 ps after the register
       mean at SS.
     - Fixed by 41b8b9d, which clocks each macro ahead of its registers through
       a tap of its own (L12). In the rebuild's database the macro clock
       pins lie 16.7 to 65.5 ps ahead of the register mean at SS, the path from
       ``u_reorder.g_queue[1].g_entry[3].data[22]`` into ROB1 holds +57.0 ps at
       FF and the worst macro input +12.0 ps (estimates), and 354 hold buffers
       have a macro input among their loads.
     - clock report (macros), hold buffer census by macro
   * - K3
     - serious
     - The 15-um rule splits a gate's flops only where one gap cuts the whole
       group along an axis, so a group that wraps a macro corner or leaves a
       channel by its mouth stays on one leaf net. In the run
       ``u_completion.lookup_gclk_leaf17`` (24 flops over 35 x 55 um) wraps
       the north-east corner of ROB3, ``u_completion.lookup_gclk_leaf12``
       (19 flops over 31 x 46 um) wraps that of ROB1 into the centre gap, and
       ``u_reorder.g_queue[3].g_entry[3].entry_clock_leaf6`` runs from
       channel B over the corner of ROB2. One level up, the builder clustered
       the 728 leaf gates by up to 4 within 168 um, not by 20 within 50 um,
       and 9 of those nets span more than 50 um. The plan's tree-stage slew
       figure is this rule alone, and the third full pass failed sign-off
       slew at 110.9 ps.
     - Does not arise. In the rebuild's database the worst clock slew at
       TT is 29.9 ps at a register pin and 29.5 ps at a leaf gate, against 60
       ps. The widest register leaf net spans 30.2 x 31.3 um and the widest net
       over leaf gates 5.9 x 5.1 um (4 loads). The split rule and the
       clustering settings are unchanged.
     - clock report (slew at TT, routed), sign-off clocks
   * - K4
     - serious
     - The chains are sorted latest first only inside runs of eight leaves,
       so the hop from the earliest leaf of one run into the latest leaf of
       the next is the worst case for hold, and the order uses SS arrivals
       although hold binds at FF. After the stage's repair the worst hold
       misses at FF are scan hops between an ungated and a gated leaf
       (``u_completion.port_data[27]`` to
       ``u_assembler.g_input[2].data[24]``, 4 um apart, -6.3 ps, and
       ``u_reorder.g_queue[0].g_entry[1].addr[1]`` to
       ``u_completion.port_data[115]``, -5.0 ps). The third full pass failed
       sign-off hold on a scan hop into a gated queue entry, and 1,174 hold
       buffers serve shift alone.
     - Open. The chains are still ordered by SS arrival in runs of eight. In
       the rebuild's database the worst scan hop holds +11.8 ps at FF, which is
       sign-off's worst hold path, and 2,142 of the 5,425 hold buffers serve
       shift alone. How many of those the order causes is not separated. The
       fix changes the clock-tree stage, so it waits for the next release.
     - sign-off slack (hold in func and shift), hold buffer census
   * - K5
     - serious
     - The port budgets leave out the clock. The register that the port
       delays count from shares no clock path with a port register, so every
       port path carries the on-chip variation of the whole insertion delay
       and both registers' offsets. The worst setup path after the stage's
       repair is ``tx_tready`` to ``u_assembler.tx_tkeep[15]`` (-10.6 ps),
       launched at 467.5 ps and captured at 393.9 ps, of which 43 ps is that
       variation. ``tx_tready`` is not registered at its pin and reaches the
       stream registers through 424 ps of logic. For hold at FF each input
       path must cover about 26 ps plus 8 ps plus its register's offset. The
       worst hold before repair was -56.8 ps at
       ``u_completion.port_data[213]`` in the mouth of channel B, and 380
       hold buffers sit on input port nets.
     - Open. The port budgets still leave out the clock. In the rebuild's
       database the worst input path at SS, ``tx_tready`` into
       ``u_assembler.tx_tkeep[6]``, has +41.0 ps of setup with its capture
       clock 60.6 ps before the inputs' reference as timed with OCV, and the
       worst input hold at FF is +13.8 ps (``dma_rd_cpl_data[35]``), which 801
       hold buffers on input-port paths buy. Budgets written this way set the
       tree's insertion-delay target, which changes the clock-tree stage, so
       they wait for the next release.
     - sign-off slack (setup at SS, hold at FF), sign-off clocks (port skew)
   * - K6
     - minor
     - The plan says nothing about the top of ROB1 or the centre gap, where
       the fault that the pocket cures remains. Six register leaves there (39
       flops) arrive 25 to 34 ps after the mean at SS, fed from
       ``clkbuf_7_7__f_core_clk_regs`` at the foot of the centre gap and from
       ``clkbuf_7_6__f_core_clk_regs``. One of them clocks the worst port
       register (``u_completion.port_data[134]``, +34.1 ps), which leaves
       5.9 ps to the 40-ps target. Revision B places its cells in the centre
       gap.
     - Open again. Commit 0f2716a added step 6, which moves every ungated
       register leaf that comes more than 20 ps late onto a branch of its own,
       and in the rebuild the stage's log shows it building 10 such branches.
       In the rebuild's database ``u_completion.port_data[134]`` lies 16.6 ps
       after the register mean at SS, but 308 of the 1,359 register leaves
       arrive more than 20 ps after it, the latest 65.3 ps after it
       (``clknet_leaf_1339_core_clk_regs``, 6 flops), and the worst port
       register lies past the bar (N3). The pocket's 428 flops end 29.0 ps
       late (K7). The latest leaves all hang on the pocket's far branches
       (K7); where the other late leaves lie was not read. The skew stage
       after routing (commit 194cd43) moves late branches to tree nets of
       the right arrival on the extracted routes, and on its layout the
       registers spread from 46.4 ps before to 52.7 ps after the mean at SS.
       The clock-tree stage itself is unchanged.
     - clock report (port registers at the tree stage)
   * - K7
     - minor
     - The tap is found by the builder's instance names, which match both
       trees, and level 3 lies at different depths in them (paths of 6 and of
       7 to 8 buffers). In the run it was ``clkbuf_3_0_0_core_clk`` of the
       leaf-gate tree, and the pocket came about 40 ps early and needed two
       delay buffers in series. If no name matches, every level is skipped
       and the stage stops with a message about timing, and a pocket without
       leaves stops it on a division by zero. The plan states neither
       outcome.
     - Open. The pocket is still tapped by the builder's names. In the rebuild
       the stage's log shows it fed the pocket at its first try from
       ``clkbuf_3_0_0_core_clk`` of the leaf-gate tree, 34.0 um away, and three
       BUFx2 lie in series ahead of its root. In the rebuild's database its 428
       flops end 29.0 ps after the register mean at SS, and paths between them
       and the register tree get no CRPR credit (worst hold at FF +16.3 ps into
       the pocket and +36.3 ps out of it). The exits for a missing tap or an
       empty pocket were not reached. On the extracted routes the pocket's
       root net, 87 um long, put its far branches 55 to 65 ps after the mean.
       The skew stage (194cd43) moved 8 of its 15 branches onto tree nets
       near them, where they end 15 to 31 ps before the mean; those paths
       still get no CRPR credit against the pocket's other branches. The fix
       at the tree changes the clock-tree stage, so it waits for the next
       release.
     - the stage's log, clock report
   * - K8
     - minor
     - DCACHE and INFL hang on one net, 73.4 and 78.4 um from the leaf
       buffer that it feeds. The macro step takes any buffer on a leaf net
       for a lower level, so leaves that carry one of the builder's dummy
       loads (1,143 on the register tree) are passed over, while the pocket
       step counts them as leaves. The stage then sweeps 1,251 cells that
       drive nothing after the alignment has been measured.
     - Fixed for the macros by 41b8b9d. In the rebuild's database each
       macro has a clock net of its own (11 nets for 14 clock pins, none
       shared), driven from within 3.1 um. The macro step still passes over
       leaves that carry a dummy load, which now only chooses where a tap
       starts to climb. The dummy loads are still swept after the alignment,
       which N10 records.
     - clock report (macros)

Macro clock lead
----------------

The step that clocks the macros 40 ps ahead of their registers (the
specification, Clock trees, step 4) was read with its trial record by a
reviewer who had no part in it, from the stage's code, the record and the
earlier findings, with no run of its own. It gave L1 to L12. A trial of the
fixes for L1 and L9 failed the port-register bar and was not kept (run record
"Clock tree with the macros 40 ps ahead"); the stage now reports what L1 and
L8 ask for. Read on the rebuild's database as the clock tree plan's
findings were, L2, L3 and L6 do not arise in the block, L1, L7 and L9 stay
open, and L5 is open, because a port register lay past the bar on the
routed rebuild; the skew stage after routing (194cd43) brings the port
registers within it, while the tree stage itself still does not.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - L1
     - serious
     - The macros were aligned to the flops' mean before the pocket branch
       and the gate rounds moved it by 10 ps, so they ended 36 to 55 ps
       ahead of the final mean, outside the window that the specification
       gives, and nothing reported it.
     - Open. The macros end further ahead on the routed tree than the stage's
       log gave. In the rebuild's database they lie 16.7 to 65.5 ps ahead of
       the register mean at SS, and 12 of the 14 clock pins lie outside the
       window: both clocks of META1 and of TAGRF, CTX0, CTX1, DCACHE, INFL,
       ROB2 and ROB3 on the early side, and ROB0 and ROB1 (16.7 and 25.0 ps
       ahead) on the late side. The cost is setup on the paths into the early
       ones, +68.9 ps at worst (L4, estimate), and hold on the paths into the
       late ones, which keep at least +12.0 ps at FF (L3, estimate). The fix
       changes the clock-tree stage, so it waits for the next release.
     - the stage's log, clock report (macros)
   * - L2
     - serious
     - The macro clock lead is taken from the setup of the macros' write paths,
       including the head release, whose budget in the specification was
       derived with the macros clocked with their registers. No
       head-release slack was reported.
     - Does not arise. In the rebuild's database the head release's
       worst setup at SS is +85.6 ps, from ``u_reorder.head_slot[1]`` into
       ROB0's ``addr_in[1]``, with the macro clocked 48.5 ps before the
       launching flop as timed with OCV (estimate). Its budget in the
       specification has not been derived again.
     - sign-off slack
   * - L3
     - moderate
     - Hold binds at FF, where the macros' typical-only 50 ps of hold does
       not shrink but the macro lead does.
     - Does not arise. In the rebuild's database the macros lie 9.0 to
       38.5 ps ahead of the register mean at FF (29.4 ps on average), and the
       worst hold into a macro input at FF is +12.0 ps, on ROB3's
       ``wd_in[74]`` (estimate).
     - sign-off hold at FF
   * - L4
     - moderate
     - Each climb shortens the clock path that a macro shares with its
       registers, which costs variation credit, and the taps' levels were
       not logged.
     - Partly done: the stage logs each tap's net. The rest does not arise in
       the rebuild's database, where the worst setup into a macro input
       at SS is +68.9 ps and the worst hold at FF +12.0 ps, each with the
       variation of its own clock paths (estimates). No variation budget per
       macro is written.
     - the stage's log
   * - L5
     - moderate
     - The port registers have 0.9 ps to the 40-ps tree-stage bar at SS, and
       routing moved them by about 11 ps in the third pass.
     - Open. The tree is the late-leaf tree of 0f2716a. In the rebuild's
       database the worst port register, ``u_assembler.tx_tkeep[3]``, lies
       64.1, 62.7 and 61.7 ps after the mean at SS, TT and FF, past the 55.55
       ps bar (N3). Its offset at the tree stage was not read, so what share
       the macro taps' climbs and routing have in it is not known. A climb
       that pushes a port register past the bar is still not refused. After
       the skew stage (194cd43) the port registers lie within +39.4, +26.9
       and +20.1 ps at SS, TT and FF on sign-off's extraction, and sign-off's
       clocks check passes in both revisions.
     - clock report, sign-off clocks
   * - L6
     - moderate
     - Slew on the tap nets and at the macro clock pins is not checked; the
       clock report reads register pins only.
     - Does not arise. In the rebuild's database the worst clock slew at TT
       on a tap net is 53.2 ps, at the input of CTX1's delay buffer
       (``clock_macro_delay_1_u_context_u_ctx1_u_macro``), and the macro clock
       pins reach 35.3 ps (TAGRF's write clock), under the 60 ps that register
       pins are held to. The trunk nets that feed the taps are slower (L7).
       The clock report still reads register pins only.
     - sign-off electrical
   * - L7
     - moderate
     - Macros that start on one feed net get taps at one place, and the
       load per trunk net is neither bounded nor logged.
     - Open. The 11 taps sit on 5 trunk nets, of which
       ``clknet_1_0_0_core_clk_regs`` and ``clknet_2_3_0_core_clk_regs`` carry
       four each and the other three one each. In the rebuild's database the
       trunk nets with taps reach 106.8 ps of clock slew at TT (at the input of
       CTX0's tap), where the trunk nets of levels 0 to 3 without taps reach
       43.2 ps. The register clock pins stay at 29.9 ps. The fix changes the
       clock-tree stage, so it waits for the next release.
     - the stage's log
   * - L8
     - serious
     - The climb loop ended on its bound of four rounds while taps were
       still climbing, and a tap at the root was skipped silently.
     - Done in part: a line for a tap that cannot climb, and the final
       measurement of L1. The bound stays at four rounds, because more rounds
       change the kept tree. In release 1.0's run the fourth round still
       climbed TAGRF's tap. In the rebuild's clock-tree stage log the fourth
       round still climbed five taps (the third four), and TAGRF ends 58.2 to
       59.1 ps ahead at SS in the rebuild's database (L1).
     - the stage's log
   * - L9
     - moderate
     - The delay rounds add a fixed step of about 24 ps against a window of
       16 ps, and only push later.
     - Open. The step is still one BUFx4 of about 24 ps against a window of 16
       ps. In the rebuild's database 15 of them sit on 10 macros, three each on
       META0 and META1, two on ROB0 and one each on TAGRF, CTX0, CTX1, DCACHE,
       INFL, ROB2 and ROB3, and the cost is within L1's. The fix changes the
       clock-tree stage, so it waits for the next release.
     - the stage's log
   * - L10
     - minor
     - A leaf near a macro could be a gate's net, and a feed at the root
       has no driver.
     - The leaf list comes from buffer-driven register leaves only, so a
       gate's net is never taken. A first feed at the root would stop the
       stage with a Tcl error; it does not arise in this floorplan, and it is
       not handled.
     - none
   * - L11
     - moderate
     - The trial record's table and text disagree on the BUFx12 trial's
       order, the kept row changed two things at once, and the rise in
       shift-only hold buffers is not explained.
     - Done: the record is corrected and says what was not separated, and
       it gives the macro rows at every corner.
     - the run record
   * - L12
     - minor
     - The design review did not record that the macro clock lead replaces the
       fix proposed in K2.
     - Done: this table. K2's proposal (aim each ROB at its queue entries'
       gates) is not taken, and the macro clock lead serves every macro alike.
     - none

Late register leaves
--------------------

The step that moves late register leaves onto branches of their own (the
specification, Clock trees, step 6) was read with its trial figures by a
reviewer who had no part in it, from the stage's code, the specification and
the trial's log, with no run of its own. It gave N1 to N13. The log that was
read holds step 6's lines, the clock report on the tree stage's database and
the repair's totals. The lines of the delay rounds (step 7), the macros' final
offsets, the worst setup and hold paths and the database itself were not
read, and the tree had not yet been routed. The figures
before the change come from the clock report on the same placement. Squares
are named as the code names them, by their column and row in 60-um steps from
the die's origin, and their contents are worked out from the floorplan's
figures. The step was kept, and its tree is routed in release 1.0's revision A
(the seventh full pass), in revision A of the repaired RTL of 4894af5 and in
revision A of the rebuild of the RTL of 08a7676. Read on the rebuild's
database as the clock tree plan's findings were, N9, N12 and N13 do not
arise there, and the other ten are open, since each fix changes the
clock-tree stage. N3 and N4 are among them because a port register lay
past the bar on the routed rebuild (the skew stage after routing, 194cd43,
brings it within the bar without changing the tree stage), and N6 because
roots share nets whose other loads were not measured.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - N1
     - serious
     - Five of the seven squares (3_0, 3_1, 4_0, 4_1 and 5_0, with 40 of the
       49 moved leaves) were fed from level-3 buffers of the leaf-gate tree
       (``clkbuf_3_5_0_core_clk``, ``clkbuf_3_6_0_core_clk`` and
       ``clkbuf_3_7_0_core_clk``), because the tap is the nearest buffer of
       either tree. The two trees share no buffer (K1), so a path between
       one of these registers and an ungated register loses all of its
       common-path credit. By the plan's rule that is a tenth of the
       insertion delay, about 48 ps at SS and 28 ps at FF. The trial's
       totals (3,172 hold buffers against 3,326, hold slack +1.42 ps against
       +2.97 ps) do not separate this cost.
     - Open. In the rebuild's database three of the ten squares (2_0, 2_1 and
       3_0) hang on the leaf-gate tree and seven (0_1, 0_2, 1_1, 1_2, 2_2, 3_1
       and 3_2) on the register tree. Paths between the three squares'
       registers and the register tree get no CRPR credit and hold +17.7 ps
       into the squares and +28.5 ps out of them at FF. The credit is paid for
       in hold buffers, which are not counted by cause. The fix changes the
       clock-tree stage, so it waits for the next release.
     - hold buffer census by moved leaf, sign-off slack (hold at FF in
       func and shift)
   * - N2
     - moderate
     - The search starts at level 3 and only climbs, and the 6-ps test has no
       lower bound, so every square was taken at its first tap while its
       flops came 35 to 120 ps before the ungated mean (358.8 to 443.1 ps
       against 478.4 ps). Step 7 then makes up the difference with BUFx2
       rounds of about 24 ps (L9), up to five in series ahead of one root by
       that step. All of that delay lies below the point where the moved
       leaves divide from their neighbours, and it adds to their on-chip
       variation. The count of delay buffers is inferred, since their lines
       were not read.
     - Open. The search still starts at level 3 with no lower bound. In the
       rebuild the stage's log shows the three squares on the leaf-gate tree
       taken at their first level-3 tap while their flops came 82.6 to 109.7 ps
       before the ungated mean (341.9 to 369.0 ps against 451.6 ps), and the
       seven on the register tree each climbing to a level-2 or level-1 buffer.
       In the rebuild's database five or six BUFx2 lie in series ahead of each
       root on the leaf-gate tree (none on the register tree), and the squares'
       flops end 41.3 ps before (square 0_2) to 8.1 ps after the register mean
       at SS. That delay lies below the point where the moved leaves divide
       from the rest, and its variation is part of N1's cost. The fix changes
       the clock-tree stage, so it waits for the next release.
     - the stage's log, sign-off slack
   * - N3
     - serious
     - The step selects a leaf by its mean (more than 20 ps late), accepts a
       square by its mean (at most 6 ps late), and step 7 aligns the root by
       the square's mean from below only. The bar applies to each port
       register, on both sides, against the mean of all registers, and the
       stage checks no single register after step 7. In the trial the worst
       port register at SS went from +47.3 ps to -36.2 ps
       (``u_completion.port_data[156]``), which leaves 3.8 ps to the 40-ps
       bar. The log does not show whether that register lies on a moved
       leaf.
     - Open. In the rebuild's database the worst port register is
       ``u_assembler.tx_tkeep[3]`` at every corner, 64.1 ps after the mean at
       SS, 62.7 ps at TT and 61.7 ps at FF, past the 55.55-ps bar, and 18, 17
       and 13 of the 1,021 port registers lie past it, so the clock report
       fails at every corner. The trial's ``u_completion.port_data[156]`` lies
       10.5 ps before the mean at SS. No single register is checked after step
       7 yet. The skew stage (194cd43) checks every port register on the
       extracted routes and moves those beyond 40 ps; on its layout they lie
       within +39.4 ps at SS (``u_fetch.land_data[7][95]``), and the clock
       report and sign-off's clocks check pass at every corner. The fix at
       the tree changes the clock-tree stage.
     - clock report (port registers, tree stage and routed)
   * - N4
     - serious
     - The taps of squares 3_0, 4_0 and 5_0 lie 59.9, 67.5 and 50.5 um from
       their roots, and a root net can span a 60-um square. These wires are
       estimated from placement on N5 by straight distance, while they run
       through the band of the reorder banks and their crowded channels,
       where routes go round the macros. Earlier passes saw the routed port
       offset differ from the tree estimate by up to 80 ps, the plan keeps
       15 ps for routing and the ECO, and the trial leaves 3.8 ps at the
       tree stage.
     - Open, its share not read. In the rebuild's database the worst port
       register lies 64.1, 62.7 and 61.7 ps after the mean at SS, TT and FF,
       past 55.55 ps (N3). Its offset at the tree stage was not read for the
       rebuild, so how much of it routing added is not known. On release
       1.0's build, the only one where it was read, routing moved the worst
       port register from -36.2 ps (run record "Seventh full pass, with
       branches for the late leaves") to -35.3 ps at SS. The stage still
       estimates the taps by straight distance. The skew stage (194cd43)
       measures the branches on the extracted routes instead, and brought
       the worst port register from +59.3 to +40.2 ps at SS on the flow's
       extraction.
     - clock report (routed), sign-off clocks (port skew at every corner)
   * - N5
     - moderate
     - Squares are cut from the die's origin without regard to the
       floorplan. Square 3_0 (x from 180 to 240 um, y up to 60 um) holds the
       east part of the centre gap, all of ROB2 and the west part of
       channel B, and channel B is cut at x = 240 um between squares 3_0 and
       4_0. Square 3_0's 8 leaves went onto 3 branches, which fits the 15-um
       split on either side of ROB2, but its root is placed at the centre of
       its branches, which can lie over ROB2, and the root net then crosses
       the macro. The new buffers are legalized only after repair, so a root
       that is moved off a macro changes the tree after it was aligned.
     - Open. The stage places each root at its branches' centre. In the
       rebuild's database every square's centre lies clear of the macros, with
       its root within 0.5 um, but the centre of the pocket's 15 branches lies
       over ROB0, and its root sits 14.4 um away, where the legalization after
       the alignment put it. The pocket's 428 flops end 29.0 ps after the
       register mean at SS, so the cost is at most about 29 ps on them. The
       fix changes the clock-tree stage, so it waits for the next release.
     - the stage's log, check_placement, clock report
   * - N6
     - moderate
     - Each root's input and its stub hang directly on a level-3 net of the
       tree. ``clkbuf_3_5_0_core_clk`` took the roots of three squares with
       178 um of stubs between them, which delays every leaf gate below it.
       The ungated mean is taken once (478.4 ps in every line) and no other
       leaf is measured again before step 7, which can only delay, so a gate
       that this makes late stays late.
     - Open, its cost not read. In the rebuild's database no root hangs on
       ``clkbuf_3_5_0_core_clk``, and its 144 gated leaves end 11.9 ps before
       to 13.0 ps after the register mean at SS. The roots of squares 2_0 and
       3_0 share ``clkbuf_3_1_0_core_clk``, and those of squares 2_2, 3_1 and
       3_2 share ``clkbuf_2_1_0_core_clk_regs``, whose other loads were not
       measured, so whether they leave a leaf late is not known (K6 counts 308
       late register leaves, N8 41 late gated leaves). The fix changes the
       clock-tree stage, so it waits for the next release.
     - the stage's log, clock report (registers)
   * - N7
     - moderate
     - The macros are aligned (step 4) before the pocket and the late
       branches move the leaves and load the trunk. Squares 5_1 and 4_2 hang
       on register-tree nets at level 3 (``clkbuf_3_5_0_core_clk_regs`` and
       ``clkbuf_3_7_0_core_clk_regs``), above the nets that can feed macro
       taps. In the trial the macros at SS lie -51.9 ps
       (``u_context.u_ctx1.u_macro``) to -31.3 ps from the register mean,
       outside the window of 40 ps within 8 ps at both ends, and the clock
       report shows the macro row without a bar. This adds to L1.
     - Open, as L1. In the rebuild's database the macros lie 16.7 to 65.5 ps
       ahead of the register mean at SS with 12 of 14 clock pins outside the
       window, and the clock report still shows the macro row without a bar.
       The fix changes the clock-tree stage, so it waits for the next release.
     - clock report (macros), the stage's log
   * - N8
     - minor
     - Step 6 takes ungated leaves only and step 7 only delays, so a leaf
       gate whose flops come late (for example, one below
       ``clkbuf_3_5_0_core_clk`` after N6) is neither moved nor reported. In
       the trial the latest register lies 22.6 ps after the mean at SS
       (499.5 against 476.9 ps), so no case is shown.
     - Open. Late leaf gates are still neither moved nor reported. In the
       rebuild's database 41 of the 1,339 gated leaves arrive more than 20 ps
       after the register mean at SS, the latest 32.8 ps after it (9 flops of a
       reorder queue entry, on the leaf net of
       ``u_reorder.g_queue[1].g_entry[1].entry_clock_leaf13``). The latest
       gated leaf's mean lies 31.3 ps before the worst port register (N3), and
       the design meets setup and hold, so they cost margin only. The fix
       changes the clock-tree stage, so it waits for the next release.
     - clock report (registers, port registers)
   * - N9
     - minor
     - When no tap brings a square within 6 ps, the stage stops with an
       error after the tree has been built and partly changed, and writes no
       database. When no builder name matches (K7), every level is skipped
       and the message speaks of timing. The trial took every square at its
       first tap, so the exit was not reached.
     - Does not arise. In the rebuild's database three of the ten late roots
       hang on a level-3 buffer and seven on a level-2 or level-1 one (squares
       0_2 and 1_2 climbed twice), as the stage's log shows. Every square found
       a tap, the stage wrote its database and the error exit was not
       reached. The exit is
       still in the stage.
     - the stage's log
   * - N10
     - minor
     - The moved leaves keep the builder's dummy loads, which were sized to
       balance them under their former parents, and a former parent left
       with nothing but dummy loads is swept with them after the alignment
       and after the scan order is taken (K8). The step's own figures (358.8
       to 443.1 ps) therefore come before the sweep, and only the clock
       report shows the tree as kept.
     - Open. The stage still sweeps the dead cells after the alignment (1,215
       in the rebuild's clock-tree stage log, 1,203 in release 1.0's), so its
       own figures come before the sweep. In the rebuild's database every
       clock buffer has a load, and the worst port register lies 64.1 ps after
       the mean at SS (N3). What share of that the change after the alignment
       has was not separated. The fix changes the clock-tree
       stage, so it waits for the next release.
     - clock report
   * - N11
     - minor
     - The steps measure against different means. Step 4 uses all flops,
       step 5 all flops outside the pocket, step 6 the ungated flops once,
       step 7 the ungated flops outside the pocket and the late branches, and
       the clock report all registers. In the trial step 6 aimed at 478.4 ps
       and the report's mean is 476.9 ps, so the 20-ps and 6-ps tests are
       1.5 ps off the bar's reference.
     - Open. In the rebuild's database the ungated flops' mean lies 4.5 ps
       before the mean of all registers at SS, so the steps aim 4.5 ps away
       from the reference of the port-register bar, which the worst port
       register already exceeds at SS (N3). The fix changes the clock-tree
       stage, so it waits for the next release.
     - the stage's log
   * - N12
     - minor
     - Step 8 orders the chains by the leaves' SS means, taken before the
       sweep, although hold binds at FF (K4). A shift hop between a moved
       leaf on the leaf-gate tree and a neighbour on the register tree has no
       common clock path (N1). The trial's shift-only hold buffers fell from
       1,725 to 1,650, so no harm is shown.
     - Does not arise. Timed in ``func`` mode in the rebuild's database,
       the worst path from a square on the leaf-gate tree into the register
       tree is a scan hop at +28.5 ps at FF, with no CRPR credit, and the worst
       scan hop of all holds +11.8 ps. Shift alone takes 2,142 hold buffers
       (K4).
     - hold buffer census (shift-only), sign-off slack (hold in shift at
       FF)
   * - N13
     - minor
     - The step moves the clocks of port registers, which shifts their input
       paths' setup and hold directly (K5). A port register 36.2 ps early
       (N3) loses that much setup on its input path. Before the change 605
       hold buffers sat on input-port paths, and the trial gives neither
       that count nor the worst input-port slack.
     - Does not arise. In the rebuild's database the worst DMA, stream
       or doorbell input holds +41.0 ps of setup at SS and +13.8 ps of hold at
       FF, with 801 hold buffers on input-port paths after routing and the
       ECO. ``scripts/review_figures.tcl`` reports both slacks and the count on
       every routed database.
     - hold buffer census, sign-off slack (port paths)
