==========================================================
Runs 23 and 24: release 1.2, first pass with self-test
==========================================================

Run 24 is the first pass of release 1.2 (memory self-test of the twelve
SRAMs and spare cells). It was built in a worktree of
its own from an empty build folder at 8 threads, each stage redone when its
inputs' content changed, and restarted from the stage that a fix touched.
The figures below come from that build folder unless a line names another
run.

1 What changed
==============

=========== ===================================================================
Commit      Change
=========== ===================================================================
814bfe0     Specification, section 16: the self-test, written before the RTL.
1e467d8     ``pep_mbist`` at the chip (eight FIFOs) and in each ``pep_beam``
            (two banks), muxes in front of the wrappers' functional inputs,
            the FIFO's port A clock select and read capture, the pointer
            clear, the pipeline and receiver hold, the registers at 0x30 to
            0x34 and beam offsets 12 to 15, STATUS[10].
9ae42f0     The controller ignores its receiver synchronizers' first two
            outputs of a check, which were stale from the previous test (the
            chip bench's ``selftest`` run measured 5,138 cycles for a later
            test and could confirm a stopped port's receiver unseen).
cf0799c     Each flow stage sources its scripts from a copy taken when it
            starts; the clock-tree procedures live once in
            ``pep_clock_lib.tcl``.
3db3c38     Floorplans from the synthesized netlist (chip at 52%, beam at
            56%, both on the row grid), spare-cell clusters at both levels.
3b84631     The shift session after the tree lands the clock muxes' test
            inputs before its hold repair (section 7).
=========== ===================================================================

2 Stops on the way
==================

Four stops of the build each had one cause, found in the stage's log and
database, and a fix in its own commit before the build went on from that
stage.

=================================== ====================================================
Stop                                Cause and fix
=================================== ====================================================
chip clock tree: "no tree net for   The spare flops' clocks are tied, and OpenSTA gives
u_core/u_beam_a/clk"                their clock pins an arrival of -inf, which Tcl takes
                                    as a number: the beam's latency view read -inf.
                                    Arrivals must now be finite, and the view averages
                                    clocked registers only (3db3c38).
chip detailed placement, DPL-0036   Repair buffered the shot pad's net at the pad, above
on ``wire15312``                    ``u_beam_b``, which now reached the core's top edge;
                                    the legalizer found no site in reach. Eight rows stay
                                    free above each block (bc7fbda).
chip clock tree: a FIFO's ``A_CLK`` The self-test's clock select passes two clocks to the
"has 2 clocks"                      pin. The select's functional input is landed in the
                                    pin's place (7fb554b).
chip global route, overflow after   The self-test's compare and capture logic and its
90 rounds                           256 read-data wires sit in the FIFO field's channels
                                    (section 6). The pass goes on with the overflow
                                    (``-allow_congestion``, also for the flow's
                                    incremental rounds; 60d8af4, 3b84631, 02c984b).
=================================== ====================================================

3 Floorplan and area
====================

Both floorplans are derived from the synthesized netlists (specification,
sections 11.2, 11.3 and 11.5). The self-test adds 56,858 um2 of synthesized
cells to ``pep_chip`` (677,746 against 620,888 um2 in the same flow's
synthesis of release 1.1's RTL) and 14,344 um2 to each ``pep_beam``
(225,137 against 210,793 um2, banks included).

=============================== ======================== ========================
Figure                          Release 1.1 (run 22)     Run 24
=============================== ======================== ========================
chip rows, die                  363 placed, 3,240 x      384, 3,240 x 2,174.40 um
                                2,095.92 um              (7,045,056 um2)
chip starting utilization       52.35% (52.1% placed     52% (51.89%)
                                rows)
beam rows, die                  101, 1,000 x 395.64 um   108, 1,000 x 420.84 um
                                                         (420,840 um2)
spare clusters, cells (chip)    none                     66, 660 and 198 ties
spare clusters, cells (beam)    none                     11, 110 and 33 ties
largest unit to cluster         \-                       chip 136.8 um (port A
distance at the spare step                               receiver), beam 128.5 um
                                                         (record)
=============================== ======================== ========================

Both die goals in the limits still hold release 1.1's outlines, so both
levels list ``goals:die_area_um2`` in signoff/pending with the figures
above until the goals follow at RTL freeze.

4 Self-test verification
========================

Both sign-off benches pass with their self-test runs at RTL (sign-off's
``bench`` on the RTL of 0f9f7a4). The run times measured are the
specification's: 5,140 core cycles at the chip with both receivers
confirmed in reset, 5,200 with port B's clock stopped, and 10,256 in each
beam (figures ``bench_selftest_cycles_chip``,
``bench_selftest_cycles_chip_stopped`` and ``bench_selftest_cycles_beam``).

The planted-fault bench (``make selftest-faults``) ran at RTL and on run
24's synthesized netlists of both levels: 14 chip cases and 13 beam cases,
each at each view, all passed, and ``make selftest-faults-fault`` rejected
fault-free memories where a fault was expected. Each fault is reported with
the memory, address, failing bits, element, background and pass that the
bench derives from the algorithm, as listed below for the main cases.

======================================= ========= ==== === ==== ======= ===========
Case                                    Memory    Pass Bg. El.  Address Bits
======================================= ========= ==== === ==== ======= ===========
stuck-at 0, FIFO bit 17                 FIFO 5    0    cb  1    0x93    0x00020000
stuck-at 1                              FIFO 2    0    cb  1    0x2c    0x00000008
transition (cannot fall)                FIFO 7    0    cb  3    0x41    0x40000000
two addresses on one word               FIFO 6    0    cb  1    0x8a    0xffffffff
coupling, bit 8 onto bit 9              FIFO 1    0    cb  2    0xc7    0x00000200
open ``wr_addr[7]`` at the wrapper      FIFO 3    0    cb  1    0x80    0x55555555
port B clock stopped, stuck bit         FIFO 4    0    cb  1    0x00    0x00000001
bank stuck-at 0                         bank 0    0    cb  1    0x37    0x0800
``A_DOUT[4]`` stuck at 1 (finding B1)   bank 0    1    cb  1    0x01    0x0010
``B_DOUT[9]`` stuck at 0                bank 1    0    cb  1    0x01    0x0200
port B write held off (finding B1)      bank 1    1    cb  1    0x00    0x5555
open ``a_addr[6]`` at the wrapper       bank 0    0    cb  1    0x00    0x5555
======================================= ========= ==== === ==== ======= ===========

(cb: checkerboard background.)

5 Comparison with release 1.1
=============================

``make release-1.1-netlist`` built release 1.1's synthesized netlists from
df3e35e in 73 s. ``signoff/pep_beam_vs_1_1.toml`` compares run 24's routed
block with release 1.1's block netlist, with the controller's registers
held at their reset state: PASS, 66 outputs, 1,025 registers, 973 clocks
and resets and 360 macro inputs proved, no unproved point. Run without that
hold, the same comparison leaves 284 registers, 268 resets and 108 macro
inputs unproved, each caused by the self-test:

* 108 bank macro inputs: the muxes in front of both ports of both banks;
* 268 pipeline registers, in their next state and reset: the hold joins
  the pipeline reset (``rst_n & ~hold``);
* 16 bits of ``u_regs.reg_rdata``: the read-back of offsets 12 to 15;
* 106 registers found only in the final netlist: the controller's and the
  spare flops.

The chip's comparison is in section 8.

6 Power and IR drop of the block
================================

=================================== ==================== ===================
Figure (typical corner, sign-off)   Release 1.1 (run 22) Run 24
=================================== ==================== ===================
``pep_beam``, functional workload   6.2457 mW            6.5312 mW
``pep_beam``, self-test window      \-                   17.028 mW
IR drop, self-test window           \-                   0.073% (limit 1.0%)
DC current density, self-test       \-                   worst Metal1 at
                                                         18.8% of the limit
=================================== ==================== ===================

The self-test window is the beam bench's ``test=selftest`` run from 100
cycles after the start to 200 cycles before its end
(``signoff/pep_beam_selftest.toml``), with both banks written or read in
every cycle. Its clock power is 8.23 mW of the 17.03 mW, as both banks'
read data registers and the controller run at every edge. The current
density is from ``make current-density`` on that run's IR files.

7 Findings of the release 1.1 review
====================================

Run 22 (release 1.1) was compared with release 1.0 rebuilt in a clone of
c6a2a5c from an empty build folder (``make beam-final beam-abstract
chip-final chip-gds`` at 4 threads). Sign-off's timing group ran on both
rebuilt levels, and the I/O timing table and flat timing on the chip's
extraction. The rebuild gives run 18's figures: func setup +0.361 ns, hold
+0.053 ns, and run 18's I/O timing table. Figures are at the slow corner and
from flat timing on sign-off's extraction unless the text names another
corner or source. The trial of section 7.2 (run 23) took run 22's
clock-tree database through the changed shift session, routing, the repair
round and the final stage in a folder of its own.

7.1 TDC port A input setup time
-------------------------------

The capture registers' clocks are nearly as in release 1.0. Their data paths
are not: every data and valid input of port A reaches its capture registers
through a chain of ``sg13g2_dlygate4sd3_1`` hold cells, six on the rising-edge
path in release 1.0 and eight in run 22. The terms of the worst input are
listed below in ns.

=================================== ============ ============ ============
Term (``tdc_a_data[4]`` to          Release 1.0  Run 22       Trial (7.2)
``high_data[4]``, rising edge)
=================================== ============ ============ ============
board and input pad                 1.029        1.030        1.030
delay cells                         4.740 (6)    6.160 (8)    5.121 (6)
wire                                0.031        0.052        0.058
clock at the register, from the pin 2.201        2.366        2.372
library setup time                  0.357        0.363        0.366
setup time (budget 5.50)            4.16         5.44         4.41
=================================== ============ ============ ============

Release 1.0's worst input is ``tdc_a_data[6]`` at 4.17 ns. The clock
comes 0.165 ns later in run 22 (twelve tree buffers after the test clock mux
against eleven), which helps setup. The capture registers sit in row 1's logic
channel in both releases, 210 to 250 um north of the core's edge, and the
wire on the data path stays near 0.05 ns. The two extra delay cells account
for the change (1.42 ns late, less the clock's 0.165 ns).

The cells come from the shift session after the tree
(``pep_shift_hold.tcl``). The count on the eleven port A inputs after each
step is listed below.

============================================ =========== ======= ======
Database                                     Release 1.0 Run 22  Trial
============================================ =========== ======= ======
after the tree step's func repair            22          22      22
after the shift session (``4_cts.odb``)      66          91      66
final                                        66          86 (1)  66
============================================ =========== ======= ======

(1) Global routing's setup repair removed four of run 22's cells and resized
one into an ``sg13g2_buf_1``. Its worst endpoint was already
``u_core/u_port_a/u_rx/high_data[5]/D``.

In shift the capture registers take ``clk`` through the port's test clock
mux (``u_core/u_clocking/u_tdc_a_clock``), while the inputs count from the
``clk`` edge at its pin with 0 ns of minimum input delay. Their hold is met by
delay between the pad and the registers, on the segment that the rising-edge
and falling-edge registers share. The tree builder hangs the mux's test input
on a net of its own choosing: the third buffer's after the ``clk`` pad in
release 1.0, a leaf net ten buffers down in run 22.

The nets are named by their driver (``clkbuf_1_0_1_core_clk`` and
``clkbuf_leaf_1_core_clk``), and the times are in ns.

========================================== =============== ===============
Shift session after the tree (placement    Release 1.0     Run 22
estimates)
========================================== =============== ===============
net at the mux's test input ``A1``         clkbuf_1_0_1    clkbuf_leaf_1
``A1`` arrival                             1.441           2.461
clock at ``high_data[4]`` in shift         3.300           4.417
``tdc_a_data[4]`` hold slack before repair -1.386          -2.426
session's worst hold slack before repair   -1.669          -2.541
hold buffers inserted                      223             425
========================================== =============== ===============

The session's own log on run 22::

    pep_repair: shift, after the tree
    worst slack min -2.541
    [INFO RSZ-0032] Inserted 425 hold buffers.

The repair round then moved the test input after routing (ada67df)::

    pep_eco: u_core/u_clocking/u_tdc_a_clock/u_cell/A1 registers +1.563 ns from
    the mean in shift; pin target 0.576 ns, was 2.139 ns, now 0.974 ns from
    clknet_0_core_clk; registers now +0.368 ns

That move came too late for the delay cells, which the round never removes.
On run 22 the inputs' shift hold has 0.61 ns to 0.94 ns to spare at the fast
corner, and func setup pays the surplus. Port B moved the same way (setup time
4.37 ns to 5.26 ns, its test input 1.671 ns against 2.480 ns at the same step).

7.2 Fix
-------

The shift session after the tree lands the clock muxes' test inputs before
its hold repair, with the repair round's rule: a mux whose registers come more
than ``ECO_MUX_LATE`` (0.30 ns) after the clk registers' mean in shift gets its
test input moved onto a buffer of its own, fed from the clk tree net that lands
them on the mean. The procedure moves from ``pep_eco.tcl`` into
``pep_clock_lib.tcl`` (``pep_land_test_clocks``), and both sessions call it.
The hold repair then sizes each TDC input's delay against the landed test
clock instead of the leaf net's, so two fewer cells go on every port A
input.

Two further changes keep the round's second look safe. A landing buffer's
name skips any name that an earlier session gave, because the round reused
``test_clock_landing_1`` and stopped on the trial. The landing search leaves
out the pin's own net and leaves a test input where it is when no net brings
it earlier, because the round's search otherwise chose the net already
feeding the input and made it 0.1 ns later.

The trial took run 22's ``4_1_cts.odb`` through the changed session, then
global and detailed routing, the repair round and the final stage with
ada67df's scripts, and sign-off's timing group, the I/O timing table and flat
timing on the result. Its block is run 22's. The session moved all three test
inputs::

    pep_clock: u_core/u_clocking/u_tdc_a_clock/u_cell/A1 registers +1.468 ns
    from the mean in shift; pin target 0.993 ns, was 2.461 ns, now 1.263 ns
    from clknet_0_core_clk; registers now +0.249 ns
    [INFO RSZ-0032] Inserted 197 hold buffers.

The results are listed below against run 22 and release 1.0.

====================================== =========== ========== ==========
Figure                                 Release 1.0 Run 22     Trial
====================================== =========== ========== ==========
TDC port A setup time, rising (ns)     4.17        5.44       4.41
TDC port A setup time, falling (ns)    3.65        4.92       3.84
TDC port A hold time, rising (ns)      -1.70       -2.45      -1.62
TDC port B setup time, rising (ns)     4.37        5.26       4.57
``spi_mosi`` setup time (ns)           4.39        6.26       4.41
sign-off func setup, slow (ns)         +0.361      +0.059     +0.267
sign-off hold, worst mode, fast (ns)   +0.053      +0.015     +0.019
flat func hold, fast (ns)              +0.067      +0.004     +0.032
sign-off ``port_skew_ns``              0.950       0.710      0.709
TDC port A registers in shift after    not moved   +0.368     +0.595
the round (ns from the mean)
sign-off ``clocks``                    pass        pass       pass
sign-off ``electrical``                pass        pass       fail (1)
====================================== =========== ========== ==========

(1) ``B_DOUT[4]`` of port B's channel 0 carries 68.17 fF against 64 (run 22:
54.3 fF). The net runs from the FIFO's pins to leaf 4's ``capture_word[4]``,
about 300 um east and 150 um north, in both databases, and the trial's
detailed route took 65.5 fF of wire against 51.7. The change does not touch
that net, whose route differs only because the whole chip was routed again. It
shows how little room the net has, and it fails the trial's database.

Most of the remaining 0.24 ns against release 1.0 sits in the last net of each
chain, where one delay cell at the fork drives both capture registers 190 to
240 um away: 0.205 pF in the trial, 0.171 pF in run 22 and 0.142 pF in release
1.0, for 1.44, 1.31 and 1.20 ns in that cell. Keeping the capture registers in
the port band above their pads, where the specification places them
(section 11.4), would shorten that net. This was not tried.

7.3 Worst paths of releases 1.0 and 1.1
---------------------------------------

The worst path of each kind is listed below from sign-off (chip through the
block's views) and flat timing, with its main terms in ns.

========================== ================================= =========================================
Check                      Release 1.0                       Run 22 (release 1.1)
========================== ================================= =========================================
func setup, slow,          +0.361: ``u_node_3/u_queue_a/``   +0.059: ``tdc_a_data[4]`` to
sign-off                   ``next_valid`` to ``head[18]``.   ``u_port_a/u_rx/high_data[4]`` (7.1).
                           Launch clock 2.876, data 6.137    Worst register path +0.278:
                           (33 cells), capture clock 2.564,  ``u_node_6/u_queue_b/next_valid`` to
                           pessimism removed 0.216, setup    ``u_node_6/u_queue_a/ring_count[1]``.
                           0.349                             Launch 2.682, data 6.136 (30 cells),
                                                             capture 2.356, pessimism removed 0.152,
                                                             setup 0.356
hold, fast, sign-off       +0.053 (shift): port A channel 0  +0.015 (func and shift):
                           read pointer bit 8 into its       ``u_merge/u_dispatch/ev_b_valid`` to
                           synchronizer. Func +0.067:        ``u_beam_b/ev_valid`` (block view)
                           ``u_leaf_0/offset[14]`` to
                           ``calibrate_base[13]/SCD``
hold, fast, flat           +0.067: the same leaf path.       +0.004: ``ev_b_valid`` to
                           Launch 1.089, data 0.200,         ``u_beam_b/u_window/in_valid``.
                           capture 1.371                     Launch 0.992, data 0.280, capture 1.353
========================== ================================= =========================================

Func setup moved for two reasons. The chip's worst path is now port A's
input (7.1). The worst register path is the merge node's compare and select
loop in both releases, with the same 6.14 ns of logic, but ends at a different
register. In release 1.1 the queues' ``head`` and ``next`` registers sit
behind clock gates (specification, section 12.2), and synthesis gave the long
chain to the ungated ``ring_count`` (node 6: 4.308 ns of data in release 1.0,
6.136 ns in run 22), while node 3's ``head[18]`` path fell to 4.029 ns
(+2.579 ns of slack). The 0.083 ns lost on the loop comes from the clock: the
two registers' clock paths part one level nearer the root, so 0.064 ns less
pessimism is removed, and the launch comes 0.014 ns further after the capture.

Hold moved on the dispatch's link into ``u_beam_b``: +0.176 ns in release 1.0,
+0.004 ns in run 22 (flat). The dispatch register is clocked 0.089 ns earlier
at the fast corner (0.227 ns at the slow corner: 2.682 against 2.909 ns), the
block's register 0.049 ns later, and 0.033 ns less pessimism is removed. The
repair round timed this path at +0.096 ns through the block's fast view on its
own extraction of ``eco_shift.odb`` (loaded as its func step loads it), above
its 0.05 ns hold margin, so it added nothing, and the func step's rerouting
and sign-off's extraction left +0.015 ns. The trial's worst fast hold is
another link into ``u_beam_b`` (``u_out/rec_b_ready`` to the block's
``rec_ready``, +0.069 ns at sign-off, and to ``u_record/rec_valid`` +0.032 ns
flat), so this margin moves with each routing, and no fix for it was tried.


8 The chip
==========

The chip went through synthesis, floorplan, placement with the spare
clusters, the clock tree and the shift session, and stopped in global
routing. The shift session after the tree moved the three test clock
inputs before its hold repair (section 7.2) and inserted 246 hold buffers,
against 425 in run 22::

    pep_clock: u_core/u_clocking/u_tdc_a_clock/u_cell/A1 registers +1.497 ns
    from the mean in shift; pin target 0.907 ns, was 2.403 ns, now 1.243 ns
    from clknet_0_core_clk; registers now +0.321 ns
    [INFO RSZ-0032] Inserted 246 hold buffers.

Setup after the tree's repair read -0.059 ns on placement estimates (TNS
-0.102 ns), and 0.000 ns with +0.072 ns of hold after the global-route
repair of the hook, whose route ended with overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          317246         84785           26.73%             0 /  1 / 58
    Metal3          550404        165084           29.99%             2 /  1 / 97
    Metal4          837676         71885            8.58%             1 /  2 / 217
    Metal5         1019182        129927           12.75%             5 /  1 / 478
    Total          2724508        451681           16.58%             8 /  5 / 850

All 709 overflowing gcells (850 tracks) lie in the FIFO field, die y 412 to
975 um, and the self-test's nets are 941 of the 6,053 net passages through
them (``port_x_bist_data``, the FIFO capture registers' outputs, and
``u_core/u_mbist``). The placer spread the controller's 3,790 cells over
the field's channels (die x 1,120 to 2,455 um, y 556 to 1,115 um) and drew
the FIFOs' capture registers after it, away from their macros (x 1,065 to
2,547 um for all eight FIFOs), so the channels that the leaves already
fill also carry the 256 read-data wires and the compare. Release 1.1's
global route needed 12 rounds with none left over.

After the flow's own global route, its antenna repair inserted 39 diodes
and rerouted, and that reroute, which takes no congestion setting, stopped
the stage after 33 minutes::

    [INFO GRT-0015] Inserted 39 diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

So no routed chip, no chip GDS and no ``signoff run`` of the chip exist for
release 1.2 yet. The chip's comparison
with release 1.1 was run on 1e467d8 synthesized and placed (with the
controller held idle, no unproved point; without the hold, 424 FIFO macro
inputs, 608 FIFO pointer, flag and synchronizer registers, the pipeline and
receiver reset synchronizers, 16 bits of the hub's read data and
``u_reg_hub.status``, each from the self-test's muxes, clear, hold, read-back
and STATUS[10]), not on a routed chip.

The cause for closure is the placement of the controller's compare and the
capture registers, and the 256 read-data wires between them. One idea was
tried at global route in a worktree of its own from run 24's synthesis: the
controller's 3,179 cells (36,094 um2) held in a region of 800 x 320 um above
the field's centre column (a group in ``pep_chip_macros.tcl``, not
committed). Detailed placement needed the flow's improver off (with it, 3
cells left the region, DPL-0033), and the result was worse, as listed
below, because the capture registers stay spread and their wires now run
out of the field to the region.

=================================== ============== ======================
Figure                              Run 24         Controller in a region
=================================== ============== ======================
setup after the tree's repair       -0.059 ns      -2.047 ns
TNS after the tree's repair         -0.102 ns      -70.763 ns
global-route overflow (tracks)      850            948
global-route usage                  16.58%         19.64%
=================================== ============== ======================

What is left for closure is to compare beside each FIFO, so that only a
mismatch flag and the first fault's bits cross the field, with the capture
registers held at their macros' pins. That is an RTL change of the
controller's compare, after the freeze, with the congestion report above as
its reason.

9 Mutants
=========

The mutants that sign-off left alive in release 1.1's draw (run 22's
release runs) and in release 1.2's draw (sign-off's mutants on 485e9b3's
RTL) are answered as listed below.

============ ========================================== ==================================
Mutant       Change                                     Answer
============ ========================================== ==================================
1.1 chip 33  node 2's equal keys never seen             test: case ``equal_floors``
1.1 beam 2   threshold multiplier keeps stepping        test: ``test=plateau``
1.1 beam 99  WIN_SHIFT reloads at every marker          test: ``test=markers``
1.1 chip 9,  the root's later-floor logic               proofs ``node_compare``,
95                                                      ``node_later``
1.1 chip 98  leaf 1 takes a floor for a marker          proofs ``leaf_marker``,
                                                        ``rx_words``
1.1 chip 31  0x0D to 0x0F routed to ``pep_out``         proof ``hub_select``
1.1 chip 111 beam A's bank bit inverted                 proof ``bank_swap``
1.1 beam 1   repeat-window count bit inverted           proof ``window_age``
1.1 beam 93  ``list_done`` not reset                    proof ``finder_done``
1.1 beam 28  record candidate index bit 1               open: Verilator wraps the
                                                        out-of-range select, so no run
                                                        can see it, and the mutated
                                                        reads are undefined in Verilog
1.2 beam 20  fault record's pass stuck at 0             test: ``make mutant-faults``
1.2 beam 31  failing bit 15 stuck at 1 in pass 1        test: ``make mutant-faults``
1.2 beam 105 pass toggles after every element           test: ``make mutant-faults``
1.2 chip 92  finder multiply gate enable inverted       proof ``finder_multiply``
1.2 beam 15  positions cleared in the leave states      open: changes ``test_address``
             rather than in IDLE                        and ``test_data`` while every
                                                        memory enable is low, which no
                                                        pin sees (formal comparison)
1.2 chip 5   a FIFO read-pointer synchronizer stage     open: reachable when a port clock
             not reset                                  stops across a test (a floor one
                                                        port cycle late), no test yet
============ ========================================== ==================================

``make proofs`` runs every proof on release 1.1's RTL and on the current
one, and ``make proofs-fault`` gives each a change that shows at its
outputs, which each rejects. ``make mutant-faults`` applies each listed
mutant to a copy of the RTL and requires the planted-fault bench to fail on
it and to pass on the unmutated copy; ``make mutant-faults-fault`` checks
that it fails on unmutated copies. The sign-off benches may not plant
faults in the memories, so the controller's fault record is reached only
by the planted-fault bench. Sign-off's own figures on 485e9b3: ``pep_beam``
26 of 30 and 18 of 20 caught, ``pep_chip`` 28 of 30 and 17 of 20, coverage
96.6% and 97.8% (beam), 98.4% and 98.9% (chip).

10 Sign-off of the block
========================

``signoff run signoff/pep_beam.toml`` on run 24's block passed 28 checks.
``goals`` is open on ``die_area_um2`` (signoff/pending) and ``record``
failed, because runs/signoff.csv still holds run 22's figures; run 24's row
is not recorded, since release 1.2's figures are not final. Both self-test
configurations of the block passed (section 6). The chip's self-test
configuration was not run (section 8).

11 Not run or open
==================

* The chip: detailed routing, the repair round, GDS, ``signoff run`` in
  both modes, flat timing, the clock report, the I/O timing table, the
  project's checks on the routed chip, ``power_mw`` of the functional
  workload against 70 mW, the chip's self-test power, IR drop and current
  density, and the comparison with release 1.1 on the routed chip.
* The global-route overflow of section 8.
* Mutants 1.1 beam 28, 1.2 beam 15 and 1.2 chip 5 (section 9).
* The planted-fault bench on sign-off's final netlists (run only at RTL and
  on the synthesized netlists).
* The chip bench's runs take 41 to 45 s in all against sign-off's 40 s
  (a note in sign-off, not a failure).
