===========================================================
Runs 19 and 20: release 1.1, power recovery by clock gating
===========================================================

Runs 19 and 20 build the clock-gated design of release 1.1 (specification,
section 12.2): 132 clock gates in ``pep_chip`` over about 5,200 of its
7,038 flops and 8 more gates in each ``pep_beam`` over 469 of its 973
flops. The workload, the corner and the way the chip counts each block's
power are those of release 1.0: the chip testbench's ``test=workload`` run,
the typical corner, and each ``pep_beam`` at its own sign-off's figure on
its own testbench. The locked testbenches of release 1.0 are unchanged and
pass.

1 Run 19: first gated build
===========================

Run 19 was built in the working tree's build folder from commit c7edbf6
(both levels from the RTL, ``make beam-final beam-abstract chip-final`` at
8 threads). The block's first synthesis at 55% gave a die 399.4 um high,
over the 395.64 um outline, so the block starts at 56% from c7edbf6. Its
sign-off (``signoff run signoff/pep_beam.toml --record``) gave SIGNOFF PASS
with 6.246 mW against release 1.0's 9.954 mW, and its row in
runs/signoff.csv was written then.

The chip's ``signoff run --release`` on run 19 gave 28 of 33 checks passing
and ``power_mw`` 55.545 mW. It failed on:

=============== =====================================================================
Check           Cause
=============== =====================================================================
``goals``       die 6.8153 mm2 against 6.7908: the gates' cells gave 366 rows at 52%
``electrical``  one FIFO read address (``B_ADDR[0]`` of port B channel 2) at 1.411 ns
                of slew, on a net that the repair round's resizer made and saw without
                parasitics
``rebuilt``     the pad list and I/O timing table not yet written from the new chip
``faults``      the I/O timing fault cannot catch what already fails
``record``      release 1.0's row (power 100.1 mW recorded)
=============== =====================================================================

The clock report on run 19 (func, slow corner) missed two budgets by 9 ps:

============= ====== =========== =========== =========== ======
Clock, edge   Sinks  Behind      Mean (ns)   Worst from  Budget
                     gates                   mean (ns)
============= ====== =========== =========== =========== ======
clk rise      5,641  4,548       2.780       0.509       0.50
tdc_a_clk     652    144         2.330       0.409       0.40
============= ====== =========== =========== =========== ======

The latest ``clk`` registers were a leaf's calibration stage, three buffer
levels below its gate, and the earliest TDC registers the receivers'
counters on a short gated branch. The tree builder takes a gate's clock pin
for a sink and does not count the branch below it (``-balance_levels`` was
tried at the tree step and changed nothing).

Fixes, each in run 20:

* Floorplan at 52.35% (d3598f7), which keeps release 1.0's 364 rows.
* The clock-tree step moves each gate's clock pin, like a macro pin, onto a
  free-running net that lands the gate's registers on their clock's mean
  (9ac703a). At the tree step of run 19's placement this moved the latest
  ``clk`` register from 3.51 ns to 3.39 ns and the earliest ``tdc_a_clk``
  register from 2.04 ns to 2.17 ns (placement parasitics).
* The repair round looks at the SRAM inputs again after its timing
  repairs, and buffers any input whose net spans more than 200 um (fed80e3).
* The final fillers are placed widest first (d05694a), for the DRC time of
  the kit's extra rules (section 4).

Other checks on run 19's chip:

* Flat timing, func slow: setup +0.094 ns (the root node's ``select_b``),
  hold +0.238 ns, every interface budget met, both ``frame_close`` nets with
  their wire capacitance and no warning 1655.
* ``make scan-shift``: both chains deliver every bit after 4,491 cycles, 0
  wrong. ``make reset-xcheck``: 0 of 6 outputs unknown.
* Comparison with release 1.0 (``signoff/pep_chip_vs_1_0.toml``, ``equiv``
  only): 5,402 of 7,038 registers proved, and the 1,636 points left are
  exactly the narrowed registers of the specification, section 12.2:

  ================================ ======
  Register                         Points
  ================================ ======
  node queue ``head`` (14)         378
  node queue ``next`` (14)         378
  leaf ``capture_word`` (8)        176
  leaf ``calibrate_*`` (8)         304
  leaf ``sum_*`` (8)               208
  leaf ``out_item`` (8)            192
  total                            1,636
  ================================ ======

  The leaf ``out_item`` has 24 fewer points than bits, because its three
  leaf-number bits are constants.

2 Power of run 19 against release 1.0
=====================================

``make power-report`` on run 19 (the same analysis as release 1.0 in the
specification, section 12.1) gives the split below, in mW, beside run 18's.

=============================== ======== ======== ======== ======== ======== ========
Unit                            Run 18   Run 19   Run 18   Run 19   Run 18   Run 19
                                whole    whole    traffic  traffic  rest     rest
=============================== ======== ======== ======== ======== ======== ========
receivers                       2.94     2.55     3.00     2.71     2.89     \-
FIFO control (ungated)          7.09     7.10     7.26     7.28     6.97     \-
port counters                   4.40     1.91     4.43     1.92     4.37     \-
leaves (eight)                  14.99    4.86     15.16    5.17     14.88    \-
nodes 0 to 6                    31.40    13.57    32.37    16.65    \-       \-
dispatch and link stages        2.14     2.01     2.25     2.24     2.06     \-
``pep_out``                     4.90     1.70     5.01     1.80     4.82     \-
SPI and register hub            4.59     1.88     4.68     1.86     4.53     \-
two ``pep_beam``                20.07    12.64    20.07    12.64    20.07    12.64
pads                            4.75     4.75     5.11     5.11     4.50     \-
total                           99.72    55.55    102.83   61.05    97.53    51.68
=============================== ======== ======== ======== ======== ======== ========

The register clock pins fall from 32.32 mW to 12.15 mW and the clock tree
from 39.29 mW to 22.64 mW. The traffic window falls by 41.8 mW and the rest
by 45.9 mW, so the gates close inside the traffic as well (finding P1). The
nodes, whose queues were the largest group (17.91 mW of clock in release
1.0), and the leaves give most of it: 27.96 mW against the specification's
estimate of about 36.5 mW for their gates. The register hub, ``pep_out`` and
the port counters give 8.4 mW against about 11 mW. Each ``pep_beam`` falls
from 9.954 mW to 6.246 mW on its own testbench (the block's own sign-off),
against an estimate of 4.0 mW. The FIFO control, whose pointers and
synchronizers stay ungated, is unchanged. The per-unit rest column of run
19 was not copied here; the report holds it (build/power_report).

3 Run 20: the rebuild for release 1.1
=====================================

Run 20 is both levels rebuilt from an empty build folder in a fresh clone
at d05694a (``make beam-final beam-abstract chip-final chip-gds
pad-list`` at 8 threads, 10:46 to 12:22). Its block is run 19's. The pad
list and I/O timing table were written from it and committed (04c3d56)
before its sign-off runs.

============================ ===================================================
Run                          Result
============================ ===================================================
``pep_beam --record``        SIGNOFF PASS, row written (same figures as run 19)
``pep_beam --release``       SIGNOFF PASS, 30 checks
``pep_chip --record``,       power 58.61 mW, setup -0.457 ns, hold +0.038 ns;
power and timing only        its chip row was not committed
``pep_chip --release``       SIGNOFF FAIL: ``slack``, ``electrical`` and
                             ``clocks`` (below); the other 30 checks passed,
                             goals (``power_mw`` 58.61 of 70), DRC, LVS,
                             gate simulation, ``rtl``, coverage, mutants and
                             faults among them, and ``record`` against the
                             row that the record run had written in that
                             clone
comparison with release 1.0  the same 1,636 points as run 19, all of them
                             narrowed registers, and nothing else
============================ ===================================================

The chip's misses in run 20:

* ``slack``: func setup -0.457 ns at the slow corner, from a leaf's
  ``calibrate_base`` to its ``sum_time`` (3 endpoints, 0.632 ns in all),
  with 3.0 ns of slew at the end point.
* ``electrical``: slew on one FIFO read address (1.71 ns) and one leaf
  sum register, capacitance on one FIFO data output (126.6 fF against 64),
  and fanout 16 on the root buffers of two gated branches (``sck``,
  ``global_clk``).
* ``clocks``: in ``shift`` at the slow corner, port registers 1.40 ns from
  their mean against 1.2 ns (the TDC receivers' ``high_data``).

``make power-report`` on run 20 gives 58.61 mW for the whole workload,
64.15 mW for the traffic window and 54.71 mW for the rest. Its clock tree
takes 25.70 mW against run 19's 22.64 mW: the buffers that land each
gate's pin cost about 3 mW.

The project's checks on run 20: flat timing fails func slow setup
(-0.457 ns) and the TDC port A input setup budget by 0.130 ns (rising
edge, 5.63 ns against 5.50 ns; release 1.0 needed 4.17 ns and run 19
5.36 ns). The clock report passes ``clk`` rising in func (0.475 ns of 0.50;
run 19 missed by 9 ps) and both blocks' centring (+0.146 and +0.251 ns of
0.30), and fails ``tdc_b_clk`` rising in func slow (0.459 ns of 0.40) and
``clk`` rising in shift slow (1.763 ns of 1.50). Scan shift and utilization
pass.

Run 20 is worse than run 19 in timing, and three of its four changes touch
the clock tree or the repair round, so the cause was not separated in this
record. The TDC input setup time grew from 4.17 ns in release 1.0 to 5.36
ns in run 19 before any of run 20's changes, with 144 of the 652 registers
of each TDC clock behind gates (the receivers' counters and the port
counters' copies, 1.9 mW of clock in release 1.0).

4 DRC time
==========

On run 18's chip GDS, with the kit's deck split as sign-off splits it and
run at one thread in flat mode, one rule (Act.c, Activ extension beyond a
gate) took over 8,000 s of the front-end group. Its time grows with the
square of the rows' length, because the Activ tie strips of abutting cells
and 1 and 2 um fillers merge into rail-long polygons with thousands of
corners once the SRAM marker layer is taken out. Re-tiling run 18's fillers
widest first on a copy (254,330 fillers to 91,981) ran the whole front-end
group in 3,897 s with no marker; the latch-up group 4 fell from 261 s to
143 s on an 800 um window. Run 20 places its final fillers so (86,715). The
extra rules were not run on run 20 in this session, so each group's time
on the rebuilt chip is not known yet.

The chip GDS also holds each standard cell that ``pep_beam`` uses twice
(the stream-out adds the block's copy of each cell to the library's). A
change that halves such cells was tried on a copy and saved about 5 min of
the front-end group; it was not made.

5 Not run or open
=================

* ``make signoff`` from a clean checkout, with the extra DRC rules, and
  the hand-off views of the gated design.
* ``make current-density`` and ``make io-supply-current`` on run 20.
* Release 1.1: not made. Both levels' ``--release`` must pass with the
  goal met, and the chip fails ``slack``, ``electrical`` and ``clocks``.
  Release 1.0 (c6a2a5c) stays the signed-off release.
