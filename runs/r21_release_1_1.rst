==========================================================
Runs 21 and 22: release 1.1, the gated chip signed off
==========================================================

Runs 21 and 22 follow runs 19 and 20 (runs/r19_release_1_1.rst). The
workload, the corner and the way the chip counts each block's power are
those of release 1.0: the chip testbench's ``test=workload`` run, the
typical corner, and each ``pep_beam`` at its own sign-off's figure on its
own testbench. The locked testbenches of release 1.0 are unchanged and
pass.

1 What run 20 showed
====================

Every ``slack`` and ``electrical`` miss of run 20 had one cause, found by
reading the nets' pins in the databases before and after the repair round
(``5_route.odb`` and ``6_1_fill.odb``): the round resized two of leaf 7's
registers (``sum_time[17]``, ``capture_word[16]``) and legalized them with
every other cell locked, and the first free places wide enough were 160 to
200 um south. The register's D net, the FIFO read-data output that it
loads and the read-address net that its scan input shares then broke the
slew and capacitance limits, and the long D wire gave the -0.457 ns path.
The fanout of 16 came from the tree builder, which puts no buffer on short
upper segments of a small tree, so that one buffer drove the 16 of a lower
level (the SPI clock's tree, the register hub's gated global clock, and one
queue's gated clock). Shift-mode port skew and the TDC budgets moved with
the gate landing and the TDC-domain gates (section 3 of the earlier
record).

2 Changes
=========

=========== ===================================================================
Commit      Change
=========== ===================================================================
2df3934     The TDC clock domains take no clock gate (receivers' counters and
            the port side of each counter copy, 8 gates, 144 of each TDC
            clock's 652 registers), as in release 1.0; 124 gates remain in
            ``pep_chip`` (specification, section 12.2, a38fd77).
2df3934     The tree step's gate landing is off (``PEP_GATE_LANDING = 0``).
2df3934     After the tree, a clock buffer that drives more than 8 loads is
            copied beside itself, fed from the same net, and its loads are
            shared out west to east (run 21: two buffers of a queue's gated
            tree, 16 loads each).
2df3934     The repair round legalizes new and resized cells with the logic
            cells near them free to move (cells on clock nets stay locked),
            and warns of any move over 30 um. On run 20's shift-step database
            the same round moved no cell more than 48 um, and the three nets
            of section 1 kept their 85, 134 and 25 um spans.
2278df7     The round's clock step moves the clock pin of a gate whose latest
            register comes more than 0.40 ns after the clk registers' mean
            onto a buffer of its own, fed from the free-running tree net that
            lands its registers on the mean.
ada67df     The round's shift step does the same for the test clock input of
            each clock mux whose registers come more than 0.30 ns after the
            mean in shift, before the shift hold repair.
=========== ===================================================================

3 Run 21
========

Run 21 was built in the clone of run 20 (its build folder, whose stages are
redone when their inputs' content changes) from 2df3934, with 2278df7's
repair round (the round had not started when it was pulled): ``make
beam-final beam-abstract chip-final chip-gds pad-list`` at 8 threads, 13:16
to 14:40. The block was redone from its tree (the tree step's script
changed) and its database came out identical to run 20's; its GDS differs
from run 19's in 1,410 bytes, the time stamps of its structures.

The tree step split two buffers (16 loads each). The round's clock step
moved two gates (leaf 2's and leaf 7's calibration registers, latest
+0.430 and +0.559 ns after the mean on the extracted wires). Its func step
resized or added 408 cells; 878 of 6,073 nearby logic cells moved, the
largest move 68 um.

============================ ===================================================
Run                          Result
============================ ===================================================
``pep_beam --release``       SIGNOFF PASS, 30 checks (6.2457 mW, setup +0.995 ns)
``pep_chip --record``        power 57.168 mW, setup +0.106 ns, hold +0.030 ns
``pep_chip --release``       SIGNOFF FAIL on ``clocks`` alone: 32 checks passed
                             (``slack``, ``electrical``, ``drc``, ``lvs``,
                             goals); shift-mode port skew 1.305 ns of 1.2 at
                             the slow corner (port A's ``high_data``, 10 of 55
                             port registers over)
flat timing                  every check passes: func slow setup +0.106 ns,
                             TDC port A input setup +0.106 ns of margin
clock report                 every budget met: ``clk`` rising 0.365 ns of 0.50
                             (func, slow), ``tdc_a_clk`` 0.269 of 0.40,
                             ``tdc_b_clk`` 0.189 of 0.40, blocks +0.201 and
                             +0.281 ns of 0.30
comparison with release 1.0  the same 1,636 unproved points as runs 19 and 20
                             (the narrowed registers), nothing else
============================ ===================================================

In shift each TDC clock mux selects clk, and the tree builder had hung the
mux's test input on a leaf net of clk, so that every register of a TDC
tree came one whole TDC tree after the clk registers' mean. Run 22 moves
those inputs (ada67df).

``make power-report`` on run 21: 57.17 mW for the whole workload, 62.57 mW
for the traffic window and 53.37 mW for the rest (release 1.0: 99.72,
102.83 and 97.53 mW).

4 Run 22: release 1.1
=====================

Run 22 is run 21's routed chip taken through the repair round again at
ada67df (its extraction, clock, shift and func steps), then the final
stage, GDS and pad list, 15:08 to 15:44, in the same folder. The block is
run 21's. The clock step moved the same two gates as in run 21. The shift
step moved the test inputs of all three clock muxes:

============== ================== ================= ====================
Clock mux      Registers after    Registers after   Net now feeding its
               the mean, before   the move (new     test input
               (ns)               net without wire)
============== ================== ================= ====================
TDC port A     +1.563             +0.368            ``clknet_0_core_clk``
TDC port B     +1.188             +0.051            ``clknet_0_core_clk``
SPI            +0.417             -0.269            an upper clk tree net
============== ================== ================= ====================

The shift hold repair that follows added 73 buffers (29 in run 21). The
func step resized or added 408 cells, with 883 nearby logic cells moved,
the largest move 68 um.

The I/O timing table was written from run 22 and committed (6b713de)
before its sign-off runs; the pad list did not change.

============================ ===================================================
Run                          Result
============================ ===================================================
``pep_beam --release``       SIGNOFF PASS, 30 checks (run 21's, same block GDS)
``pep_chip --record``        row written to runs/signoff.csv: power 57.257 mW,
                             setup +0.059 ns, hold +0.015 ns
``pep_chip --release``       SIGNOFF PASS, 33 checks (``frozen`` not
                             applicable), 16:12; shift-mode port skew
                             0.697 ns of 1.2 (the SPI shifter, early)
============================ ===================================================

The chip's row was committed with df3e35e, whose tree is the one that the
release run read. Both release runs took their figures from run 22's
databases and sign-off's own extraction.

Sign-off figures of run 22 (slow corner unless named):

=============================== ==================================
Figure                          Value
=============================== ==================================
setup, func slow / typ / fast   +0.059 / +1.488 / +2.187 ns
hold, func slow / typ / fast    +0.098 / +0.130 / +0.015 ns
setup, shift slow               +0.467 ns
hold, shift fast                +0.015 ns
power (typical corner)          57.26 mW: clock 23.86, sequential
                                13.63, combinational 2.04, macros
                                12.99, pads 4.74
static IR drop                  0.60%
cell area, placed cells         973,554 um2, 56,036
wire length                     2.712 m
=============================== ==================================

5 Power of release 1.1 against release 1.0
==========================================

``make power-report`` on run 22 (the analysis of the specification,
section 12.1) gives the split below in mW, beside run 18's (release 1.0,
from runs/r19_release_1_1.rst). Run 18's last row is its total less the
rows above it, since its table did not list those units.

=============================== ======== ======== ======== ======== ======== ========
Unit                            Run 18   Run 22   Run 18   Run 22   Run 18   Run 22
                                whole    whole    traffic  traffic  rest     rest
=============================== ======== ======== ======== ======== ======== ========
receivers (ungated)             2.94     2.93     3.00     3.00     2.89     2.89
FIFO control (ungated)          7.09     7.20     7.26     7.37     6.97     7.08
port counters                   4.40     2.56     4.43     2.57     4.37     2.54
leaves (eight)                  14.99    4.86     15.16    5.14     14.88    4.67
nodes 0 to 6                    31.40    13.87    32.37    16.93    \-       11.72
dispatch and link stages        2.14     1.97     2.25     2.20     2.06     1.80
``pep_out``                     4.90     1.71     5.01     1.81     4.82     1.64
SPI and register hub            4.59     1.92     4.68     1.90     4.53     1.93
two ``pep_beam``                20.07    12.64    20.07    12.64    20.07    12.64
pads                            4.75     4.75     5.11     5.11     4.50     4.50
FIFO SRAMs, clocking, glue      2.45     2.85     \-       3.98     \-       2.05
and tree without a register
total                           99.72    57.26    102.83   62.65    97.53    53.46
=============================== ======== ======== ======== ======== ======== ========

Against the savings that the specification expected of each kind of gate
(section 12.2, from release 1.0's figures), by unit, whole workload:

=================================== ============================ ========= ========
Unit                                Gates                        Expected  Saved
                                                                 (mW)      (mW)
=================================== ============================ ========= ========
nodes 0 to 6                        queue rings, ``head`` and    25.4      17.53
                                    ``next``, output registers
leaves (eight)                      pipeline, read-data capture, 11.1      10.13
                                    calibration
SPI and register hub                stages, bus, settings        4.2       2.67
``pep_out``                         queue, formatter, counters   4.0       3.19
port counters                       core-side copies             2.2       1.84
dispatch and link stages            event registers              0.4       0.17
each ``pep_beam`` (own bench)       9 gates, 1 from release 1.0  4.0       3.71
=================================== ============================ ========= ========

The estimates are upper bounds (each gate's whole clock power times the
share of cycles in which it stays closed), since the tree up to each gate
still toggles and the gates themselves draw power. The nodes fall short of
theirs most: the ``head`` gates open whenever a queue holds an item, and
the queues hold one in most cycles of both windows, so that the ``head``
group's clock takes 4.27 mW in run 22 against 4.04 mW in release 1.0.

The whole workload falls by 42.46 mW (43%), the traffic window by
40.18 mW and the rest by 44.07 mW, so the gates close inside the traffic
too (finding P1). Run 22's clock tree takes 23.86 mW and the register
clock pins 12.60 mW. The largest clock groups left are the node queues'
``head`` registers (4.27 mW of pins and tree: their gate opens whenever a
queue holds an item), the synchronizers (2.75 mW) and the FIFO write
pointers and store (2.62 mW), which stay ungated (specification, section
12.2).

6 Other checks on run 22
========================

All on run 22's databases and sign-off's extraction from the chip's
release run, in the clone of the release run:

============================== ==============================================
Check                          Result
============================== ==============================================
``make flat-timing``           passes: func setup +0.059 ns (slow), hold
                               +0.004 ns (func and shift, fast), every
                               interface budget met (TDC port A input setup
                               with 0.059 ns to spare)
``make clock-report``          passes: ``clk`` rising 0.383 ns of 0.50,
                               ``tdc_a_clk`` 0.270 and ``tdc_b_clk`` 0.182
                               of 0.40 (func, slow); blocks +0.131 and
                               +0.294 ns of 0.30
``make scan-shift``            both chains, 4,491 cycles, 0 wrong
``make reset-xcheck``          0 of 6 outputs unknown
``make utilization``           chip 52.42% (52.35 +- 2), block 56.37%
``make block-gds-check``       both copies equal the block's GDS
``make current-density``       VDD 40.9%, VSS 45.3% of the LEF limit
                               (Metal1; block 21.5% and 21.3%); fails on
                               the missing IOVDD and IOVSS files ('tool:',
                               README)
``make io-supply-current``     passes: 7.75 mA at 3.6 V, 9.7% of the IO
                               rails, 5.5% of each supply pad's entry metal
``make pad-list-check``,       both equal the committed files
``make io-timing-check``
``make views``                 23 files, each LEF and Liberty read back
comparison with release 1.0    1,636 unproved points, the same list as
                               runs 19 to 21 (the narrowed registers), and
                               nothing else
============================== ==============================================

The flat hold figure (+0.004 ns) is 11 ps under sign-off's (+0.015 ns),
which times the chip through the block's views; both pass.

7 Repeat from an empty build folder
===================================

A second clone of ada67df with an empty build folder built both levels
(``make beam-final beam-abstract chip-final chip-gds pad-list`` at 8
threads, 15:10 to 16:43, beside the other runs). Its chip's final database
(``6_final.odb``) and final netlist are byte for byte those of run 22, as
are the block's final DEF, final netlist and timing views and the pad
list. The GDS files differ in their structures' time stamps (2,220 bytes of
201.5 MB for the chip). The synthesized netlists differ in the source
paths that name the clone's folder, and the block's database files differ
too (not inspected further, since its DEF is the same).

In that clone, checked out at df3e35e (docs and runs/ only, so no stage
was redone), ``signoff run --release`` gave SIGNOFF PASS for ``pep_beam``
(30 checks, 16:53 to 17:02) and for ``pep_chip`` (33 checks, 17:00 to
17:21), with every figure equal to run 22's (power 57.257 mW, setup
+0.059 ns, hold +0.015 ns). Both ran beside that clone's ``make signoff``
(section 8), with output folders of their own.

8 ``make signoff`` from a clean checkout
========================================

In the clone of section 7, checked out at df3e35e, ``make signoff`` (8
threads, 16:46 to 18:19) rebuilt no stage and gave SIGNOFF PASS
for ``pep_beam`` (30 checks, the block's DRC with the extra rules in
364 s) and for ``pep_chip`` (33 checks, 16:55 to 18:05). Its project
checks: scan shift, the four-state reset check, flat timing (func slow setup +0.059 ns, hold +0.004 ns), utilization, the clock report, the IO supply current, the block GDS check, the committed pad list and I/O timing table, and the hand-off views pass; ``make current-density`` fails only on the missing IOVDD and IOVSS current files ('tool:', README), so the script ends with exit status 2.

The chip's DRC took 4,200 s with the kit's extra rules. Each group's time,
from its log:

=============================== ========
Group                           Time (s)
=============================== ========
extra rules, group 0 (front)    3,650
extra rules, group 1            400
extra rules, group 2            601
extra rules, group 3            604
extra rules, group 4            896
extra rules, group 5            446
main deck, front end            298
main deck, back end             375
main deck, wells                218
density                         640
=============================== ========

At ``patience = 6`` each group may take 21,600 s, so the slowest leaves 83%
of its time-out spare (release 1.0's clean-checkout run had not finished
group 0 in 10,800 s at ``patience = 3``). The groups ran beside the other
runs of the session, on up to 14 busy threads.

9 Not run or open
=================

* The IO supplies' current density stays open ('tool:', README).
* The shared clock-tree helpers of the tree step and the repair round
  (``pep_cts.tcl``, ``pep_eco.tcl``) are written twice, and the clk
  registers' mean is computed twice in ``pep_eco.tcl``; they were left so
  that the block's tree step, whose script the block's build hashes, stays
  unchanged.
* Thin margins of run 22: func setup +0.059 ns (slow), hold +0.015 ns at
  sign-off and +0.004 ns in flat timing (fast), the TDC port A input setup
  time 5.44 ns of its 5.50 ns budget, and ``u_beam_b``'s registers
  +0.294 ns of their 0.30 ns centring budget.
* The node queues' ``head`` gates save nothing (section 5). A narrower
  enable would change the RTL again and need the comparison with release
  1.0 once more; it was not tried.
* The repair round now moves nearby logic cells while it legalizes (up to
  68 um in run 22), and every net of a moved cell is routed again.
* A rebuilt level's GDS differs from the earlier one in its structures'
  time stamps, so sign-off runs that name a block's GDS must be repeated
  after any rebuild of the block, even one that changes no shape.
