===================================================
Runs 14 and 15: pep_chip signed off, clean rebuild
===================================================

Run 14 is run 13's routed chip with the repair round of commit 7b7b99e,
which gives the hold buffers their cells back after the func step. Its
whole ``signoff run`` was made in a checkout of commit 1c752b4 (the same
flow, with the pending list of that commit less its ``record`` row), with
``--record``, after ``make chip-gds`` had added the seal ring and fill. Run
15 is ``make signoff`` in a fresh clone of commit 1c752b4 with an empty
build folder: both levels from their RTL to GDS, the command on each, and
the project's own checks.

1 Run 14: whole sign-off
========================

Every check of ``pep_chip`` passed, and the figures were written to
runs/signoff.csv::

    PASS  drc          4 of 4 items passed, 9025 s
    PASS  lvs          26 of 26 items passed, 1065 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pep_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

The worst items of each mode are listed below.

=================== ===================== =====================================
Item                Result                Where
=================== ===================== =====================================
func setup, slow    +0.036 ns             chain 0's lockup latch to u_beam_a scan_in
func hold, fast     +0.077 ns             u_port_a receiver idle flags
shift hold, fast    +0.060 ns             FIFO 0 read pointer into its synchronizer
IR drop             1.03% VDD, 0.85% VSS  clock buffers in the core's centre
DRC                 0 counted markers     672 Pad.fR markers at the bond pads not counted
=================== ===================== =====================================

2 Run 15: make signoff from a clean checkout
============================================

The run took 3 h 22 min at 8 flow threads and ``SIGNOFF_CORES=6``, beside
run 14's sign-off. It ended with this summary::

    PASS  pep_beam to GDS and its views
    PASS  pep_chip to GDS, seal ring and fill
    PASS  signoff pep_beam
    PASS  signoff pep_chip
    PASS  scan shift through both chains
    PASS  four-state reset check
    FAIL  flat timing with pads
    PASS  utilization at the floorplan
    FAIL  clock skew and insertion delay
    FAIL  DC current density

``pep_beam`` gave SIGNOFF PASS. ``pep_chip`` gave SIGNOFF OPEN: every check
passed except ``record``, since the clone's runs/signoff.csv had no chip row
yet. The rebuilt databases are not identical to runs 10 and 14, although the
flow's thread count is pinned. The table compares the main figures.

======================== ============ ============ ============ ============
Figure                   pep_beam 10  pep_beam 15  pep_chip 14  pep_chip 15
======================== ============ ============ ============ ============
setup slack (ns)         +1.127       +1.105       +0.036       +0.096
hold slack (ns)          +0.125       +0.127       +0.060       +0.052
cell area (um2)          128,726      128,730      923,791      924,140
power (mW)               9.954        9.952        100.02       100.12
timed endpoints          4,874        4,874        31,862       31,864
======================== ============ ============ ============ ============

Every figure of run 15 lies within the record's bounds of runs/signoff.csv
(2%, and 2% of the period for a slack), by a comparison of the two reports'
figures. The command itself has not compared them, since run 15 read no
chip row. The source of the differences was not traced.

3 Own checks
============

Flat timing, with the flow's extraction of both levels, found hold misses
that the block's views hide: -0.018 ns (slow) and -0.014 ns (fast) from
``u_core/u_beam_a/reg_rdata[15]`` to ``u_reg_hub/beam_a_return[15]``, where
sign-off reads +0.136 ns and +0.064 ns. On run 14, with sign-off's own
extraction of each level per corner, func setup misses by 0.041 ns at the
scan data input of ``u_core/u_beam_b/u_window/in_time[16]`` behind chain 1's
lockup latch, against +0.036 ns through the views. Both extractions leave
58 (run 15) and 66 (run 14) routed nets with loads without parasitics, for
example the net from ``load_slew10939`` to ``u_beam_a/reg_rst_n``. Their
cause was not found. The views are written one corner a session, from the
SDC without its input drivers.

The clock report fails as in run 13: core rising-edge registers 0.372 ns
from their mean against 0.300 ns, core falling-edge registers 0.819 ns,
``tdc_b_clk`` falling-edge registers 0.989 ns against 0.400 ns, and the
blocks' registers 0.995 ns and 0.635 ns ahead of the chip's mean.

The current density check read widths wrongly at two kinds of place, and
was corrected:

* Where a solver segment crosses from one shape to the next, the narrower
  end was taken by the shape's smaller side. At the pad ring's core supply
  rails, which are 18 um wide, a 1 um pad filler then gave a width of 1 um,
  and VSS read 102.2% of the Metal3 limit. The width is now taken across the
  segment, and the rails read 5.9%.
* The solver splits a pad's TopVia2 array (90 cuts) into several segments,
  some of whose ends lie more than 10 um from the array's centre. Seven were
  left unmatched. A via segment now matches the array whose cuts hold one
  of its ends, and the currents of all segments of an array are added up.

The corrected check passes VDD (72.4%, Metal1) and VSS (76.2%, Metal1) on
run 15, and still rejects ten times ``pep_beam``'s currents. It fails on the
IO supplies, for which sign-off writes no current file.

4 Minimum-area markers inside pep_beam
======================================

The extra rules put 165 (run 14) and 177 (run 15) ``M2.d`` and ``M3.d``
markers inside both ``pep_beam`` copies, which sign-off does not count. The
run 13 record took them for short router patches that the block's own run
misses. That was wrong. The block's own run applies the extra rules (group
5 holds ``M2.d`` and ``M3.d``) and found no marker, and a KLayout area check
of the block's GDS (Metal2 and Metal3 shapes under 0.144 um2, merged) found
none either. In the flattened copy that the chip's DRC reads, the Metal2 and
Metal3 enclosures of the block's via cells are missing at each marker, so
only the 0.2 um patch is left (0.114 to 0.135 um2). With the vias, each
shape is about 0.146 um2.

5 Surviving mutants
===================

Sign-off's mutants check left 8 survivors in ``pep_chip`` and 4 in
``pep_beam``. A new check in the chip bench's ``reset_chip`` run catches
mutant 23 (the core reset synchronizer's first stage without reset, which
lets the core leave ``rst_n`` one edge early): ``out_clk`` must resume
exactly two core edges sooner after ``rst_n`` rises than after SCK edge 32
of a RESET[0] clear (specification sections 10 and 13.4). With the check,
``--only design,bench,mutants`` catches 27 of 30 in ``pep_chip`` (control 16
of 20) and 27 of 30 in ``pep_beam`` (control 19 of 20). The others change
nothing that the specification defines at a pin or a register, so no test
was written for them. The reasons in the table come from reading the RTL
and the specification, not from a proof.

=========== ========================================= ==========================================================
Mutant      Change                                    Why no specified behaviour shows it
=========== ========================================= ==========================================================
chip 8, 93  root node's floor compare                 only floors move differently, and the dispatch drops them
chip 25     beam B list clock gate's test enable      the list clock also runs while idle, loading unread values
chip 31     register hub address bit 2 stuck at 0     0x0D to 0x0F reach ``pep_out``, which reads 0 there
chip 96     leaf 1's floor term in the marker test    the receiver never stores a floor word with bit 19 set
chip 105    register hub read source loaded when idle the source reloads from the held address, correct before use
chip 108    beam A bank select inverted               swaps two identical banks, both cleared after reset
beam 1      frame age bit 2 inverted                  the count still reaches 8191 at step 8191
beam 14     open bank without reset                   the same bank symmetry as chip 108
beam 28     candidate bit 1 of the record             with two candidates, the index wraps to the same entry
beam 93     list done flag without reset              it copies a reset register at the first edge in reset
=========== ========================================= ==========================================================

This record first gave mutant 105 as a global register sampled later, and
said that the chip bench failed from an all-ones register start
(``+verilator+rand+reset+2``). Both were wrong, as run 16's record shows:
the mutant inverts only the read source's load enable, and ``+2`` gives a
random start, from which the bench failed for a reason of its own.

6 Not run
=========

The new bench check came after runs 14 and 15, whose bench and mutants
checks ran the earlier bench; the figures above are from ``--only
design,bench,mutants`` runs with it, and CI runs it. Run 15's figures were not recorded by the command. The flat timing misses,
the clock report and the IO supplies' current density stay in
signoff/pending.
