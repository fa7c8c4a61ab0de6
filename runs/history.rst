=======================
Kuantan-PEP run history
=======================

The README carried the paragraphs and tables below up to run 25. They are
given here as they stood, but for one statement on run 25's build folder,
which is corrected. The release verdicts and the RTL freeze of release 1.0 are
in the run table, and each run has its own record beside it.

1 Releases 1.0 and 1.1
======================

1.1 Release 1.1
---------------

The design holds 124 clock gates in ``pep_chip`` and 9 in each ``pep_beam``
(one from release 1.0; specification, section 12.2); the TDC clock domains
stay ungated. The locked benches of release 1.0 pass unchanged, and the
comparison with release 1.0's netlist leaves exactly the 1,636 bits of the
narrowed registers unproved (run 21's record).

Run 22 was built in a clone whose build folder held run 20's stages, each
redone when its inputs' content changed: the block from its clock tree on
(its database equal to run 20's), the chip from synthesis (run 21), then
the chip's repair round, final stage and GDS again at ada67df (run 22).
Only doc/, runs/ and this README changed after ada67df, none of them a
build input. A second clone of ada67df with an empty build folder repeated
the build (below).

The project's own checks on run 22 all pass (table below): flat timing
(func slow setup +0.059 ns; TDC port A input setup 5.44 ns of its 5.50 ns
budget), the clock report, scan shift, the four-state reset check,
utilization, the pad list and I/O timing table against doc/, the block
GDS check, the IO supplies' current and the hand-off views. ``make
current-density`` stays open as before ('tool:', below).

``make signoff`` ran from a second clone of ada67df whose build folder
started empty: the clone built both levels (the repeat above, its chip
database byte for byte run 22's), was checked out at df3e35e (docs and
runs/ only, so no stage was redone), and ``make signoff`` then gave SIGNOFF
PASS for ``pep_beam`` and ``pep_chip``, the chip's DRC with the kit's extra
rules included, and every project check but ``make current-density``, which
fails only on the IOVDD and IOVSS files that sign-off does not write
('tool:', below); the script ends with exit status 2 for that one failure
(2026-12-25, 16:46 to 18:19). ``signoff run --release`` in the same clone
gave SIGNOFF PASS for both levels with run 22's figures.

1.2 Targets and results of releases 1.1 and 1.0
-----------------------------------------------

The table gives the targets against the measured results of release 1.1
(run 22, commit df3e35e, ``signoff run --release`` of both levels, and the
project's own checks on the same databases), with release 1.0's (run 18,
commit c6a2a5c) beside them. The bench figures come from the same release
runs.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
     - Release 1.0 (run 18)
     - Where (release 1.1)
   * - pep_beam sign-off
     - SIGNOFF PASS
     - PASS under ``--release``, 30 checks, record compared
     - PASS, 30 checks
     - run 22 (block of run 21)
   * - pep_chip sign-off
     - SIGNOFF PASS
     - PASS under ``--release``, 33 checks, record compared, goals met
     - PASS, 32 checks
     - run 22
   * - pep_beam setup slack, slow corner, 7.1428 ns
     - >= 0
     - +0.995 ns
     - +1.127 ns
     - run 22
   * - pep_beam static IR drop
     - <= 1.0%
     - 0.18%
     - 0.072%
     - run 22
   * - pep_chip setup slack, func, every corner
     - >= 0
     - +0.059 ns (slow)
     - +0.361 ns
     - run 22
   * - pep_chip hold slack, func, every corner
     - >= 0
     - +0.015 ns (fast)
     - +0.067 ns
     - run 22
   * - pep_chip setup slack, shift
     - >= 0
     - +0.467 ns (slow)
     - +0.983 ns
     - run 22
   * - pep_chip hold slack, shift
     - >= 0
     - +0.015 ns (fast)
     - +0.053 ns
     - run 22
   * - pep_chip static IR drop
     - <= 2.0%
     - 0.60%
     - 1.03%
     - run 22, fed at the supply pads
   * - pep_chip DRC
     - clean
     - clean under ``--release`` (which leaves out the kit's extra rules); clean with the extra rules too under ``make signoff`` (their slowest group 3,650 s of its 21,600 s time-out)
     - clean, extra rules too
     - run 22
   * - pep_chip LVS
     - clean
     - clean, 26 items; pep_beam by its own run
     - clean
     - run 22
   * - pep_chip routing, signals on Metal1 to Metal5
     - clean
     - clean, 0 of 55,844 nets open, 0 violations, every port pin on Metal5
     - clean
     - run 22
   * - Chip die
     - <= 6,790,781 um2
     - 6,790,781 um2, 3,240 x 2,095.92 um
     - same
     - run 22
   * - Throughput, both ports at 50 M words/s
     - >= 100 Mevent/s
     - 100
     - 100
     - chip bench, ``test=workload``
   * - Frame close to record and new window
     - <= 272 cycles
     - 163
     - 163
     - beam bench, ``test=workload``
   * - Coverage, lines and branches
     - >= 90%
     - pep_chip 99.6%, 99.5%; pep_beam 100%, 99.5%
     - 99.5%, 99.5%; 100%, 100%
     - run 22 release runs
   * - Mutants caught, general and control
     - 85% and 70%
     - pep_chip 90%, 85%; pep_beam 90%, 90%
     - 90%, 80%; 90%, 95%
     - run 22 release runs
   * - Flat timing with pads and 10 pF, both modes, three corners
     - no negative slack
     - func setup +0.059 ns (slow), hold +0.004 ns (func and shift, fast); every interface budget met
     - +0.307 ns, +0.053 ns
     - run 22, ``make flat-timing``
   * - TDC inputs' rising-edge setup time, slow corner
     - <= 5.50 ns
     - 5.44 ns (port A), 5.26 ns (port B)
     - 4.17 ns
     - run 22, doc/io_timing.rst
   * - Clock skew and insertion
     - specification, section 13.6
     - core rising 0.383 ns of 0.50 (slow, func); TDC 0.270 and 0.182 ns of 0.40; blocks +0.131 and +0.294 ns of 0.30
     - 0.351 ns; blocks +0.108 and +0.223 ns
     - run 22, ``make clock-report``
   * - DC current density, VDD and VSS
     - within the LEF limits
     - VDD 40.9%, VSS 45.3% of the limit (Metal1); IOVDD and IOVSS without sign-off currents (open, 'tool:')
     - 85.9%, 62.8%
     - run 22, ``make current-density``
   * - IO supply current
     - within the LEF limits
     - at most 9.7% of the IO rails, 5.5% of each supply pad's entry metal, 7.75 mA at 3.6 V
     - same
     - run 22, ``make io-supply-current``
   * - Scan shift through both chains
     - every bit after the chain length
     - 4,491 cycles, 0 wrong (chains of 4,492)
     - 4,492 cycles (chains of 4,493)
     - run 22, ``make scan-shift``
   * - Power, sustained workload
     - at most 70 mW from release 1.1
     - 57.26 mW (typical corner); 62.65 mW in the TDC traffic window
     - 99.72 mW; 102.83 mW
     - run 22, sign-off and ``make power-report``

1.3 Closed up to release 1.1, and known weaknesses
--------------------------------------------------

Closed: the specification, interface description, integration notes and
review table; both Murphi models; the RTL of both levels, frozen, and the
clock gates of release 1.1; the reference model and generated cases; both
benches with coverage and mutants in CI, the chip bench with pin checks of
its two multicycle paths and runs from ones and random register starts;
scan insertion in two balanced chains; the project's clock-tree step and
the repair round on the routed chip, which stops on any net without
parasitics, centres both blocks' clocks and moves late clock gates' and
the test clock muxes' inputs up the tree; routing and GDS of both levels
with seal ring, fill and bond pad exit metal; sign-off of both levels
under ``--release`` (release 1.0, run 18; release 1.1, run 22); the power
split of both releases (``make power-report``); the comparison of release
1.1's chip with release 1.0's netlist (1,636 narrowed register bits left,
each listed in the specification, section 12.2); the hand-off views (``make
views``, run 22), the pad list and bond plan (doc/pad_list.rst) and the I/O
timing table (doc/io_timing.rst), each committed with its generator and
compared by sign-off; every project check with its fault target.

Known weaknesses, each in the run records: sign-off's DRC copy strips the
blocks' via cells, so its extra rules show about 166 uncounted minimum-area
markers inside the blocks that the chip GDS does not have (run 18); the
mutants that sign-off leaves alive change nothing that the specification
defines at a pin or a register (run 15's record gives the reason for each,
found by reading the RTL and not proved); thin margins on run 22: func
setup +0.059 ns, hold +0.015 ns at sign-off and +0.004 ns in flat timing
(fast corner), the TDC port A input setup 5.44 ns of its 5.50 ns budget
(release 1.0: 4.17 ns), and ``u_beam_b``'s registers +0.294 ns of their
0.30 ns centring budget; the GDS of a rebuilt level differs from the
earlier one in its structures' time stamps only.

2 Release 1.2, part 1
=====================

2.1 Status at run 25
--------------------

Release 1.2, part 1 (memory self-test of the twelve SRAMs and spare cells)
has been through both levels to GDS and ``signoff run``, and is not signed
off; release 1.1 stays the signed-off release. The figures of this
paragraph and the next come from run 25 (its record), built from commits
up to a557953 in a build folder that started with a copy of run 24's block.
The specification's section 16 defines the self-test (March C- with
checkerboard and solid backgrounds, every port in each direction that the
function uses, through the wrappers' functional pins), and its sections
11.2 to 11.8 the new outlines and the spare-cell plan. The RTL of release
1.2 is frozen at commit 8e85293: after the first freeze (9ae42f0), each
FIFO's compare moved beside its macro and its failing bits now reach the
controller on one report line (the reason is run 24's and run 25's
global-route congestion reports), and the block's controller lost two
registers that drove nothing. Both sign-off benches pass with their
self-test runs, the planted-fault bench finds every planted fault (16 chip
and 13 beam cases) with the right memory, address, bits, element,
background and pass at RTL and on run 25's synthesized and final netlists, and the
comparisons with release 1.1 prove everything with the controllers idle,
the chip's on its routed database.

Run 25's ``pep_beam`` gave SIGNOFF OPEN with 28 checks passed; ``goals`` is
open on the new outline (420,840 um2) and ``record`` still holds run 22's
row, both in signoff/pending. It draws
6.53 mW in the functional workload (release 1.1: 6.25 mW) and 16.98 mW
while both banks are under test, with 0.073% IR drop and the worst current
density at 24.0% of the LEF limit. The self-test takes 14,589 um2 a block
and 47,109 um2 at the chip, so the chip grows to 382 rows at the
requirements' 52% (die 3,240 x 2,166.84 um, 7,020,562 um2), and the FIFO
field's channels widen to 90 um and its column gaps to 100 um. The chip
went through placement with 70 spare clusters, the clock tree, routing
(14 tracks of global-route overflow at one gap's mouth, cleared by
detailed routing), the repair round, GDS with seal ring and fill, and
``signoff run`` in both modes (SIGNOFF FAIL, 23 checks passed, DRC with
the kit's extra rules among them). It is not clean: one signal net shorts to VDD
over FIFO A2 (the net of a data mux placed below the macro, routed again
by the repair round; ``routing`` and ``lvs``), func recovery misses by 0.275 ns at the slow
corner (the FIFO read-side reset net), func and shift hold by 0.178 ns at
the fast corner (leaf 5's late gated clock after the repair round's
clock-slew buffers, also 0.811 ns of clk spread in the clock report), shift
output setup on ``out_valid`` by 0.077 ns, and two FIFO read-data pins carry
66.3 fF against 64 (``electrical``). Each is in signoff/pending with its
figure and cause, and the run record gives the fix that each needs.
Func setup of the clk group is +0.113 ns. The TDC port A input's
rising-edge setup time is 4.76 ns of its 5.50 ns budget (release 1.1:
5.44 ns, release 1.0: 4.17 ns), so the fix found in run 24's record holds
on release 1.2. The chip draws 58.41 mW in the functional workload
with the self-test idle (limit 70 mW, release 1.1: 57.26 mW), and
96.69 mW with all twelve memories under test, with 1.10% of static IR drop
and the worst core rail segment at 88.2% of its current limit.

Release 1.0's RTL was frozen at commit 268fe42; release 1.1's changes are
its clock gates, whose reason is the power report of release 1.0
(specification, section 12.1). Release 1.2's RTL is frozen at commit
9ae42f0, whose changes are the self-test asked for by release 1.2's job.

2.2 Targets and results of run 25
---------------------------------

Release 1.2's first full pass (run 25, commits up to a557953) has these
figures.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Run 25
     - Where
   * - pep_beam sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN: 28 checks passed; ``goals`` open on the new outline, ``record`` not written for release 1.2 (both in signoff/pending)
     - ``signoff run signoff/pep_beam.toml``
   * - pep_chip sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL, 23 checks passed (``drc`` with the extra rules among them); failing: ``routing`` and ``lvs`` (one short), ``slack``, ``electrical``, ``record`` (each in signoff/pending), ``levels`` (the block's ``record``, open once the block's row was pending); ``crossings``, ``rebuilt`` and ``faults`` pass with ``--only`` after the mends of 836d832 and 6f4dfa4
     - ``signoff run signoff/pep_chip.toml``
   * - Outlines
     - die goals of the limits (release 1.1's)
     - chip 3,240 x 2,166.84 um (382 rows at 52%), beam 1,000 x 420.84 um (108 rows at 56%); both in signoff/pending until the goals follow
     - run 25 floorplans
   * - Self-test area
     - reported
     - 47,109 um2 at the chip, 14,589 um2 a beam (synthesized)
     - run 25
   * - Self-test run time
     - specification, section 16.1
     - 5,140 core cycles (chip), 5,200 with a port clock stopped, 10,256 (beam); 5,176 with a first fault in the last reads (bound 5,176)
     - sign-off benches, ``make selftest-faults``
   * - Planted faults
     - each found with its memory, address, bits and element
     - 16 chip and 13 beam cases at RTL and on run 25's synthesized and sign-off's final netlists
     - ``make selftest-faults``
   * - Function unchanged while idle
     - no unproved point
     - none for pep_beam (final block) and pep_chip (routed chip) with the controllers held idle
     - ``signoff/pep_*_vs_1_1.toml``
   * - Power, sustained workload
     - at most 70 mW
     - 58.41 mW (release 1.1: 57.26 mW); pep_beam 6.534 mW
     - sign-off's ``power``
   * - Chip under self-test
     - IR drop <= 2.0%, current density within the LEF limits
     - 96.69 mW, 1.10%, worst Metal1 at 88.2% (VSS); IO rails 'tool:' as before
     - ``signoff/pep_chip_selftest.toml``, ``make current-density``
   * - Beam under self-test
     - IR drop <= 1.0%, current density within the LEF limits
     - 16.98 mW, 0.073%, worst Metal1 at 24.0%
     - ``signoff/pep_beam_selftest.toml``, ``make current-density``
   * - pep_chip timing
     - no negative slack
     - clk setup +0.113 ns; recovery -0.275 ns (slow), hold -0.178 ns (fast), shift output setup -0.077 ns
     - sign-off and ``make flat-timing``
   * - TDC inputs' rising-edge setup time, slow corner
     - <= 5.50 ns
     - 4.76 ns (port A), 4.06 ns (port B)
     - doc/io_timing.rst
   * - Clock skew and insertion
     - specification, section 13.6
     - clk registers 0.811 ns from their mean (limit 0.50); TDC 0.234 and 0.336 ns of 0.40; blocks +0.123 and +0.252 ns of 0.30
     - ``make clock-report``
   * - Mutants caught, general and control, own bench alone
     - 85% and 70%
     - pep_beam 86.7%, 90.0%; pep_chip 96.7%, 80.0%
     - sign-off's ``mutants``

2.3 Closed and open at run 25
-----------------------------

Closed for release 1.2, part 1: the specification's self-test section and
the interface rows written before the RTL; the self-test RTL at both
levels, frozen at 8e85293 (first frozen at 9ae42f0; the changes since and
their reasons are in run 25's record); its runs in both sign-off benches
and the block's planted read faults (an extra bench); the planted-fault
bench (``make selftest-faults``, with its fault target) at RTL and on the
synthesized and final netlists; the comparisons with release 1.1 (``make
release-1.1-netlist``, signoff/pep_*_vs_1_1.toml), the chip's on its routed
database; the floorplans derived from the synthesized netlists at 52% and
56%, with the FIFO field widened for routing; the spare-cell clusters at
both levels with their check and list (``make spare-list``,
doc/spare_cells.rst, from the final databases); the self-test power
configurations of both levels, run; each flow stage on a copy of its
scripts; one copy of the clock-tree procedures; release 1.1's TDC input
setup time, found and fixed in the flow and measured on run 25 (4.76 ns);
both levels through GDS and ``signoff run`` (run 25); the self-test's
crossings in the chip's configuration (836d832, ``--only crossings`` on run
25's chip); the pad list and I/O timing table of the new die; the chip
mutants 5 (bench test ``port_restart``) and 98 (``make mutant-faults``) and
the block's mutants 0, 20, 21, 32 and 105 (bench runs ``markers`` and
``selftest_fault``).

Open for release 1.2, part 2 (closure): the chip's failing sign-off checks
of run 25, each a row in signoff/pending with its figure, cause and fix
(one short over FIFO A2 in ``routing`` and ``lvs``, recovery, hold and shift
output setup in ``slack``, two FIFO read-data pins in ``electrical``), with
the matching misses of ``make flat-timing`` and ``make clock-report``; both
die goals in signoff/pending until the limits follow the new outlines;
``record`` of both levels at the release; sign-off's survivors by the own
bench alone, pep_beam 15 and 93 and pep_chip's listed in run 25's record
(the block is at 26 of 30, the bar, so a release needs no new survivor);
release 1.1's beam mutant 28 (run 24's record, section 9); the proof
``window_age`` models mutant 0 with an implicit hold and does not answer
sign-off's mutant 0 (the bench now catches it); the chip bench's runs take
57 s against sign-off's 40 s; the block's fault run does not run in
sign-off's ``gatesim`` (it passed by hand on both netlists).

Open: the IO supplies' current density in sign-off, 'tool:' sign-off
writes no current file for IOVDD and IOVSS (its ir notes: 'not analysed,
since they feed no logic cell or macro: IOVDD, IOVSS'), so ``make
current-density`` fails on the missing files (sign-off 1.6d, tried again on run 25 and
run 22); VDD and VSS pass, and ``make io-supply-current`` stands in (7.75 mA
at 3.6 V, at most 9.7% of the IO rails and 5.5% of each supply pad's entry
metal, run 22). The row stood in signoff/pending until release 1.1's job
locked the pending list to tb/pending, so it is carried here.
