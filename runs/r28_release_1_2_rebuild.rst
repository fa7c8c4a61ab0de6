=====================================================
Run 28: release 1.2 rebuilt from a clean clone
=====================================================

Run 28 is ``make signoff`` of release 1.2's commit, 98fc25c, in a fresh
clone of the repository with build/ linked to an empty folder under
/var/cache. It rebuilt both levels from the RTL at 8 threads, ran
``signoff run`` on each, and then every project check and the hand-off
views. It started at 18:05:16 UTC and ended at 21:21:21 UTC on 2026-12-26
(196 minutes) with exit status 2, because ``make current-density`` fails on
the IO supplies' missing current files, the 'tool:' row of signoff/pending.
Both levels gave SIGNOFF PASS. Every database of the chip's flow equals run
27's byte for byte, so the release's figures stand as run 27's record gives
them.

1 Steps and verdicts
====================

The script's steps ran in this order, each with the verdict it printed.
Times are the end of each step, taken from its last output file.

=================================== ======== ===========================================
Step                                End      Verdict
=================================== ======== ===========================================
pep_beam to GDS and its views       18:10    PASS
pep_chip to GDS, seal ring and fill 19:59    PASS (placement 18:20, tree 18:21, global
                                             route 18:31, route 18:54, repair round
                                             19:53)
pad list from the final chip        19:59    PASS
signoff pep_beam                    20:04    PASS, SIGNOFF PASS, 30 checks (``frozen``,
                                             ``rebuilt``, ``levels``, ``faults`` not
                                             applicable), DRC 862 rules in 285 s
pep_chip netlist and extraction     20:05    PASS (``--only parasitics``)
I/O timing table                    20:06    PASS
signoff pep_chip                    21:07    PASS, SIGNOFF PASS, 33 checks (``frozen``
                                             not applicable), DRC with the extra
                                             rules, 863 rules and density in 3,622 s
scan shift through both chains               PASS, 4,822 and 4,821 bits, 0 wrong
four-state reset check                       PASS
flat timing with pads                        PASS, func setup +0.183 ns (slow), hold
                                             +0.041 ns (fast), shift setup +0.210 ns
utilization at the floorplan                 PASS
clock skew and insertion delay               PASS
DC current density                           FAIL: no IOVDD and IOVSS current files
                                             ('tool:'); VDD and VSS of both levels
                                             pass (chip Metal1 42.8%)
IO supply current                            PASS
pep_beam geometry in the chip GDS            PASS
committed pad list                           PASS
committed I/O timing table                   PASS
hand-off views                      21:21    PASS, 23 files
=================================== ======== ===========================================

2 Against the release run
=========================

Each chip stage's database in the clone was compared with run 27's (built
in another checkout, in a copy of run 26's build folder). The table gives
the first ten digits of each file's SHA-1.

================= ============ ============ =========
File              Run 27       Run 28       Equal
================= ============ ============ =========
1_synth.odb       5879e83ae4   5879e83ae4   yes
2_floorplan.odb   abd918fc2b   abd918fc2b   yes
3_place.odb       816770671a   816770671a   yes
4_cts.odb         12d32e7b45   12d32e7b45   yes
5_1_grt.odb       eb11545ca4   eb11545ca4   yes
5_route.odb       00806c9268   00806c9268   yes
6_final.odb       4b909ff785   4b909ff785   yes
================= ============ ============ =========

The files that carry a date or a checkout path differ only there: the
chip's synthesized netlist once the checkout path is replaced, the chip's
SPEF but for its ``*DATE`` line, and the block's database, whose netlist and
DEF are equal once the checkout path is replaced. The block's Liberty views
and LEF and the chip's final netlist are equal as they are. The two GDS files of each
level (the block's ``6_final.gds`` and the chip's ``pep_chip.gds``) differ
in their time stamps, and KLayout's layout comparison (``LayoutDiff``) finds
them equal.

Every figure of both levels' ``signoff run`` equals that of run 27's
release run (the chip's 105 figures and the block's 88), but for these:

=================================== ============== ==============
Figure                              Run 27         Run 28
=================================== ============== ==============
pep_chip ``rtl_simulation_s``       39.07          39.52
pep_beam ``rtl_simulation_s``       0.489          0.395
pep_beam lines, branches            96.65%, 97.81% 98.02%, 98.44%
pep_beam mutants, control           86.7%, 90.0%   96.7%, 95.0%
=================================== ============== ==============

The bench times follow the machine's load. The block's coverage and
mutants differ because a release run leaves out the block's planted-fault
bench, which ``make signoff`` runs.

The release runs were then made in the same clone on the same build,
beside the script's last checks. ``signoff run --release`` gave SIGNOFF
PASS for ``pep_beam`` (30 checks, 21:13 to 21:18, its deck 590 rules) and
for ``pep_chip`` (33 checks, 21:13 to 21:32, 591 rules and density in
1,115 s). Every figure equals run 27's release run but the bench times:
0.426 s for the block and 50.42 s for the chip, whose bench ran beside the
block's release run and the script's checks on 12 or more busy threads.

3 Other work on release 1.2
===========================

Four-state record check
-----------------------

pep_beam mutant 28 of release 1.1's draw inverts bit 1 of the record's next
candidate, so candidate 0 is followed by candidate 3, outside the block's
two. Verilator folds the out-of-range selects back onto candidate 1, so
neither sign-off's benches nor the project's can see it. ``make
record-xcheck`` runs the block's RTL in Icarus with the kit's SRAM and cell
models and checks every record beat for unknown bits and against the
reference model, over three frames of which two pass both candidates and
one fails the second. On the RTL it passes (33 beats, 0.4 s); on the mutant
all three beats of candidate 1 are unknown in every record (15 beats), and
``make record-xcheck-fault`` passes only on such a beat. The check covers
only the record pins and ``frame_busy``, one stimulus with the registers at
reset, and the RTL, not the netlists. Both targets run in CI and the record
check in ``make signoff`` from commit 1bd2502 on, so run 28 at 98fc25c did
not run it.

Chip bench time
---------------

The chip bench's twelve runs simulate 10.5 ms together: SPI frames outside
traffic take 48% of it (1,817 frames of 3.3 us at the specification's
10 MHz), TDC traffic and its drains 47% (shots 25 us apart, as the
specification requires), and other waits 5%. Removing every other wait
would save about 2 s. A trial that shortened waits after the last strobe,
between tests and at the end of each case cut the simulated time by 0.8%
(38.01 to 38.03 s of wall time, the same within the load's noise) and was
not taken. Reaching about 35 s needs reads of the register checks merged
or the output monitors rewritten to sample on ``clk``, and neither was
done. Sign-off's figure was 38.86 s beside an 8-thread flow run, 39.07 s in
run 27's release run, 43.75 s in its record run and 39.52 s here.

IO supplies' current density
----------------------------

``signoff run --only ir`` of run 27's chip was run again (sign-off 1.6d).
Its notes still read 'not analysed, since they feed no logic cell or macro:
IOVDD, IOVSS', and it wrote current files for VDD and VSS only, so the
'tool:' row stays and ``make io-supply-current`` stands in.

Placement script
----------------

The two loops of the chip's placement script that walk the FIFO input pins
(the driver moves and the input buffers) and its two net-pin procedures
are now one procedure each. With the script changed, placement and the
tree step were run again in a copy of run 28's build folder at 8 threads:
``3_place.odb``, ``4_1_cts.odb`` and ``4_cts.odb`` equal run 28's byte for
byte, and the script printed the same counts (312 drivers moved, 144 input
and 153 output pins buffered). The later stages were not run again. Since
the stages hash their inputs, ``make`` at a commit with this script
redoes the chip from placement on.

4 Not run or open
=================

- ``make current-density`` fails on the IO supplies ('tool:'), so ``make
  signoff`` ends with exit status 2, as in release 1.1's clean run.
- The chip bench's runs are about 38 to 40 s together beside one flow
  run, against 40 s, and took 50.42 s in run 28's chip release run on a
  busier machine (section 3); the row ``bench-time`` of signoff/pending
  keeps these figures.
- The block's own bench catches 26 of 30 mutants at a release, exactly the
  bar.
- The clk root path (+0.183 ns), the output registers' distance from their
  pads and the repeated code of the tree step's register buffer stay as
  run 27's record gives them.
