First mutant and coverage runs
==============================

``signoff run signoff/lonavala_vtx.toml --only mutants,coverage`` was first run
once the eleven bench runs passed on the RTL. It stopped before drawing a
mutant::

  error run: with no mutant on, run test=freeze of lonavala_vtx_tb does not
  pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR cycle 11349:
  first freeze: image CTX0 row of queue 9 is 0000...0000, expected
  00000123456004060000012345600000

Both simulations were rebuilt from the tool's command files and every DMA
write was logged. Timing and addresses matched, but the Yosys version wrote
zeros into the odd CTX rows and into INFL entries 1 to 3 of each image beat.
``vtx_snapshot`` builds the beat being saved with variable part-selects
(``buffer[0][128 * part[0] +: 128]``). Yosys writes such a select as a masked
memory write from a part-select with a negative start index, and Verilator
reads a negative start as 0, so only the first quarter survived. The RTL was
not wrong, but it now writes through constant selects in small loops, which
both tools read alike. No module needed ``[[mutants.keep]]``.

The first full run then caught 22 of 30 mutants over all modules and 15 of 20
in control logic. Bench checks were added for five survivors:

================================================  =========================================
survivor                                          check added to the bench
================================================  =========================================
gather tag pick stuck, a tag lost                 test=review's 9000-byte phase requires all
                                                  64 tags in use at its 500 ns round trip
CTX0 address bit 5 stuck, queues 18 and 50 share  test=review sets up queue 18 beside 50
used writer ring-end bit 9 stuck                  a 1024-entry queue whose used elements
                                                  cross entry 512 in one burst
RESTORE_DONE wrong or stuck at 1                  checked before the restore, after RESTORE
                                                  falls, and at the end of every run
================================================  =========================================

A first placement of the status check at start-up moved the workload's timing
and its figure fell to 961 completion beats a kilocycle, so the check went to
the end of each run and the figures returned to 1000.

======================  ==========  =========
item                    first run   last run
======================  ==========  =========
mutants, all modules    22 of 30    26 of 30 (bar 26)
mutants, control logic  15 of 20    17 of 20 (bar 14)
lines                   -           98.25% (2018 of 2054)
branches                -           97.91% (890 of 909)
======================  ==========  =========

The last run took 7 min 47 s at six jobs. Survivors left: the packet field of
bank 3's queue entries (it moves only the packet start by a cycle, never the
data), META0's read enable stuck at 1 (its data is used only the cycle after a
read, so it changes no output), the fetch's one-descriptor bypass stuck off
(slightly faster without it, which questions the bypass), and three control
mutants that change nothing the specification defines at the ports. The
all-modules figure sits exactly on its bar, so an RTL edit that changes the
draw can push it under.
