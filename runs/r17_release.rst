=====================================================
Run 17: clean rebuild with bond pad exit metal
=====================================================

Run 17 rebuilds both levels from an empty build folder in a fresh clone,
with the bond pads moved out for ``Pad.fR`` and the clock-tree hook made
repeatable. It is the database of release 1.0. This record also holds the
repeatability checks that came before it.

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
