Lonavala-VTX microarchitecture
==============================

This document gives the units of ``lonavala_vtx``, the signals between them and
the host-memory formats that the engine reads and writes. You need it when you
change a unit or write a check against a unit boundary. The port-level
behaviour is in the interface description, and the requirements, budgets and
derivations are in the specification.

Conventions
-----------

Units with clock gates take ``scan_en``, which opens every gate in scan shift.

Every unit runs on ``core_clk`` unless stated. ``rst_n`` is the core reset
after ``vtx_reset_sync``, used as a synchronous active-low reset. Flops that
hold only data (wide data registers, queue entries) have no reset. Every
handshake between units is valid/ready unless a signal is marked *no ready*:
a transfer happens in a cycle in which both are high, and ``valid`` never
waits for ``ready``. A *pulse* is high for exactly one cycle for each event.
A *level* stays high while its condition holds.

``TAGS`` is the number of outstanding read tags (40 to 64). Tag numbers are
``0`` to ``TAGS-1`` on a 6-bit field.

Sizes fixed by this document:

========================  =======  ===========================================
name                      value    meaning
========================  =======  ===========================================
``ROB_BEATS``             1024     reorder buffer beats, four banks of 256
``SLOTS``                 128      read slots in the reorder queue
``PACKETS``               64       packets between allocation and release
``CHAIN_DESCRIPTORS``     16       longest accepted chain
``MAX_CHAIN_BYTES``       9228     longest accepted chain, header included
``HEADER_BYTES``          12       virtio-net header
========================  =======  ===========================================

Host-memory formats
-------------------

Queues are virtio 1.x split virtqueues. A descriptor is 16 bytes: address
(64), length (32), flags (16, bit 0 ``NEXT``, bit 1 ``WRITE``, bit 2
``INDIRECT``), next (16). The avail ring holds flags (16), idx (16) and
``size`` 16-bit entries starting 4 bytes into the ring. The used ring holds
flags (16), idx (16) and ``size`` 8-byte elements (id 32, len 32) starting 4
bytes into the ring. Queue sizes are powers of two from 1 to 32768.

The first 12 bytes of every chain are the virtio-net header: flags (8, bit 0
``NEEDS_CSUM``), gso_type (8), hdr_len (16), gso_size (16), csum_start (16),
csum_offset (16), num_buffers (16). Only ``NEEDS_CSUM``, csum_start and
csum_offset are used. The frame is the rest of the chain.

A DMA read of ``len`` bytes at ``addr`` returns every 32-byte aligned beat that
the range touches, in address order, with byte lane ``k`` of a beat holding the
byte at ``beat_address + k``. ``dma_rd_cpl_last`` marks the final beat of the
tag. A DMA write is one beat to a 32-byte aligned address with byte enables.

Context rows
~~~~~~~~~~~~

==========  ============  =====================================================
row         bits          field
==========  ============  =====================================================
CTX0        [63:0]        descriptor table address (16-byte aligned)
CTX0        [127:64]      avail ring address (2-byte aligned)
CTX1        [61:0]        used ring address bits [63:2]
CTX1        [77:62]       queue size (entries, power of two, 1 to 32768)
CTX1        [93:78]       avail index (latest from a doorbell or refresh)
CTX1        [109:94]      next-avail index (first avail entry not fetched)
CTX1        [125:110]     used index (next used element to write)
CTX1        [126]         enable
CTX1        [127]         reserved, written as 0
==========  ============  =====================================================

A queue is *pending* when it is enabled and its avail index differs from its
next-avail index.

INFL entries
~~~~~~~~~~~~

One 64-bit entry a chain, written by the descriptor fetch in fetch order and
retired by the used writer in the same order.

==========  =====================================================
bits        field
==========  =====================================================
[0]         valid
[1]         error (chain rejected, no data is read)
[9:2]       queue
[25:10]     head descriptor index (used element id)
[39:26]     frame bytes (chain bytes less the header; 0 on error)
[47:40]     first DCACHE row of the chain
[52:48]     descriptors in the chain (1 to 16)
[59:53]     reads of the chain
[63:60]     reserved, 0
==========  =====================================================

Snapshot image
~~~~~~~~~~~~~~

The image is 320 beats (10,240 bytes) at ``IMAGE_ADDR`` (32-byte aligned).
Beats 0 to 127 hold the CTX0 rows, two a beat, queue ``2b`` in lanes 0 to 15
and queue ``2b+1`` in lanes 16 to 31. Beats 128 to 255 hold the CTX1 rows in
the same way. Beats 256 to 319 hold 256 INFL entries, four a beat, oldest
first: the chains that were claimed but not begun, followed by entries with
valid = 0. Each row and entry is little-endian in its field, with its bits 0
to 7 in the field's lowest lane. A restore uses only valid, queue and head. A
chain that was claimed but not yet walked when the freeze came has its other
fields 0, and a walked one has them as walked.

Units and their signals
-----------------------

Signal names below are the port names of each unit. A name such as
``fetch_claim_*`` is a group whose members are listed with it.

vtx_doorbell
~~~~~~~~~~~~

Holds the ``doorbell_`` port registers and an 8-entry merge buffer keyed by
queue, each entry holding the furthest avail index rung for it. A doorbell
for a queue already in the buffer replaces its index only when the new index
is 1 to 2^15 ahead of it (modulo 2^16). The oldest entry is written to the
context when the context accepts it.

================================  ===  ========================================
signal                            dir  meaning
================================  ===  ========================================
``doorbell_valid/ready/queue/``   io   top-level port (``ready`` registered)
``avail_idx``
``update_valid/ready``            out  to ``vtx_context``
``update_queue[7:0]``             out
``update_avail[15:0]``            out
``init_done``                     in   level: CTX1 has been cleared
``discard``                       in   level from ``vtx_snapshot``: accept and
                                       drop doorbells; the buffer still drains
``empty``                         out  level: merge buffer empty
================================  ===  ========================================

``doorbell_ready`` is low in reset and until ``init_done``, and low in the
cycle after one in which the entries held, the doorbell in the port register
and ``doorbell_ready`` itself add up to 8, so that a doorbell taken in that
cycle still fits. While ``discard`` is high, doorbells are accepted and
dropped.

vtx_context
~~~~~~~~~~~

The only user of CTX0 and CTX1. After reset it clears all 256 CTX1 rows (one
row a cycle, 256 cycles) and then raises ``init_done``. Every update is a read
of the row on one cycle and its write on the next, with no other access
between them. A read on the cycle after a write to the same queue takes the
written row (forwarding). Requests are served one at a time, in the fixed
priority ring, snapshot, used, doorbell, refresh, fetch. ``pending[q]`` is
recomputed on every CTX1 write of queue ``q``.

====================================  ===  ====================================
signal                                dir  meaning
====================================  ===  ====================================
``pending[255:0]``                    out  level per queue
``init_done``                         out  level
``doorbell_update_*``                 in   valid, ready, queue, avail[15:0].
                                           Writes the avail index if enabled
                                           and the value is further ahead of
                                           next-avail (modulo 2^16) than the
                                           stored avail index, and no more
                                           than the queue size ahead.
``refresh_update_*``                  in   valid, ready, queue, avail[15:0],
                                           with the doorbell's rule.
``fetch_claim_valid/ready``           in
``fetch_claim_queue[7:0]``            in
``fetch_claim_max[4:0]``              in   1 to 16 entries wanted
``fetch_grant_valid``                 out  pulse, 2 cycles after the claim
                                           is accepted
``fetch_grant_count[4:0]``            out  0 to 16; entries claimed, never
                                           past the end of the ring, 0 if the
                                           queue is disabled or not pending
``fetch_grant_next_avail[15:0]``      out  next-avail before the claim
``fetch_grant_size[15:0]``            out
``fetch_grant_desc_addr[63:0]``       out
``fetch_grant_avail_addr[63:0]``      out
``used_update_valid/ready``           in
``used_update_queue[7:0]``            in
``used_update_count[4:0]``            in   1 to 16 elements to add
``used_grant_valid``                  out  pulse, 2 cycles after accept
``used_grant_used_idx[15:0]``         out  used index before the update
``used_grant_size[15:0]``             out
``used_grant_used_addr[63:0]``        out  (low two bits zero)
``ring_access_*``                     in   valid, ready, write, select (0 CTX0,
                                           1 CTX1), queue[7:0], wdata[127:0]
``ring_access_rsp_valid``             out  pulse, 2 cycles after accept
``ring_access_rsp_rdata[127:0]``      out  row before the access
``snap_access_*``                     in   as ``ring_access_*``
``snap_access_rsp_*``                 out  as ``ring_access_rsp_*``
====================================  ===  ====================================

The fetch claim advances next-avail by the count it grants. A ring or
snapshot write replaces the whole row. Requests are refused (``ready`` low)
until ``init_done``.

vtx_scheduler
~~~~~~~~~~~~~

Round robin over ``pending & ~busy``, a 16 x 16 two-level arbiter whose first
level (one request bit for each group of 16 queues) is registered. The group
of the last grant is chosen again while it has a pending queue above the
last one granted, and a newly chosen group starts from its lowest pending
queue, so every pending queue is granted once a round in queue order.

=============================  ===  ===========================================
signal                         dir  meaning
=============================  ===  ===========================================
``pending[255:0]``             in
``enable``                     in   level: 0 while frozen or restoring
``grant_valid/ready``          out
``grant_queue[7:0]``           out
=============================  ===  ===========================================

A grant may name a queue whose last block is still being claimed. The claim
then returns count 0 and costs one context access.

vtx_descriptor_fetch
~~~~~~~~~~~~~~~~~~~~

Takes grants, claims blocks of up to 16 avail entries, reads them, reads
descriptors in blocks of up to 16 contiguous entries (15 from an address at
16 mod 32, and then the next entry alone when it heads the block's next
chain), walks each chain, writes its descriptors into consecutive DCACHE rows
and its INFL entry, and hands
the chains to the gather. It owns DCACHE and INFL. It keeps up to 16
descriptor reads, the one that the walk is in and 15 issued ahead of it, so
that blocks at 16 mod 32, two reads each, still cover the round trip at the
64-byte rate. DCACHE rows 0 to 191 are
the descriptor ring, and rows 192 to 255 hold 16 block areas of 4 rows, each
with the block's claim in one row and its avail entries, as they landed, in
up to three. Up to 16 blocks are in flight. Descriptor and avail beats land
in a 10-beat buffer that drains half a beat a cycle into DCACHE, and each read
is issued only once the read before it would have drained, so ``hold`` rises
only when reads return faster than they were spaced. A claim is made only
while 16 INFL entries are free, and a one-descriptor chain with nothing queued
ahead goes to the gather while its row is written. It checks each chain: at
most 16 descriptors, a head and ``next`` indices below the queue size, no
``INDIRECT`` or ``WRITE`` flag, a first descriptor of at least 12 bytes, frame
bytes from 1 to ``MAX_CHAIN_BYTES - 12``. A chain that fails is recorded in
INFL with error = 1 and its head as posted, and is not handed to the gather. A
head at or above the queue size takes a DCACHE row but issues no read.
Once ``freeze`` is high it claims no more, reads the avail entries of every
block it has claimed, finishes the chain it is walking, and writes every
claimed chain not yet walked into INFL with its queue and head alone. When
``freeze`` falls it walks those chains from the first of them and writes their
entries again. DCACHE rows and INFL entries are reserved before a read is
issued, so the walk never waits for space once its data has landed.

Each drained half beat passes through a store stage (``store_valid``,
``store_row``, ``store_word``) and is written into DCACHE one cycle later.
The macro's write inputs then come from flops and not from the landing
buffer's select. A store write takes the DCACHE port ahead of every read. The
landed bits of a read are still set when its last half leaves the buffer, and
the first read that they allow waits behind that half's store write. A walk
therefore starts one cycle later than it would without the stage.

=================================  ===  ========================================
signal                             dir  meaning
=================================  ===  ========================================
``sched_grant_*``                  in   from ``vtx_scheduler``
``claim_*``, ``grant_*``           io   to ``vtx_context`` (fetch claim)
``read_valid/ready``               out  read request to ``vtx_gather``
``read_addr[63:0]``                out
``read_len[8:0]``                  out  1 to 256 bytes
``read_info[31:0]``                out  returned with each beat
``beat_valid``                     in   no ready: a completion beat
``beat_data[255:0]``               in
``beat_info[31:0]``                in
``beat_index[3:0]``                in   beat number within the read
``beat_last``                      in
``hold``                           out  level: landing buffer nearly full
                                        (see ``vtx_completion``)
``chain_*``                        out  descriptor stream to ``vtx_gather``:
                                        valid, ready, addr[63:0], len[31:0],
                                        first, last, queue[7:0], infl[7:0],
                                        frame_bytes[13:0], reads[6:0]
``infl_read_*``                    io   INFL read port for the used writer:
                                        valid, ready, index[7:0]; rsp_valid
                                        (pulse, 2 cycles after accept),
                                        rsp_entry[63:0]
``infl_snap_*``                    io   the same for ``vtx_snapshot``
``infl_retire``                    in   pulse: used writer retired the oldest
``infl_head[8:0]``                 out  oldest entry (next to retire)
``infl_begin[8:0]``                out  next entry that the gather begins
``infl_tail[8:0]``                 out  next entry to write
``replay_valid/ready``             in   from ``vtx_snapshot``: walk the
``replay_queue[7:0]``              in   chain at this head without reading
``replay_head[15:0]``              in   the avail ring
``freeze``                         in   level
``idle``                           out  level: no claim, read or walk in
                                        progress
``error_count[15:0]``              out  chains rejected since reset
=================================  ===  ========================================

``chain_reads`` is the number of reads the gather will make for the chain,
``chain_first`` marks the chain's first descriptor and ``chain_last`` its
last. ``chain_infl`` is the chain's INFL index. ``infl_begin`` advances when
the gather accepts a chain's first descriptor (``chain_first``) and passes
error entries at once. The three INFL positions count modulo 512, so that 256
held entries differ from none, and bits [7:0] are the INFL index.

vtx_gather
~~~~~~~~~~

Splits each descriptor's buffer into reads. A read starts at the buffer's
current address and takes ``min(remaining, 256 - (addr mod 32))`` bytes, so
every read but a buffer's last ends on a 32-byte boundary and no beat is read
twice. Allocates, in order, a packet number for each chain, one slot and
``beats`` consecutive ROB beats for each read, and a tag from a free list.
Writes TAGRF and META0, then issues the read. Arbitrates the read request
port: fetch first, then snapshot, then packet data. Once ``freeze`` is high it
begins no new chain, and it finishes the chain it has begun.

A chain is begun when a packet number is free. Each of its reads then waits
for a slot, its ROB beats and a tag. A chain never waits for space that only
its own release would free, because ``MAX_CHAIN_BYTES`` bounds it to 54 reads
and 319 beats.

==============================  ===  ==========================================
signal                          dir  meaning
==============================  ===  ==========================================
``dma_rd_req_*``                out  top-level port (all outputs registered)
``fetch_read_*``                in   from ``vtx_descriptor_fetch``
``snap_read_*``                 in   valid, ready, addr, len, info[31:0],
                                     kind (0 image, 1 refresh)
``chain_*``                     in   descriptor stream
``tagrf_write_valid``           out  pulse: TAGRF row write
``tagrf_write_tag[5:0]``        out
``tagrf_write_data[63:0]``      out
``tag_free_valid``              in   pulse: tag returned (last beat looked up)
``tag_free_tag[5:0]``           in
``slot_write_valid``            out  pulse: a new read slot
``slot_write_beats[3:0]``       out  1 to 8
``slot_write_first_lane[4:0]``  out  lane of the read's first byte
``slot_write_last_lane[4:0]``   out  lane of the read's last byte
``slot_write_sop``              out  first read of the packet
``slot_write_eop``              out  last read of the packet
``packet_alloc_valid``          out  pulse: a new packet
``packet_alloc_id[5:0]``        out
``packet_alloc_reads[6:0]``     out  reads of the packet
``slot_released``               in   pulse: head passed a slot
``beats_released[2:0]``         in   ROB beats freed this cycle
``packet_released``             in   pulse: last beat of a packet released
``meta0_write_*``               out  valid, addr[5:0], data[63:0]
``freeze``                      in   level
``idle``                        out  level: no chain begun and unfinished,
                                     no read waiting for the port
==============================  ===  ==========================================

Slots, ROB beats and packet numbers are allocated in ring order starting at 0
after reset, and the reorder releases them in the same order, so the gather
counts them and the reorder does not send pointers.

TAGRF rows
~~~~~~~~~~

=========  ==========================  ==================================
bits       packet data (dest 0)        other (dest 1 fetch, 2 image,
                                       3 refresh)
=========  ==========================  ==================================
[1:0]      dest = 0                    dest
[11:2]     ROB beat of the first beat  [33:2] info from the requester
[18:12]    slot
[24:19]    packet
[29:25]    first lane
[34:30]    last lane
[35]       swap (address parity
           differs from frame-offset
           parity)
[36]       sop (the read begins with
           the header)
[63:37]    0                           [63:34] 0
=========  ==========================  ==================================

META0 rows
~~~~~~~~~~

=========  =====================================================
bits       field
=========  =====================================================
[7:0]      queue
[21:8]     frame bytes
[29:22]    INFL index
[63:30]    0
=========  =====================================================

META1 rows
~~~~~~~~~~

Written byte by byte (write mask) by the completion unit as the header lands.

=========  =====================================================
bits       field
=========  =====================================================
[7:0]      header flags
[23:8]     csum_start
[39:24]    csum_offset
[63:40]    0
=========  =====================================================

vtx_completion
~~~~~~~~~~~~~~

Holds the ``dma_rd_cpl_`` port registers and TAGRF. A beat is taken into the
port register on edge 0. Its tag addresses TAGRF in cycle 0, and the row is
read on edge 1. In cycle 1 the beat goes to its destination: the ROB write
path (written or queued on edge 2), the fetch, or the snapshot. A per-tag
counter gives the beat's index within its read. The last beat of a read
returns its tag (``tag_free``) in cycle 1.

For ROB beats the unit also computes the beat's checksum partial: the 16-bit
one's-complement sum of the beat's frame bytes (lanes outside the read's range
and header bytes masked), byte-swapped when the read's swap bit is set, so that
it is in frame-offset parity. The header bytes of a packet's first read lie at
lanes ``first_lane`` to ``first_lane + 11`` of its first beat and, when
``first_lane`` is above 20, in the second beat too. As they land, the unit
writes the flags, csum_start and csum_offset bytes into META1 with a write
mask and reports ``NEEDS_CSUM`` to the reorder.

``dma_rd_cpl_ready`` is a register. It is low in reset, and it is set low for
the next cycle when ``rob_hold``, ``fetch_hold`` or ``snap_hold`` is high.
Three beats can reach cycle 1 after that: the one taken on the edge when
``ready`` falls and the two in the pipeline. Each ``hold`` is raised early
enough for its unit to take those three.

====================================  ===  ==========================================
signal                                dir  meaning
====================================  ===  ==========================================
``dma_rd_cpl_*``                      io   top-level port
``tagrf_write_*``                     in   from ``vtx_gather``
``tag_free_valid/tag``                out  to ``vtx_gather``
``rob_write_valid``                   out  no ready: a beat for the ROB
``rob_write_beat[9:0]``               out  ROB beat address
``rob_write_data[255:0]``             out
``rob_write_slot[6:0]``               out
``rob_write_packet[5:0]``             out
``rob_write_read_last``               out  the last beat of its read
``rob_hold``                          in   level from ``vtx_reorder``
``fetch_beat_*``, ``fetch_hold``      io   to ``vtx_descriptor_fetch``
``snap_beat_*``, ``snap_hold``        io   to ``vtx_snapshot``, same form, plus
                                           ``snap_beat_kind`` (0 image, 1 refresh)
``partial_valid``                     out  pulse, two cycles after its beat's
                                           ``rob_write_valid``
``partial_packet[5:0]``               out
``partial_sum[15:0]``                 out
``header_valid``                      out  pulse in cycle 2 for a flags byte
                                           written on edge 2; the reorder takes the
                                           flag from it directly in that cycle
``header_packet[5:0]``                out
``header_needs_csum``                 out
``meta1_write_*``                     out  valid, addr[5:0], data[63:0], mask[63:0]
====================================  ===  ==========================================

vtx_reorder
~~~~~~~~~~~

Four banks (ROB0 to ROB3, beat address bits [1:0] select the bank), a write
queue of at least four beats a bank, the slot table (beats, first and last
lane, sop, eop) and the head release. A ROB beat is written on edge 2 unless
its bank is being read in cycle 1 or older beats wait in its queue, in which
case it joins the queue. Each bank writes one beat a cycle from its queue or
from the write path. The reader has priority over writes in its bank.

A slot is *landed* when the last beat of its read has passed cycle 1, and
*done* when it is landed and no beat of it waits in a queue. Each packet's
count of reads not yet landed is loaded from ``packet_alloc`` and counted
down by ``rob_write_read_last`` two cycles late, on the edge that adds the
read's last partial to the packet's total.

The head release works in one cycle: it checks the head slot's done bit,
advances the read pointer and drives the chip enable and address of the next
bank. It reads the slot's beats in order, one a cycle, while ``asm_ready`` is
high, so a packet's beats leave as their reads land.

The permit register beside it answers for the assembler's start packet, the
packet whose first stream beat is next: it is loaded every cycle with
``start_term``, which is 1 when every read of that packet has been counted.
Revision B adds ``~needs_csum[start_packet]`` to the term. The flags are
held in 64 flops beside the head release, written from ``header_*``, and the
head packet's flag is passed with its beats to the assembler in both
revisions. A packet number is freed (``packet_released``) once its last beat
is released and the start packet has moved past it, whichever is later,
because its total and its permit are read until its first stream beat
leaves.

==============================  ===  ==========================================
signal                          dir  meaning
==============================  ===  ==========================================
``rob_write_*``, ``rob_hold``   io   from ``vtx_completion``
``slot_write_*``                in   from ``vtx_gather``
``packet_alloc_*``              in   from ``vtx_gather``
``header_*``                    in   from ``vtx_completion``
``slot_released``               out  to ``vtx_gather``
``beats_released``              out
``packet_released``             out
``start_packet[5:0]``           in   from ``vtx_assembler``
``start_permit``                out  registered ``start_term`` of the start
                                     packet of the cycle before
``asm_ready``                   in   level from ``vtx_assembler``
``beat_valid``                  out  no ready: a released beat, one cycle
                                     after its read was issued
``beat_data[255:0]``            out
``beat_first_lane[4:0]``        out  first valid lane of this beat
``beat_last_lane[4:0]``         out  last valid lane of this beat
``beat_sop``                    out  first beat of the packet
``beat_eop``                    out  last beat of the packet
``beat_header``                 out  beat holds header bytes (first read)
``beat_packet[5:0]``            out
``beat_needs_csum``             out
``idle``                        out  level: ROB, queues and slots empty
==============================  ===  ==========================================

vtx_checksum
~~~~~~~~~~~~

Per-packet 16-bit one's-complement accumulators (end-around carry), cleared by
``packet_alloc`` and summed from ``partial_*``. A partial that meets the
allocation of its packet number is dropped, since it can only be a late one of
the number's previous packet. The sum of a beat written on edge 2 is in the
accumulator on edge 4, the edge on which the reorder counts the read, so the
total of a permitted packet is final.

==============================  ===  ==========================================
signal                          dir  meaning
==============================  ===  ==========================================
``packet_alloc_valid/id``       in
``partial_*``                   in   from ``vtx_completion``
``total_packet[5:0]``           in   ``start_packet`` from ``vtx_assembler``
``total_sum[15:0]``             out  that packet's sum, one cycle later
==============================  ===  ==========================================

vtx_assembler
~~~~~~~~~~~~~

Holds META0, META1 and the ``tx_`` port registers. Drops the 12 header bytes,
packs each packet's bytes into 256-bit beats from lane 0, sums the prefix
before csum_start from the packed beats, inserts
``~fold(total - prefix)`` at ``csum_start + csum_offset`` when ``NEEDS_CSUM``
is set (a result of 0x0000 is sent as 0xFFFF), and drives the stream with ``tkeep`` contiguous from lane 0, ``tlast``
on the last beat and ``tuser`` = queue on every beat. The ``tx_`` port
registers are backed by a one-beat skid register in the same way as the used
writer's ``dma_wr_`` port. While the skid register is full the aligner and
checksum stages stall, and ``tx_tready`` reaches no clock gate enable.

A packet's first stream beat waits in the checksum stage until
``start_permit`` allows it, and every stage behind it stalls meanwhile. The
wait is a register (``start_hold``), and it clears only once
``start_packet`` has held for two cycles, because the permit and the total
(registered again as ``start_total``) answer for the start packet of two
cycles before. ``start_packet`` counts the first beats that leave the stage,
since packets are numbered in stream order.

==============================  ===  ==========================================
signal                          dir  meaning
==============================  ===  ==========================================
``tx_*``                        io   top-level port
``beat_*``                      in   from ``vtx_reorder``
``asm_ready``                   out  level: room for the reader's next beat
``start_packet[5:0]``           out  to ``vtx_reorder`` and ``vtx_checksum``
``start_permit``                in   from ``vtx_reorder``
``total_sum[15:0]``             in   from ``vtx_checksum``
``meta0_write_*``               in   from ``vtx_gather``
``meta1_write_*``               in   from ``vtx_completion``
``packet_sent``                 out  pulse: a packet's last beat left
``idle``                        out  level: nothing held
==============================  ===  ==========================================

vtx_used_writer
~~~~~~~~~~~~~~~

Retires INFL entries in order. For an error entry it writes a used element
with length 0 at once. For a normal entry it waits for one ``packet_sent``
(packets are sent in INFL order) and writes a used element with length =
frame bytes. Consecutive entries of one queue form a burst of up to 16:
one context update adds the burst's count to the used index, the elements are
written, then the used index (2 bytes at ``used_addr + 2``). Holds the
``dma_wr_`` port registers and takes snapshot image beats when
``snap_write_valid`` is high.

A skid register of one beat sits behind the port registers. The writer hands
over a beat whenever the skid register is empty. The beat goes to the port
registers when they are free and waits in the skid register when
``dma_wr_ready`` holds them. The port registers' clock gate opens for a skid
beat or a new beat, and the skid register's gate for every new beat.
``dma_wr_ready`` only selects what the registers load and reaches no gate
enable.
While ``dma_wr_ready`` stays high the skid register stays empty and the port
carries a beat every cycle.

====================================  ===  ==========================================
signal                                dir  meaning
====================================  ===  ==========================================
``dma_wr_*``                          io   top-level port
``infl_read_*``, ``infl_retire``      io   to ``vtx_descriptor_fetch``
``infl_head``, ``infl_begin``         in
``packet_sent``                       in
``used_update_*``, ``used_grant_*``   io   to ``vtx_context``
``snap_write_valid/ready``            in   image beat
``snap_write_addr[63:0]``             in
``snap_write_data[255:0]``            in
``idle``                              out  level: no entry at or before
                                           ``infl_begin`` left to retire, and the
                                           port and skid registers empty
====================================  ===  ==========================================

vtx_snapshot
~~~~~~~~~~~~

Freeze: raises ``discard`` and ``freeze``, waits until the doorbell buffer is
empty and the fetch, gather, reorder, assembler and used writer are idle, then
writes the image (contexts through ``snap_access``, INFL entries from
``infl_begin`` to ``infl_tail`` through ``infl_snap``) and raises ``frozen``
once the used writer is idle again, that is after the write transfer of the
last beat.
When the freeze is lifted without a restore it refreshes every enabled
queue's avail index (a 2-byte read at ``avail_addr + 2`` for each, through
``refresh_update``) and then lowers ``discard`` and ``freeze``.

Restore starts on a rising edge of RESTORE while the engine is idle and fresh
from a core reset (no block fetched since the reset); at any other time the
edge is ignored. A frozen engine still holds its unwalked chains, so it must be
reset before a restore. A freeze starts only from idle, and only after RESTORE
has fallen. Restore reads the image one read at a time
(256 bytes for the contexts, 128 bytes for the INFL part, so that replays
never wait behind a held completion port), writes every context row,
passes each valid INFL entry to the fetch as a replay in order, refreshes the
avail indices, and raises ``restore_done``. The scheduler stays disabled until
the replays have been accepted, so the replayed chains go first.

==============================  ===  ==========================================
signal                          dir  meaning
==============================  ===  ==========================================
``control_freeze``              in   level from ``vtx_register_access``
``control_restore``             in   level
``image_addr[63:0]``            in
``discard``, ``freeze``         out  levels
``sched_enable``                out  level
``frozen``, ``restore_done``    out  levels (status)
``*_idle``, ``doorbell_empty``  in
``snap_access_*``               io   to ``vtx_context``
``infl_snap_*``, ``infl_*``     io   to ``vtx_descriptor_fetch``
``replay_*``                    out
``snap_read_*``                 out  to ``vtx_gather``
``snap_beat_*``, ``snap_hold``  io   from ``vtx_completion``
``refresh_update_*``            out  to ``vtx_context``
``snap_write_*``                out  to ``vtx_used_writer``
==============================  ===  ==========================================

vtx_ring_node and vtx_register_access
-------------------------------------

``vtx_ring_node`` runs on ``ring_clk`` and holds the ring-side registers.
``vtx_register_access`` runs on ``core_clk``. They exchange two four-phase
handshakes, each request and acknowledge through a ``vtx_sync``:

* command (ring to core): the held word carries CONTROL, IMAGE_ADDR and an
  optional queue command with its row data. The acknowledge returns the
  row read by a read command, held until the next request.
* status (core to ring): the held word carries the status bits and counters.
  The core starts a transfer whenever the word differs from the last one
  sent.

Each domain's active level (``ring_active``, ``core_active``) reaches the
other side through a ``vtx_sync``. While either reset is active both sides
hold their handshakes idle, so a reset of one side alone never issues a
command.

A core reset also reaches the ring node directly, as ``core_reset_ring_n``
from a ``vtx_reset_sync`` on ``ring_clk`` at the top level. It is asserted
for a pulse of any width and released on the second ring edge after
``core_rst_n`` rises, which is after the core has left its own reset. While
it is low the node clears its three core-side synchronizers, drops the status
acknowledge without taking a word, and withdraws a command request (setting
DROPPED). The node returns ``core_reset_seen``, a registered level that is
high while it holds the core as in reset: from the core reset until it sees
``core_active`` again after the release. A ring reset clears it, and after a
ring reset alone it stays low while the node's ``core_active`` synchronizer
fills, so a running core is not stopped. The core raises ``core_active`` once
it sees ``core_reset_seen`` high after its reset, and starts status and
command transfers only once it also sees it low again. By then both
handshakes are idle at the node, so the first word and the first command
after a core reset start fresh handshakes.

=======================  ==============================  ==============================
signal                   from                            meaning
=======================  ==============================  ==============================
``ring_active``          ``vtx_ring_node``               node out of ring reset
``core_active``          ``vtx_register_access``         core out of reset, after it
                                                         has seen ``core_reset_seen``
``core_reset_ring_n``    ``vtx_reset_sync`` on           core reset as a ring-domain
                         ``ring_clk``                    level, low while active
``core_reset_seen``      ``vtx_ring_node``               node holds the core as in
                                                         reset
=======================  ==============================  ==============================

Ring frames
~~~~~~~~~~~

A frame is 11 bytes on consecutive ring cycles with ``ring_in_valid`` high:
hop count, command, register address, then 8 data bytes, least significant
first. The command byte's bit 0 is 1 for a write and its bit 7 is the served
flag. A node passes every byte one ring cycle later on ``ring_out_*``, with
the hop count decremented. The node that sees hop count 0 serves the frame:
it sets the served flag, replaces the data bytes of a read with the register's
value, and performs a write once the last data byte has arrived. A frame cut
short (``ring_in_valid`` low before byte 11) is passed on as it is and not
served. After a ring reset the node passes nothing until ``ring_in_valid`` has
been low for a cycle.

Registers
~~~~~~~~~

=======  ============  ====  ==================================================
address  name          type  meaning
=======  ============  ====  ==================================================
0x00     ID            ro    0x5654_5800_0000_0001
0x01     CONTROL       rw    bit 0 FREEZE, bit 1 RESTORE
0x02     STATUS        ro    bit 0 INIT_DONE, bit 1 FROZEN, bit 2 RESTORE_DONE,
                             bit 3 BUSY (a transfer is in progress or waiting),
                             bit 4 CORE_IN_RESET, bit 5 DROPPED (a command met
                             a core reset and may not have taken effect;
                             cleared by the next command)
0x03     IMAGE_ADDR    rw    snapshot image address, bits [4:0] read as 0
0x04     QUEUE_CMD     rw    [7:0] queue, bit 8 select (0 CTX0, 1 CTX1),
                             bit 9 write. Writing starts the command.
0x05     QUEUE_DATA0   rw    row bits [63:0]; a read command's result lands
                             here and in QUEUE_DATA1
0x06     QUEUE_DATA1   rw    row bits [127:64]
0x07     COUNTERS      ro    [15:0] rejected chains, [47:16] packets sent
=======  ============  ====  ==================================================

A write to CONTROL, IMAGE_ADDR or QUEUE_CMD starts a command transfer, or
marks one to follow the transfer in progress. The transfer carries which of
them were written, and the core applies only those, except that the first
transfer after a core reset also sets IMAGE_ADDR. A write to QUEUE_CMD,
QUEUE_DATA0 or QUEUE_DATA1 while a queue command is still in progress is
dropped. After a ring reset alone CONTROL and IMAGE_ADDR read 0 while the core
keeps its values, and STATUS and COUNTERS read 0 until the core sends its next
status word, which it does once after each reset. Software reads STATUS until
BUSY is 0 before it reads the result of a queue read.

Pipeline timing of the release
------------------------------

=====  =========================================================================
edge   event (last completion beat of a packet, no packet ahead)
=====  =========================================================================
0      beat taken into the completion port register
1      TAGRF row read
2      beat written into its bank, slot landed
3      head release reads beat 0 of the packet
4      reads beat 1, read counted, partial in the total
5      both beats registered in the assembler, permit registered
6, 7   aligner stages, the wait for the permit cleared on edge 6
8      checksum insert
9      ``tx_tvalid`` rises
=====  =========================================================================

A first stream beat assembled before the last read lands leaves the checksum
stage in cycle 6, and ``tx_tvalid`` rises on edge 7. A beat that waits in a
write queue adds one cycle when it is one of the first stream beat's.
