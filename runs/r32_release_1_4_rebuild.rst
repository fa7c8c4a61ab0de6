=====================================================
Run 32: release 1.4 rebuilt from a clean clone
=====================================================

Run 32 is ``make signoff`` of release 1.4's commit, c6655e2, in a fresh
clone of the repository with build/ linked to an empty folder under
/var/cache. It rebuilt both levels from the RTL at 8 threads, ran
``signoff run`` on each, and then every project check and the hand-off
views. It started at 18:25:20 UTC and ended at 21:47:42 UTC on 2026-12-27
(202 minutes) with exit status 2, because ``make current-density`` fails on
the IO supplies' missing current files, the 'tool:' row of signoff/pending.
Both levels gave SIGNOFF PASS, the chip's with the kit's extra DRC rules.
Every database of the chip's flow equals run 31's byte for byte, so the
release's figures stand as run 31's record gives them.

1 Steps and verdicts
====================

The script's steps ran in this order, each with the verdict it printed.
Times are the end of each step, taken from its last output file.

=================================== ======== ===========================================
Step                                End      Verdict
=================================== ======== ===========================================
pep_beam to GDS and its views       18:29    PASS
pep_chip to GDS, seal ring and fill 20:30    PASS (placement 18:39, tree 18:40, global
                                             route 18:44, route 19:03, repair round
                                             20:18, route-fix stage 20:24)
pad list from the final chip        20:31    PASS
signoff pep_beam                    20:35    PASS, SIGNOFF PASS, 30 checks (``frozen``,
                                             ``rebuilt``, ``levels``, ``faults`` not
                                             applicable), DRC 862 rules in 293 s
pep_chip netlist and extraction     20:36    PASS (``--only parasitics``)
I/O timing table                    20:37    PASS
signoff pep_chip                    21:35    PASS, SIGNOFF PASS, 33 checks (``frozen``
                                             not applicable), DRC with the extra
                                             rules, 863 rules and density in 3,445 s
scan shift through both chains               PASS, chains of 4,770 flops, 4,769 bits
                                             each, 0 wrong
four-state reset check                       PASS
four-state record check                      PASS, 33 of 33 beats, 0 unknown
flat timing with pads                        PASS, func setup +0.113 ns (slow), hold
                                             +0.053 ns (fast), shift setup +0.106 ns,
                                             every port budget met
utilization at the floorplan                 PASS, chip 51.99%, beam 55.84%
clock skew and insertion delay               PASS, ``clk`` rise registers 0.407 ns from
                                             their mean at the slow corner (limit 0.50)
DC current density                           FAIL: no IOVDD and IOVSS current files
                                             ('tool:'); VDD and VSS of both levels
                                             pass (chip Metal1 46.2% and 39.7%)
IO supply current                            PASS, 7.751 mA
pep_beam geometry in the chip GDS            PASS, 0 of 234 shared cells differ
committed pad list                           PASS
committed I/O timing table                   PASS
hand-off views                      21:47    PASS, 23 files
=================================== ======== ===========================================

2 Against the release run
=========================

Each chip stage's database in the clone was compared with run 31's, built
in another clone of the same commit. The table gives the first ten digits
of each file's SHA-1.

================= ============ ============ =========
File              Run 31       Run 32       Equal
================= ============ ============ =========
1_synth.odb       a79d8ca342   a79d8ca342   yes
2_floorplan.odb   f194b18324   f194b18324   yes
3_place.odb       e1f361714a   e1f361714a   yes
4_cts.odb         1a281c42b0   1a281c42b0   yes
5_1_grt.odb       bc832b99b2   bc832b99b2   yes
5_route.odb       81764ff6d1   81764ff6d1   yes
eco_fill.odb      64ff668efd   64ff668efd   yes
6_final.odb       67d9011363   67d9011363   yes
================= ============ ============ =========

The route-fix stage routed the same net again (``net8840``) and placed
``wire8840`` at the same place, (1179.84, 1013.04) um. The files that carry
a date or a checkout path differ only there: both levels' synthesized
netlists once the checkout path is replaced, the chip's SPEF but for its
``*DATE`` line, and the block's databases, whose final netlist and DEF are
equal as they are. The block's Liberty views and LEF and the chip's final
netlist and DEF are equal as they are. The two GDS files of each level (the
block's ``6_final.gds`` and the chip's ``pep_chip.gds``) differ in their
time stamps, and KLayout's layout comparison (``LayoutDiff``) finds them
equal.

Every figure of the chip's ``signoff run`` equals that of run 31's release
run (105 figures) but the bench time, and every figure of the block's (88)
but the coverage, mutants and bench time:

=================================== ============== ==============
Figure                              Run 31         Run 32
=================================== ============== ==============
pep_chip ``rtl_simulation_s``       39.80          35.72
pep_beam ``rtl_simulation_s``       0.515          0.349
pep_beam lines, branches            96.63%, 97.52% 98.01%, 98.14%
pep_beam mutants, control           90.0%, 85.0%   96.7%, 90.0%
=================================== ============== ==============

The bench times follow the machine's load. The block's coverage and
mutants differ because a release run leaves out the block's planted-fault
bench, which ``make signoff`` runs, as in run 28.

3 Not run or open
=================

- The run was ``make signoff`` without ``--release``. The release runs of
  run 31 stand for that bar on the same databases.
- ``make current-density`` fails on the IO supplies only ('tool:'); ``make
  io-supply-current`` stands in. ``signoff run --only ir`` was tried again
  on run 31's chip before this run, with the same notes and no IO current
  file.
- ``make mutant-faults`` (4 of 4 mutants killed) and ``make
  mutant-faults-fault`` ran on rtl/ at the head of main, not on this clone.
