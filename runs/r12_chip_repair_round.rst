===================================================
Runs 12 and 13: pep_chip with its repair round
===================================================

Run 11 left the chip's misses that its record lists: test-mode hold and
removal, slews on FIFO inputs, the skew of the ports' falling-edge
registers, port pins on TopMetal2, fill density over the blocks and the IO
supplies without pins. Runs 12 and 13 rebuilt the chip from its RTL (frozen
at 268fe42) with the changes below, and took each through a whole
``signoff run``. ``pep_beam`` was rebuilt by the same targets; its database
came out as in run 10, and its whole run passed again on it (SIGNOFF PASS,
the figures of runs/signoff.csv), so the chip's ``levels`` check reads a
block sign-off of the same GDS.

1 Changes to the flow
=====================

* Port pins: each signal port's pin keeps the pad pin's rectangle on
  Metal5, the chip's top signal layer; the pin placer had drawn it on
  TopMetal2 (run 11's ``routing`` miss on 44 ports).
* Supply pins: VDD, VSS, IOVDD and IOVSS each get a pin on every one of
  their supply pads, where the core ring's strap or the pad ring's rail
  meets the pad, and sign-off feeds each net there (no ``[power]``
  sources).
* Falling-edge port registers: the inverters that clock the TDC ports'
  falling-edge capture registers and the output port's falling-edge launch
  registers are moved onto buffers of their own, fed from the tree net whose
  falling edge lands them on their clock's mean arrival. On run 11's
  placement they landed within 0.1 ns (TDC) and 0.2 ns (output) of it.
* Shift mode after the tree: a session with the shift constraints as
  sign-off reads them repairs hold and removal on placement estimates.
* Repair round after routing (``make chip-eco``, flow/scripts/pep_eco.tcl):
  parasitics extracted from the routed wires with the flow's rules, scaled
  to sign-off's slow and fast RC (1.12 and 0.88 times the capacitance);
  shift-mode hold; then, in func, own buffers for clock pins at the far end
  of long tree nets and for FIFO inputs driven from across the macro, slew,
  setup and hold, with only new and resized cells legalized and their nets
  routed again. It writes the database from which the flow's final report
  and GDS follow.
* Fill: the chip's metal fill reaches inside ``pep_beam`` on Metal2 to
  Metal5, kept off the block's own shapes and its SRAMs, with fill shapes
  of the least width (1.0 um) last.

2 Run 12
========

Built stage by stage with the targets of commit 16a2792 (pre-route stages
of 6df6f32, which 16a2792 does not change), then ``make chip-gds`` and a
whole ``signoff run``. Its repair round was an earlier form of the one
above: nominal parasitics, and a second slew pass on placement estimates.

=============== ================================================================
Check           Result of run 12
=============== ================================================================
routing         passes: no signal wire or pin above Metal5
grid, ir        pass: every supply fed at its pads; IR drop of the core
                supplies within the limit (IOVDD and IOVSS feed no cell and
                are not analysed)
clocks          passes: port skew of the falling-edge registers and clock slew
lvs             passes (26 items), ``pep_beam`` by its own run
rtl, equiv      pass
electrical      25 pins over their slew limit at the slow corner, worst
                1.107 ns against 0.595 ns at a port B FIFO address pin, driven
                by a register south of the FIFO whose pins face north
slack           func: rst_n recovery -0.36 ns at the SCK shifter and shot
                setup -0.20 ns, both from the delay that shift-mode hold put
                on these inputs; shift: hold -0.23 ns (fast) on shot
drc             see section 4
=============== ================================================================

The conflict on ``rst_n`` and ``shot`` led to the shift constraints of
run 13: the tester holds both while it shifts, as the scan shift simulation
does, and the specification times only the scan pins in shift. The slews
led to the buffers beside the FIFO inputs, and the gap between the round's
setup (+0.05 ns on nominal wires) and sign-off's (-0.20 ns) to the scaled
parasitics.

3 Run 13
========

Built by ``make chip-final`` in a second checkout of commit 8f1a601 (from
synthesis on, against the same block), then ``make chip-gds`` and a whole
``signoff run`` with the pending list of commit a8d546c. It has the shift
constraints with ``rst_n`` and ``shot`` held and the repair round as listed
in section 1.

The repair round's func step, on run 13's routed chip: setup -0.130 ns (the
scan path into ``u_beam_a/scan_in``) before it and +0.103 ns after it on
its scaled parasitics, 5 clock pins and 55 FIFO inputs given buffers of
their own, 174 nets repaired for slew (149 cells resized, 79 buffers), 3
hold buffers, 647 nets routed again; the router ended with no violation and
the antenna check with none.

=============== ================================================================
Check           Result of run 13
=============== ================================================================
slack           func setup +0.036 ns (slow), +1.279 ns (typical), +1.963 ns
                (fast); func hold +0.221, +0.166 and +0.077 ns; shift setup
                +0.928 ns (slow); shift hold +0.095 ns (slow) but -0.075 ns
                (typical) and -0.138 ns (fast) on 3 endpoints behind
                ``tdc_b_valid``
electrical      every slew, capacitance and fanout item passes; the check
                failed only because the pending list still held its row,
                which was written before the run from run 12's result
clocks          passes
grid, ir        pass; VDD 1.03% static drop, fed at its four pads
routing         passes
lvs             passes (26 items), ``pep_beam`` by its own run
rtl, equiv      pass
drc             passes (section 4)
levels          passes
=============== ================================================================

The shift-mode miss comes from the round itself: its shift step held these
paths with 0.05 ns of margin, and its func step, which runs after it,
swapped the delay cell ``hold15973`` (``sg13g2_dlygate4sd3_1``, 0.53 ns of
slew against the flow's 0.5 ns) for a ``sg13g2_buf_2`` in its slew repair.
The round now gives the hold buffers back their cells after the func step's
repairs (commit 7b7b99e; marked dont_touch instead, in b7de45d, they stopped
the resizer with RSZ-3006); run 14 in section 6 repeats the round with that
change.

4 DRC
=====

Run 13's DRC finished every group (8,179 s) and passes: main and extra
rules, wells and density, with no counted marker. The density markers of
run 11 are gone, since the fill reaches inside the blocks. Not counted: the
672 Pad.fR markers where a bond pad meets its I/O cell, and 165 min-area
markers (M2.d 139, M3.d 26, extra rule group 5) inside both ``pep_beam``
copies, which sign-off leaves to the block's own run as a black box. They
were first read here as short router patches that no run checks. The record
of runs 14 and 15 corrects that: the block's own run applies those rules
and finds nothing, and the markers come from via enclosures that are
missing in the chip's flattened copy of the block.

The run's verdict was SIGNOFF FAIL only because the pending list, written
before it from run 12, still held rows for drc, electrical and levels, under
which nothing failed; those rows are removed.

5 The project's own checks
==========================

=============================== ===================================================
Check                           Result on run 13 (run 12 where named)
=============================== ===================================================
scan shift simulation           PASS: both chains, 4,492 cycles, every bit right
                                (final netlists of both levels; also on run 12)
flat timing with pads           func slow setup +0.043 ns and hold +0.083 ns, func
                                fast hold +0.052 ns, shift slow hold +0.083 ns, shift
                                fast hold -0.188 ns (the paths behind
                                ``tdc_b_valid``); every interface budget passes; it
                                fails as well on 66 loaded drivers without parasitics
                                in the flow's SPEF. Run 12: func slow -0.218 ns
                                (``rst_n`` to the SCK shifter's reset)
utilization                     PASS: 52.13% (chip), 55.12% (block)
clock report                    pep_beam passes; pep_chip: core rising-edge
                                registers 0.348 ns from their mean (limit 0.300 ns),
                                core and ``tdc_b_clk`` falling-edge registers 0.847 ns
                                and 0.975 ns (limit 0.400 ns), the blocks'
                                registers 0.96 ns and 0.63 ns ahead of the chip's mean
                                by their views
current density                 VDD at most 86.2% of the LEF limits; VSS 102.2% on
                                Metal3 (over on Metal5 too) where the VSS pads'
                                current gathers, 7 TopVia2 segments unmatched; no
                                currents for IOVDD and IOVSS (same on run 12)
=============================== ===================================================

Sign-off's own port skew and clock slew pass on run 13; the clock report
holds every register, not only those on port paths, to a tighter spread, and
reads the blocks' insertion from their views.

6 Run 14
========

Run 13's routed database (before its repair round) in a third checkout of
commit 7b7b99e: ``make chip-final`` redid only the repair round and the
final report, since nothing before them had changed. The func step gave 12
hold buffers back their cells after its repairs. A ``signoff run --only
slack,electrical,clocks`` (build/signoff/pep_chip.timing) then found no
miss in any of the three: func setup +0.036 ns (slow) and hold +0.077 ns
(fast), shift setup +0.928 ns (slow) and hold +0.060 ns (fast), +0.119 ns
(typical), +0.221 ns (slow); the checks failed only on the pending rows for
slack and electrical, which the list of that commit still held and which
are now removed. No whole run, DRC or LVS was made on run 14's database;
its layout differs from run 13's by the round's changed cells and nets, and
its GDS was not written with seal ring and fill (``make chip-gds``).
