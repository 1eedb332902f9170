Lonavala-VTX interface
======================

``lonavala_vtx`` has four valid/ready data interfaces on ``core_clk`` (DMA
read request, DMA read completion, DMA write and the transmit stream), a
doorbell port on ``core_clk``, and an 8-bit register ring on its own
``ring_clk``. This description gives what you see at those ports and in the
registers, enough to check the block from outside. The budgets and the
reasons behind the rules are in the Lonavala-VTX specification, and the host
memory formats (descriptors, rings, virtio-net header, context rows, INFL
entries, snapshot image) are in the Lonavala-VTX microarchitecture document,
section Host-memory formats.

On every valid/ready interface a transfer happens on a rising clock edge on
which both ``valid`` and ``ready`` are high. ``valid`` never waits for
``ready``, and once the block raises ``valid`` it holds it and the payload
until the transfer, except in reset. The block may raise or drop a ``ready``
output in any cycle.

Ports
-----

Reset column: the value while the port's domain is in reset. Every output is
driven from a flop next to its pin. The handshake outputs (``dma_rd_req_valid``,
``dma_rd_cpl_ready``, ``dma_wr_valid``, ``tx_tvalid``, ``doorbell_ready`` and
``ring_out_valid``) pass one AND gate with their domain's synchronized reset,
which holds them low in reset, so their earliest change can come from the
reset synchronizer as well as from their own flop.

========================  ===  =====  =========  =====  ==========================
port                      dir  width  clock      reset  meaning
========================  ===  =====  =========  =====  ==========================
``core_clk``              in   1                        core clock, 1.111 ns
``core_rst_n``            in   1      async             core reset, active low
``dma_rd_req_valid``      out  1      core_clk   0      read request
``dma_rd_req_ready``      in   1      core_clk
``dma_rd_req_addr``       out  64     core_clk          first byte
``dma_rd_req_len``        out  9      core_clk          bytes, 1 to 256
``dma_rd_req_tag``        out  6      core_clk          0 to ``TAGS-1``
``dma_rd_cpl_valid``      in   1      core_clk          completion beat
``dma_rd_cpl_ready``      out  1      core_clk   0
``dma_rd_cpl_tag``        in   6      core_clk
``dma_rd_cpl_last``       in   1      core_clk          last beat of the tag
``dma_rd_cpl_data``       in   256    core_clk          lane k is byte k
``dma_wr_valid``          out  1      core_clk   0      write beat
``dma_wr_ready``          in   1      core_clk
``dma_wr_addr``           out  64     core_clk          32-byte aligned
``dma_wr_data``           out  256    core_clk
``dma_wr_be``             out  32     core_clk          byte enables
``tx_tvalid``             out  1      core_clk   0      stream beat
``tx_tready``             in   1      core_clk
``tx_tdata``              out  256    core_clk          frame bytes from lane 0
``tx_tkeep``              out  32     core_clk          contiguous from lane 0
``tx_tlast``              out  1      core_clk          last beat of the frame
``tx_tuser``              out  8      core_clk          queue of the frame
``doorbell_valid``        in   1      core_clk
``doorbell_ready``        out  1      core_clk   0
``doorbell_queue``        in   8      core_clk
``doorbell_avail_idx``    in   16     core_clk          new avail index
``ring_clk``              in   1                        ring clock, 10 ns
``ring_rst_n``            in   1      async             ring reset, active low
``ring_in_valid``         in   1      ring_clk          frame byte in
``ring_in_data``          in   8      ring_clk
``ring_out_valid``        out  1      ring_clk   0      frame byte out
``ring_out_data``         out  8      ring_clk
``scan_en``               in   1                        scan shift enable
``scan_mode``             in   1                        scan mode
``scan_in``               in   16                       chain inputs
``scan_out``              out  16                       chain outputs
========================  ===  =====  =========  =====  ==========================

In the ``func`` mode ``scan_en`` and ``scan_mode`` are low. Chain 0 holds the
``ring_clk`` flops and chains 1 to 15 the ``core_clk`` flops.

Both resets are asserted asynchronously and released on the second rising
edge of their own clock after the pin rises. A domain is in reset from the
pin's fall until that edge, and in the first cycle after it every ``valid``
and ``ready`` output of the domain is still low.

Input and output budgets, relative to the clock at the pin: DMA ports 445 ps,
stream 555 ps, doorbell 500 ps, ring 5 ns.

DMA read request
----------------

The engine reads avail entries, descriptors, packet data, the snapshot image
and avail indices. Every read returns the 32-byte beats that
``[addr, addr + len)`` touches, and ``len`` never exceeds
``256 - addr mod 32``, so a read returns 1 to 8 beats.

===========  =======================================  =========================
kind         address                                  length (bytes)
===========  =======================================  =========================
avail        ``avail_addr + 4 + 2 x (i mod size)``    2 to 32, up to 16
                                                      entries, never past the
                                                      ring's end
descriptor   ``desc_addr + 16 x d``                   16 to 256, up to 16
                                                      contiguous descriptors
                                                      (15 when ``addr mod 32``
                                                      is 16)
packet data  the buffer's first byte not yet read     up to
                                                      ``256 - addr mod 32``, and
                                                      a read that does not
                                                      finish its buffer ends
                                                      on a 32-byte boundary
image        ``IMAGE_ADDR + 256 x k`` for k = 0 to    256 for the contexts,
             31, then ``IMAGE_ADDR + 8192 + 128 x     then 128, one at a time
             j`` for j = 0 to 15                      (restore)
avail index  ``avail_addr + 2``                       2
===========  =======================================  =========================

A tag is reused only after the last beat of its previous read has been
taken. The new request can follow that beat by a few cycles.

DMA read completion
-------------------

For each tag the adapter returns exactly the beats of the read, in address
order, with ``dma_rd_cpl_last`` on the final one. Beats of different tags may
interleave in any way. Lane ``k`` of a beat holds the byte at
``beat_address + k``. Lanes outside the read's range are ignored.

``dma_rd_cpl_ready`` is a register. It is low in reset and in the first cycle
after it, and it falls for a cycle or more when a reorder write queue, the
descriptor landing buffer or the snapshot's image buffer is nearly full. A
write queue fills only when five consecutive data beats address one reorder
bank, which never happens while at most four tags interleave. The landing
buffer (10 beats) drains half a beat a cycle and fills when avail and
descriptor reads land faster than that. The engine spaces those reads by
their drain time when it issues them, but reads with different round trips,
of several queues for example, can still land back to back. A beat offered while ``ready`` is low waits. A beat for
a tag with no read outstanding, or more or fewer beats than the read touches,
is an adapter fault that the block does not detect.

DMA write
---------

Every write is one beat to a 32-byte aligned address with byte enables. The
adapter must make the writes visible to the host in the order they leave the
block, which is given below the table.

==============  ===========================================  ==================
write           address                                      bytes enabled
==============  ===========================================  ==================
used element    ``used_addr + 4 + 8 x (u mod size)``         8 per element (id
                                                             32, len 32), and the
                                                             elements of a
                                                             burst that share a
                                                             beat may share a
                                                             write
used index      ``used_addr + 2``                            2
image beat      ``IMAGE_ADDR + 32 x k``, k = 0 to 319 in     32
                order
==============  ===========================================  ==================

``len`` is the frame length (chain bytes less the 12 header bytes), or 0 for
a rejected chain. Used elements are written in INFL order, which is fetch
order. A burst of up to 16 consecutive elements of one queue is followed by
one used-index write, so the guest never sees an index ahead of its
elements. Check host memory and this order, not the number of writes.

Transmit stream
---------------

Each frame is sent as beats of 32 bytes from frame byte 0 in lane 0.
``tx_tkeep`` is all ones on every beat but the last, and contiguous from lane
0 on the last. ``tx_tlast`` marks the last beat and ``tx_tuser`` carries the
queue on every beat. Frames leave in INFL order, so the frames of one queue
leave in avail-ring order. The frame is the chain's bytes after the 12-byte
header, with the checksum inserted when ``NEEDS_CSUM`` is set (Checksum in the
specification). A rejected chain sends nothing.

Transmit stream in revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B changes only when a frame's beats leave. A frame whose header has
``NEEDS_CSUM`` clear cuts through: its first beat can leave before every read
of the chain has landed. With no frame ahead, ``tx_tvalid`` rises at most 10
cycles after the reference beat, which is the last completion beat of the
reads that hold the 12 header bytes and frame bytes 0 to 31 (all of a frame
shorter than 32 bytes).

=========================================  ==================================
chain                                      reference beat
=========================================  ==================================
header and at least 32 frame bytes in the  last beat of the chain's first
first buffer                               read
header in its own descriptor               last beat of the later of the
                                           header read and the read holding
                                           frame byte 31 (or the last byte)
a buffer that ends before frame byte 31    also the last beat of every read
                                           up to the one holding frame byte 31
``NEEDS_CSUM`` set, and every frame in     last beat of the chain's last
revision A                                 read
=========================================  ==================================

When a later read of a cut-through frame lands after the beats before it have
left, ``tx_tvalid`` falls inside the frame without ``tx_tlast`` and stays low
until that read has landed, for as long as the read takes. The frame then
goes on. A beat that has been offered is still held until it is taken, and
the frame's bytes, ``tx_tkeep``, ``tx_tlast`` and ``tx_tuser`` are as in
revision A. Frames leave in the same order, and checksums are inserted in
the same frames with the same values. The receiver must therefore accept
``tx_tvalid`` low between any two beats of a frame, for any number of cycles.
Any other gap inside a cut-through frame, at a read boundary after
``tx_tready`` has been low for example, is free in length as well. Revision A
drops ``tx_tvalid`` inside a frame only while a stream beat built from short
buffers is read out, for at most 29 cycles (fifteen 2-byte buffers, each
across a 32-byte boundary).

Doorbell
--------

A doorbell sets the avail index of one queue. ``doorbell_ready`` is a register
and is low in reset and until INIT_DONE. The merge buffer holds 8 queues, and
``ready`` keeps room in it for the doorbell taken on the last edge and for
one more, counting each as a new queue. It is therefore low in the cycle
after one in which the queues held, the doorbell taken on the last edge and
``ready`` itself add up to 8, so with a doorbell a cycle it falls once six
queues are held. A doorbell for a queue already in the buffer takes no new
entry. It replaces the waiting index if it is 1 to 2^15 ahead of it (modulo
2^16), and is dropped otherwise.

A doorbell's index is written into the queue's context only when the queue is
enabled and ``distance(avail, next) < distance(new, next) <= size``, with
distances modulo 2^16 and ``next`` the next-avail index. Otherwise it is
dropped. From the time FREEZE or RESTORE reaches the core until just before
the engine issues its first avail re-read, doorbells are accepted and
dropped.

Register ring
-------------

The ring nodes of a tile are chained ``ring_out`` to ``ring_in``. A frame is
11 bytes on consecutive ring cycles with ``ring_in_valid`` high, and the next
frame can start in the cycle after its last byte:

====  ==================================================================
byte  contents
====  ==================================================================
0     hop count
1     command: bit 0 write, bit 7 served, bits 6 to 1 written as 0
2     register address
3-10  data, least significant byte first
====  ==================================================================

The node passes every byte one ring cycle later on ``ring_out_*``, with the
hop count decremented modulo 256. The node that receives hop count 0 serves
the frame: it sets the served bit, replaces the data bytes of a read with the
register's value at the time the address byte arrived, and performs a write
once the last data byte has arrived. A frame that ends (``ring_in_valid``
low) before byte 10 is passed on as it is and not served. An address with no
register reads as 0 and ignores writes, and the frame is still marked served.
After a ring reset the node passes nothing until ``ring_in_valid`` has been
low for a cycle. The last cycle of the reset counts, so a frame can start in
the first ring cycle after the reset.

Registers
---------

Registers are 64 bits and live in the ``ring_clk`` domain. CONTROL,
IMAGE_ADDR and queue commands reach the core by a command transfer, and
STATUS and COUNTERS come back by a status transfer, each a four-phase
handshake of a few ring cycles.

=======  ============  ====  ======================  ===========================
address  name          type  reset                   fields
=======  ============  ====  ======================  ===========================
0x00     ID            ro    0x5654_5800_0000_0001
0x01     CONTROL       rw    0                       bit 0 FREEZE, bit 1 RESTORE,
                                                     bits [63:2] read as 0
0x02     STATUS        ro    0 (bit 4 as the core)   bit 0 INIT_DONE, bit 1
                                                     FROZEN, bit 2 RESTORE_DONE,
                                                     bit 3 BUSY, bit 4
                                                     CORE_IN_RESET, bit 5
                                                     DROPPED
0x03     IMAGE_ADDR    rw    0                       image address, bits [4:0]
                                                     read as 0
0x04     QUEUE_CMD     rw    not reset               [7:0] queue, bit 8 select
                                                     (0 CTX0, 1 CTX1), bit 9
                                                     write
0x05     QUEUE_DATA0   rw    not reset               row bits [63:0] in bits
                                                     [63:0]
0x06     QUEUE_DATA1   rw    not reset               row bits [127:64] in bits
                                                     [63:0]
0x07     COUNTERS      ro    0                       [15:0] rejected chains,
                                                     [47:16] packets sent
=======  ============  ====  ======================  ===========================

A write to CONTROL, IMAGE_ADDR or QUEUE_CMD starts a command transfer, which
carries CONTROL, IMAGE_ADDR and, after a QUEUE_CMD write, the queue command
with QUEUE_DATA0 and QUEUE_DATA1 as they are when the transfer starts. BUSY is
1 from that write until the transfer and any transfer marked to follow it
have been acknowledged. A queue read returns the row into QUEUE_DATA0 and
QUEUE_DATA1 before BUSY falls. A queue write replaces the whole row with
QUEUE_DATA0 and QUEUE_DATA1 as they are, so software writes CTX1 bit 127 as
0. QUEUE_CMD, QUEUE_DATA0 and QUEUE_DATA1 are the held word of a queue
command and have no reset. Bits that read as 0 ignore writes.

STATUS bits INIT_DONE, FROZEN and RESTORE_DONE, and COUNTERS, are the last
values that the core sent. The core sends whenever they change, so they lag
the core by one transfer. BUSY, CORE_IN_RESET and DROPPED are made in the
ring domain. The counters wrap, and both restart from 0 at a core reset.

INIT_DONE is 1 once CTX1 has been cleared after a core reset. FROZEN is 1
from the last image beat's write transfer until FREEZE is cleared or a
restore begins. RESTORE_DONE is 1 from the end of a restore until RESTORE is
cleared. DROPPED is set when a command transfer meets a core reset, because
the command may not have taken effect, and it is cleared by the next write to
CONTROL, IMAGE_ADDR or QUEUE_CMD.

Software sequences
~~~~~~~~~~~~~~~~~~

Wait for BUSY = 0 after every command before the next one.

* Set up a queue: after INIT_DONE, write its CTX0 row (descriptor table and
  avail ring addresses), then its CTX1 row with the used ring address, size,
  the three indices equal, and enable = 1.
* Freeze: write CONTROL = FREEZE and wait for FROZEN. The image is then in
  host memory.
* Lift a freeze: write CONTROL = 0. The engine re-reads the avail indices and
  goes on. FREEZE cleared before FROZEN does not cut the freeze short. The
  image is still written whole, FROZEN can stay 0 in STATUS, and the engine
  then goes on as after CONTROL = 0.
* Restore: after a core reset and INIT_DONE, before any doorbell, write
  IMAGE_ADDR, then CONTROL = RESTORE, and wait for RESTORE_DONE. Then write
  CONTROL = 0. A frozen engine still holds its claimed chains, so reset the
  core before you restore into it. A RESTORE set at any other time is
  ignored, and it must fall and rise again to be taken. Do not change
  CONTROL while RESTORE is 1 and RESTORE_DONE is 0.
* After a core reset: write CONTROL (normally 0) before you rely on the
  engine's freeze state. A command transfer carries CONTROL and IMAGE_ADDR,
  with a mark for each saying whether it was written since the last
  transfer, and the core applies only the marked ones, so a FREEZE left set
  in the ring node is not applied again by an unrelated queue command. The
  first transfer after a core reset also sets the core's IMAGE_ADDR, marked
  or not (Core reset alone in the specification).
* After a ring reset: CONTROL and IMAGE_ADDR read 0 while the core keeps its
  own values. Write them again before you read them back.

Where requests meet
-------------------

=============================================  =================================
requests                                       outcome
=============================================  =================================
doorbell, fetch claim and used update on one   Served one at a time in the
queue                                          order ring, snapshot, used,
                                               doorbell, refresh, fetch, except
                                               that a fetch claim that has
                                               waited through one doorbell
                                               update goes before the next.
                                               Each is a read and write of the
                                               row with nothing between, so
                                               every update keeps the others'
                                               fields. Order among them is free.
two doorbells for one queue                    The later replaces the earlier
                                               if it still waits in the merge
                                               buffer. An index that is not
                                               ahead (Doorbell) is dropped, so
                                               the avail index never moves back.
doorbell against an avail re-read              Whichever is written later is
                                               kept only if it is ahead.
                                               Order free.
doorbell in the cycle FREEZE reaches the core  Written or dropped, order free.
                                               A dropped index is recovered by
                                               the re-read.
doorbell for a disabled queue, or before       Accepted (after INIT_DONE) and
INIT_DONE                                      dropped. Before INIT_DONE
                                               ``doorbell_ready`` is low.
completion write against the reader on one     The reader goes first and the
bank                                           beat waits in the bank's write
                                               queue. Its read is done only
                                               when the queued beat has been
                                               written. Release order does not
                                               change.
data beats of five or more tags into one bank  A write queue can reach two
                                               beats and ``dma_rd_cpl_ready``
                                               falls until it drains. No beat
                                               is lost.
last beat of a read and a new read on its tag  The tag can be issued again on
                                               the cycle after the last beat's
                                               lookup.
later read of a cut-through frame landing      Revision B: the frame's beats
after the beats before it have left            stop with ``tx_tvalid`` low and
                                               go on once the read has landed.
                                               The frames behind it wait.
FREEZE while a cut-through frame waits for a   Revision B: the frame is
read                                           finished first, and the image is
                                               written after its last beat.
FREEZE against traffic                         Doorbells are dropped, no block
                                               is claimed, and the avail
                                               entries of every block already
                                               claimed are read. Chains
                                               already begun are sent and
                                               returned, and no new chain
                                               begins. Every claimed chain
                                               not begun goes into the image
                                               and is not sent.
queue command while the engine is frozen or    The ring access goes first at
draining, or against traffic on the same row   the context. A write replaces
                                               the row, and an update served
                                               before it is lost, so write a
                                               CTX1 row only while its queue is
                                               disabled or the engine is
                                               frozen. A read returns the row
                                               before or after a concurrent
                                               update, order free.
write to CONTROL or IMAGE_ADDR while BUSY      Marked to follow the transfer in
                                               progress, which then carries the
                                               latest values.
write to QUEUE_CMD while a queue command is    Dropped.
in progress
write to QUEUE_DATA0 or QUEUE_DATA1 while a    Dropped, because the two
queue command is in progress                   registers hold the command's
                                               row. While BUSY for another
                                               transfer, the write goes into
                                               the next queue command. Read
                                               QUEUE_DATA only when BUSY is 0.
core reset during a read request or            The request and the beats in
completion                                     flight are forgotten. The tile
                                               resets the adapter's read
                                               channel with ``core_rst_n``.
core reset during a DMA write                  ``dma_wr_valid`` falls without
                                               a transfer and the beat is
                                               never written. A used element
                                               without its index is harmless.
core reset during a frame on ``tx_``           The frame ends without
                                               ``tx_tlast``. The tile resets
                                               the stream receiver with
                                               ``core_rst_n``.
core reset with a doorbell offered             ``doorbell_ready`` is low, and
                                               the doorbell waits.
core reset during a command transfer           The command is performed whole
                                               or not at all, and the ring side
                                               ends the transfer. Issue it
                                               again after INIT_DONE.
ring reset during a frame                      The frame is dropped from the
                                               reset on. The node passes
                                               nothing until ``ring_in_valid``
                                               has been low for a cycle.
ring reset during a command transfer           The core performs the command
                                               whole or not at all and keeps
                                               running.
=============================================  =================================
