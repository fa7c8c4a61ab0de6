==========================================================
Run 31: release 1.4, both levels from the RTL
==========================================================

Run 31 builds both levels from the RTL after two faults of ``pep_beam`` were
mended, and is release 1.4. The recentring step lost a ``WIN_START`` write
made one edge before the update, and used ``WIN_SHIFT`` and ``STEP_LIMIT`` as
they were two and three edges earlier (specification, section 6.5). A second
marker of a channel already in the set being collected was merged into the
set without a flag (section 6.2). Both are in the hardened block, which the
spare cells cannot rebuild (the step alone is a 22-bit adder and two
compares), so both levels were laid out again. CONTROL[4], which release
1.3 added by ECO 1 on release 1.2's routed chip, is now part of rtl/. The
run was made with ``make`` in a fresh clone with build/ linked to an empty
folder (/var/cache/kuantan-pep/r31), 8 threads, on 2026-12-27.

1 The mends
===========

``pep_record`` computed the step through three registers loaded every
cycle (the shifted offset, the limited step and the clamped start), and
``pep_beam_regs`` loaded ``WIN_START`` from the last of them at the update.
The step is now combinational from the best bin and the three registers.
In its first form (commit d4f2adb) the path from ``WIN_SHIFT`` through the
shift, the limit compares, the adder and the clamp into ``WIN_START`` missed
the cycle at the slow corner by 0.932 ns on the routed block. The second
form (74bffa5) forms the three clamped sums (start plus the raw step, start
plus the limit, start less the limit) beside the two compares and selects
among them. A Yosys SAT miter of the two forms proved them equal for every
input; it was run apart and is not a committed check. The recentring
step's 52 registers and its clock gate are gone.

``pep_window`` now raises the tag error for a marker of the collected
set's tag whose channel is already in the set, while a frame is open; the
set stays as it was. The reference model does the same, and the generated
case ``marker_extra`` now expects STATUS[6] and BEAM_STATUS[0], because its
extra marker reaches beam A before the set is complete.

The testbench gained three checks, each seen to fail on the RTL before the
mends (ba9af3f's rtl/ with ECO 1's RTL patch) and to pass after them:

================================== ======================================== ============================
Check                              Before the mends                         After
================================== ======================================== ============================
``pep_beam`` ``spi_wins``, 15      6 of 15 wrong (``WIN_START`` at U-1,     15 of 15, first
writes of ``WIN_START``,           ``WIN_SHIFT`` at U-3 to U-1,             ``rec_valid`` at 152 cycles
``WIN_SHIFT`` and ``STEP_LIMIT``   ``STEP_LIMIT`` at U-2 and U-1)           in every case
at U-4 to U
``pep_beam`` ``markers``, four     none flagged                             BEAM_STATUS[0] set, records
duplicate sets                                                              equal to those without the
                                                                            duplicate
``pep_chip`` run                   STATUS 0x0108, BEAM_STATUS 0             STATUS 0x0148, BEAM_STATUS 1
``frames,early_hits``, channel
A0, A1 and A3 markers at 2.168 us
================================== ======================================== ============================

2 Layout
========

``make beam-final beam-abstract chip-final chip-gds pad-list`` ran from
12:24 to 15:53 UTC at commit 74bffa5 and then, for the route-fix stage
(section 2.2), at 40ba1a1; the RTL and every stage before the route fix
are the same at both commits. The block took six minutes to its views.
The chip's synthesis ended at 12:30, placement at 12:42, the tree at 12:44,
global routing at 12:48, detailed routing at 13:11 and the repair round at
14:45.

2.1 Outlines
------------

The block's height follows from its synthesized area (specification,
section 11.5), and the chip's from both levels' (section 11.3). Without the
step's registers the block has two rows fewer, and the chip, whose core
counts the blocks by their synthesized area, two rows fewer as well.

=================== ============================ ============================
Figure              Release 1.2 (runs 25, 27)    Release 1.4 (run 31)
=================== ============================ ============================
beam cells, synth.  7,671, 110,346 um2           7,465, 106,315 um2
beam die            1,000 x 420.84 um            1,000 x 413.28 um
chip cells, synth.  40,027                       40,151 (as release 1.3's)
chip core rows      382                          380
chip die            3,240 x 2,166.84 um          3,240 x 2,159.28 um
scan chains         4,822 and 4,821              4,770 and 4,770
=================== ============================ ============================

Both die goals hold (beam at most 420,840 um2, chip at most 7,020,562
um2). The pads keep their order and move with the die, so the pad list and
bond plan were written again (doc/pad_list.rst).

2.2 Timing through the flow and the route fix
---------------------------------------------

=============================== ============== ==============
Point (flow's own view)         Setup (ns)     Hold (ns)
=============================== ============== ==============
block, sign-off                 +0.803         +0.091
chip after the tree             +0.031         +0.099
chip at global routing          +0.016         +0.074
chip after detailed routing     -0.248         -0.032
chip, repair round's closure    +0.114         +0.053
chip, sign-off (record run)     +0.113 (func)  +0.053
                                +0.106 (shift)
=============================== ============== ==============

The repair round's last detailed route ended with one violation that 60
iterations kept, a Metal5 short between VDD and ``net8840`` at (731.06,
1012.96) um. The net joins two wire buffers that the round placed on a
leaf's path across FIFO A2, ``wire8841`` south of it and ``wire8840`` 10 um
above its north edge, and the route came over the FIFO on Metal5 under the
VDD strap along its north edge and climbed across that strap. The round
checks only that every net is routed, so the short reached the record run,
whose ``routing`` check failed on it. A new stage, ``make chip-route-fix``
(flow/route_fix.mk, flow/scripts/pep_route_fix.tcl), takes the round's
database, routes each net of the round's last DRC report again and fails
if any violation is left. Its tries:

=== ============================================== ========================
Try What the stage did                             Left
=== ============================================== ========================
1   net8840 routed again, Metal5 over the FIFOs     1 short, VDD, at x =
    closed to its global route                      1,011.5 um
2   the same, and closed in the global routing      1 short, the same place
    row along each FIFO's north edge
3   ``wire8840`` moved beside A2's east end         none
    (1,179.84, 1,013.04 um), its two nets routed
    again, fillers placed again
=== ============================================== ========================

The third try moved one cell and routed two nets again. Sign-off's record
run on the result passed ``routing`` (6 of 6 items) with setup and hold as
before the fix (+0.106 and +0.053 ns).

3 Sign-off
==========

The figures were recorded first (``--record``, the checks of README
section 3) and committed with the I/O timing table at c6655e2, and the
release runs then read that commit (16:02 to 16:33 UTC):

=============== ==================================================== ==========
Level           ``signoff run --release`` at c6655e2                 Time
=============== ==================================================== ==========
``pep_beam``    SIGNOFF PASS, 30 checks (``frozen``, ``rebuilt``,    386 s
                ``levels``, ``faults`` not applicable)
``pep_chip``    SIGNOFF PASS, 33 checks (``frozen`` not applicable); 1,091 s
                the kit's extra DRC rules not run, as in every
                release of over 10,000 cells
=============== ==================================================== ==========

The kit's extra rules then ran apart on the same chip (``signoff run
signoff/pep_chip.toml --only drc``, 16:34 to 17:35 UTC): PASS, 863 rules
and density, no violation, in 3,288 s.

=============================== ================== ==================
Figure                          Release 1.2        Release 1.4
                                (run 27)           (run 31)
=============================== ================== ==================
beam setup, hold (ns)           +0.698, +0.106     +0.803, +0.091
beam power (mW)                 6.534              6.328
beam IR drop                    \-                 0.09%
beam mutants, all and control   86.7%, \-          90.0%, 85.0%
chip func setup, slow (ns)      +0.183             +0.113
chip hold, fast (ns)            +0.050             +0.053
chip shift setup, slow (ns)     +0.210             +0.106
chip power (mW)                 58.96              60.32
chip IR drop                    0.59%              0.61%
chip mutants, all and control   96.7%, 80.0%       96.7%, 80.0%
chip wire length (um)           3,158,540          3,154,790
=============================== ================== ==================

The chip draws 1.36 mW more than release 1.2 although each block draws
0.21 mW less. The split by group was not compared, so the cause is not
known; the figure is within the 70 mW goal. The chip bench's runs took
39.8 s together in the release run and 44 s in the record run.

The chip's worst setup paths were read from the release run's reports
(``timing/func`` and ``timing/shift``, slow corner). The five worst func
paths, +0.113 to +0.119 ns, are the tree's compare and refill loop at the
root's input queue A (``u_merge/u_node_6/u_queue_a``), and node 3's queue A
follows at +0.114 ns. The worst starts at the queue's ``next_valid``
register, passes the root's select logic and returns to the queue's
``next[10]`` register through six wire buffers (``wire8480`` to
``wire8485``, 1.37 ns of the 6.28 ns data path). The queue's 744 cells
spread from x = 937 to 1,422 um, between node 4 (mean x = 913 um) and the
root's select logic (mean x = 1,463 um), so the loop crosses about 350 um
twice. A placement that kept each queue's output stage beside its node's
select logic would give this back; it needs a new layout.

The shift-mode margin of +0.106 ns is ``out_valid`` at its pad. The
register launches on the falling edge, and its path holds a
hold delay cell (``hold17037``, 0.68 ns) and four wire buffers ahead of the
pad, which takes 4.49 ns into 10 pF against the 10 ns output delay.

=============================== ====================================== =========
Path (slow corner)              From, to                               Slack (ns)
=============================== ====================================== =========
func, root queue A              ``next_valid`` to ``next[10]``         +0.113
func, node 3 queue A            ``next_valid`` to ``ring_count[3]``    +0.114
shift, output port              ``u_out/out_valid`` to ``out_valid``   +0.106
func, recovery at FIFO A2       ``u_core_reset/stage2`` to             +1.500
                                ``read_count[5]``
=============================== ====================================== =========

4 Project checks
================

Each ran on run 31's databases and sign-off outputs in the same clone.

==================================== ==========================================================
Check                                Result
==================================== ==========================================================
``make chip-check``, ``beam-check``  PASS, scan chains 4,770 and 4,770 flops, spread 0
``make scan-shift``                  PASS, both chains, 4,769 bits compared after their delay, 0
                                     wrong
``make reset-xcheck``,               PASS
``record-xcheck``
``make flat-timing``                 PASS, func setup +0.113 ns slow, hold +0.053 ns fast, shift
                                     setup +0.106 ns, every port budget met; TDC A rising-edge
                                     setup time 4.56 ns of 5.50
``make clock-report``                PASS, every clock and corner; ``clk`` rise registers
                                     0.407 ns from their mean at the slow corner (limit 0.50)
``make utilization``                 PASS, chip 51.99%, beam 55.84% at the floorplan
``make current-density``             FAIL on the IO supplies' missing current files only
                                     ('tool:'); chip VDD 46.2%, VSS 39.7% (Metal1), beam VDD
                                     13.0%, VSS 25.9%
``make io-supply-current``           PASS, 7.751 mA, at most 9.7% of the IO rails
``make block-gds-check``             PASS, two copies, 0 layers differ
``make pad-list-check``,             PASS against the committed files
``io-timing-check``
``make views``                       PASS, 23 files
``make selftest-faults``             PASS, beam 13 and chip 16 cases at RTL, synthesis and final
                                     netlist
``make spare-list``, ``picture``     written, committed as doc/spare_cells.rst and
                                     doc/pep_chip_routed.png
==================================== ==========================================================

CI on fresh clones with an empty HOME (CI_CORES=4): 74bffa5 16 passed, 0
failed; c6655e2 16 passed, 0 failed.

5 Not run or open
=================

- ``make signoff`` was not run as one command in this run. Its stages ran
  with ``make`` in a fresh clone with an empty build folder, and its
  sign-off runs and checks one by one in the same clone, as listed above.
  Run 32 then ran it on c6655e2 from a clean clone, with equal databases
  and figures (run 32's record).
- The route-fix stage's cell move is written for this netlist
  (``wire8840``); the stage fails if the cell is missing.
- The comparisons with releases 1.0 to 1.2 were not run for release 1.4,
  because ``pep_beam`` differs from the older releases by design. ``make
  proofs`` (21 passes), ``make proofs-fault``, ``make hub-proof``,
  ``hub-proof-fault`` and ``selftest-faults-hub-fault`` ran on rtl/ with
  this run. ``make mutant-faults`` ran later on the same rtl/ (4 of 4
  mutants killed), and ``make mutant-faults-fault`` saw it fail on the 4
  copies without their mutants.
- The root queue's placement (section 3) was not changed; the paths keep
  +0.113 ns.
- ``current-density`` stays a 'tool:' row for the IO supplies.
- The threshold's THR_SCALE and THR_OFFSET are taken in different cycles
  of the bank scan, which the specification did not say at this release.
  Section 6.4 now gives the cycles (4 and 13 after the completing marker,
  read from the RTL in every close of four beam bench runs), and the beam
  bench's ``spi_wins`` run checks them in 11 closes.
