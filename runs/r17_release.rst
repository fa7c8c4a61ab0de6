=====================================================
Run 17: clean rebuild with bond pad exit metal
=====================================================

Run 17 rebuilds both levels from an empty build folder in a fresh clone,
with the bond pads moved out for ``Pad.fR`` and the clock-tree hook made
repeatable. Its chip release sign-off failed on the port pins, and run 18
(its record, "Run 18: release 1.0") is the database of release 1.0. This
record also holds the repeatability checks that came before it.

1 Rebuilds that repeat
======================

Run 15's rebuild differed from runs 10 and 14 at a pinned thread count. The
block was built twice from one commit in two clean clones and each stage's
database compared (DEF and netlist with the checkout path replaced, and the
odb bytes with their path strings normalized). The first stage that
differed from run 15 was the clock tree::

    runs 10, a, b:  inst 8122..8129 hold3104..hold3111    net 8212..8219 net3103..net3110
    run 15:         inst 8131..8137 hold3104..hold3110,   inst 7919 hold3111,   net 8038 net3110

The names, places and connections were equal, but the database ids were
not, and the detailed router, which walks the objects in id order, then
routed 1,554 of 8,222 nets differently. The clock-tree hook removed its
emptied branches in the order of ``lsort -unique`` over database handles,
which sorts by memory address, and OpenDB reuses freed ids last first, so
the order decided which ids the hold buffers took. The address order moved
with the length of the checkout path: a clone at ``b/pp/src`` reproduced
run 15's routed DEF byte for byte, and one at ``b/p/src`` run 10's. The
hook's port-register list had the same hazard.

Both lists are now sorted by name (commit aaf1823). Thread count was ruled
out: detailed routing of one input at 1 and 4 threads, and at 4 threads on
2 CPUs, gave the same DEF.

================================= ========================= =====================
Build                             pep_beam stages           pep_chip stages
================================= ========================= =====================
two clones, unpatched             identical to each other   not built
two clones at two path lengths,   identical, through        identical, through
patched (3925f29, 3 threads)      6_final (GDS, LEF, .lib)  6_1_fill
run 17's clone (8 threads)        identical to run 10       identical through
                                                            5_route
================================= ========================= =====================

The extraction files differ only in their ``*DATE`` line. ``chip-final``
(the report and the GDS) was not compared between the two clones.

2 Run 17: the rebuild
=====================

Run 17 is a fresh clone of the repository with an empty build folder. Its
first attempt stopped in the pad ring twice, on bond pads that no longer
abutted their pads: the bond pad was on no net, and the supplies had no
ports, which the placer had made only for abutting bond pads (commits
6ccb2b0 and 3925f29). The build that counts ran at commit 32153ce with
``make beam-final beam-abstract chip-final chip-gds``, then the pad list,
sign-off of ``pep_beam``, the chip's netlist and extraction
(``signoff run --only parasitics``) and the I/O timing table, whose outputs
were committed at da4abbc. Its block is byte for byte run 10's. The chip's
repair round moved the block clock pins by four and two buffers as in run
16, and chip finishing drew the exit metal::

    pep_chip_padring: 58 bond pads bridged to their pads
    pep_eco: u_core/u_beam_a/clk target 1.785 ns, was 1.157 ns, now 1.756 ns after 4 buffers
    pep_eco: u_core/u_beam_b/clk target 1.785 ns, was 1.490 ns, now 1.832 ns after 2 buffers
    chip_finish:     5.3 s  exit metal on the top metals at 58 bond pads

3 Release sign-off
==================

``signoff run --release`` of ``pep_beam`` in the clone gave SIGNOFF PASS
with 30 checks, its DRC with the kit's extra rules (the block has under
10,000 cells), and every recorded figure equal to run 10's.

``signoff run --release`` of ``pep_chip`` at da4abbc passed 31 checks and
failed one::

    PASS  drc          3 of 3 items passed, 1242 s
    PASS  lvs          26 of 26 items passed, 1052 s
    PASS  record       17 of 17 items passed, 0 s
    FAIL  routing      5 of 6 items passed, 517 s
    SIGNOFF FAIL pep_chip (not signed off): 31 passed; failed: routing; not applicable: frozen, faults

The routing item is ``top_layer``: 44 nets above Metal5, each the port pin
on a pad's edge (``clk on TopMetal2 at 1841.000 1953.500 um``). The pad ring
script moves each port pin to Metal5 only when the placer drew two pins, one
on the pad's edge and one over the bond pad. With the bond pads 4 um away the
placer draws only the first, and the script skipped it. The script now
moves every port pin (commit d9f3087). A floorplan run of that commit on
run 17's synthesized netlist gives ``pins 44 not_metal5 0``, but the chip
has not been rebuilt and signed off with it, so the item stands in
signoff/pending.

The DRC counted no marker and, unlike runs 14 and 16, noted no ``Pad.fR``
marker at the bond pads. The extra rules are left out of a release of over
10,000 cells; run 16 ran them on the earlier bond pads.

============================ ============ ============
Figure                       Run 16       Run 17
============================ ============ ============
func setup, slow             +0.373 ns    +0.361 ns
func hold, fast              +0.086 ns    +0.067 ns
shift hold, fast             +0.062 ns    +0.053 ns
power                        100.10 mW    99.72 mW
cell area                    923,958 um2  923,339 um2
wire length                  2,579,510 um 2,577,074 um
static IR drop, VDD          1.03%        1.03%
DRC time, extra rules        9,606 s, on  1,242 s, off
============================ ============ ============

4 Own checks on run 17
======================

Flat timing (three corners, both modes, sign-off's extraction of
``--only parasitics``), the clock report, scan shift, the four-state reset
check, utilization, the IO supply current, current density of VDD and VSS,
and the committed pad list and I/O timing table against the rebuilt ones
all passed. Flat timing at the slow corner gives +0.307 ns of func setup
and +0.216 ns of hold, and the block copies sit +0.108 ns and +0.223 ns
from the chip's mean clock arrival.

The block GDS check first failed on one Metal3 shape of 0.064 um2 at the
west copy's east edge (1359.695, 1355.655). It was a chip wire cut by the
check's own clip at the block outline, so the check now measures whole
shapes that reach into the outline, and on run 17's GDS it then passes
for both copies (0 layers differ, no shape under the minimum area).

``make views`` wrote the 23 hand-off views of run 17 and read back each
LEF and Liberty file. ``make signoff`` was not run as one command at these
commits; its steps were run one by one as above.
