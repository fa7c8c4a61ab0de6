=====================================================
Run 18: release 1.0
=====================================================

Run 18 rebuilds the chip with every port pin on Metal5 (the pad ring fix of
commit d9f3087) and is the database of release 1.0. It was built twice, and
both builds gave the same chip. Release 1.0 is commit c6a2a5c: both levels'
``signoff run --release`` and ``make signoff`` ran at that commit.

1 Two builds
============

=================== ================================== ==========================
Build               Checkout and build folder          Made
=================== ================================== ==========================
A                   fresh clone at 0f3bed3; run 17's   ``pep_chip`` from the
                    build folder copied in             floorplan on (the pad ring
                                                       script's content changed),
                                                       ``pep_beam`` and the chip's
                                                       synthesis reused
B                   fresh clone at 0f3bed3; empty      both levels from the RTL
                    build folder
=================== ================================== ==========================

Both ran ``make beam-final beam-abstract chip-final chip-gds`` at 8 threads
(A from 21:10 to 22:12, B from 21:13 to 22:21). Their results compare as
follows:

========================= ==============================================
File                      A against B
========================= ==============================================
pep_chip 6_final.odb      identical, byte for byte
pep_chip 6_final.def      identical
pep_chip 6_final.v        identical
pep_chip 6_final.spef     identical but for the ``*DATE`` line
pep_chip.gds (sign-off's) identical but for the GDS header dates
                          (17,834,006 records compared)
pep_beam 6_final.gds      identical but for the GDS header dates
pep_beam 6_final.odb      differs, first where the database keeps an
                          RTL source path (``/work/clean17/rtl/...``,
                          A's block being run 17's); not compared further
========================= ==============================================

This is the comparison that run 17 left out (its two clones were compared
through ``6_1_fill``): the repair round, ``chip-final`` and the GDS now
repeat too.

Commit 0f3bed3 differs from c6a2a5c only in the timing scripts' shared
loading (96804ca, below), the I/O timing table's run name (56c1d3f) and the
pending list (c6a2a5c), none of them a layout input, and ``make signoff``
at c6a2a5c redid no layout stage (section 3).

The rebuilt chip has all 44 port pins on Metal5 and no wire on TopMetal1 or
TopMetal2 (sign-off's ``wire_length_TopMetal2_um`` is 0). Every recorded
figure equals run 17's; the I/O timing table written from it differs from
run 17's only in the run that it names.

2 Release sign-off
==================

The first ``signoff run --release`` of ``pep_chip`` (build A, commit
56c1d3f) passed ``routing`` on its own items and failed it on the pending
list::

    FAIL  routing      6 of 7 items passed, 607 s
            fail pending/top_layer: nothing fails under the pending row pep_chip:routing:top_layer: remove the row

The row was removed (c6a2a5c) and every release run was started again at
that commit:

========= ======= ==================================================== ========
Level     Build   Verdict                                              Time
========= ======= ==================================================== ========
pep_beam  B       SIGNOFF PASS, 30 passed; not applicable: frozen,     6 min
                  rebuilt, levels, faults
pep_chip  A       SIGNOFF PASS, 32 passed; not applicable: frozen,     25 min
                  faults
pep_chip  B       SIGNOFF PASS, 32 passed; not applicable: frozen,     24 min
                  faults
========= ======= ==================================================== ========

Chip release in build A, the longest checks::

    PASS  rtl          7 of 7 items passed, 1203 s
    PASS  lvs          26 of 26 items passed, 1246 s
    PASS  drc          3 of 3 items passed, 1529 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pep_chip: 32 passed; not applicable: frozen, faults

A's chip release read the block's own sign-off from run 17's folder (the
block is the same, section 1); B's read B's own. The two chip releases
report the same 93 figures, all equal but the bench's wall time
(``rtl_simulation_s``).

============================ ============ ============
Figure                       Run 17       Run 18
============================ ============ ============
func setup, slow             +0.361 ns    +0.361 ns
func hold, fast              +0.067 ns    +0.067 ns
shift setup, slow            +0.983 ns    +0.983 ns
shift hold, fast             +0.053 ns    +0.053 ns
power                        99.72 mW     99.72 mW
cell area                    923,339 um2  923,339 um2
wire length                  2,577,074 um 2,577,074 um
wire on TopMetal2            port pins    0 um
static IR drop, VDD          1.03%        1.03%
DRC, release                 clean        clean
============================ ============ ============

The current-density row of signoff/pending was tried again with sign-off
1.6d: its ``ir`` check still notes ``not analysed, since they feed no logic
cell or macro: IOVDD, IOVSS`` and writes current files for VDD and VSS only,
so the row stays, with ``make io-supply-current`` standing in.

3 make signoff
==============

``make signoff RUN_LABEL="run 18" SIGNOFF_CORES=8`` ran at c6a2a5c in build B
from 22:34 to 01:43 (189 min). Its layout steps found every stage current
(``Nothing to be done for 'chip-gds'``), so it judged the databases of
section 1. Its steps ended as follows::

    PASS  pep_beam to GDS and its views
    PASS  pep_chip to GDS, seal ring and fill
    PASS  pad list from the final chip
    PASS  signoff pep_beam
    PASS  pep_chip netlist and extraction
    PASS  I/O timing table
    PASS  signoff pep_chip
    PASS  scan shift through both chains
    PASS  four-state reset check
    PASS  flat timing with pads
    PASS  utilization at the floorplan
    PASS  clock skew and insertion delay
    FAIL  DC current density
    PASS  IO supply current
    PASS  pep_beam geometry in the chip GDS
    PASS  committed pad list
    PASS  committed I/O timing table
    PASS  hand-off views

Sign-off gave SIGNOFF PASS for ``pep_beam`` (30 checks) and for
``pep_chip`` (32 checks, not applicable: frozen, faults). The chip's DRC
ran the kit's extra rules in 9,866 s and counted no marker::

    PASS  drc          3 of 3 items passed, 9866 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pep_chip: 32 passed; not applicable: frozen, faults

Its extra rule group 5 still lists 140 ``M2.d`` and 26 ``M3.d`` markers,
which it does not count. They are the case of run 16 (165 markers there):
sign-off's DRC copy strips the blocks' standard and via cells and keeps
their wires, and ``make block-gds-check`` passes, so the chip GDS holds each
block's own geometry.

The only failed step is the current density, on the two missing files of
the pending 'tool:' row::

    FAIL IOVDD currents                     missing build/signoff/pep_chip/ir/IOVDD.current.csv
    FAIL IOVSS currents                     missing build/signoff/pep_chip/ir/IOVSS.current.csv

VDD (85.9% of the limit, Metal1) and VSS (62.8%) pass, as in run 17. Flat
timing gives +0.307 ns of func setup (slow) and +0.053 ns of shift hold
(fast), the clock report puts the core's rising edge within 0.351 ns of its
mean (slow, func) and the block copies +0.108 ns and +0.223 ns from the
chip's mean, scan shift compares 4,492 bits of each chain with none wrong,
and ``make views`` wrote the 23 hand-off views and read back each LEF and
Liberty file. The same own checks, run on build A's identical databases
before ``make signoff`` ended, gave the same lines.

4 Antenna probe of the chip GDS
===============================

Sign-off's antenna check reads the database, and the kit's deck counts a
diode that only a higher metal joins, so nets across the ``pep_beam`` edge
could break the rule in the GDS unseen. The kit's ``antenna.drc`` was run on
run 18's chip GDS (sign-off's, with seal ring and fill) in a copy that counts
no diode of 0.16 um2 or less, in 17 min 54 s. It reports no marker in any of
its 31 rules (Ant.a to Ant.i, every metal and via). This is a probe, not a
project check: the copy was not seen to fail on a bad input, and it is not
in the Makefile.

5 Timing scripts' shared loading
================================

Flat timing, the I/O timing table and the clock report loaded the flat chip
with the same 30 lines each. The loading now lives in
``scripts/flat_design.tcl`` (96804ca). On run 17's database the three
scripts gave output identical to before (flat timing and the clock report
3,033 lines each, the I/O timing table byte for byte but for the run name),
and their fault targets (``flat-timing-fault``, ``io-timing-fault``,
``clock-report-fault``) still fail as they must.
