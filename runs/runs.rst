=========================
Kuantan-PEP run table
=========================

Every run of the flow that decided something is listed below, newest last.
Timing is at the slow corner (1.08 V, 125 C) with 5% derate and 0.2 ns of
setup uncertainty. Runs 1 to 6 end at placement, with ideal clocks and
placement parasitics; their hold is the worst pre-tree figure at the slow
corner, left to repair after the tree, and their overflow is global
placement's routing estimate (share of tiles over capacity). Area is the
placed standard-cell and macro area with the placer's utilization.

===  ========  =======  ==========  ========  ========  =========  ========  ===  ===================
Run  Level     Commit   Stage       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area
===  ========  =======  ==========  ========  ========  =========  ========  ===  ===================
1    pep_beam  c3116ff  placed      +1.22     0         -0.09      \-        \-   57.3%, CANDIDATES 4
2    pep_chip  9a0ab28  placed      -6.37     -6,559    -0.78      20.8%     \-   53.2%
3    pep_chip  5c4665f  placed      -3.28     -307.6    \-         20.1%     \-   2.19 mm2, 64%
4    pep_chip  5c4665f  repaired    -1.50     -6.87     -0.78      20.1%     \-   2.19 mm2, 64%
5    pep_beam  6edaf0b  repaired    +1.38     0         \-         \-        \-   0.214 mm2, 57%
6    pep_chip  6edaf0b  repaired    +0.015    0         -0.78      19.9%     \-   2.19 mm2, 64%
7    pep_beam  6edaf0b  routed      -0.359    -0.698    +0.026     0         0    0.228 mm2, 60.9%
8    pep_beam  8f89597  routed      +0.815    0         +0.083     0         \-   0.228 mm2
9    pep_chip  8fae5cd  routed      \-        \-        \-         0         0    \-
10   pep_beam  b2c317b  signed off  +1.127    0         +0.125     0         0    0.129 mm2, 64.5%
11   pep_chip  06eee3e  signoff     -0.269    -0.269    +0.025     0         11   52.1% at floorplan
12   pep_chip  16a2792  signoff     -0.365    -4.98     +0.064     0         164  52.1% at floorplan
13   pep_chip  8f1a601  signoff     +0.036    0         +0.077     0         0    52.1% at floorplan
14   pep_chip  7b7b99e  signed off  +0.036    0         +0.077     0         0    52.1% at floorplan
15   pep_chip  1c752b4  signoff     +0.096    0         +0.064     0         0    52.1% at floorplan
16   pep_chip  4f2b7cb  signed off  +0.373    0         +0.062     0         0    52.1% at floorplan
17   pep_chip  32153ce  signoff     +0.361    0         +0.053     0         0    52.1% at floorplan
18   pep_chip  c6a2a5c  signed off  +0.361    0         +0.053     0         0    52.1% at floorplan
19   pep_chip  c7edbf6  signoff     +0.094    0         +0.059     0         0    52%, die over limit
20   pep_chip  d05694a  signoff     -0.457    -0.632    +0.038     0         \-   52.35% at floorplan
21   pep_chip  2278df7  signoff     +0.106    0         +0.030     0         0    52.35% at floorplan
22   pep_chip  ada67df  signed off  +0.059    0         +0.015     0         0    52.35% at floorplan
23   pep_chip  3b84631  signoff     +0.267    0         +0.019     0         \-   52.35% at floorplan
24   pep_beam  02c984b  signoff     pass      0         pass       0         0    55.75% at floorplan
24   pep_chip  02c984b  global rt.  0.000     \-        +0.072     850       \-   51.89% at floorplan
25   pep_beam  a557953  signoff     +0.698    0         +0.106     0         0    55.81% at floorplan
25   pep_chip  a557953  signoff     -0.275    -1.772    -0.178     14        DRC  51.91% at floorplan
26   pep_chip  a1cc6d2  signoff     +0.074    0         +0.059     0         0    51.91% at floorplan
27   pep_chip  f16d181  record      -0.026    -0.049    +0.053     46        0    51.91% at floorplan
27   pep_chip  98fc25c  release     +0.183    0         +0.050     46        0    51.91% at floorplan
27   pep_beam  98fc25c  release     +0.698    0         +0.106     0         0    55.81% at floorplan
28   pep_chip  98fc25c  signed off  +0.183    0         +0.050     46        0    51.91% at floorplan
28   pep_beam  98fc25c  signed off  +0.698    0         +0.106     0         0    55.81% at floorplan
29   pep_chip  0e27cf7  routed      +0.183    0         +0.050     \-        \-   equal to run 27
30   pep_chip  287d258  signed off  +0.183    0         +0.050     0         0    ECO 1, 7 spare cells
31   pep_beam  c6655e2  release     +0.803    0         +0.091     0         0    55.84% at floorplan
31   pep_chip  c6655e2  release     +0.106    0         +0.053     0         0    51.99% at floorplan
32   pep_beam  c6655e2  signed off  +0.803    0         +0.091     0         0    55.84% at floorplan
32   pep_chip  c6655e2  signed off  +0.106    0         +0.053     0         0    51.99% at floorplan
===  ========  =======  ==========  ========  ========  =========  ========  ===  ===================

Run 7 is the whole ``signoff run`` of the routed block, so its figures are
extracted and propagated: hold is its worst corner, overflow is global
routing's and DRC is the kit's deck.

Run 1 and run 2 were made before setup repair was part of placement. Run 4
repeated run 3's placement with the setup-repair hook. Runs 5 and 6 are the
flow from a clean build folder (``make chip-place``) at commit 6edaf0b, with
``CANDIDATES`` at 2.

The records of the runs that changed the design are:

* run 2: r02_chip_place_merge_nodes.rst
* runs 3 and 4: r04_chip_place_repair.rst
* runs 5 and 6: r06_trial_netlist.rst
* run 7: r07_beam_first_full_pass.rst
* run 9 (with run 8, its block): r09_chip_first_route.rst
* run 10: r10_beam_signed_off.rst
* run 11: r11_chip_first_signoff.rst
* runs 12 and 13: r12_chip_repair_round.rst
* runs 14 and 15: r15_chip_signed_off.rst
* run 16: r16_chip_closure.rst
* run 17: r17_release.rst
* run 18: r18_release.rst
* runs 19 and 20: r19_release_1_1.rst
* runs 21 and 22: r21_release_1_1.rst
* runs 23 and 24: r24_release_1_2_first_pass.rst
* run 25: r25_release_1_2_chip_pass.rst
* run 26: r26_release_1_2_closure.rst
* run 27: r27_release_1_2.rst
* run 28: r28_release_1_2_rebuild.rst
* runs 29 and 30: r30_release_1_3_eco1.rst
* run 31: r31_release_1_4.rst
* run 32: r32_release_1_4_rebuild.rst

Run 11's slack and hold are func mode's at sign-off; its shift-mode hold
(-1.44 ns) and the other misses are in its record and in signoff/pending.
Runs 12 and 13 are the chip rebuilt with the repair round after routing;
their slack and hold are func mode's at sign-off (run 12's worst is an
``rst_n`` recovery check), and their shift-mode hold is in their record.
Run 13 was built in a second checkout of the same repository at 8f1a601.
Run 14 repeats run 13's repair round at 7b7b99e on the same routed
database. Its whole ``signoff run`` (from a checkout of 1c752b4, whose flow
is the same) gives SIGNOFF PASS, and wrote the chip's row of
runs/signoff.csv; its shift-mode hold is +0.060 ns (fast corner). Run 15 is
``make signoff`` from a clean checkout of 1c752b4: both levels rebuilt,
``pep_beam`` SIGNOFF PASS, ``pep_chip`` SIGNOFF OPEN on ``record`` alone
(the clone had no chip row); its hold column is func mode's fast corner,
and shift mode holds by +0.052 ns. Run 16 is run 14's routed chip (routed
at 8f1a601) with the repair round of 4f2b7cb, whose new first step centres
both ``pep_beam`` copies' clocks. Its whole ``signoff run --record`` (in a
checkout of 4f2b7cb, DRC with the extra rules 9,606 s) gives SIGNOFF PASS;
its hold column is shift mode's fast corner, and func holds by +0.086 ns.
Run 17 is both levels rebuilt in a clean clone at 32153ce, with the bond
pads moved out for ``Pad.fR`` and the clock-tree hook made repeatable; its
block is byte for byte run 10's. ``signoff run --release`` gives SIGNOFF
PASS for ``pep_beam`` and, for ``pep_chip``, 31 checks passed and
``routing`` failed on 44 port pins on TopMetal2 (fixed in the script at
d9f3087, not rebuilt). Its hold column is shift mode's fast corner.
Run 18 is release 1.0, commit c6a2a5c: the chip rebuilt with every port
pin on Metal5, twice (from run 17's folder from the floorplan on, and from
an empty build folder), with identical final databases. ``signoff run
--release`` gives SIGNOFF PASS for both levels in the empty-folder build,
and for ``pep_chip`` in the other, and ``make signoff`` gives SIGNOFF PASS
for both levels in the first. Every figure equals run 17's; its hold
column is shift mode's fast corner.
Runs 19 and 20 are the clock-gated design of release 1.1 (55.55 mW and
58.61 mW against 99.72 mW). Run 19 was built in the working tree's folder;
its ``--release`` run failed only on the die area (the floorplan's 52%
gave two more rows), one SRAM input's slew and the items that need the
committed views and the record. Run 20 is both levels from an empty folder
in a fresh clone at d05694a, with the floorplan at 52.35%, the clock gates'
pins landed on their registers' mean, a second look at SRAM inputs and
wider fillers: ``pep_beam`` passes ``--release``, and ``pep_chip`` fails on
``slack``, ``electrical`` and ``clocks``. Their slack and hold are func
mode's at sign-off; run 20's DRC with the extra rules was not run.
Run 21 ungates the TDC clock domains, turns the tree step's gate landing
off, splits clock buffers over the fanout limit and lets the repair round
move logic cells beside the cells that it resizes; its ``--release`` run
failed only on shift-mode port skew (1.305 ns of 1.2). Run 22 repeats run
21's repair round with the TDC clock muxes' test inputs moved up the tree
and is release 1.1: SIGNOFF PASS under ``--release`` for both levels. The
slack and hold of runs 21 and 22 are the worst of both modes at sign-off
(func slow setup, fast hold).

Run 8 is the block routed with the project's own clock-tree step (the SDC
read again after the tree, then repair, and the banks' clock pins set
0.5 ns ahead). Its slack and hold come from ``signoff run --only timing``:
the setup miss of run 7 on the register-bus inputs is gone. One slew on a
bank address pin (0.633 ns against 0.595 ns) was left, which led to a 20%
slew and capacitance margin in repair. Run 9 is a learning run on an older
netlist, whose timing against the current RTL was not judged.

RTL freeze
==========

The RTL is frozen at commit 268fe42. The last changes before it, each with
its reason in its commit, were the receivers' substitute markers and stale-hit
drops and the beam's register reset (the second review's cases 1, 4 and 6),
the buffer that carries the forwarded clock (run 9), the test-mode bypass of
``pep_out``'s falling-edge resets (the scan shift simulation lost every bit of
chain 1) and the beam's repeat window for same-tag markers (the chip bench's
``held`` run). From the freeze on, an RTL change needs a reason from a report,
a review or a failing test.

Release 1.0
===========

Release 1.0 is commit c6a2a5c, built as run 18. In a fresh clone of that
commit with an empty build folder, ``signoff run --release`` gave SIGNOFF
PASS for ``pep_beam`` (30 checks, 6 min) and for ``pep_chip`` (32 checks,
24 min) on 2026-12-24. ``make signoff`` from the same clone gave SIGNOFF
PASS for both levels, the chip's DRC with the kit's extra rules, and passed
every project check but the IO supplies' current density, which stays a
'tool:' row in signoff/pending (189 min).

Release 1.1
===========

Release 1.1 (power recovery by clock gating, goal ``power_mw`` at most
70 mW) is commit df3e35e, built as run 22 (r21_release_1_1.rst).
``signoff run --release`` gave SIGNOFF PASS for ``pep_beam`` (30 checks,
6.2457 mW, on run 21's block, which run 22 keeps)
and for ``pep_chip`` (33 checks, 57.26 mW, 15:48 to 16:12) on
2026-12-25. Release 1.0 (c6a2a5c) drew 99.72 mW in the same workload.

Release 1.2, part 1
===================

Run 23 is run 22's clock-tree database taken on through routing, the
repair round and sign-off's timing with the shift session that lands the
test clock inputs before its hold repair (r24_release_1_2_first_pass.rst,
section 7): its TDC port A setup time is 4.41 ns against run 22's 5.44 ns,
and it failed ``electrical`` on one FIFO read-data net. Run 24
is release 1.2's first pass with
the memory self-test and the spare cells. Its block passed 28 of sign-off's
checks, with ``goals`` open on the new outline and ``record`` not written.
Its chip ended global routing with 850 tracks of overflow in the FIFO field
(figures at global routing, with the hook's repair) and was not routed in
that session.

Run 25 moves the FIFO self-test's compare beside each FIFO, sends a FIFO's
failing bits on its one report line and widens the FIFO field's channels
and gaps, so the chip routes (14 tracks of global-route overflow, cleared
in detailed routing). It is release 1.2's first chip through GDS and
``signoff run``. Its WNS is a func recovery check at the slow corner (the
clk group's setup is +0.113 ns), its hold the fast corner's, and its
failing checks are listed in its record, section 5.2.

Release 1.2, part 2
===================

Run 26 is the closure run of the chip, on run 25's block and with the same
netlists, every fix in the flow's scripts (its record). Its sign-off timing,
``electrical``, ``routing`` and ``lvs`` pass, with the chip's short, its
recovery, hold and shift-output misses and its read-data loads fixed at
their causes. It is not release 1.2: ``make clock-report`` still fails at
the slow corner (0.598 ns of 0.50 ns), and no release run has recorded the
figures.

Run 27 is release 1.2 (r27_release_1_2.rst): run 26's chip placed again
with buffers at the FIFO inputs whose driver has no stronger size, the
tree builder's registers on upper nets moved in the tree step, and the
repair round's extraction scaled as sign-off's. Its first repair round
still timed the slow corner's wires 12% light and left the root path at
-0.026 ns at sign-off (the ``record`` row, only the figure checks run); the
round run again with the scaling fixed gave +0.183 ns, and both levels
gave SIGNOFF PASS under ``--release`` at 98fc25c (the block on run 25's
layout). Its overflow is global routing's (46 tracks), cleared in detailed
routing.

Run 28 is ``make signoff`` of 98fc25c in a fresh clone with an empty build
folder (r28_release_1_2_rebuild.rst). Both levels were rebuilt from the RTL,
every chip database equals run 27's byte for byte, and both levels gave
SIGNOFF PASS with the extra DRC rules; the script ended with exit status 2
on the IO supplies' current-density row alone ('tool:').

Run 29 is ``make chip-final chip-gds`` at 0e27cf7, from global routing on,
in a copy of run 28's build with its placement and tree redone at that
commit: every chip database equals run 27's byte for byte
(r30_release_1_3_eco1.rst). Run 30 is ECO 1 on run 29's chip (release
1.3): seven spare cells reconnected, 23 nets routed again on Metal1 to
Metal4 with every other wire held, ``signoff run --release`` SIGNOFF PASS
for ``pep_chip_eco`` (34 checks) and pep_beam (30) at 287d258; its figures
are release 1.2's but for the synthesized cells (40,151) and wire length.

Run 31 is release 1.4 (r31_release_1_4.rst): both levels from the RTL in a
fresh clone, after ``pep_beam``'s recentring step was made combinational
and duplicate markers were flagged, with CONTROL[4] in rtl/. Its repair
round left one Metal5 short, which the new route-fix stage cleared on its
third try by moving one wire buffer beside FIFO A2; ``signoff run
--release`` gave SIGNOFF PASS for both levels at c6655e2 (30 and 33
checks). Its chip WNS is sign-off's worst over both modes (shift, +0.106
ns; func +0.113 ns).

Run 32 is ``make signoff`` of c6655e2 in a fresh clone with an empty build
folder (r32_release_1_4_rebuild.rst). Both levels were rebuilt from the RTL,
every chip database equals run 31's byte for byte, and both levels gave
SIGNOFF PASS, the chip with the extra DRC rules; the script ended with exit
status 2 on the IO supplies' current-density row alone ('tool:').
