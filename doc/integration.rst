Lonavala-VTX integration notes
==============================

``lonavala_vtx`` is placed once in each network-emulation tile, one for each
200 Gb/s port. It abuts the tile's fabric adapter along its south edge, sends
frames across the tile to the NIC pipeline, takes doorbells from the tile's
doorbell router on its west edge, and is one node of the tile's register
ring. The two instances of a DPU share nothing. The port behaviour and the
register sequences are in the Lonavala-VTX interface description.

Clocks
------

Connect ``core_clk`` to the tile's 900 MHz core clock at the north-centre
pin. The block has one clock tree below that pin. The SRAM macros' clock pins
hang on buffers beside them, tapped from the register tree so that the
macros are clocked about 30 to 50 ps ahead of their registers (Clock trees
section of the Lonavala-VTX specification). Connect ``ring_clk`` to the tile's 100 MHz ring clock. It
is asynchronous to ``core_clk``, and only the two four-phase handshakes and
the reset levels cross inside the block, each through its own two-flop
synchronizer. Treat the two clocks as asynchronous groups in the tile's
constraints. In scan shift both clocks run at 10 ns.

Clock latency from the clock pins, from the clock report with sign-off's
parasitics on revision A's database of the rebuild of the RTL of 08a7676
after the clock skew ECO (``make signoff`` on a clean clone of 194cd43);
revision B has the same tree. That layout's die, 367.20 x 183.60 um, is
larger than the fixed outline, so these figures will move with the next
layout:

==============================  ==========  ==========  ==========
mean arrival                    SS          TT          FF
==============================  ==========  ==========  ==========
``core_clk`` registers          431.8 ps    316.8 ps    253.6 ps
``core_clk`` port registers     427.1 ps    313.8 ps    251.4 ps
``core_clk`` SRAM macros        383.3 ps    280.8 ps    224.8 ps
``ring_clk`` registers          185.6 ps    136.6 ps    110.4 ps
==============================  ==========  ==========  ==========

The ``core_clk`` registers spread over 99.1 ps at SS (70.7 at TT, 59.4 at
FF), from 46.4 ps before the mean to 52.7 ps after it. The port registers
lie from 36.4 ps before to 39.4 ps after the mean at SS, within the 55.55 ps
that the clock report and sign-off allow at every corner. The tile's timing must carry this latency into the port budgets
below: the SDC that ``make views`` writes names a register near the mean as
the reference of each port delay.

The port budgets of the block are taken against these clocks at its pins:
the DMA ports against ``core_clk`` with 445 ps outside the block (the adapter
abuts), the stream with 555 ps (the receiver is across the tile), the
doorbell with 500 ps, and the ring against ``ring_clk`` with 5 ns. Every port
is registered next to its pin, so the tile can check the budgets at the
boundary alone.

Resets
------

Each reset is asserted asynchronously and released inside the block on the
second edge of its own clock, and ``core_rst_n`` is also released on the
second ``ring_clk`` edge for the ring node, so any pulse width works for the
block itself.

Drive ``core_rst_n`` into the fabric adapter's read channel and into the
stream receiver as well, so that they are reset with the engine. A core reset
forgets every outstanding read tag, and a completion that arrived later for an
old read could not be told from the completion of a new read on the same tag.
A frame cut by the reset has no ``tx_tlast``, and the receiver must drop it.
The adapter's write channel sees ``dma_wr_valid`` fall without a transfer
during a core reset. It must drop the offered beat or be reset with
``core_rst_n`` too. Hold ``core_rst_n`` low long enough for the adapter's and
the receiver's own synchronizers to see it.

``ring_rst_n`` resets only the ring node and its registers. The engine keeps
running with its last register values. After a ring reset, software writes
CONTROL and IMAGE_ADDR again before it issues any other command.

Transmit stream
---------------

The stream receiver of the NIC pipeline must accept ``tx_tvalid`` low between
any two beats of a frame. Revision A leaves gaps of up to 29 cycles, where a
stream beat is built from many short buffers, and revision B, which sends frames without ``NEEDS_CSUM`` before all their reads
have landed, leaves a gap for as long as a late DMA read takes. A receiver
that starts sending a frame on the wire before its last beat must therefore
buffer the whole frame, or it will underrun on revision B. A receiver that
times out an unfinished frame must allow at least the longest DMA read
latency of the tile.

Register ring
-------------

The node is placed where the tile's ring passes the block's west edge. Connect
the previous node's ``ring_out_valid`` and ``ring_out_data`` to this block's
``ring_in_*``, and its ``ring_out_*`` to the next node. The node adds one
ring cycle of delay and decrements the hop count, so the ring controller
addresses this node with the number of nodes ahead of it in the chain. The
ring has no back-pressure, and a frame must be sent on 11 consecutive ring
cycles.

Host memory
-----------

The adapter must write DMA beats to host memory in the order they leave the
block, because a used index is written after its elements and the guest
reads them in that order. FROZEN rises once the adapter has taken the last
image beat, not when the beat is in host memory, so the tile's software
waits for the adapter's writes to drain before it copies the image.

Pin order
---------

The wide interfaces are on the south edge in the fabric adapter's order,
with their byte lanes interleaved. The pin placement script reads this order
from the pin-order file, which is written from the tables below. Bits are
listed from bit 0 up.

South edge, west to east:

=====  ========================================================================
group  pins
=====  ========================================================================
1      ``tx_tvalid``, ``tx_tready``, ``tx_tlast``, ``tx_tuser[0..7]``
2      byte lanes 0 to 31, lane k being ``dma_rd_cpl_data[8k..8k+7]``,
       ``dma_wr_data[8k..8k+7]``, ``dma_wr_be[k]``, ``tx_tdata[8k..8k+7]``,
       ``tx_tkeep[k]``
3      ``dma_wr_valid``, ``dma_wr_ready``, ``dma_wr_addr[0..63]``
4      ``dma_rd_cpl_valid``, ``dma_rd_cpl_ready``, ``dma_rd_cpl_tag[0..5]``,
       ``dma_rd_cpl_last``
5      ``dma_rd_req_valid``, ``dma_rd_req_ready``, ``dma_rd_req_addr[0..63]``,
       ``dma_rd_req_len[0..8]``, ``dma_rd_req_tag[0..5]``
=====  ========================================================================

That is 999 pins, 832 of them in the 32 lanes. The lanes lie over the
reorder banks so that every lane's completion, write and stream bits stay
within a few microns of each other.

West edge, north to south, below the context macros: ``doorbell_valid``,
``doorbell_ready``, ``doorbell_queue[0..7]``, ``doorbell_avail_idx[0..15]``,
then ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0..7]``,
``ring_out_valid``, ``ring_out_data[0..7]``.

North edge, west to east: ``scan_en``, ``scan_in[0..15]``, then ``core_clk``
and ``core_rst_n`` at the centre, then ``scan_mode``,
``scan_out[0..15]``.

Power
-----

The block's supply pins are its M7 straps. Static IR drop inside the block is
held to 3% a rail, and the tile's grid adds its own drop on top, so the tile
must plan its share of the total with that in mind. In the sign-off of the
RTL of 08a7676 after the clock skew ECO (``make signoff`` on a clean clone of
194cd43) revision A draws 123.3 mW on the sustained workload at TT, and
its static drop is 1.06% on VDD and 1.31% on VSS (7.4 and 9.2 mV, worst at
META0's clock buffer), which leaves the tile 1.94% and 1.69% of the 3%
budget. Sign-off's power by instance (its ``power/instances.tsv``, summed
by cell and instance name: fakeram cells as macros, clock buffers and clock
gates as the clock network, flops and latches as sequential) splits as
follows:

=====================  =======  =============================================
part                   mW       made of
=====================  =======  =============================================
macros                 75.1     35.6 from the fakeram Liberty views on the
                                workload (33.9 internal, 0.2 switching,
                                1.4 leakage) and 39.5 of static power that
                                the specification's limits add to each
                                instance (3.0 for each fakeram_256x128, 2.0
                                for fakeram_256x64, 1.5 for each
                                fakeregfile_64x64 and 6.0 for each
                                fakeram7_256x256)
clock network          17.8     clock buffers, clock gates and clock wires
sequential             16.9     flops and latches
combinational          13.6     the rest of the standard cells
total                  123.3    64.0 internal, 18.2 switching and 1.6
                                leakage from the Liberty views, and the 39.5
                                of static macro power
=====================  =======  =============================================

Revision B's total is 123.34 mW against revision A's 123.32 mW; its parts
were not split. Everything that the
macros draw, and therefore the total and the IR drop, rests on the
typical-only fakeram views and the specification's static figures, so these
figures are estimates.

Of the logic cells, 6.3% are SLVT on the placed database (7,100 of 111,940)
and on the routed one (7,885 of 124,778), against the tile's leakage budget
of 28% (``scripts/check_vt_share.py``, which leaves out the well taps and
the fillers, on revision A's databases of the rebuild of the RTL of
08a7676).

Scan
----

There are 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Chain 0 holds the
``ring_clk`` flops and chains 1 to 15 the ``core_clk`` flops. In shift,
``scan_mode`` bypasses the three reset synchronizers and ``scan_en`` opens every
clock gate. Hold ``scan_en`` and ``scan_mode`` low in functional operation.

Hand-off
--------

``make views`` writes the views of each revision from its routed database
into ``build/views/revision_a`` and ``build/views/revision_b``:

==========================  ====================================================
file                        contents
==========================  ====================================================
``lonavala_vtx.gds``        the layout, with fill
``lonavala_vtx.lef``        the abstract, with the occupied layers bloated
``lonavala_vtx.v``          the gate-level netlist, without filler cells
``lonavala_vtx.SS.lib``     the timing model at SS (0.63 V, 100 C), and
``.TT.lib``, ``.FF.lib``    at TT and FF, in the ``func`` mode
``lonavala_vtx.SS.spef``    the extraction, and ``.TT.spef`` and ``.FF.spef``
``lonavala_vtx.func.sdc``   the constraints of the ``func`` and ``shift`` modes,
``lonavala_vtx.shift.sdc``  as the timer resolved them on the routed block
==========================  ====================================================

Each timing model is written in a session with its corner alone, because
with several corners loaded the fast model takes the slow clock-to-output and
hides hold misses at the tile. The models are written from the ``func``
constraints without their ``set_driving_cell`` lines, so that no arc carries
the block's assumed port driver, and the tile's own drivers add their delay
in the tile's timing. Read so, the model sessions' worst hold slack is an input's:
``dma_rd_cpl_data[153]`` into ``u_completion.port_data[153]``, -6.7 ps at SS
for revision A (-9.7 ps for revision B), where the constraints session,
which keeps the SDC's drivers, reads the block's worst hold at +20.7 ps
(the views of the rebuild of the RTL of 08a7676, written from a clean clone
of 1b84596). The models' hold arcs on the completion data are thus a requirement on the
tile's drivers and wires into those ports, which the drivers that the
constraints assume meet. Each session's worst
paths are in ``lonavala_vtx.CORNER.MODE.KIND.timing.rpt`` beside the views.
The platform has one extraction rule set, and sign-off
reads it at every corner, so the three SPEF files are one extraction. The
written SDC names the register nearest the mean clock arrival as the
reference pin of each port delay, so the tile's timing counts the budgets
from the tree that this layout built.

Every clocked input of the models has a hold arc against its clock pin, and
where the figure is positive the tile's driver must hold the data that long
after the clock edge reaches ``core_clk`` (or ``ring_clk`` for the ring).
Only ``ring_in_valid`` has negative figures, in both SS columns and in the FF
model. The arcs are the block's timing with ideal port
drivers and without the OCV derates and the clock uncertainty of the
constraints, which the model writer leaves out. The flat figures below are
the same paths timed on the routed block with the derates and the
uncertainty, still without drivers, and they are the requirement that the
tile must meet. They exceed the arcs by up to 39.9 ps at SS and 29.9 ps at
FF, of which 8 ps is the hold uncertainty. The resets carry no hold arc, because the constraints drop their
removal checks, and ``scan_en`` and ``scan_mode`` carry none, because they
are held low in ``func``.

Input hold requirements in ps, at the worst bit of each bus and the worse
data edge, from the routed databases of the rebuild of the RTL of
08a7676, not yet signed off (``make signoff`` on a clean clone of 1b84596, from an empty build
folder), with the views of each revision written by
``scripts/write_views.sh`` as ``make views`` runs it, from a clean clone of
1b84596, and ``scripts/compare_models.tcl`` on the same routed databases
without the drivers. Revision B's figures are revision A's or up to 0.1 ps
above them:

======================  ====  ========  =======  ========  =======
input                   bits  SS model  SS flat  FF model  FF flat
======================  ====  ========  =======  ========  =======
``dma_rd_cpl_valid``    1     276.6     306.7    188.6     210.0
``dma_rd_cpl_tag``      6     286.3     315.3    187.8     208.8
``dma_rd_cpl_last``     1     284.8     314.2    179.8     201.2
``dma_rd_cpl_data``     256   335.2     366.0    202.3     224.2
``dma_rd_req_ready``    1     273.8     304.3    180.4     202.1
``dma_wr_ready``        1     179.3     219.2    119.4     146.7
``tx_tready``           1     239.2     277.4    174.7     204.6
``doorbell_valid``      1     274.2     305.9    191.7     214.2
``doorbell_queue``      8     258.1     292.8    186.4     210.4
``doorbell_avail_idx``  16    234.3     271.7    181.0     206.5
``ring_in_valid``       1     -51.9     -26.7    -5.3      12.8
``ring_in_data``        8     25.1      46.5     25.4      42.1
``scan_in``             16    300.9     330.8    182.0     205.7
======================  ====  ========  =======  ========  =======

The models carry one clock-to-output arc for each output edge, taken from
the latest path, so they give no earliest change of an output. Take the hold
at the receivers of the block's outputs from the port budgets or the flat
timing, not from the models. On ``dma_rd_cpl_ready``, whose latest path
starts at the core reset synchronizer, the SS model gives 867.2 ps where the
block can change the output 573.5 ps after the clock edge at its pin (510.3
and 344.3 ps at FF). The comparison of the models with the flat timing, port
by port, is written by ``scripts/compare_models.tcl`` as
``models.CORNER.nodrive.txt``.

The block is also handed over with the pin-order file
(``flow/pin_order.txt``, written by ``scripts/flow_pin_order.py``) and, for
revision B, the ECO script and its RTL patch in ``eco/``.

Timing and power figures that depend on the SRAM macros rest on typical-only
views with a 10% derate, and are estimates. The SRAM macros' timing in every
model is that of their typical view.
