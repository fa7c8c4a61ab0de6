=====================================================
Run 16: block geometry, parasitics and block clocks
=====================================================

Run 16 starts from run 14's routed chip (routed at commit 8f1a601, the
same flow up to routing as the current one) and reruns the repair round
with a new first step that brings each ``pep_beam`` copy's clock pin onto
its target. Before it, three results of runs 14 and 15 were traced to their
causes: the minimum-area markers inside the blocks in the chip DRC, the
nets without parasitics in flat timing, and the flat-timing misses that the
block views did not show.

1 Block geometry in the chip GDS
================================

Runs 14 and 15 left 165 to 177 ``M2.d`` and ``M3.d`` markers inside both
``pep_beam`` copies in the chip DRC's extra rules, not counted by the
command. Two files of the same cell name would merge into one definition in
the GDS merge, so the cells that the chip and the block GDS share were
compared first, then the block cell in the chip GDS and each placed copy
against the block's own GDS (``make block-gds-check`` on run 14's files)::

    shared cells 232, of which 61 via cells and 171 others
    PASS shared cells equal                 0 of 232 differ
    PASS block cell XOR block GDS           0 layers differ
    PASS block copies placed                2 copies of pep_beam

Every shared cell (the kit's standard cells, the SRAM's via cells and the
block's generated ``VIA_`` cells) has the same geometry in both files, and
the block cell in the chip GDS equals the block GDS on every layer. The chip
GDS therefore holds the block's own geometry.

The markers come from the copy that sign-off checks. Its ``checked.gds``
(run 14, drc folder) holds 53 cells against the chip GDS's 367: the block's
standard cells and via cells are gone, and only the block's own wires are
left, as sign-off does for a macro that passed its own run. At the first
marker (2637.34, 1563.09) a 20 um window gives these areas:

=========================== ================== ====================
Layer                       chip GDS (um2)     checked copy (um2)
=========================== ================== ====================
Metal1 (8/0)                457.58             0
Via1 (19/0)                 8.44               0
Metal2 (10/0)               147.85             140.75
Via2 (29/0)                 7.80               0
Metal3 (30/0)               207.62             204.67
=========================== ================== ====================

The Metal2 and Metal3 that is missing is the via cells' enclosure, so short
wire stubs are left under 0.144 um2. The block's own run applies the same
extra rules with no marker. The fault case (``make
block-gds-check-fault``, one Metal2 shape removed from the block GDS) is
rejected::

    FAIL block cell XOR block GDS           1 layers differ, first 10/0 4.892 um2

2 Parasitics on every routed net
================================

Flat timing of run 14 and 15 reported 58 to 66 loaded nets without
parasitics. Both extractions have a ``D_NET`` for each of them (for example
``net10938``, driven by ``load_slew10939`` into ``u_core/u_beam_a/reg_rst_n``,
is ``*D_NET *46648`` in sign-off's slow SPEF). Every such net carries an
antenna diode, and flat timing read the flow's final netlist, which leaves
the diode cells out (0 ``sg13g2_antennanp`` against 333 in sign-off's
export). OpenSTA drops a whole ``D_NET`` that names an instance it cannot
find::

    Warning 1648: ... slow_1p08V_125C.spef line 364443, instance block_diode_91:A not found.

Flat timing now reads the netlists that sign-off exported from each level's
final database, with sign-off's extraction at the corner being timed, at the
slow, typical and fast corners in both modes. On run 14's files::

    unannotated   44 board nets at pads, 713 drivers without a load, 0 others
    PASS parasitics cover the chip          0 loaded drivers without parasitics

The repair round reads its extraction into the database itself, so its nets
were annotated (no warning 1648 in its logs). Its first step now stops on
any routed net with loads that has no parasitics::

    pep_eco: every routed net with loads has parasitics

3 Block clocks
==============

With every net annotated, run 14 misses flat timing only at the slow corner
in ``func``: setup -0.044 ns from chain 1's lockup latch into
``u_core/u_beam_b/u_window/in_time[16]``'s scan data input (+0.036 ns
through the views). Both its ends run from the core tree, and the capture
register inside the block sees its clock 0.6 ns before the chip's registers
do. The new clock report, which measures each copy's registers through the
block's netlist and parasitics, gives the cause::

    u_core/u_beam_a, rise             974    2.101    2.257    2.289    0.189
    u_core/u_beam_b, rise             974    2.430    2.586    2.619    0.189
    FAIL clk u_core/u_beam_a rise       registers centred -0.608 ns from the chip's mean, limit 0.300 ns
    PASS clk u_core/u_beam_b rise       registers centred -0.279 ns from the chip's mean, limit 0.300 ns

The tree builder aims each copy's clock pin at the chip registers' mean less
the block's insertion delay (1.004 ns), on placement estimates, and the
routed pins came early. The repair round's new clock step measures the pins
on the extracted wires and adds buffers in front of each pin::

    pep_eco: clk registers' mean arrival 2.799 ns over 5651 pins (slow, extracted)
    pep_eco: u_core/u_beam_a/clk target 1.795 ns, was 1.165 ns, now 1.763 ns after 4 buffers
    pep_eco: u_core/u_beam_b/clk target 1.795 ns, was 1.498 ns, now 1.839 ns after 2 buffers

Before the clock step the routed chip read -0.130 ns of func setup on the
extracted wires; after it and the shift-mode hold repair, +0.456 ns, because
the worst paths ran into the blocks.
