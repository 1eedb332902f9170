First bench runs on the full RTL
================================

The eleven runs of the top-level bench were run by ``signoff run
signoff/lonavala_vtx.toml --only lock,design,bench`` on the whole RTL as the
units landed. Three runs decided something.

Image entries of unwalked chains
--------------------------------

``test=freeze`` and ``test=review`` failed on the image's INFL entries::

  ERROR cycle 17839: freeze in a block: image INFL entry 0 is 00000000000248cd:
  queue 51 head 146 error 0 bytes 0 descriptors 0 reserved 000; expected head
  146 error 0 bytes 335 descriptors 1 reserved 0

The descriptor fetch keeps up to 16 claimed blocks in flight. On a freeze it
finishes the chain it is walking, records every chain that it has claimed but
not walked with only its queue and head, and walks those chains again after an
unfreeze, or the restore replays them from their heads. Next-avail therefore
always matches what INFL holds, which is what the review case of a freeze in
the middle of an avail block asks for. The microarchitecture document now
states that such entries hold only valid, queue and head, and the bench's
image check accepts exactly that form and still checks every walked entry in
full. Both runs then passed.

Refused completion beats
------------------------

The sustained workload printed ``FIGURE cpl_beats_per_kcycle 997`` against the
locked goal of at least 1000::

  [17037] 256 to 1514-byte frames: 3227 cycles, 3220 completion beats, 100 frames
  [17037] completion port refused 7 cycles, had nothing due 0 cycles

A copy of the RTL that printed the three hold terms showed that every refused
cycle came from the descriptor fetch's landing buffer (``fetch_hold``), when
descriptor and avail reads of several queues returned back to back. The
buffer had been cut from 9 beats to 6 to save area, and 8 still gave 997. With
10 beats the hold never rose in the window.

=========================  =========  =========  =========
figure                     6 beats    8 beats    10 beats
=========================  =========  =========  =========
cpl_beats_per_kcycle       992        997        1000
cycles_per_small_packet    3.81       3.78       3.78
=========================  =========  =========  =========

Result
------

On commit dd172f3 all eleven runs pass in 80 s:

============================  ==========
figure                        value
============================  ==========
cpl_beats_per_kcycle          1000
stream_beats_per_kcycle       829 (bound 831 for 256-byte frames)
cycles_per_small_packet       3.78
cycles_per_spread_packet      29.14
first_beat_cycles             10
============================  ==========

Not checked by the bench: unknown values (Verilator is two-state; the
four-state reset check covers that after reset), revision B's cut-through,
scan, and checksum fields at odd csum_start.
