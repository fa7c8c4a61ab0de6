=====================================================
Run 25: release 1.2, first full pass of the chip
=====================================================

Run 25 takes release 1.2 (memory self-test and spare cells) through both
levels to GDS and sign-off. Run 24's chip stopped in global routing with
850 tracks of overflow in the FIFO field. Run 25 moves the self-test's
compare beside each FIFO and widens the field's channels, which brings the
overflow down to a few tracks that detailed routing clears. It was built in
/work/main with build/ linked to a folder of its own at 8 threads, each
stage redone when its inputs' content changed. The folder started with a
copy of run 24's block only, whose every stage was redone because the RTL
had changed; the chip started empty. Runs stopped on purpose were taken up
again from the stage that changed. Global-route
probes and the trial of the wider field ran at 4 threads in folders of their
own from the same synthesis.

1 What changed
==============

=========== ===================================================================
Commit      Change
=========== ===================================================================
2d5d123     Each FIFO compares its read data with the expected word beside its
            macro (``pep_mbist`` parameter ``LOCAL_COMPARE``); the controller
            records one cycle later. Specification, section 16.2.
02262d5     The first failing FIFO sends its 32 failing bits to the controller
            on its one report line, bit 0 first, instead of a 16-bit read-out
            across the field; the drain step waits for them.
feec37e     Planted-fault cases ``fifo_last_reads`` and ``fifo_abort_bits``.
8e85293     FIFO field channels 90 um and column gaps 100 um (were 70 and 80);
            the beam's controller keeps no expected-bits registers.
4bdfe19     Specification, sections 11.3 to 11.5, and the pending die rows.
8383686,    Chip global route: antenna repair after detailed routing only, 10
a557953     rounds as before.
0349960     Block bench: planted read faults in both banks (extra bench).
28e3b73     Chip bench test ``port_restart``; FIFO 7-only mutant for the
            planted-fault bench.
0c4a871     Block bench: markers at the repeat window's edge.
=========== ===================================================================

RTL freeze of release 1.2 moves from 9ae42f0 to 8e85293. Each RTL change
after 9ae42f0 has its reason from a report: the global-route congestion
reports of section 2 for 2d5d123 and 02262d5, and the block's synthesized
netlist, which held two registers that drove nothing, for 8e85293.

2 Congestion in the FIFO field
==============================

Run 24's controller compared all eight FIFOs' read data centrally, so 256
read-data wires and about 3,200 compare cells lay in the field's channels.
Each step below was judged by a global-route probe of the chip's clock-tree
database (``global_route -congestion_iterations 10 -allow_congestion`` with
the flow's layer adjustments, 4 threads, about 2 minutes) and its congestion
report, binned by channel, column gap and macro. The self-test's net
passages are those of self-test nets through the overflowing gcells.

================================= ========= ============ ===================
Database                          Overflow  Self-test    Where
                                  (tracks)  passages
================================= ========= ============ ===================
run 24 (central compare, flow)    850       941 of 6,053 whole field
2d5d123, read-out of 16 failing   719       915 of 5,523 channel above the
bits across the field                                    middle row (324),
                                                         over the east
                                                         FIFOs (276)
02262d5, bits on the report line  152       98 of 2,210  channel above the
                                                         middle row at the
                                                         gaps' mouths (129)
02262d5 with 90 um channels and   9         13 of 176    east gap's mouth,
100 um gaps (trial)                                      above the middle row
run 25, flow's own global route   14        \-           as the trial
================================= ========= ============ ===================

At 2d5d123 the 16-bit read-out of the first fault's bits (an OR of all
eight FIFOs) drew the capture registers away from their macros, and 698
passages through the overflowing gcells were its nets. With the bits sent
serially on each FIFO's report line, the self-test's own wires were nearly
gone, but the channel above the middle row still overflowed where the
column gaps open into it: the muxes in front of each FIFO's inputs and the
compare at its outputs now sit in the channels that release 1.1 filled with
the leaves. The wider channels and gaps cleared that but for a few tracks at
the east gap's mouth, where port B's receiver data rises to the north-east
FIFO's pins.

The flow's antenna repair after global routing reroutes without a
congestion allowance, and it stopped the trial on those few tracks
(GRT-0232), as it stopped run 24. Fifty rounds left 5 tracks in a probe, but
in the flow the rounds repeat once for each clock net whose non-default rule
the router drops, and after 133 rounds in 17 minutes that run was stopped.
The chip therefore routes globally with 10 rounds, goes on with the
overflow and repairs antennas after detailed routing.

3 Floorplan and area
====================

=============================== ======================== ========================
Figure                          Run 24                   Run 25
=============================== ======================== ========================
chip synthesized cells          677,746 um2              667,997 um2
self-test, chip                 56,858 um2               47,109 um2
self-test, each beam            14,344 um2               14,589 um2
chip rows, die                  384, 3,240 x 2,174.40 um 382, 3,240 x 2,166.84 um
                                (7,045,056 um2)          (7,020,562 um2)
beam rows, die                  108, 1,000 x 420.84 um   108, 1,000 x 420.84 um
FIFO channels, column gaps      70 um, 80 um             90 um, 100 um
=============================== ======================== ========================

The self-test areas are differences from the same flow's synthesis of
release 1.1's RTL (620,888 um2 at the chip, 210,793 um2 a beam). Both die
goals stay in signoff/pending with the figures above.

4 Self-test verification
========================

Both sign-off benches pass on run 25's RTL with the self-test's run times
of the specification: 5,140 core cycles at the chip, 5,200 with port B's
clock stopped and 10,256 in each beam. The chip bench's runs take 57 s in
all, over sign-off's 40 s (a note, not a failure).

The planted-fault bench (``make selftest-faults``) passes all 16 chip cases
and 13 beam cases at RTL, on run 25's synthesized netlists and on
sign-off's final netlists of both levels. Two chip cases are new. ``fifo_last_reads`` plants an upset that
only the test's last read sees (FIFO 6, word 0xFF, bits 0x80000401), so the
failing bits arrive during the drain: done comes at 5,176 cycles, the
specification's bound of 5,140 + 36, and all 32 bits are right.
``fifo_abort_bits`` aborts six cycles after a first failing read in FIFO 2
(bits 0x80004001): done, aborted and failed are set and the bits are
complete, 39 cycles after the abort (a probe outside the bench measured
that figure; the bench's SPI read sees done within 159 cycles). Each case
failed on an RTL copy whose drain ignored the arriving bits and on one
whose bits shifted the wrong way.

The block's bench has a run of its own with faults
(``test=selftest_fault``, an extra bench that binds a read-fault planter
to both bank macros, because sign-off's own bench may not reach inside the
design). It flips one port A read in each bank and checks every result
register: BIST_CONTROL 0x0012, BIST_FAIL 0x0003, BIST_FAULT 0xD9A6 (pass 1,
solid, element 3, bank 1, address 0xA6) and BIST_BITS 0x0200. It failed
with no fault planted and with a wrong expected field. Sign-off's
``gatesim`` does not run extra benches; the run passed by hand on the
block's synthesized and final netlists (8 of 8 starts).

``signoff/pep_beam_vs_1_1.toml`` on run 25's final block passes with the
controller held idle. ``signoff/pep_chip_vs_1_1.toml`` is in section 5.

5 The chip
==========

5.1 Block
---------

``signoff run signoff/pep_beam.toml`` on run 25's final block, with the
pending rows of dc5656b, gave SIGNOFF OPEN: 28 checks passed, ``record``
(release 1.2's figures are not written; the record holds run 22's row) and
``goals`` (the die) open, both in signoff/pending. ``signoff/pep_beam_selftest.toml`` and ``make
current-density`` on its IR files give the block's figures under test.

=================================== ==================== ===================
Figure (typical corner, sign-off)   Run 24               Run 25
=================================== ==================== ===================
setup slack, slow corner            \-                   +0.698 ns
hold slack, fast corner             \-                   +0.106 ns
functional workload                 6.5312 mW            6.534 mW
self-test window                    17.028 mW            16.98 mW
IR drop, self-test window           0.073%               0.073% (limit 1.0%)
DC current density, self-test       Metal1 18.8%         Metal1 24.0% (VDD),
                                                         21.4% (VSS)
mutants, own bench alone            \-                   86.7% and 90.0%
=================================== ==================== ===================

5.2 Chip
--------

The chip went through placement with 70 spare clusters, the clock tree, the
shift session, global routing (14 tracks of overflow, setup -0.080 ns on
global-route estimates after the hook's repair), detailed routing (no
violation after five rounds, then two antenna diodes and no violation),
the repair round, the final stage and the GDS with seal ring and fill.
The repair round buffered 72 macro inputs whose slew was over its limit
(the self-test's data muxes drive the FIFOs' input pins), and its changed
nets left 22 antenna violations for its own antenna repair. Its last
detailed route ended with three shorts of one net against VDD, as listed
below, which no later round removed::

    violation type: Short
        srcs: net:VDD net:u_core/u_port_a/g_channel\[2\].u_fifo/sram_wr_data\[20\]
        bbox = (933.8800, 1011.9600) - (934.0800, 1013.9600) on Layer Metal5

The net's driver (``u_core/u_port_a/g_channel[2].u_fifo/_551_``, the data
mux of bit 20) sits at (963, 871) um, in the channel below FIFO A2, whose
pins face north at y = 1,013.9 um; the pin is at x = 962 um. The shorts lie
on Metal5 in the macro's top 2 um, where the net meets VDD metal on its way
to the pin. Why the placer put the mux below the macro and not beside its
pin was not worked out.

``signoff run signoff/pep_chip.toml`` on run 25's chip (04:39 to 05:48, the
kit's extra DRC rules included, their slowest group 3,991 s) gave SIGNOFF
FAIL: 23 checks passed, ``drc`` among them; ``goals`` was open; ``levels``
failed because the block's report said FAIL (its ``record``), and ``faults``
could not run because ``rebuilt`` failed. ``--only rebuilt,faults,crossings``
on the same database with the mended files passed all three, and
``--only levels`` after the block's OPEN run is open (not failed) on the
block's pending rows.
The failing checks and their causes are listed below.

=============== ============================================================
Check           Result and cause
=============== ============================================================
routing, lvs    one short, VDD to A2's ``sram_wr_data[20]`` on Metal5 (above)
slack           func recovery -0.275 ns at the slow corner: the core reset
                joins the pointer clear in one gate for each port
                (``fifo_rd_rst_n``), whose net runs to FIFO A2's
                write-pointer synchronizers through 218 fF of wire, 8 of
                2,979 endpoints; func hold -0.178 ns at the fast corner
                (44 endpoints, all in leaf 5's ``out_item`` registers,
                -0.075 ns at the typical corner): the repair round's
                clock-slew buffers and a 477 fF branch make leaf 5's
                gated item clock 0.7 ns late; shift output setup on
                ``out_valid`` -0.077 ns at the slow corner
electrical      ``B_DOUT[7]`` and ``B_DOUT[5]`` of FIFO A2 at 66.3 and 65.6 fF
                against 64 fF: the read data runs to leaf 2's capture and
                now also to the compare beside the macro
crossings       1,044 unlisted crossings in 12 groups, all from the
                self-test; the entries in 836d832 pass ``--only crossings``
                on the same database (15 of 15 items)
rebuilt         doc/pad_list.rst and doc/io_timing.rst held release 1.1's
                die; both are written again from run 25
record          release 1.2's figures are not written
goals           ``die_area_um2`` (signoff/pending)
=============== ============================================================

Func setup of the clk group is +0.113 ns at the slow corner (release 1.1:
+0.059 ns, release 1.0: +0.361 ns). Its worst path runs from the
dispatch's ``root_ready`` through the root node's (``u_node_6``) select to
its queue's ``next[11]``, with 1.2 ns in six repeaters on the way into the
queue: the taller field and its wider channels leave 245.7 um between the
field and the blocks for the dispatch and the upper tree, against 422.5 um
in release 1.1, and the tree's root spreads over it. Release 1.1's worst
path was port A's TDC input (+0.059 ns) and its worst register path the
root node's compare loop into ``ring_count`` (+0.278 ns; run 24's record,
section 7.3); run 25's TDC inputs keep 0.736 ns at the slow corner in flat
timing. Hold moved from the dispatch's link into ``u_beam_b`` (release
1.1) to leaf 5's late gated clock above.
The chip draws 58.41 mW in the functional workload with the self-test
idle (limit 70 mW, release 1.1: 57.26 mW). Under self-test, with all twelve
memories and each beam at its own test power (16.98 mW), it draws
96.69 mW with 1.10% of static IR drop from the supply pads (limit 2.0%),
and the worst core rail segment carries 88.2% of its current limit (Metal1,
VSS; VDD 78.0%), so the specification keeps all twelve memories under test
at once.

``signoff/pep_chip_vs_1_1.toml`` on the routed chip passes (6 of 6 items,
with the FIFO controller held idle), so the chip's function is that of
release 1.1 while the self-test is idle.

The project's checks on run 25 are listed below.

=============================== ===========================================
Check                           Result
=============================== ===========================================
``make flat-timing``            fails with sign-off's misses: func setup
                                -0.275 ns (recovery, slow), func hold
                                -0.178 ns (fast) and -0.075 ns (typical),
                                shift setup -0.077 ns (slow); every
                                interface budget passes
``make clock-report``           fails on the chip's clk registers, 0.811 ns
                                from their mean at the slow corner (limit
                                0.500; latest 3.714 ns, leaf 5's gated item
                                clock); TDC 0.234 and 0.336 ns of 0.400;
                                blocks +0.123 and +0.252 ns of 0.300
``make io-timing``              TDC port A rising-edge setup time 4.76 ns of
                                5.50 (release 1.1: 5.44, release 1.0:
                                4.17), port B 4.06 ns; doc/io_timing.rst
                                written again
``make pad-list``               west and east pads spread over the new
                                height in their order; doc/pad_list.rst
                                written again
``make current-density``        VDD 49.1% and VSS 53.6% of the limit
                                (Metal1); IOVDD and IOVSS without sign-off
                                currents ('tool:' row, as before)
``make io-supply-current``      passes (as run 22's figures)
``make scan-shift``             both chains (4,822 and 4,821 bits), 0 wrong
``make reset-xcheck``           passes, 0 of 6 outputs unknown
``make utilization``            chip 51.91%, beam 55.81% at the floorplan
``make block-gds-check``        232 shared cells, 0 differ
``make selftest-faults``        16 chip and 13 beam cases on sign-off's
                                final netlists
=============================== ===========================================

The fixes for closure follow from the causes above: a scripted repair on
the routed database that moves FIFO A2's data mux of bit 20 to the pin
side and routes its net again; a buffered reset net for each FIFO's read
side after the pointer clear's gate; leaf 5's gated clock branch rebuilt
without the late slew buffers before hold is repaired; and buffers at the
two FIFO read-data pins.

6 Mutants
=========

Sign-off's mutants on run 25's RTL were answered as follows.

=========== ============================================= ==================
Mutant      Change                                        Answer
=========== ============================================= ==================
beam 0      ``frame_age[2]`` inverted with its hold path  block bench run
                                                          ``markers`` (a set
                                                          at the repeat
                                                          window's edge)
beam 20,    the first fault's pass, background and bits,  block extra bench
21, 32, 105 the pass toggle                               ``selftest_fault``
chip 5      a FIFO 3 read-pointer synchronizer stage      chip bench test
            without reset                                 ``port_restart``
chip 98     FIFO 7's ``capture_frozen`` stuck at 1        ``make
                                                          mutant-faults``
                                                          (planted faults in
                                                          FIFO 7)
=========== ============================================= ==================

By the own bench alone the block catches 86.7% of the general draw (26 of
30, the bar) and 90.0% of the control draw. Its survivors are 15
(``state == IDLE`` inverted in the address logic, which changes the macro
address pins only while their enables are low; not proved) and 93 (as
before). The chip's survivors are 9, 92, 95 and 99, each answered by a
committed proof (``make proofs``, which passed on release 1.1's and run
25's RTL), and 98, which only the planted-fault bench reaches (``make
mutant-faults``: 4 mutants killed). The proof ``window_age`` models the block's mutant 0 with
an implicit hold, which changes nothing; sign-off's mutant also inverts
the hold path, so that proof does not answer it, and the bench now does.

7 Not run or open
=================

* The chip's failing sign-off checks of section 5.2 and the misses of
  ``make flat-timing`` and ``make clock-report``, each a row of
  signoff/pending; they are release 1.2's closure (part 2).
* ``record`` of both levels is not written, and both die goals wait for
  the limits to follow the new outlines.
* The block's fault run is an extra bench: it counts neither at a release
  nor in sign-off's ``gatesim``; it passed by hand on both netlists.
* The chip bench's runs take 57 s in all against sign-off's 40 s.
* ``port_restart`` kills mutant 5 only with a channel-3 hit at the third
  edge after the clock restarts; one seed and one clock phase were run.
* The specification does not say how a ``FLOOR_IDLE`` write counts while a
  port's reset is only requested with its clock stopped, nor exactly how
  the repeat window's 8,191 cycles are counted; the benches follow the RTL.
* A global-route probe that ripped up the shorted net on a copy of the
  repair round's database and routed it again did not converge in its
  first rounds and was stopped; it is not part of the flow.
* The CPU affinity of this session's shell and of the flow's processes was
  found set to three cores during the run (route and repair ran slower for
  about 40 minutes); they were set back to all cores. Thread counts, and so
  the results, were not changed.
