Lonavala-VTX specification
==========================

Lonavala-VTX is the transmit half of a virtio-net device for one 200 Gb/s port
of a DPU's network-emulation tile, and the DPU carries two of them. The engine
serves 256 split virtqueues. It takes doorbells, fetches descriptor chains and
packet data over a DMA read port, puts the out-of-order completions back in
order, strips the 12-byte virtio-net header, inserts the Internet checksum
where the guest asks for it, and sends each frame on a 256-bit AXI4-Stream
port. Used-ring updates and snapshot images leave over a DMA write port. For
live migration a freeze drains the engine and writes its state to host memory,
and a restore reads it back.

The block ``lonavala_vtx`` is built flat in ASAP7 at 900 MHz (``core_clk``
1.111 ns) with about 50,000 cells and 11 SRAM macros. Revision B
(``lonavala_vtx_revb``) is an ECO on revision A's routed database that lets
packets without checksum offload cut through the reorder buffer.

The ports and registers, and the outcome wherever two requests meet, are in
the Lonavala-VTX interface description. The units, the signals between them
and the host-memory formats are in the Lonavala-VTX microarchitecture
document, whose sizes (``ROB_BEATS``, ``SLOTS``, ``PACKETS``,
``CHAIN_DESCRIPTORS``, ``MAX_CHAIN_BYTES``) this document uses. Figures that
rest on the typical-only fakeram and fakeregfile views are estimates, and they
are marked so.

Data flow
---------

A doorbell names a queue and its new avail index. ``vtx_doorbell`` merges
doorbells per queue in an 8-entry buffer, and ``vtx_context``, the only user of
the two context macros, writes the index into the queue's CTX1 row. A queue
whose avail index differs from its next-avail index is pending, and
``vtx_scheduler`` grants pending queues round robin.

For each grant the descriptor fetch claims a block of up to 16 avail entries
(one context update advances next-avail past the whole block), reads them,
reads the descriptors in blocks of up to 16 contiguous entries, walks each
chain, stores its descriptors in consecutive DCACHE rows and records the chain
in INFL. The gather splits each buffer into reads, takes a packet number, a
read slot and reorder-buffer beats for every read, and issues the reads on up
to ``TAGS`` tags. Completions land in the reorder buffer (ROB0 to ROB3) in any
order. A read's tag is free again as soon as its last beat has landed. The
head release reads each packet out in order, the assembler strips the header,
packs the frame from lane 0, inserts the checksum and drives ``tx_``. The used
writer then returns each chain in INFL order with one used element, and
writes the used index.

``TAGS`` is 64 unless the first synthesis shows that a smaller value (40 to
64) comes nearer the cell target. Every derivation below is given for 64 tags
and scales with ``TAGS``.

Throughput
----------

A beat is 32 bytes, so one beat a cycle at 900 MHz is 28.8 GB/s against the
port's 25 GB/s. The completion port is the engine's bottleneck, because it
also carries the virtio-net header, the descriptors (16 bytes each) and the
avail entries (2 bytes each). A block of 16 contiguous descriptors is one
256-byte read of 8 beats, 0.5 beat a packet. A block of 16 avail entries is
32 bytes, but the entries start 4 bytes into the ring, so the block spans two
beats, 0.125 beat a packet.

A read that does not finish its buffer ends on a 32-byte boundary (a read at
``addr`` takes at most ``256 - addr mod 32`` bytes), so no beat is fetched
twice. A buffer of ``n`` bytes starting at lane ``o`` then costs
``ceil((o + n) / 32)`` completion beats and ``ceil((o + n) / 256)`` reads.

The workloads below put the header and frame in one buffer, with contiguous
descriptors, blocks of 16, and one doorbell a packet at most.

=================  =====  ===========  ========  ===========  ===========
frame              lane   completion   reads a   stream       stream rate
                          beats a      packet    beats a      (beats a
                          packet                 packet       cycle)
=================  =====  ===========  ========  ===========  ===========
64 bytes           0-20   3.625        1.125     2            one packet
                                                              in 4 cycles
256 bytes          0-20   9.625        2.125     8            0.83
1514 bytes         0-10   48.625       6.125     48           0.99
1514 bytes         11-31  49.625       7.125     48           0.97
9000 bytes         0-12   282.625      36.125    282          1.00
=================  =====  ===========  ========  ===========  ===========

A 64-byte frame with its header is 76 bytes, which fits three beats when it
starts at lane 20 or below. The completion port then carries 3.625 beats in
every 4 cycles, and one packet every 4 cycles holds. A 256-byte frame needs
9.625 completion beats for 8 stream beats, so the stream is bounded at 0.83
beat a cycle by the completion port and no design meets one beat a cycle at
that size. The engine is held to full rate at its bottleneck instead.

Full rate means that the engine takes one completion beat every cycle while
the testbench offers one, and that the stream never idles while a released
beat waits and ``tx_tready`` is high. It holds under these conditions:

* Descriptors of consecutive chains are contiguous in the descriptor table,
  and each claim finds at least 16 entries pending, so avail entries and
  descriptors are read in blocks of 16.
* For 64-byte frames the buffer (header and frame) starts at lane 20 or
  below.
* The round trip stays within the workload's bound in the table of the next
  section.
* No five consecutive completion beats of packet data fall in one ROB bank.
  Beats of one tag go to consecutive beats and so to different banks, so
  this can only happen when beats of five or more tags interleave. Completions
  that interleave at most four tags at a time always meet it.
* At most one doorbell a packet reaches the context after merging (see
  Macro access budgets).
* ``tx_tready`` stays high.

A 64-byte packet whose buffer starts above lane 20 costs one more completion
beat. A packet whose descriptors are not contiguous costs descriptor reads of
its own, and one whose queue has fewer than 16 entries pending at each claim
(one queue among many, each with one packet) also costs an avail read of its
own. Each such descriptor read takes up to 16 descriptors (8 beats) from the
chain's head, and the avail, descriptor and data reads of a chain follow one
another, so the rate then depends on the round trip and on the number of
queues with work, and no figure holds for it. The bench reports that
spread-queue case separately and holds no goal on it.

A virtio descriptor table is aligned to 16 bytes only, so a block of 16
descriptors can start at 16 mod 32. It then spans nine beats, which a read of
at most 8 beats cannot take, so it is read as 15 descriptors and then the
sixteenth alone. That adds 1/16 of a beat and 1/16 of a read to each packet,
1.1875 reads a packet for 64-byte frames, and lowers the tolerated round trip
in the next section from 224 to 212 cycles. Full rate holds at either
alignment within that bound.

The bench prints ``FIGURE cpl_beats_per_kcycle`` over a steady-state window of
the sustained workload (frames of 256 bytes and up) and
``FIGURE cycles_per_small_packet`` for back-to-back 64-byte frames with
32-byte aligned descriptor tables, and ``FIGURE cycles_per_table16_packet``
for the same frames with tables at 16 mod 32. The goals are at least 1000 and
at most 4.0 for both 64-byte figures. The 256-byte stream rate is reported
beside them against its bound of 0.83.

Completion ready and the write queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dma_rd_cpl_ready`` is a register, and a beat's bank is known only after the
TAGRF lookup, so three more beats reach the reorder after ``ready`` falls.
Each bank has a write queue of four beats, and the reorder asks for ``ready``
to fall when any queue has fewer than three free entries, that is when one
queue holds two beats.

The reader visits the banks in address order, so it reads a given bank at
most once in four cycles, and a queue drains one beat in every cycle in
which its bank is not read. A queue grows only in a cycle in which its bank is
read and a beat for it arrives. To hold two beats it must receive a beat in
each of the five cycles from one read of its bank to the next, which is the
condition in the list above. The descriptor landing buffer also asks for
``ready`` to fall, when it holds 9 of its 10 beats. The fetch spaces its
avail and descriptor reads by their drain time, but reads with different
round trips can land back to back (see Macro access budgets).

Round trip
----------

The round trip is the time from a read request leaving ``dma_rd_req_`` to the
last beat of that read being taken at ``dma_rd_cpl_``. A tag is held from the
TAGRF write, about one cycle before the request leaves, to the cycle after its
last beat is looked up, so a tag lives for the round trip plus about 3 cycles.
Every read takes a tag: packet data, avail blocks, descriptor blocks, image
and refresh reads. With reads issued at ``r`` a cycle, full rate needs
``r x (round trip + 3) <= TAGS``.

===============  =====  ==========  ========  =============  ============
frame            lane   packet      reads a   tolerated      at 64 tags
                        period      packet    round trip
                        (cycles)              (cycles)
===============  =====  ==========  ========  =============  ============
64 bytes         0-20   4           1.125     224            about 250 ns
64 bytes,        0-20   4           1.1875    212            about 235 ns
blocks at
16 mod 32
256 bytes        0-20   9.625       2.125     287            about 320 ns
1514 bytes       0-10   48.625      6.125     505            about 560 ns
1514 bytes       11-31  49.625      7.125     443            about 490 ns
9000 bytes       0-12   282.625     36.125    497            about 550 ns
256-byte reads   0      8           1         509            about 565 ns
only
===============  =====  ==========  ========  =============  ============

The tolerated round trip is ``TAGS x period / reads - 3``. The requirements'
bound of 569 ns at 64 tags (512 cycles) is missed by 3 cycles, because a tag
lives about 3 cycles longer than the round trip. For 256-byte reads full rate
holds up to 509 cycles (about 565 ns) at 64 tags and up to 317 cycles (about
352 ns) at 40 tags. These figures hold only because tags are freed on
landing. A tag held until the head release passes its read would add the wait
for the packet's other reads and for the packets ahead, and a 9000-byte frame
(36 reads, 282 stream beats) would then tolerate only about 250 ns, at 0.56
beat a cycle for a 500-ns round trip.

The other resources that live for a round trip are larger than the tags need:

* A packet number (64) is held from the start of a chain until its last beat
  is released and its first stream beat has left the assembler, about the
  round trip plus 13 cycles for a 64-byte frame. At one packet in 4 cycles
  they last for a round trip of about 243 cycles, above the tags' 224.
* A read slot (128) and its ROB beats (1024) are held from the start of a
  chain to their release. For 9000-byte frames revision A sends a packet
  only when all of it has landed, so a beat is held for about the round trip,
  the packet's arrival (282 cycles) and half its release (141 cycles). At one
  beat a cycle the ROB lasts for a round trip of about 590 cycles and the
  slots (36 a packet) for about 570, both above the tags' 497.
* An INFL entry (256) is held for about three round trips (avail, descriptor
  and data reads) and a DCACHE row (256) for about two. At one chain in 4
  cycles and the 224-cycle bound that is about 175 entries and 115 rows.

Each bench workload states its round trip against this table.

Macro access budgets
--------------------

Single-port macros carry several users, so each macro's accesses a packet are
budgeted for 64-byte frames, one packet in 4 cycles.

=========  ===========================================  ==============
macro      accesses a packet                            busy
=========  ===========================================  ==============
CTX1       2 per merged doorbell, 2 per claimed block   2.25 in 4
           (0.125), 2 per used burst (0.125)            cycles
DCACHE     1 write (landing), 1 read (gather)           2 in 4 cycles
INFL       1 write (fetch), 1 read (used writer)        2 in 4 cycles
ROB bank   1 write and 1 read for every fourth beat     2 in 4 cycles
=========  ===========================================  ==============

CTX1 is allowed 3 of every 4 cycles, so the 64-byte figure assumes at most one
merged doorbell a packet (one doorbell every 4 cycles) and allows up to 1.375.
A guest that rings for every packet meets it. Refresh and ring accesses are
rare and ignored here. CTX0 is read once a claim and by the ring.

The context serves one request at a time in the priority ring, snapshot, used,
doorbell, refresh, fetch. A stream of doorbells for different queues could
take every context cycle and starve the fetch, so a fetch claim that has
waited through one doorbell update is served before the next doorbell update.

The descriptor landing buffer holds 10 beats and drains one descriptor (half a
beat) a cycle into DCACHE. A block of 16 descriptors is 8 beats and lands in 8
cycles, faster than it drains. The fetch therefore issues an avail or
descriptor read only once the reads before it would have drained, a cycle for
each descriptor and three for an avail read. One 16-descriptor block in 64
cycles, the 64-byte rate, leaves the buffer empty most of the time. Reads of
several queues can still return back to back; with 8 beats the sustained
workload refused 7 cycles in 3,227, and with 10 it refused none.

Release latency
---------------

The head release reads each beat of a packet as soon as its read slot is
done, in chain order and one beat a cycle, so the aligner assembles the first
stream beat while later reads are still outstanding. The assembler holds that
beat in its checksum stage until the reorder permits it, which in revision A
is once every read of the packet has landed and the checksum total is final.
With no packet ahead, the first stream beat then leaves ``7 + m`` cycles after
the packet's last completion beat is taken. ``m`` counts the completion beats
that hold the header and frame bytes 0 to 31 (the whole frame when it is
shorter than 32 bytes), however few of them a beat holds, and that the release
still has to read once the last read has landed. For one read holding the
header and the first 32 frame bytes at lane 0, ``m`` is 2 and the pipeline
gives 9:

=====  ======================================================================
edge   event
=====  ======================================================================
0      last beat taken into the completion port register
1      TAGRF row read
2      beat written into its bank, slot landed
3      head release reads beat 0 of the packet
4      head release reads beat 1, the read is counted for the permit
5      both beats registered in the assembler, permit registered
6, 7   aligner stages
8      checksum insert
9      ``tx_tvalid`` is high
=====  ======================================================================

A read is counted on the edge that adds its last partial sum to the total.
A first stream beat that is already assembled leaves the checksum stage in
cycle 6, so ``tx_tvalid`` rises 7 cycles after the last completion beat at the
earliest. When the reads are answered in chain order, each after the last beat
of the one before, the release keeps pace with the completion port, because
both move one beat a cycle. Every read before the last one that the first
stream beat needs holds only some of the first 44 chain bytes, so it is at
most 3 beats long, and at most 3 beats are left once the last read has landed.
``m`` is then at most 3, and the requirements' 10 cycles hold for every chain
that Chains accepts (``+test=latency``):

================================================================  ===  ======
chain, reads answered in chain order                              m    cycles
================================================================  ===  ======
header and frame bytes 0 to 31 in the first buffer, lane 0 to 20  2    9
the same at lane 21 to 31                                         3    10
header alone, eight 4-byte buffers, an 8-byte buffer, lane 0      0    7
the same with the header at lane 21 to 31                         0    7
header alone, twelve 1-byte buffers                               1    8
16 descriptors, each across a beat boundary                       2    9
================================================================  ===  ======

Reads that land out of chain order, or whose beats are interleaved, can leave
more. The release stops at the first read that has not landed, so every beat
of the first stream beat behind it counts. A header read that lands after all the others leaves all of them,
13 for twelve 1-byte buffers (20 cycles) and up to 32 at 16 descriptors
(39 cycles), and the requirements' 10 cycles then hold only when ``m`` is at
most 3.

A packet released directly behind another follows the other packet's last
beat through the release, and waits one cycle more when the aligner flushes
the other packet's last stream beat, which it does when that packet's last
completion beat leaves more than 32 bytes in the aligner. A last completion
beat that waits in a bank's write queue delays its slot by one cycle, which
counts only when that beat is one of the ``m``. It waits only while the head
release reads a packet ahead from that bank. In the queued-beat cases of the
latency run the first stream beat follows the release of the packet ahead, so
it leaves ``7 + k + 1`` cycles after its own queued last beat, ``k`` being the
completion beats of the first stream beat, 10 for a buffer at lane 0 and 11 at
lane 21 to 31, one more than when that beat arrives a cycle later.

Revision B permits packets without ``NEEDS_CSUM`` as soon as their first
stream beat is assembled, counted from their own reference beat (see
Revision B).

Fetch to first read
~~~~~~~~~~~~~~~~~~~

When no chain waits ahead of it, the fetch hands a one-descriptor chain
straight to the gather with the descriptor row that the walk has just read,
instead of writing it to INFL and reading it back with its DCACHE row. The
first data read of such a chain is valid on ``dma_rd_req_`` 10 cycles after
the edge that takes its descriptor beat, when its descriptor read holds that
descriptor alone. The walk starts only when the whole read is in DCACHE, which
takes one cycle a descriptor, so each further descriptor in the read adds a
cycle. The fetch reads up to 16 descriptors from the head (15 when the head's
address is 16 mod 32) and stops at the end of the table, and the descriptor
beat is the first beat of that read. The
count is exact in both revisions under these conditions:

* No other claim, read or chain is in the fetch, and the gather holds no
  buffer.
* The beats of the descriptor read are taken on consecutive cycles.
* ``dma_rd_req_ready`` is high and no freeze is pending.

A chain of more descriptors, or one behind another chain, goes through INFL
and a second DCACHE read before it reaches the gather.

Checksum
--------

When ``NEEDS_CSUM`` is set, the engine computes the Internet checksum over the
frame from ``csum_start`` to its end, including the two bytes at
``csum_start + csum_offset`` (they hold the pseudo-header sum that the guest
put there), and writes the one's complement of the folded sum into those two
bytes, high byte first. The sum is formed as follows:

* Every completion beat gives a 16-bit one's-complement partial of its frame
  bytes. Lanes outside the read's range and the 12 header bytes are masked by
  their position. The partial is byte-swapped when the read's address parity
  differs from its frame-offset parity (a swap bit for each read in TAGRF), so
  every partial is in frame-offset parity: a byte at an even frame offset is
  the high byte of its word.
* The partials of a packet are added into one accumulator with end-around
  carry, in any order.
* The bytes before ``csum_start`` can lie in any read, so the assembler sums
  them from the released, in-order beats and subtracts them from the total.
  Every one of them passes before the checksum field.
* When ``csum_start`` is odd, the result is byte-swapped before the insert,
  because the words from ``csum_start`` pair bytes in the other parity.
* The inserted value is the one's complement of the folded sum. A result of
  0x0000 is sent as 0xFFFF, its other form, so that the value does not
  depend on which zero the subtraction gives and UDP reads it as a checksum.

When the field does not lie wholly inside the frame
(``csum_start + csum_offset + 2`` above the frame length), the frame is sent
unchanged. Without ``NEEDS_CSUM`` the frame is sent as it was read.

Take 57 bytes at 0x1000 followed by 19 bytes at 0x2000. The second buffer
starts at frame offset 45, odd, at an even address, so its partials are
swapped, and a single swap at the end would be wrong.

Chains
------

A chain is accepted when it has at most 16 descriptors, no descriptor has the
``INDIRECT`` or ``WRITE`` flag, its head and every ``next`` index are below
the queue size, its first descriptor holds at least the 12 header bytes, and
its frame is 1 to 9216 bytes, so the chain is at most ``MAX_CHAIN_BYTES``
(9228) bytes with the header. The byte total saturates instead of wrapping.
9216 bytes is the largest jumbo frame of the port.

Any other chain is rejected as soon as it is walked. It gets an INFL entry
with the error bit set, the used writer returns it in INFL order with a used
element of length 0, and the rejected-chains counter (COUNTERS bits [15:0])
counts it. No data of it is read and nothing of it is sent. An empty chain
(header only) and a chain longer than 16 descriptors (including a loop of
``next`` indices) are rejected this way.

The byte limit keeps every accepted chain releasable. With the read rule
above, a buffer of ``n`` bytes costs at most ``ceil((n + 31) / 256)`` reads and
``ceil((n + 31) / 32)`` beats. Over 16 buffers and 9228 bytes the worst case
is 53 reads (every buffer cut just past a boundary) and 319 beats, well within
the 128 read slots and the 1024 ROB beats. The fetch therefore checks only
bytes and descriptors, and a chain can never hold resources that it cannot
complete with.

Freeze and restore
------------------

Software sets FREEZE in CONTROL. From the cycle the command reaches the core,
doorbells are accepted and dropped, the merge buffer drains into CTX1, the
scheduler stops, and the descriptor fetch claims no new block. It reads the
avail entries of every block it has claimed (up to 16), because next-avail
already points past them, finishes the chain it is walking, and enters every
claimed chain not yet walked in INFL by its queue and head alone. The gather
begins no new chain and finishes every chain it has begun. Once the merge
buffer is empty and the fetch, gather, reorder, assembler and used writer are
idle, and no rejected chain waits at the begin pointer, the snapshot writes the
image (contexts, then the INFL entries of the chains fetched but not begun,
oldest first) and sets FROZEN. The image format is in the microarchitecture
document (Snapshot image).

When FREEZE is cleared without a restore, the engine first stops dropping
doorbells, then re-reads the avail index of every enabled queue from host
memory (2 bytes at ``avail_addr + 2``), and then starts the scheduler. The
chains left in INFL go on where they stopped.

Restore is set after a core reset and INIT_DONE, before any doorbell. Only an
engine fresh from a core reset, with no block fetched, takes it, and a RESTORE
set at any other time, frozen included, is ignored. The engine drops doorbells
and waits for the merge buffer to drain, reads the image one read at a time
(the contexts in 32 reads of 256 bytes, the INFL entries in 16 reads of 128
bytes at ``IMAGE_ADDR + 8192 + 128 x j``), writes every context row, and passes
each valid INFL entry of the image to the fetch, which walks that chain again
from its head without reading the avail ring. It then stops dropping doorbells,
re-reads every enabled queue's avail index as above, sets RESTORE_DONE and
starts the scheduler, so the replayed chains go first.

An avail index from a doorbell or a re-read is written only when the queue is
enabled and the index is further ahead of next-avail than the stored one, and
no more than the queue size ahead:
``distance(avail, next) < distance(new, next) <= size``, with distances modulo
2^16. A doorbell sent before a re-read can arrive after it, and without this
rule it would move the avail index back (see Protocol model).

A doorbell dropped during a freeze is never lost: the guest wrote the index
to memory before it rang, and the re-read starts only after dropping has
stopped. Pending queues are those whose avail and next-avail indices differ,
so the image needs no pending vector.

Resets
------

Each reset is asserted asynchronously and released through ``vtx_reset_sync``
in its own domain, so the logic leaves reset on the second edge of its clock
after the pin rises. Every port behind a domain in reset holds its ``valid``
and ``ready`` outputs low.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset empties the engine. It forgets outstanding tags, packets in the
reorder buffer, INFL and the merge buffer, and it drops a frame in the middle
of the stream without ``tlast``. A completion that arrives later for a
forgotten tag could not be told from a new read's, so the tile must reset the
fabric adapter's read channel and the stream receiver with ``core_rst_n`` (see
the Lonavala-VTX integration notes).

After the release the context clears all 256 CTX1 rows, one a cycle, and
CTX0 rows keep their contents. Until it has finished (256 cycles, INIT_DONE in STATUS), ``doorbell_ready`` is low and
queue commands from the ring wait. Every queue is then disabled. In the first
cycle after the release, ``dma_rd_cpl_ready``, ``dma_wr_valid``,
``dma_rd_req_valid``, ``tx_tvalid`` and ``doorbell_ready`` are low, so no
transfer happens in it. ``dma_rd_cpl_ready`` rises on the next edge.

The ring side receives the core reset through its own ``vtx_reset_sync`` on
``ring_clk``, so it sees a pulse of any width, and it holds the reset until
the second ring edge after ``core_rst_n`` rises. It reports CORE_IN_RESET in
STATUS and holds its command handshake idle, so the reset issues no command. The ring node's CONTROL and IMAGE_ADDR keep what software
last wrote. In the core, CONTROL is cleared and IMAGE_ADDR is taken from the
first command transfer after the reset, whether or not that transfer marks
IMAGE_ADDR as written. No freeze or restore can start before that transfer,
so every freeze or restore after a core reset (power-up included) uses the
IMAGE_ADDR that the ring node reads, even when an IMAGE_ADDR write met the
reset and was dropped. CONTROL is applied only from a transfer that marks it
as written, as the interface description gives, so a FREEZE left set in the
ring node is not applied by an unrelated queue command. The engine then runs
unfrozen while CONTROL reads FREEZE, so after a core reset you write CONTROL
(normally 0) before you rely on the freeze state.

A core reset of any width ends a status or command transfer in progress at
the ring side, and the core starts its next transfer only after the ring side
has seen the reset end and seen the core active again. The first word after
the reset (INIT_DONE = 0) then reaches STATUS within about 100 ns of the
release.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset clears the ring node's registers except QUEUE_CMD, QUEUE_DATA0 and
QUEUE_DATA1, which have no reset. The node then passes and serves nothing until
``ring_in_valid`` has been low for a cycle, so the tail of a frame cut by the
reset is dropped. The core keeps running with its last CONTROL, IMAGE_ADDR and
queue values and sees the reset as a level that holds its side of the
handshakes idle, so the reset issues no command. The ring node's copies of
CONTROL and IMAGE_ADDR read as 0 afterwards, and every command transfer
carries them, so software writes CONTROL and IMAGE_ADDR again before any other
command after a ring reset. A command in transfer when either side is reset
is performed whole or not at all.

Clocks and modes
----------------

=========  =============  ======================================================
clock      period         use
=========  =============  ======================================================
core_clk   1.111 ns       every unit but the ring node, with one tree
                          from the north-centre pin
ring_clk   10 ns          ring node and its registers, asynchronous to
                          ``core_clk``, with a small tree in the west
                          region
=========  =============  ======================================================

The ``func`` mode runs both clocks at speed with ``scan_en`` and
``scan_mode`` low. The ``shift`` mode runs both at 10 ns with both high:
``scan_mode`` bypasses the reset synchronizers and ``scan_en`` opens every
clock gate. The ``ring_clk`` flops form scan chain 0 and the ``core_clk``
flops chains 1 to 15, so no chain mixes clocks, and no chain ends on a
synchronizer's first stage.

Only two things cross between the clocks: the command and status
four-phase handshakes (request and acknowledge each through ``vtx_sync``, with
the data word held and not reset) and the reset levels. Each domain's active
level and the ring side's view of the core reset cross through ``vtx_sync``,
and ``core_rst_n`` also enters the ring domain through a ``vtx_reset_sync``. Freeze
and restore are level bits, not pulses.

The macros' clock pins hang on the register tree, 40 ps ahead of its
registers. Clock gates sit at the leaves, one for each 256-bit register
group and for each idle unit.

Timing budgets at the slow corner (SS, 0.63 V, 100 C, 5% OCV, 33 ps setup
uncertainty), all estimates until the first placed run:

* Every port is registered next to its pin. A DMA input arrives 445 ps into
  the cycle, leaving about 600 ps to the port flop, so port budgets are met by
  placement.
* Macro read data is valid 240 ps after the clock with the 10% derate on the
  typical-only views, and inputs need 50 ps of setup. Macro outputs are
  registered before any heavy logic.
* The head release (done-bit check over the head slot, pointer advance, chip
  enable and address of the next bank) has about 950 ps from its flops to the
  macro inputs, which is why it sits between the bank pairs.

Clock trees
~~~~~~~~~~~

``core_clk`` enters at the north-centre pin and clocks about 21,800
registers, the leaf clock gates and the eleven macros. The clock-tree stage
builds its tree in this order:

1. The macros' clock pins are taken off the clock net.
2. Each clock gate is split into leaf gates over at most 24 flops, each
   placed at the centre of its flops. A gate's flops are first split wherever
   they lie more than 15 um apart along either axis, so that no leaf net
   spans a macro or a channel. One reorder queue entry's flops lie up to
   110 um apart, and a single leaf net over them reached 111 ps of clock slew
   at TT.
3. The tree builder builds two H-trees of LVT buffers from one root buffer:
   one over the leaf gates and one over the ungated registers, clustered by
   20 within 50 um under BUFx8 leaf buffers, with BUFx12 above. It balances the
   two by delay buffers at the registers' root. Clock wires are estimated on
   M5 and routed on M4 to M7.
4. Each macro is clocked 40 ps ahead of the register mean at SS, within
   8 ps. A BUFx12 beside its clock pins is fed by a BUFx4 tap placed beside
   the nearest pin of an upper net of the register tree, starting at the net
   that feeds the parent of a leaf near the macro. A tap climbs a level while
   its macro comes less than 32 ps ahead, and a BUFx4 ahead of the macro's
   BUFx12 delays a macro that comes more than 48 ps ahead. The macros need
   50 ps of hold on their inputs, and clocked with their registers they took
   about 6,500 hold buffers on their write data at the tree stage.
5. The register leaves in the pocket west of and between ROB0 and ROB1 (west
   of ROB1 and up to 18 um above the banks) are moved onto a branch of their
   own. The register H-tree has no branch point on that side of ROB0, so the
   builder places those leaves' parents at ROB1's east edge, up to 110 um
   away, and about 180 flops arrived up to 98 ps after the mean. The branch is
   a BUFx12 root at the pocket's centre that drives a BUFx12 for each group
   of at most eight leaves, and it is fed from the level-3 buffer nearest the
   pocket, or from a higher level if the pocket's flops would still arrive
   after the mean.
6. Every other ungated register leaf whose flops' mean arrival at SS lies
   more than 20 ps after the mean of the ungated flops is moved onto a branch
   of its own, one for each 60-um square of the die that holds such leaves,
   built and fed like the pocket's and tapped while its flops would still
   arrive more than 6 ps after the mean. Where the H-tree's branch points
   lie far from a group of leaves, the builder drives them over a long net:
   on the placement of the sixth full pass, two leaves of
   ``u_completion.port_data`` at the south edge hung on a level-7 buffer
   85 um away at mid-height, and twelve port registers arrived 47 ps after
   the mean.
7. BUFx2 delay buffers are added, one round at a time, ahead of each leaf
   gate and of each branch root (the pocket's and step 6's) whose flops'
   mean arrival at SS lies more than 12 ps before the mean of the ungated
   flops.
8. The scan chains are stitched again grouped by clock leaf.

``ring_clk`` gets its own small tree over the ring node's 420 registers in the
west region from the same builder.

The tree stage aligns these branches on wires estimated from placement. After
routing, the skew stage reads the extracted routes and measures every
register's arrival at SS. A branch of the pocket's root or of a step-6 root
whose registers arrive more than 30 ps after the mean moves its input to the
nearest inner net of the register tree, within 40 um, whose arrival brings
them to the mean, with at most two moved branches on one net while another
is within reach. A port register still more than 40 ps after the mean moves
to a register leaf within 25 um whose registers lie within 15 ps of it, and
one more than 40 ps before it gets delay buffers ahead of its clock pin. On
the routed layout of the RTL of 08a7676 the pocket's root net, which spans
87 um, put its far branches 55 to 65 ps after the mean.

The budgets follow from the period. The sign-off bar on a port register's
offset from its clock's mean arrival is 5% of the period, 55.6 ps for
``core_clk`` and 500 ps for ``ring_clk``, at every corner. The tree stage keeps
15 ps of that for routing and the ECO. A register's spread counts twice in
setup and hold against its neighbours, and the third full pass, with 160 ps
of spread, needed 7,275 hold buffers at the tree stage alone. On-chip
variation of 5% on each side costs up to a tenth of the insertion delay below
the point where launch and capture clocks divide. The macros' lead of 40 ps
covers most of their 50 ps of hold and the 8 ps of hold uncertainty, since the
launching flops' clock-to-output supplies the rest. It is taken from the setup
of the macros' write paths, which start at registers and leave the macro
inputs their 50 ps of setup, and is given to their read paths.

=============================  =====================  ========================
figure                         tree stage (SS)        sign-off
=============================  =====================  ========================
port register offset from      40 ps                  55.6 ps, every corner
the mean (``core_clk``)
register spread (min to max)   100 ps                 none
mean insertion delay           470 ps                 none
macro clock offset from the    -40 ps, within 8 ps    none
register mean
clock slew at a register pin   no leaf net across a   60 ps at TT
                               15-um gap
=============================  =====================  ========================

The clock report (``scripts/clock_report.tcl``) measures these figures on the
tree stage's database and on the routed one.

Closure margin
~~~~~~~~~~~~~~

Sign-off needs setup and hold slack of 0 or more at every corner, but the
routed block must sign off with a margin that does not depend on small
differences between builds. Two builds of the same committed flow (the
release 1.0 build and a rebuild of the same commit from an empty build
folder) differed only in the orientation of four hold buffers after the
clock-tree stage, and after detailed routing their worst extracted setup
slack differed by 0.8 ps (-15.87 against -16.64 ps) and their worst hold
slack by 5.9 ps (-17.02 against -11.08 ps). The timing ECO stopped as soon
as setup and hold read 0 or more, so they signed off at +14.2 and +0.1 ps.
The ECO's extraction and sign-off's slow-corner timing agreed to 0.02 ps in
both.

The clock-tree stage no longer mirrors cells, so that step repeats: two
builds of the flow of 5999102 at 12 threads gave the same databases from
the clock-tree stage to detailed routing, although their placements
differed in two cells' orientation. A change of the size that parted the
first two builds (a thread count, a tool version) still moves the routed
slack by as much. The timing ECO therefore works to a setup target of 10 ps
on its own extraction, which holds the larger of the two spreads (5.9 ps)
with 4 ps to spare, and its hold repair may spend setup slack only down to
that target. A build whose last ECO round ends short of the target says so
in the ECO's log and its rounds file (``build/flow/5_eco_rounds.txt``).

Floorplan
---------

The eleven macros take 16,790 um2:

=================  =========  ============  ===========  ===========
macro              instances  size (um)     each (um2)   total (um2)
=================  =========  ============  ===========  ===========
fakeram_256x128    3          16.72 x 84    1,404        4,213
fakeram_256x64     1          16.72 x 42    702          702
fakeregfile_64x64  3          8.36 x 28     234          702
fakeram7_256x256   4          33.25 x 84    2,793        11,172
=================  =========  ============  ===========  ===========

Standard cells were estimated at 10,200 um2 after scan, the clock tree and
repair, counting the reorder write queues (about 4,300 flops) and a 4-beat
descriptor landing buffer, which gave about 325 x 162 um as a 2:1 rectangle
at 52% utilization. The measured design is larger, so the outline is sized
from the synthesized netlist instead.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the release that adds the skid registers on the
``dma_wr_ready`` and ``tx_tready`` paths and the fetch's store stage. Its
synthesis gives 105,775 cells, and 15,681 um2 of standard cells once every
flop is swapped for its scan twin. With the macros' 16,790 um2 and 4% for
growth to placement, 52% utilization in a 2:1 rectangle fixes the outline:

==============  ===================
die             362.88 x 181.44 um
die area        65,841 um2
core            358.56 x 177.12 um
core area       63,508 um2
==============  ===================

Placement of the frozen RTL reaches 52.2% utilization in this core. A later
change to the RTL needs a reason from a report, a review or a failing test.
The floorplan stage keeps this outline for every later RTL: the mended RTL
of 08a7676, with 16,005 um2 of cells after the scan swap, reaches 52.7% at
placement.

=============================  =================================================
region                         contents
=============================  =================================================
south centre, flush south      ROB0 (mirrored, pins east), channel A (18 um),
                               ROB1 (pins west), centre gap (30 um) with META0
                               and META1 flush south and the head release above
                               them, ROB2 (mirrored), channel B (18 um) and
                               ROB3, 4 x 33.25 + 2 x 18 + 30 = 199 um wide and
                               centred
south east, flush south        TAGRF beside the completion and read-request
                               control pins
north-west corner              CTX0 and CTX1 as a mirrored pair facing a 10-um
                               channel, the scheduler below them
north-east corner              DCACHE and INFL as a mirrored pair, with the
                               gather and used writer
west, below the contexts       doorbell intake, ring node, register access,
                               snapshot
band above the banks           completion intake, write queues, checksum,
                               aligner, stream registers
north centre                   descriptor fetch
=============================  =================================================

The south edge carries 999 pins: 32 byte lanes of 26 pins each (8 of
``dma_rd_cpl_data``, 8 of ``dma_wr_data``, 1 of ``dma_wr_be``, 8 of
``tx_tdata`` and 1 of ``tx_tkeep``) and 167 control pins. Over 325 um that is
one pin every 0.33 um, about seven 48-nm tracks. The west edge carries the 26
doorbell and 20 ring pins, and the north edge the clock, reset and 34 scan
pins. The pin order is in the integration notes.

Macro pins are on M4 along one long edge, and the macros block M1 to M4.
Lane signals cross the banks on M5 to M7. Channels A and B and the band above
the banks are the crowded places, so the first placement is judged on their
congestion map before any routing, and soft blockages keep the placer from
packing the channels' mouths.

The grid has M1 and M2 rails, M5 and M6 straps and M7 straps that are the
block's supply pins, with M5 straps over each macro's M4 pins. Signals use M2
to M7. Static IR drop is held to 3% a rail with the macro powers of the
requirements (39.5 mW for the eleven macros), and the tile above must take its
own share of the drop.

Revision B
----------

Revision B lets a packet whose virtio-net header has ``NEEDS_CSUM`` clear cut
through the reorder buffer. The head release reads the beats of each landed
read in chain order in both revisions, and revision B permits the first
stream beat of such a packet as soon as it is assembled, instead of once every
read has landed. A packet with ``NEEDS_CSUM`` set is still permitted only once
every read has landed, because the checksum field can lie anywhere in the
frame and the insert needs the whole sum. Order, checksums, the frame bytes, the used elements, freeze and
restore, and every revision A target are unchanged.

Cut-through latency
~~~~~~~~~~~~~~~~~~~

With no packet ahead, the first stream beat of a cut-through packet leaves
``7 + m`` cycles after the reference beat. ``m`` is the number of its
completion beats (those that hold the header and frame bytes 0 to 31) that
the head release still has to read once the reference read has landed, as in
Release latency. Reads answered in chain order leave at most 3 (8 cycles for a
header alone followed by twelve 1-byte buffers), while a header read that
lands after all the others leaves all of them (20 cycles for the same chain).
The requirements' 10 cycles therefore hold whenever ``m`` is at most 3. The reference beat is the last
completion beat of the reads that hold any byte of that stream beat, which are
the 12 header bytes and frame bytes 0 to 31 (the whole frame when it is
shorter than 32 bytes):

* When the first buffer holds the header and 32 frame bytes, one read holds
  them all, because reads are split from the buffer's start and a first read
  covers at least 225 bytes. The bound then counts from the last beat of the
  packet's first read.
* When the header has its own descriptor, the bound counts from the later of
  the header read and the read that holds frame byte 31 (or the frame's last
  byte).
* A buffer that ends before frame byte 31, or a short buffer between the
  header and frame byte 31, adds its read to the set, because the first
  stream beat needs its bytes too.

The pipeline from the reference beat is the one in Release latency, and the
``cut_through`` run measures 8 to 10 cycles.

A later read that lands late
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release of a cut-through packet can reach a later read before that read
has landed. The head release then stops at the read's first beat until its
done bit is set, and the beats already released drain through the assembler.
The aligner sends a stream beat only when it holds 32 frame bytes or the
frame's last byte, so ``tx_tvalid`` falls inside the frame after the last
full beat and stays low until the late read lands. It rises again through the
same pipeline as a first beat. A beat offered on ``tx_`` is still held until
it is taken, and ``tx_tdata``, ``tx_tkeep``, ``tx_tlast`` and ``tx_tuser`` are
those of revision A. The gap has no bound of its own, because it lasts as long
as the DMA read. In revision A, ``tx_tvalid`` can already fall inside a frame,
but never to wait for a read. The release reads one completion beat a cycle,
so a stream beat whose bytes lie in ``k`` completion beats that hold no byte
of the beat before follows that beat after ``k - 1`` idle cycles. The worst chain that Chains
accepts has fifteen 2-byte buffers after the header's, each across a 32-byte
boundary, which gives 30 beats and a gap of 29 cycles.

Packets behind the waiting one wait too, since release stays in order. The
packet's number, read slots and ROB beats are held until its last beat is
released. A freeze waits for a frame that has begun, so
the snapshot is written only after the late read has landed and the frame
has left. A core reset during the gap cuts the frame without ``tx_tlast``, as
in revision A.

ECO
~~~

Revision B adds the cut-through term to the permit beside the head release
and changes nothing else. The permit register is loaded every cycle with
``start_term``, the landed bit of the assembler's start packet
(``reads_landed[start_packet]``), and revision B makes the term
``reads_landed[start_packet] | ~needs_csum[start_packet]``. The
``NEEDS_CSUM`` flags already sit in 64 flops beside the head release, and
the start packet's six register outputs already select the landed bits. The
flag of a packet is written from the header beat of its first read, and the
assembler uses the permit only for the packet's first stream beat, which
follows that header beat through the release and the aligner, so a stale flag
of the number's previous packet is never used. The ECO is therefore a
64-to-1 selection of the flags by the same six nets and one gate that joins
it to the landed term in front of the permit register's D input. It adds no
flop; a new flop would join the nearest clock leaf and scan chain. The ECO
is a Tcl stage on revision A's routed database that routes the changed nets
as revision A's timing ECO does, with its RTL change as a patch, proved
equivalent to the patched RTL, and limited to 150 added and 300 moved cells.

The revision B level ``lonavala_vtx_revb`` is signed off with the same
limits, the goal ``bench_cut_through_cycles`` of at most 10, and the ECO's
own goals. ``make revb-rtl`` copies the RTL and the testbench to
``build/revb``, applies the RTL patch and the testbench patch from ``eco/``,
and writes the patched design's file list there, so revision A's sources
stay as they are.

Verification
------------

The testbench is written from this specification and the reference model,
and checks every frame, used element and image against the model. Its runs:

=============  ================================================================
run            what it covers
=============  ================================================================
workload       frames of 256 bytes and up at full rate, with at most four tags
               interleaved, printing ``cpl_beats_per_kcycle`` and the
               stream rate and giving the activity for power
small          back-to-back 64-byte frames from four queues and from one
               queue of 2048 entries, with descriptor tables 32-byte aligned
               and at 16 mod 32, printing ``cycles_per_small_packet`` and
               ``cycles_per_table16_packet``, and the spread-queue case
               separately
latency        first-beat latency with no packet ahead, both revisions,
               including a separate header descriptor, a last beat that
               waits in a write queue (below), chains of short buffers with
               reads answered in chain order and with the header read
               landing last (Release latency), and a lone chain's first
               data read after its descriptor beat (Fetch to first read)
freeze         freeze and restore in traffic, unfreeze, replay first, a
               freeze with all 256 INFL entries held by unbegun chains, and
               FROZEN against the write transfer of the last image beat
reset_core     core reset alone in traffic and an access in the first cycle
               after it, and a second QUEUE_CMD written while the first
               waits for the core in reset, which is dropped, two freezes
               (IMAGE_ADDR never written, and after a core reset that met an
               IMAGE_ADDR write), and STATUS read after 154 core resets of 1
               to 14 cycles with a status transfer in flight and after 45
               resets of 10 to 14 cycles just behind a frame's status word.
               Queue reads meet a core reset at each ring cycle of their
               transfer, and QUEUE_DATA0 read on the second ring edge after
               the fall must already hold what the transfer ends with (the
               row, or the written value with DROPPED). A core reset with
               ``scan_mode`` high and both clocks running must leave
               CORE_IN_RESET at 0 while ``core_rst_n`` is high.
reset_ring     ring reset alone in traffic, a frame cut by the reset, an
               access in the first cycle after it
random         random completion order, interleave and back-pressure on every
               port, index and ROB wrap
chains         16-descriptor chains, oversized, empty and malformed chains,
               head and next indices at or above the queue size, and
               descriptor tables at 16 mod 32
review         one directed case for each review finding and each model
               counterexample, older and newer doorbells for one queue in
               the merge buffer, and round-robin claims over queues of
               different groups
cut_through    revision B only: first-beat latency of cut-through packets
               with their later reads held back, packets with
               ``NEEDS_CSUM`` and late reads, chains of short buffers with
               and without ``NEEDS_CSUM``, mixed traffic with random late
               reads, a freeze behind a frame that waits for a read, a freeze
               in traffic, and a ring reset and a core reset in traffic while
               a frame waits, printing ``cut_through_cycles``
=============  ================================================================

The reference model selects the release rule with the define
``VTX_REVISION_B``, which only revision B's file list sets. The revision B
testbench runs every run above and checks every frame against the rule. Each
packet read must be the one that the split rule gives, a frame's first beat
must come after the reads that the model says it needs, and a packet that
does not cut through must not start before its last read has landed. Each
run reports how many frames left before their last read landed and the
longest gap of ``tx_tvalid`` inside a frame.

Every run that lifts a freeze checks that the engine reads every enabled
queue's avail index before it issues any other read, because the chains left
in INFL go on only after the re-read.

The queued-beat case of the latency run sends packet A (3 to 6 beats) and
packet B (384 bytes in two reads) and holds B's last beat until the edge on
which the head release reads A's last beat from the same bank. The bench
finds that bank from the read requests, since ROB beats are allocated in
ring order from 0 after reset. B's first stream beat follows A's release, so
it must leave exactly one cycle later, counted from B's last completion beat,
than when that beat arrives a cycle after the read. The case runs four times
in a row for each bank, so that the beat takes every entry of the bank's
write queue, with B's packet number ending in 00 and in 11, and the frame
check covers the beat that waited. Because the queued beat holds none of B's
first stream beat, its wait does not show in the latency.

Weaknesses
~~~~~~~~~~

Two mutants of the sign-off draw survive every run, and no test is written
for them:

* ``u_assembler.u_meta0.read_enable`` stuck at 1. META0 is then read on every
  edge instead of only on a packet's first beat. Its read data is taken only
  on the edge after a first-beat read, into the packet's context and into
  ``fetch_frame_bytes``, which is used only in the next cycle. A read on that
  edge changes the data only after the edge, so every value that reaches an
  output is the word that the first-beat read returned, and no input
  sequence can tell the two apart. The mutant is equivalent, although the
  prover did not decide it within its time.
* The first stage of the ring node's synchronizer of the core's command
  acknowledge (``u_ring_node.u_sync_command_acknowledge``) never reset. Its
  second stage is still cleared while the node holds the core reset, so the
  two differ only in the value that the second stage takes on the first ring
  edge after the release, which the node reads one edge later. On that edge
  the node is idle, because any command that met the reset has been ended as
  DROPPED, and no new command can start, because ``core_active_seen`` is
  still 0. From the next edge on both hold the same samples. The mutant is
  taken as equivalent, although the prover did not decide it within its
  time. The ``reset_core`` run catches the same synchronizer with both stages
  unreset.

The lone-chain case of the ``latency`` run catches ``finish_bypass`` stuck at
0 in ``vtx_descriptor_fetch``. The walk then never hands a one-descriptor
chain straight to the gather, and every chain passes through INFL and a second
DCACHE read. Only timing changes, and the throughput and first-beat figures
stay where they were (64-byte frames 3.80 cycles a packet against 3.81,
completion rate and first-beat latency unchanged). A lone chain's first data
read leaves 4 cycles later than Fetch to first read gives, 14 and 29 cycles
after its descriptor beat for descriptor reads of 1 and 16 against 10 and 25
(``+test=latency`` on the RTL of commit 688ca2d, with the mutant applied by
hand to a copy), so the run fails.

Protocol model
~~~~~~~~~~~~~~

``model/murphi/vtx_protocol.m`` is a model of the messages: guests posting
and ringing, the doorbell port and merge buffer, context updates as atomic
read-write pairs, claims, avail and descriptor reads, host memory serving
reads in any order, completions landing in any order, the gather, release in
allocation order, the used writer, freeze, image, unfreeze, and a core reset
followed by a restore with replay and re-read. It runs at 2 queues (one of
them starting at index 6, so its indices wrap), rings of 2 entries, indices
modulo 8, 3 packets a queue, 2 tags, 4 INFL entries, blocks of 2, 2 packet
numbers and one freeze. A message that its receiver does not expect fails an
assertion. It checks that no avail entry is read before it is posted, that
every packet is sent exactly once and in queue order, that used elements come
in order with the right length and the used index equals their count, and
(as a liveness property) that every posted packet can still be sent and used
from every state.

It leaves out: more than one read a chain, the descriptor read as a separate
message from the avail read (the two are one read here), used bursts, the
ring access to rows, and a second freeze. Malformed chains are posted on
queue 0 only. With two freezes and no malformed chains it also passes
(6.9 million states, 136 s), which the script does not run.

It found three faults in the rules as first written, each fixed above:

1. A doorbell sent before a re-read arrives after it. The guest posts two
   entries on a queue (avail index 1, then 2) and rings twice while the
   engine is frozen. After the freeze is lifted, the doorbell carrying 1 is
   accepted but still in the merge buffer when the re-read sets the avail
   index to 2. The fetch claims
   entries 0 and 1, and then the doorbell writes 1, behind next-avail. The
   queue looks 7 entries ahead (65,535 with 16-bit indices) and the fetch
   reads entries never posted. The avail index is now written only when it
   moves ahead, within one queue size of next-avail.
2. Dropping doorbells until the re-read has finished loses them. The re-read
   of queue 1 reads its avail index, then the guest posts two entries and
   rings twice, and both doorbells are dropped. The re-read writes the old
   index, and the queue never runs again. Dropping now stops before the first
   re-read is issued.
3. A rejected chain at the begin pointer when the image is written is
   returned after it. The snapshot images it as not begun, the used writer
   then writes its zero-length used element, and after the restore it is
   walked and returned again, so the guest sees two used elements for one
   chain. The image now waits until no rejected chain waits at the begin
   pointer.

It also showed that the window of one queue size is needed: with the
further-ahead test alone, a doorbell from before the re-read still moved the
index back once next-avail had passed it.

Reorder model
~~~~~~~~~~~~~

``model/murphi/vtx_reorder.m`` models the reorder pipeline cycle by cycle at 2
banks, 8 ROB beats, 3 slots, 2 tags, 2 packet numbers, reads of 1 or 2 beats,
packets of 1 or 2 reads and 3 packets in all, in both revisions (revision B
is a start state). Each cycle the host offers a beat of any issued tag or
none, and the stream output takes a beat or stalls. It holds the completion
port register, the TAGRF lookup stage, the registered ``ready``, the write
queues with the reader's priority and the hold at fewer than three free
entries, the slot table with landed bits and queued-beat counts, the
``NEEDS_CSUM`` flags, the head release in chain order, the per-number counts
of landed reads and partials taken two edges after landing, the permit and
total registers, and the assembler's input queue, aligner stages and
checksum stage with ``start_packet`` and ``start_hold``. A packet number is
freed only once its last beat is released and its first stream beat has
left. The model checks that:

* the reader never reads a beat before it is written, no write lands on an
  unreleased beat, and every beat is released once and in order;
* a read is counted only after it lands;
* a first stream beat belongs to the start packet, is let go by its own
  packet's permit, and leaves only once every read of its packet is counted
  (in revision B, only for a packet with ``NEEDS_CSUM``);
* the first stream beat takes its own packet's checksum total, and only once
  that total is final;
* a packet number is not reused while its last beat, its first stream beat
  or a count for it is still outstanding;
* every packet can still be released from every state.

It found no fault in the rules as written (``make model``: 5,563,740 states,
136 s on 3 threads at 5035b4c). Each of the following changes is caught
with an error trace: a hold cleared one edge before the permit, a permit
taken for the head packet instead of the start packet, a read counted
before it lands or without the two-edge delay, a packet number freed before
its first beat has left, a revision B flag written only for a number's first
packet, and a permit never given. The aligner's flush cycle is not modelled,
and the per-number state, which the RTL does not reset, starts at 0.

A write queue never holds more than one beat in the model at 2 tags and 3
slots. A bank is read at most every
other cycle, and 8 ROB beats cannot hold enough outstanding reads to put three
beats in a row into one bank. The queue depth and the hold threshold are
therefore not checked by the model. They rest on the derivation in
Completion ready and the write queues, and the ``random`` and ``review`` runs
interleave five or more tags into one bank to cover them.

Each counterexample is a directed case of the ``review`` or ``freeze`` run:

====  ========================================================================
case  stimulus and expected result
====  ========================================================================
M1    Post two entries on a queue and ring twice while frozen. Lift the
      freeze, hold the doorbell carrying the first index at the port until
      the re-read has returned the second and the fetch has claimed both,
      then deliver it. Nothing is fetched beyond the posted entries and each
      frame is sent once.
M1a   With next-avail at 8, deliver a doorbell carrying 7. It is dropped.
M2    Lift a freeze, serve one queue's re-read with its old index, then post
      an entry and ring before the re-read lands. The doorbell is accepted
      and the frame is sent without another doorbell.
M3    Post one malformed chain and set FREEZE as its block is walked, with
      nothing else in flight. Reset the core and restore. The chain gets
      exactly one zero-length used element.
====  ========================================================================

``scripts/run_models.sh`` runs both models outside CI:

=============  ============  ==============  ========  ==================
model          states        rules fired     time      result
=============  ============  ==============  ========  ==================
vtx_protocol   5,967,124     24,795,786      133 s     no error
vtx_reorder    335,652       2,128,968       13 s      no error
=============  ============  ==============  ========  ==================

Times are with 4 threads on the development machine.
