Placement of the full RTL
=========================

Three placements of revision A decided something. Each ran
``python3 scripts/flow.py report`` (synthesis in OpenROAD-flow-scripts, then the
project's floorplan, placement and report stages) with 8 threads, and was
timed in ``func`` mode at SS with 5% derates, 10% on the SRAMs, 33 ps of setup
uncertainty and ideal clocks.

First placement, with the first descriptor fetch
------------------------------------------------

The RTL of 03:00 mapped to 134,250 cells, 16,952 um2 of cells, and placed at
52.2% in a die of 380.16 x 190.08 um with WNS -1.97 ps. The descriptor fetch
alone mapped to 43,278 cells, most of them the flops of eight blocks of avail
heads and a 9-beat landing buffer with their read multiplexers. Its block
state was moved into DCACHE rows and its address adders shared, which brought
it to 17,611 cells and 16 blocks in flight, and raised its own chain rate from
one in 3.98 cycles to one in 3.40.

Second placement
----------------

97,391 cells (90,037 without buffers and ties), 12,991 um2 of cells, die
358.56 x 179.28 um at 51.5%, WNS 0.00 ps, hold +12.2 ps. ``ABC_AREA = 1``
gave 4% less area than the speed script on the same RTL (102,628 cells,
13,303 um2) and met timing, so it stays.

Third placement, RTL of commit dd172f3
--------------------------------------

The landing buffer grew from 6 to 10 beats for the sustained workload (see the
bench record), the stream's framing outputs gained a reset and each scan chain
ends in an AND with ``scan_en``. The placement stage now stops on an unmatched
constraint, an unconstrained endpoint, an illegal cell or a loose supply.

======================  ==================  ==================  ==================
figure                  first               second              third
======================  ==================  ==================  ==================
cells                   134,250             97,391              102,759
cell area (um2)         16,952              12,991              13,410
die (um)                380.16 x 190.08     358.56 x 179.28     362.88 x 181.44
utilization             52.2%               51.5%               51.5%
WNS / TNS (ps)          -1.97 / -6.08       0.00 / 0            -2.38 / -2.38
worst hold (ps)         +20.3               +12.2               +12.5
overflowing gcells      3 (M6)              2 (M6)              23 (18 M6, 5 M4)
SLVT share              3.5%                6.3%                4.6%
======================  ==================  ==================  ==================

The third run's worst setup path is the fetch's landing-buffer select into the
DCACHE write data, 26 cells from ``u_fetch.land_read_select[2]`` to
``u_fetch.u_dcache.u_macro/wd_in[30]``::

  u_fetch.land_read_select[2]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)   69.3
  ...
  place20963/Y (BUFx6f_ASAP7_75t_L)                                1023.5
  u_fetch.u_dcache.u_macro/wd_in[30] (fakeram_256x128)              1030.4
  slack (VIOLATED)                                                    -2.4

Next in each group: ``tx_tready`` into ``u_assembler.tx_tkeep`` (+3.7 ps) and
``dma_wr_ready`` into ``u_snapshot.state`` (+2.8 ps in the second run), both
through about 15 gates, which breaks the plan's rule that a port meets only a
buffer before its register. Those ready inputs need skid registers before RTL
freeze; the DCACHE write path needs a register stage or a narrower select.

Congestion, from global route with the clock nets left out, stays out of the
reorder channels: channel A reaches 86% of its M3 tracks and one M4 gcell
overflows there, channel B at most 74%, and the band above the banks 83% on
M2 and 82% on M6. The 18 M6 overflows lie above the assembler's aligner.

``scripts/check_floorplan.py`` and ``scripts/check_vt_share.py`` pass on the
third placement, and ``signoff run --early`` passed on the second.

What was not run: the clock tree, routing, the fast corner, power and IR drop.
