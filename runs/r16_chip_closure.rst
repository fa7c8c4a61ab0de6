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

4 Flat timing and clock report of run 16
========================================

Flat timing (``make flat-timing``) read sign-off's export and extraction of
run 16's chip (``signoff run --only parasitics``) and run 14's ``pep_beam``
sign-off, at three corners in both modes. Every check passed:

======= ======== ============ ===========
Mode    Corner   Setup (ns)   Hold (ns)
======= ======== ============ ===========
func    slow     +0.338       +0.220
func    typical  +1.468       +0.176
func    fast     +2.086       +0.086
shift   slow     +0.916       +0.220
shift   typical  +4.292       +0.121
shift   fast     +6.017       +0.062
======= ======== ============ ===========

Every interface budget passes, the tightest being port B's setup (+1.133 ns
at ``tdc_b_data[9]``) and the output port's hold (+1.362 ns at
``out_valid``), both at the slow corner. Before the clock step, run 14 read
-0.044 ns of func setup at the slow corner on the same files.

The clock report now holds each group to the budgets of the specification's
section 13.6, measures each block copy through its own netlist and
parasitics, and leaves the scan lockup latches out of the skew groups. At
the slow corner in func::

    registers, rise                  5641    2.660    2.865    3.229    0.568    0.364  0.500
    registers, fall                     6    2.674    2.849    3.704    1.030    0.855  1.000
    PASS clk u_core/u_beam_a rise       registers centred +0.111 ns from the chip's mean, limit 0.300 ns
    PASS clk u_core/u_beam_b rise       registers centred +0.238 ns from the chip's mean, limit 0.300 ns

Every clock passes at the three corners in both modes, and ``pep_beam``
passes at its own level. The falling-edge group's worst register is the
output's reset stage (``u_core/u_out/fall_rst_n``), 0.86 ns behind the
launch registers, which the budget allows for its full-period paths. The
``tdc_b_clk`` falling-edge miss of run 15 (0.989 ns) was a scan lockup
latch, which is no longer counted.

OpenSTA warns twice per copy that ``frame_close`` in the block's SPEF is not
connected to the block's net of that name. It was not investigated; the
parasitics check of flat timing passes, because the net's driver is
annotated.

5 Own checks on run 16
======================

Scan shift (both chains, 4,492 cycles), the four-state reset check,
utilization (52.13% and 55.12%), current density (VDD and VSS), the IO
supply current (at most 9.7% of the rails' limit, 5.5% of each IO supply
pad's entry metal), the pad list against its committed copy and the block
GDS check all passed on run 16's database. The fault targets of flat timing
(port A 14.5 ns late, rejected at all three corners) and of the block GDS
check were run and rejected their bad inputs.

6 Chip bench: pin multicycle checks and power-up from any state
===============================================================

The func constraints give ``status`` a multicycle path of 4 and the output
data a setup multicycle of 2 from ``clk`` to ``out_clk``, but the bench did
not check either relation. Patched copies of the RTL in which the status flop
loaded in every cycle, or the output registers one core cycle late, passed
all 12 runs. The bench now checks every ``status`` change against the one
before it (a multiple of 4 core cycles, at a rising edge) and every change of
``out_data`` and ``out_valid`` against the last ``out_clk`` edge, and each
run ends with a short STOP_TIMEOUT sequence that sets and clears STATUS.

The chip bench also failed from random register starts, which earlier notes
called the all-ones start. Verilator's ``+verilator+rand+reset+1`` gives ones
and ``+2`` random values. From ones, all runs passed. From random seeds 1, 3
and 4, every run failed::

    [3.6 ns] error: out_valid high during rst_n
    [3501.0 ns] error: ID in the first frame after rst_n (0x00) reads 0x0000, expected 0x5045

The bench held ``rst_n`` low and ``spi_cs_n`` high from time zero, so no reset
net had an edge. A simulated flop resets only at an edge, so the falling-edge
output registers were cleared only at the first ``clk`` edges, after the
check, and the SCK shifter and its handshake registers were never cleared
because SCK is idle during reset. Every register concerned has a reset, and
sign-off's gate simulation models the level, so the RTL is unchanged. The
bench now drops ``rst_n`` 1 ns after time zero for the minimum 100 ns, raises
``spi_cs_n`` inside the reset, judges the pins from one core cycle later and
checks that ``out_clk``, ``out_data``, ``out_valid``, ``status`` and
``spi_miso`` stay low. Three runs start from ones or from random registers
with a fixed seed.

A read of ``SHOT_COUNT`` against strobes placed at core edges after SCK
edge 8 checks the sampling edge of global register reads, which the
specification now fixes (section 8). The effect on the bench is listed
below; the mutants were patched copies of the RTL run by the bench's own
Verilator command, and the last row is sign-off's mutants check.

============================================ =============== ===============
Case                                         Before          After
============================================ =============== ===============
random starts, seeds 1 to 6, runs failing    36 of 72        0 of 72
all-ones start, runs failing                 0 of 12         0 of 12
status flop loads every cycle                not caught      12 of 12 runs
output registers load one cycle late         not caught      12 of 12 runs
read sampled in idle cycles (whole block)    not caught      1 of 12 runs
``out_valid`` without reset                  not run         2 of 12 runs
sign-off mutants, all and control            27/30, 16/20    27/30, 16/20
============================================ =============== ===============

Output registers that load in every cycle give the same pin waveform in every
run, because their inputs change only where ``out_clk`` toggles, so that
mutant stays uncaught. Sign-off's mutant 105 inverts only the read source's
load enable, which reloads from the held address in idle cycles and is
correct before it is used, so no pin shows it; it also stays a survivor.
Gate simulation and coverage were not run with the new bench here; CI runs
coverage on the landing commit.

7 Fault targets
===============

Each of the project's own checks was run once more on a bad input, on run
16's files. Two of the bad inputs could no longer be made, so those checks
had not been seen to fail since the design changed under them:

* ``clock-report-fault``: the case looked for a plain flop to detour, and
  since scan insertion every flop is a scan flop. It now takes either, and
  the report rejects the detour (``FAIL clk rise registers 2.393 ns from
  their mean, limit 0.500 ns``).
* ``scan-shift-fault`` and ``chip-check-fault``: the case looked for the
  first scan flop and the lockup latch on the pads' own nets, where
  placement repair had since put buffers. It now walks through them, and
  both checks reject the broken chains.

``utilization-fault``, ``current-density-fault``, ``flat-timing-fault``,
``block-gds-check-fault``, ``pad-list-fault``, ``io-supply-current-fault``,
``io-timing-fault``, ``io-timing-check-fault`` and ``views-fault`` each
rejected their bad input.

8 Run 16: whole sign-off
========================

The whole ``signoff run --record`` of run 16, in a checkout of 4f2b7cb,
gave SIGNOFF PASS with 31 checks and wrote the chip's row of
runs/signoff.csv::

    PASS  drc          3 of 3 items passed, 9606 s
    PASS  lvs          26 of 26 items passed, 1103 s
    SIGNOFF PASS pep_chip: 31 passed; not applicable: frozen, faults, record

============================ ============ ============
Figure                       Run 14       Run 16
============================ ============ ============
func setup, slow             +0.036 ns    +0.373 ns
func hold, fast              +0.077 ns    +0.086 ns
shift hold, fast             +0.060 ns    +0.062 ns
power                        100.02 mW    100.10 mW
cell area                    923,791 um2  923,958 um2
static IR drop, VDD          1.03%        1.03%
============================ ============ ============

The chip DRC's extra rules again put 165 markers (139 ``M2.d``, 26
``M3.d``) inside the blocks in sign-off's stripped copy, and 672 ``Pad.fR``
markers at the bond pads, neither counted. Section 1 shows that the first
are not in the chip GDS. The second are real: the kit's pad cells carry
solid metal only 3 um in from their outer edge, where the kit's
recommended rule asks for 7 um of exit metal from the bond pad. Run 17
moves the bond pads 4 um out and bridges the gap.
