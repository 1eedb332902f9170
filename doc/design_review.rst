Lonavala-VTX design review
==========================

The plan was read against the requirements by reviewers who had no part in
it, who worked concrete cases through it and reported the faults they could
show (R1 to R16). A second reading of the revised plan found six more (C1 to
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
       holding frame byte 31.
     - test=latency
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
     - lonavala_vtx_revb sign-off, test=latency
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
