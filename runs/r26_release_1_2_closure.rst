=====================================================
Run 26: release 1.2, closure of the chip
=====================================================

Run 26 takes run 25's chip through placement, the clock tree, routing, the
repair round, GDS and sign-off again, with the causes of run 25's misses
fixed in the flow's scripts. No RTL changed: release 1.2's RTL freeze stays
at 8e85293, and run 26's chip synthesis gave a netlist identical to run
25's (382 rows, as the die goal holds). The block is run 25's, kept as it
was. The chip was built in /work/main at 8 threads in a build folder that
started with a copy of run 25's block only. A first placement without the
clock-gate copies of section 4 went through the clock tree and global
routing and was stopped in detailed routing when the cause of section 4 was
found; the run was taken up again from placement. The new
repair round was tried first on a copy of run 25's routed chip (4 threads),
whose sign-off timing is given in section 5.

1 What changed
==============

=========== ===================================================================
Commit      Change
=========== ===================================================================
3cef457     Limits copied again: release 1.2's outlines are the die goals.
c2417e4     Placement: FIFO input drivers onto their pin edge, far read data
            buffered at the pin, reset nets built as trees.
23e90e9     Chip bench: ``port_restart`` at five phases, ``FLOOR_IDLE`` with a
            stopped port clock, shorter ``spi`` and ``held`` runs.
7795791     Clock gates across a macro copied a side; repair round with the
            clock-slew session at the typical corner, shift setup repair and
            a closure session.
95c2cfe     Proofs for pep_beam mutant 15; block bench at the repeat window's
            first cycle and after an overrun set.
50c6d52     Specification, section 6.2: how the repeat window is counted.
a1cc6d2     I/O timing table from run 26.
=========== ===================================================================

2 Macro inputs and read data (review C1)
========================================

In run 25, global placement had left 48 of the 416 driven FIFO inputs with
their driver on the far side of the macro and 64 more than 100 um from the
pin (FIFO A2's bit 20 in the channel below it), so their routes crossed the
macro, one of them shorted to VDD on Metal5 in the repair round's route,
and the round buffered 72 macro inputs for slew. Now every cell that drives
pins of one FIFO only is moved above its pin once global placement ends
(312 cells), and each FIFO output whose loads lie more than 40 um away gets
a ``sg13g2_buf_2`` on the pin edge (153 pins). On run 26's placement every
driven input has its driver on the pin side within 29 um, and every read
pin's loads lie within 41 um.

``routing`` and ``lvs`` pass. The read-data pins carry at most 12.2 fF of
wire at sign-off's slow corner (run 25: 66.3 fF in all on FIFO A2's
``B_DOUT[7]``), and ``electrical`` passes. Not met: the round still
buffered 56 FIFO address inputs whose slew at the slow corner was 0.401 to
0.605 ns against its own 0.40 ns bar (pin limit 0.595 ns). Their drivers,
now beside the pin, are the address muxes' ``sg13g2_o21ai_1``, too weak for
the pin's load. The next fix is to size these drivers at placement.

3 Reset recovery (review C2)
============================

The recovery miss of run 25 (-0.275 ns) ran through 20 buffers, most of them
``sg13g2_buf_1``, that the resizer's fanout repair had strung from the core
reset synchronizer to FIFO A2's pointer synchronizers. Every reset net with
more than 16 loads, most of them reset pins, is now built as a tree at
placement (12 nets, 554 buffers), before that repair. Sign-off's worst
recovery slack is +1.723 ns at the slow corner (run 25: -0.275 ns; release
1.1: +2.438 ns); the four-state reset check passes. Section 16.2 of the
specification states why each FIFO reset cannot glitch.

A trial of the new repair round on run 25's routed chip, without the trees,
showed that the round's timer read this recovery path 0.285 ns better than
sign-off: +0.012 ns against -0.275 ns before its repair, and +0.147 ns
against -0.138 ns after it. The round's extraction equals sign-off's: a fresh
extraction of the final database by the round's own method times the path
at sign-off's -0.138 ns, and sign-off's constraints and corners in a session
of the round's kind time the func session's database with its extraction
at the round's +0.012 ns. The difference therefore arose between those two
databases, in the closure session's own edits and routing, and every stage
of the path, the clock tree's from the pad on included, is a few ps slower
after it. What made it so was not found. It is a weakness of the round: the
closure session judges on wires that its own routing then changes.

4 Gated clocks and hold (review C3)
===================================

The tree builder moves each clock gate to the centre of its registers'
bounding box before it builds the trees: 139 of the 141 gates of run 26's
first placement moved, 116 of them by more than 50 um, and none moved with
the gates set FIRM (a trial on that placement). For four gates that centre
lay inside a macro: leaf 5's item gate (12 registers below FIFO B2, 12
above), leaf 2's calibrate and capture gates (FIFO A2) and the dispatch's
``ev_a`` gate (``pep_beam`` A). Legalization then put the gate on one side
and the tree above it reached round the macro: in run 25 leaf 5's branch
ran 477 fF round B2, its stage took 0.667 ns at the typical corner, and the
gated registers came 0.61 ns after the leaf's other registers. These are
also the gates that the repair round of run 25 had to move (leaf 2's
calibrate gate, +0.447 ns late). At placement the registers of such a gate
are now split by the side of the macro they lie on, and each side but the
largest gets a copy of the gate (five copies). The tree step's hold repair
then inserted 122 buffers, against 1,174 in run 25 and 1,090 in run 26's
first placement.

The clock-slew repair of the round now runs in a session with the typical
corner alone and a bar of 135 ps (sign-off: 150 ps at the typical corner),
and copies the slow net's driver beside the slow pins, fed from the
driver's own input net, instead of putting a buffer in front of each pin.
Run 26 had 7 pins over the bar on 6 nets, repaired by 6 copies and no
buffer; run 25's round had put 13 buffers in front of 13 pins. The changed
nets are routed in detail and the chip is extracted again before the round
repairs hold. Unlike run 20's gate landing, no gate is moved onto another
tree net in the tree step, and the tree's power is not raised by it.

Hold passes at every corner in sign-off (fast corner +0.059 ns in both
modes) and in flat timing. Not met: ``make clock-report`` finds the chip's
``clk`` registers 0.598 ns from their mean at the slow corner, against
0.50 ns (run 25: 0.811 ns, release 1.1: 0.383 ns). The miss is now on the
early side: the 4,994 registers behind gates (mean 2.942 ns) outnumber the
1,094 free-running ones, whose earliest arrive at 2.289 ns, so the mean sits
near the gated registers::

    sinks by source edge            count      min     mean      max   spread    worst  limit
    registers, rise                  6088    2.289    2.887    3.265    0.976    0.598  0.500
      of which behind gates, rise    4994    2.744    2.942    3.265    0.521

Only 15 registers lie more than 0.50 ns before the mean at the slow corner,
all hung by the tree builder straight on 10 nets of its fifth level, one
leaf stage ahead of their neighbours. A trial on a copy of run 26's routed
chip moved each of them, in the repair round's clock session, onto a buffer
of its own fed from the tree net that brings it nearest 0.25 ns before the
mean (the same landing as the round's clock gates), and ran the round, the
final stage and sign-off's ``timing`` group. The clock report then passed
at every corner (0.479 ns at the slow one), but func setup failed by
0.723 ns on the self-test's ``select_data_q`` into FIFO B1's ``B_MEN``: the
round's hold repair had put a 0.645 ns delay cell on that path, and a
``sg13g2_buf_1`` of the repair drove it with 1.38 ns of slew. Two of the
moved registers had also landed on nets of the gate and macro tree
(``core_clk``). The trial's script change was not kept. The next attempt
keeps the landing on the register tree's leaf nets and finds what made the
hold repair act on that path.

5 Shift output and setup margin (review C4, C5)
===============================================

``out_valid`` in shift is launched by the falling edge of ``clk`` at 20 ns
and checked at 40 ns less the 10 ns output delay. It was +0.506 ns in run 22
(release 1.1's worst shift setup, +0.467 ns, is ``out_data[1]``) and
-0.077 ns in run 25: its register sat 179 um further west with its input
mux, its load was 96 fF against 56 fF and five repeaters ran to the pad
against four. Its clock branch carried none of the round's clock-slew
buffers. The round assumed that shift has the whole 40 ns for setup and
repaired only hold there; it now repairs shift setup before hold. Sign-off's
shift setup is +0.140 ns, on ``out_valid``. The output registers still sit
about 1,050 um above their pads, outside the port band that section 11.4 of
the specification gives them.

The clk group's worst setup path runs from the dispatch's ``root_ready``
into node 6's queue A. Its cells' placed positions in runs 22 and 25 show a
path that runs sideways, not across the band between the FIFO field and the
blocks: 1,135 um cell to cell in run 25 (1,108 um in run 22), about 77% of
it along x, with its lowest cell 285 um above the top FIFO row. Queue A's
enable logic sits at x = 911 to 932 um beside node 4, which writes the
queue, 170 to 240 um west of the queue's registers, and the dispatch's beam
A event registers reach 1,131 um toward beam A's pins (a 141 um cluster in
run 22). Global placement put them there, before any repair. The channels
keep their 90 um. No fix was made: the path is +0.074 ns in run 26
(+0.113 ns in run 25, +0.270 ns as release 1.1's worst clk path).

The trial of the new round on run 25's routed chip gave, at sign-off's
timing: hold +0.055 ns (fast), func setup -0.138 ns on the recovery path of
section 3, shift setup -0.139 ns on ``out_valid`` (that trial had no shift
setup repair yet).

6 Sign-off
==========

``signoff run signoff/pep_chip.toml`` on run 26's chip (09:20 to 10:34,
8 threads, the kit's extra DRC rules included, their slowest group
4,283 s) passed 27 checks and gave SIGNOFF FAIL on four rows of
signoff/pending that nothing failed under any more::

    FAIL  routing      6 of 7 items passed, 525 s
            fail pending/*: nothing fails under the pending row pep_chip:routing: remove the row
    FAIL  lvs          25 of 26 items passed, 996 s
    FAIL  electrical   19 of 20 items passed, 128 s
    FAIL  slack        36 of 37 items passed, 132 s
    PASS  drc          3 of 3 items passed, 4283 s
    OPEN  levels       0 of 1 items passed, 0 s
    OPEN  record       8 of 17 items passed, 0 s
    SIGNOFF FAIL pep_chip (not signed off): 27 passed; failed: routing, lvs, slack, electrical; open: levels, record

The four rows were removed (483a059), and ``--only
routing,lvs,slack,electrical`` on the same chip then passed all four
(``slack``, ``electrical`` and ``routing`` in one run; ``lvs`` in a run of
its own, since the first one started while the block's sign-off had
emptied the block's folder, and reported that nothing showed the block
clean). ``signoff run signoff/pep_beam.toml`` on run 25's block,
with the new limits and the block bench of 95c2cfe, gave SIGNOFF OPEN: 29
checks passed, ``goals`` among them, and ``record`` open. ``--only levels``
on the chip is then open on the block's ``record``.

The chip's figures against run 25, from sign-off and the project's checks
on run 26's databases:

=================================== ==================== ====================
Figure                              Run 25               Run 26
=================================== ==================== ====================
func setup, slow corner             -0.275 ns (recovery) +0.074 ns (clk)
recovery, slow corner               -0.275 ns            +1.723 ns
hold, fast corner                   -0.178 ns            +0.059 ns
shift setup, slow corner            -0.077 ns            +0.140 ns
read-data pin load, worst           66.3 fF              12.2 fF of wire
shorts                              1                    0
macro inputs buffered by the round  72                   56 (address)
hold buffers, tree step             1,174                122
global-route overflow               16 tracks            36 tracks, 0 DRC
detailed route                      41:52                25:31
power, sustained workload           58.41 mW             58.86 mW
IR drop                             0.61%                0.59%
under self-test                     96.69 mW, 1.10%      96.84 mW, 1.10%
current density, Metal1             VDD 49.1%, VSS 53.6% VDD 51.9%, VSS 49.2%
under self-test                     78.0%, 88.2%         81.2%, 75.8%
clk spread (clock report, slow)     0.811 ns             0.598 ns (limit 0.50)
TDC port A / B setup at the pins    4.76 / 4.06 ns       5.04 / 3.86 ns
blocks centred                      +0.123, +0.252 ns    +0.109, +0.099 ns
mutants, general and control        96.7%, 80.0%         96.7%, 80.0%
=================================== ==================== ====================

Flat timing passes in both modes at the three corners, with every
interface budget met. ``make scan-shift`` (chains of 4,822 and 4,821 bits,
0 wrong), ``reset-xcheck``, ``utilization`` (51.91% and 55.81%),
``block-gds-check``, ``pad-list-check``, ``io-timing-check`` and
``io-supply-current`` pass. ``make current-density`` fails only on the IO
supplies, as before ('tool:' row). ``make selftest-faults`` on sign-off's
final chip netlist finds all 16 chip cases. ``signoff/pep_chip_vs_1_1.toml
--only equiv`` on the routed chip proves it equal to release 1.1 with the
controller idle, and ``signoff/pep_chip_selftest.toml --only power,ir``
gives the self-test figures above. ``make proofs`` passes all 20 proofs.

7 Margins beside release 1.1
============================

Worst slack of each clock group and mode at sign-off, in ns (release 1.1 is
run 22's release run):

============ ===== ============== ================ ================
Group        Mode  Check          Run 26           Run 22
============ ===== ============== ================ ================
clk          func  setup, slow    +0.074           +0.270
clk          func  hold, fast     +0.063           +0.015
clk          shift setup, slow    +0.140           +0.467
clk          shift hold, fast     +0.059           +0.015
asynchronous func  recovery, slow +1.723           +2.438
asynchronous func  removal, fast  +0.255           +0.223
tdc_a_clk    func  setup, slow    +0.459           +0.059
tdc_a_clk    func  hold, fast     +0.059           +0.070
tdc_b_clk    func  setup, slow    +1.639           +0.240
tdc_b_clk    func  hold, fast     +0.087           +0.085
out_clk      func  setup, slow    +1.931           +1.910
out_clk      func  hold, slow     +1.067           +1.556
spi_sck      func  setup, slow    +6.649           +6.699
spi_sck      func  hold, fast     +0.128           +0.128
============ ===== ============== ================ ================

The TDC inputs' rising-edge setup times at the pins are 5.04 ns (port A)
and 3.86 ns (port B) against the 5.50 ns budget (run 25: 4.76 and 4.06 ns;
release 1.1: 5.44 and 5.26 ns). Port A's grew by 0.28 ns within its budget.
The blocks' registers are centred +0.109 and +0.099 ns from the chip's mean
at the slow corner (limit 0.30 ns).

8 Not run or open
=================

- ``make clock-report``: ``clk`` registers 0.598 ns from their mean at the
  slow corner against 0.50 ns (section 4); signoff/pending row
  ``clock-report``.
- Release 1.2 is not recorded: no ``--record`` and no ``make signoff`` from
  a clean clone of one commit; both ``record`` rows stay in
  signoff/pending.
- 56 FIFO address inputs still take a slew buffer in the repair round
  (section 2).
- The clk group's root path keeps +0.074 ns; its cause is known and not
  fixed (section 5). The output registers sit outside the port band.
- The repair round's timer read the reset recovery path 0.285 ns better
  than sign-off on the same extraction; the cause was not found
  (section 3).
- The chip bench's runs took 47 s at sign-off against the 40 s they aim
  at. Only about 2 s of the 54.9 to 50.9 s drop that the bench changes
  measured is real; the rest is the machine's load.
- pep_beam mutant 28 of release 1.1's draw can be neither killed nor proved
  equal (Verilator masks the out-of-range index that it reads); chip
  mutant 98 is killed only by ``make mutant-faults``.
- ``current-density`` stays a 'tool:' row for the IO supplies.
