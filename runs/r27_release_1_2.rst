=====================================================
Run 27: release 1.2
=====================================================

Run 27 takes run 26's chip from placement again with three fixes in the
flow's scripts: buffers at the FIFO inputs whose driver has no stronger
size, registers taken off the tree builder's upper nets in the tree step,
and the repair round's extraction scaled as sign-off scales it. It is the
release run of release 1.2. No RTL changed (RTL freeze 8e85293), and the
block is run 25's, kept as it was (its GDS is byte-identical to run 26's).
The chip's configuration changed, so its synthesis ran again and gave the
same netlist but for the source paths in its attributes, and placement ran
again. The chip was built at 8 threads in a copy of run 26's build folder,
first in a second worktree and then from /work/main once the scripts were
committed. Its repair round ran twice: the first result failed sign-off's
setup by 0.026 ns, and the cause, found in the round's own extraction, is
fixed in the second (section 4).

1 What changed
==============

=========== ===================================================================
Commit      Change
=========== ===================================================================
45b293c     Placement: a ``sg13g2_buf_2`` on the pin edge at each FIFO input
            whose driver has no stronger size (144 address pins behind
            ``sg13g2_o21ai_1``).
06b3e2b     Tree step: registers on the tree builder's upper nets moved onto a
            leaf net or a buffer of their own (flow/scripts/pep_cts_top.tcl).
d2d8970     Chip bench: idle port edges and stopped port clocks sleep outside
            the power runs, fewer repeated shots, shorter drains; the
            ``selftest_traffic`` comparison starts both phases on the same
            clock phases.
f16d181     I/O timing table of the first round, specification 11.4 and 11.7,
            pending rows for the record and the clock report removed.
49d8bcf     Records of the first round (the chip's setup row -0.026 ns).
daff497     Repair round: every wire capacitance of the slow and fast SPEFs
            scaled; a last fix session on a fresh extraction.
98fc25c     Release 1.2: the chip's record and I/O timing table of the final
            chip, specification 11.7, layout picture.
=========== ===================================================================

2 FIFO address inputs (review C1)
=================================

In run 26 the repair round still buffered 56 FIFO address pins, whose
drivers sat beside the pin and reached it with 0.40 to 0.61 ns of slew at
the slow corner against the round's 0.40 ns bar. They are the self-test's
address muxes, whose last stage is an ``sg13g2_o21ai_1``, a cell with no
stronger size in the library. Placement now puts a ``sg13g2_buf_2`` on the
pin edge beside each FIFO input whose driver has no stronger size: 144
pins, all behind ``sg13g2_o21ai_1``. Neither repair round of run 27
buffered a macro input for slew.

3 Registers on upper tree nets (clock report)
=============================================

Run 26's clock report failed on the early side: 15 ``clk`` registers came
up to 0.598 ns before the registers' mean at the slow corner (limit
0.50 ns). The cause is in the tree step. The tree builder hangs a register
that its sink clustering leaves alone straight on an upper level's net,
where its buffers branch, and the register then sees one or more buffer
stages fewer than its neighbours. On run 27's tree 46 registers sat on such
nets (30 on the ``clk`` register tree, 16 on the TDC trees). Each is now moved, in the tree step
and before its timing repair, onto the net that lands it nearest its
clock's mean arrival: a leaf net of the same tree within 200 um, directly
or through a ``sg13g2_buf_2`` of its own, or its own net through such a
buffer. 10 went directly onto a leaf net, 36 through a buffer. Run 26's
trial (its record, section 4) had landed 15 of them in the repair round
instead, after routing, where the round's hold repair then spent a delay
cell that broke setup. Here the tree step's own repair sees the moves on
placement estimates, before routing.

At the tree step's slow-corner estimate the earliest ``clk`` register went
from 0.596 ns to 0.342 ns before the mean (38 registers to none more than
0.45 ns before it). The resizer's summary reports 1,116 hold buffers
inserted in the tree step against run 26's 122, but the tree step's
database holds 880 cells named as hold buffers against run 26's 980, most of
them on scan data inputs in both runs. The summary counts every insertion,
including those that its journal takes back when a buffer worsens setup or
slew, and in run 26 the count also fell from 754 to 8 within one pass. The
buffers' names, numbered in the order made, give the real counts (read from
each run's ``4_1_cts.odb`` and ``4_cts.odb``) in the table below.

======= ============ ================ ============ =========
Run     Step         Names made       Kept in db   Summary
======= ============ ================ ============ =========
26      tree         16692 to 17893   980 of 1202  122
26      shift hold   17895 to 18129   211 of 235   235
27      tree         16836 to 17951   880 of 1116  1116
27      shift hold   17952 to 18183   208 of 232   232
======= ============ ================ ============ =========

``make clock-report`` on run 27's final chip, with sign-off's extraction
of each level, passes every budget. Registers of each group about their
mean, in ns (run 26 for comparison)::

    group              corner   run 26   run 27   limit
    clk rise           slow     0.598    0.415    0.50
    clk rise           typ      0.388    0.286    0.50
    clk rise           fast     0.265    0.223    0.50
    tdc_a_clk rise     slow     0.311    0.315    0.40
    tdc_b_clk rise     slow     0.338    0.308    0.40
    blocks centred     slow     +0.109, +0.099   +0.081, +0.091   0.30

The first round's chip gave 0.417 ns for ``clk`` at the slow corner, so
the fix is the tree step's, not the second round's.

4 The repair round's extraction
===============================

The first round of run 27 ended with sign-off's ``slack`` failing by
0.026 ns at the slow corner on the dispatch's root path into node 6's
queue A (``root_ready`` to ``ring_count[0]``), while the round's closure
session had read the worst setup slack as +0.237 ns on the same chip. A last
session added after the closure, on a fresh extraction of the closure's
result, again read +0.238 ns (run by hand on the first round's result; a
later full round overwrote the first round's logs). The same database timed in an OpenROAD
session like the round's, with a SPEF extracted by the same rules and
scaled in Python, gave sign-off's -0.0263 ns exactly, with one corner or
two, the flow's constraints or sign-off's. The two SPEFs differed only in
their ``*CAP`` sections: the round's extract step had scaled each net's
total capacitance by 1.12 (slow) and 0.88 (fast) but left every capacitance
entry nominal. Its glob patterns were written in double quotes, where Tcl
drops the backslash, so ``"\**"`` matched every line and ended the
``*CAP`` section at its first entry. The round has therefore timed the slow
corner's wires 12% light since the scaling was written, which is the
optimism that run 26's record left unexplained on the recovery path
(0.285 ns there). With braced patterns, the step's slow SPEF equals the
Python-scaled one in all 1,275,471 capacitance entries.

The round was run again with the correct scaling, and a last session now
resizes cells on setup paths under the 0.10 ns margin, on a fresh
extraction of the closure's result, and routes their nets. Each session's
first view of the chip, slow-corner setup and fast-corner hold in ns:

================= ===================== =====================
Session           First round           Second round
================= ===================== =====================
shift             log not kept          +0.007, -0.031
func              +0.065, +0.026        -0.218, +0.028
closure (func)    +0.237, +0.054        +0.090, +0.052
fix               +0.238, +0.054        +0.183, +0.050
sign-off          -0.026, +0.053        +0.183, +0.050
================= ===================== =====================

With the wires at their real weight, the func session began at -0.218 ns
and resized or added 621 cells, and the closure 69. The fix session found
nothing under its margin, and its view equals sign-off's to the
picosecond, in setup and in hold. No macro input was buffered for slew, no
clock driver was copied for clock slew, one clock gate (FIFO B1's capture
gate, +0.481 ns late) was moved and the blocks' clock pins took 3 and 1
buffers.

5 Sign-off
==========

The first round's chip was judged by the figure checks alone (``--record
--only bench,size,placement,routing,power,slack,constrained,exceptions``),
which failed ``slack`` by 0.026 ns and led to section 4. After the second
round, run at 8 threads from /work/main with the build folder of the
first:

=============================== ==================================================
Run                             Result
=============================== ==================================================
``pep_beam --release``          SIGNOFF PASS at daff497, 30 checks (15:13)
``pep_chip --record``           figure checks pass, row written (16:16): setup
                                +0.183 ns, hold +0.050 ns, 58.96 mW
``pep_beam --release``          SIGNOFF PASS at 98fc25c, 30 checks (16:19 to
                                16:24); mutants 26 of 30 and 18 of 20, since the
                                planted-fault bench does not count at a release
``pep_chip --release``          SIGNOFF PASS at 98fc25c, 33 checks, ``frozen``
                                not applicable (16:19 to 16:39)
``pep_chip --only drc``         passes with the kit's extra rules: 863 rules and
                                density in 3,750 s (16:42 to 17:49)
=============================== ==================================================

A release of over 10,000 cells leaves the kit's extra DRC rules out
(sign-off's note: the release run's deck ran 591 rules), so they were run
apart on the same chip and passed. The chip's
``levels`` check read the block's release run at daff497, whose inputs are
those of 98fc25c (the commits between change only the chip's record, its
I/O table, the specification and the picture). The chip's figures against
run 26, from sign-off and the project's checks on run 27's databases:

=================================== ==================== ====================
Figure                              Run 26               Run 27
=================================== ==================== ====================
func setup, slow corner             +0.074 ns (clk)      +0.183 ns (clk)
recovery, slow corner               +1.723 ns            +2.267 ns
hold, fast corner                   +0.059 ns            +0.050 ns
shift setup, slow corner            +0.140 ns            +0.210 ns
macro inputs buffered by the round  56 (address)         0
global-route overflow               36 tracks            46 tracks, 0 DRC
detailed route                      25:31                26:02
power, sustained workload           58.86 mW             58.96 mW
IR drop                             0.59%                0.59%
under self-test                     96.84 mW, 1.10%      97.02 mW, 1.10%
current density, Metal1             VDD 51.9%, VSS 49.2% VDD 42.8%, VSS 42.8%
under self-test                     81.2%, 75.8%         70.2%, 69.8%
clk spread (clock report, slow)     0.598 ns (limit 0.50) 0.415 ns
TDC port A / B setup at the pins    5.04 / 3.86 ns       4.63 / 3.68 ns
blocks centred                      +0.109, +0.099 ns    +0.081, +0.091 ns
mutants, general and control        96.7%, 80.0%         96.7%, 80.0%
=================================== ==================== ====================

Flat timing passes in both modes at the three corners, with every
interface budget met (func setup +0.183 ns at the slow corner, hold
+0.041 ns at the fast one, where the blocks' own paths count). ``make
scan-shift`` (chains of 4,822 and 4,821 bits, 0 wrong), ``reset-xcheck``,
``utilization``, ``block-gds-check``, ``pad-list-check``,
``io-timing-check``, ``chip-check``, ``beam-check`` and
``io-supply-current`` pass. ``make current-density`` fails only on the IO
supplies, as before ('tool:' row, tried again). ``signoff/pep_chip_vs_1_1.toml``
and ``signoff/pep_beam_vs_1_1.toml --only equiv`` prove both levels equal to
release 1.1 with the self-test idle. ``signoff/pep_beam_selftest.toml --only
power,ir`` gives 16.98 mW and 0.073% on the block, and
``signoff/pep_chip_selftest.toml`` 97.02 mW and 1.10% on the chip with each
block at 16.983 mW. ``make selftest-faults`` on sign-off's final netlists finds all 13 block and 16 chip cases.
``make proofs`` passes all 20 proofs, and ``make views`` writes the 23
hand-off files from the final databases.

6 Margins beside release 1.1
============================

Worst slack of each clock group and mode at sign-off, in ns (release 1.1 is
run 22's release run):

============ ===== ============== ================ ================
Group        Mode  Check          Run 27           Run 22
============ ===== ============== ================ ================
clk          func  setup, slow    +0.183           +0.270
clk          func  hold, fast     +0.050           +0.015
clk          shift setup, slow    +0.210           +0.467
clk          shift hold, fast     +0.050           +0.015
asynchronous func  recovery, slow +2.267           +2.438
asynchronous func  removal, fast  +0.158           +0.223
tdc_a_clk    func  setup, slow    +0.871           +0.059
tdc_a_clk    func  hold, fast     +0.101           +0.070
tdc_b_clk    func  setup, slow    +1.822           +0.240
tdc_b_clk    func  hold, fast     +0.097           +0.085
out_clk      func  setup, slow    +1.901           +1.910
out_clk      func  hold, slow     +1.236           +1.556
spi_sck      func  setup, slow    +6.585           +6.699
spi_sck      func  hold, fast     +0.129           +0.128
============ ===== ============== ================ ================

The TDC inputs' rising-edge setup times at the pins are 4.63 ns (port A)
and 3.68 ns (port B) against the 5.50 ns budget (run 25: 4.76 and 4.06 ns;
run 26: 5.04 and 3.86 ns; release 1.1: 5.44 and 5.26 ns). The blocks' registers are centred +0.081
and +0.091 ns from the chip's mean at the slow corner (limit 0.30 ns). The
clk root path keeps its sideways route (run 26's record, section 5): its
margin grew because the round now repairs it on its real wires.

7 Chip bench
============

The chip bench's twelve runs took 46.6 s at run 26's sign-off. Under equal
load on this machine they went from 50.96 s to 41.28 s (fastest of three,
old and new interleaved), so about 38 s at run 26's load, under the 40 s
that sign-off asks for but without much margin. About 55% of the simulated
time is SPI frames at the 10 MHz maximum, and the ``cases`` run follows the
schedules of tests/cases, which were not changed. No run, check or case was
dropped and no run name changed. The ``workload`` run and the
``selftest_power`` test keep their stimulus and power windows (275,603.1 to
310,174.2 ns), so ``power_mw`` is counted as in releases 1.0 and 1.1; the
pins' value changes hash identically to the old bench's up to the window's
end.

Outside the power runs an idle TDC port driver sleeps until its next word
is due and a stopped port clock sleeps until it is switched on. The runs
shortened, and what each still covers:

================= ============================================================
Test              Change, and what it still covers
================= ============================================================
frames            8 to 7 shots: every surface shape, the leaf calibration and
                  clamp, clamped recentring both ways
early_hits        7 to 6 shots: records 1 to 4 still checked for a step of 2
reset_core        9 to 8 shots: the mid-frame reset and every read round it
core_settings     8 to 7 shots: the reset across strobe 3, settings in force
                  for frames 4 and 5
reset_ports       7 to 6 shots: both port resets unchanged, frames 0 to 4
stale_hits        6 to 4 shots: the stale limit one tick either side, a
                  wrapped shot after a skipped laser shot
split_sets        6 to 4 tries over the same 60 ns, 3 cut sets restarting
reset_sweep       gaps 0.2 to 1.5 us (was 3 us), all 41 resets within the 16
                  shots, 4 clean shots (was 5)
selftest          the first test after reset and one later test (the third
                  repeated the first)
port_restart      all five phases; the wait after the discarded words
                  0.5 us (was 2 us)
every run         drain after the last shot 5 us (was 8), settle after
                  configuration 0.5 us (was 2), a case waits for its records
                  and 4 us more
================= ============================================================

The ``selftest_traffic`` comparison of events after the tests with events
after a reset alone depended on the core clock's phase against the port
clocks, because that phase decides which events the 8-entry output queue
drops: the old bench failed it at seeds 4 and 5. Each phase now starts with
the same reset sequence on a falling ``clk`` edge, and the bench stretches
one low phase of ``clk`` so that both phases start on the same clock
phases; it passes at seeds 1 to 6. The RTL was not at fault. Coverage
(97.943% of lines, 98.444% of branches) and the mutants (29 of 30, 16 of
20, survivors 9, 92, 95, 98 and 99) are unchanged, and ``gatesim`` passes
its 24 items on run 26's netlists.

8 Not run or open
=================

- ``make signoff`` from a clean clone of 98fc25c with an empty build folder
  was not run: it rebuilds both levels from the RTL (343 minutes for
  release 1.0), more than was left of the session after the release runs.
  Run 27 was built in a copy of run 26's build folder, every chip stage from
  placement on redone.
- The repair round of the first pass had its logs overwritten by the
  second; the first pass's figures here come from its sign-off runs and
  from this record's probes.
- The chip bench's runs took 39.07 s together in the release run and
  43.75 s in the record run (``rtl_simulation_s`` in each report), against
  40 s, on the same commit and a loaded machine.
- The block's own bench catches 26 of 30 mutants at a release, exactly the
  bar, and pep_beam mutant 28 of release 1.1's draw has neither a killing
  test nor a proof. The chip's survivors 95 and 99 are the same changes as
  release 1.1's chip mutants 95 and 98, and the proofs ``node_later`` and
  ``leaf_marker`` show them equal on the current RTL (``make proofs`` on
  this run's checkout, 20 of 20).
- The output registers still sit about 1,050 um above their pads, and the
  root path's logic where global placement put it.
- The tree step's register buffer repeats the shape of the clock library's
  pin feed, and the placement's FIFO input buffers repeat the pin walk of
  the driver moves; merging them reruns both levels' tree steps.
- ``current-density`` stays a 'tool:' row for the IO supplies.
