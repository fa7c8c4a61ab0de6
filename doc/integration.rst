==========================================
Kuantan-PEP integration notes
==========================================

1 Design
========

Kuantan-PEP is the photon event merging and surface-finding chip of a
photon-counting altimeter, one chip per beam pair. It takes the event words
of two TDC chips on two 50 MHz DDR ports, merges them in time order,
histograms each beam over each laser shot and sends surface records and a
rate-limited event stream on a 35 MHz DDR output port. SPI holds the
configuration. The die is IHP SG13G2, 3,240 x 2,159.28 um with 58 pads
(run 31), and the core runs at 140 MHz.

The pins, formats and registers are those of the Kuantan-PEP specification,
sections 2 to 10, and the behaviour at the pins is that of the Kuantan-PEP
interface description. The figures in these notes are those of release 1.4,
the signed-off release, unless a release is named. No figure has been
measured on silicon. They come from sign-off analyses and simulation of the
routed design, and run numbers are those of the Kuantan-PEP run table.

2 Supplies and pads
===================

The core and the pad ring have separate supplies. VDD and VSS feed the core
and the twelve SRAMs, and IOVDD and IOVSS feed the I/O cells of the pad ring
and no core cell. The supply pads are listed below, with positions counted
as in the specification, section 2.2 (bottom to top on the west and east
edges, left to right on the north and south edges).

======== ========================== ===== ===============================================
Supply   Pad cells                  Pairs Positions, VDD or IOVDD first
======== ========================== ===== ===============================================
core     sg13g2_IOPadVdd,           4     west 1 and 2, east 1 and 2, north 1 and 2,
         sg13g2_IOPadVss                  north 10 and 11
I/O      sg13g2_IOPadIOVdd,         3     south 13 and 14, west 7 and 8, east 6 and 7
         sg13g2_IOPadIOVss
======== ========================== ===== ===============================================

No core supply pad sits on the south edge, so the current of the eight FIFOs
along it is carried up through the core grid (specification, section 12).

Timing, power and IR drop are analysed at the kit's three corners, listed
below.

========= ======== ======== ============ ==================================
Corner    VDD      IOVDD    Temperature  Used for
========= ======== ======== ============ ==================================
slow      1.08 V   3.0 V    125 C        setup and hold, both modes
typical   1.20 V   3.3 V    25 C         setup and hold, power, IR drop
fast      1.32 V   3.6 V    -40 C        setup and hold, both modes
========= ======== ======== ============ ==================================

The nominal supplies are therefore 1.2 V and 3.3 V. Timing has been analysed
only between the slow and fast corners, so VDD must stay within 1.08 V to
1.32 V and IOVDD within 3.0 V to 3.6 V.

Every signal input is an ``sg13g2_IOPadIn``. Every output is an
``sg13g2_IOPadOut16mA`` for a board load of 10 pF, except ``status``, which
is an ``sg13g2_IOPadOut30mA`` (specification, section 14.5). Each pad has a
70 x 70 um bond pad outside its cell, joined to it by 4 um of exit metal
(specification, section 11.1). The bond pad centres are listed in the pad
list. The pin budgets are those of the specification, section 14, and
every one of them is met in flat timing with the pads and 10 pF loads (runs
27 and 28, the I/O timing table of the interface description, section 9).

3 Clocks
========

The chip takes four clocks from its pins and forwards one. They are listed
below.

=========== ===== ======================== ============== ========================
Clock       Dir   Source                   Frequency      Relation
=========== ===== ======================== ============== ========================
clk         in    board, or tester in      140 MHz,       core reference
                  ``shift``                25 MHz in
                                           ``shift``
tdc_a_clk   in    TDC of beam A, forwarded 50 MHz         asynchronous
tdc_b_clk   in    TDC of beam B, forwarded 50 MHz         asynchronous
spi_sck     in    SPI master               up to 10 MHz   asynchronous, idles low
out_clk     out   ``clk`` divided by 4     35 MHz         derived from ``clk``
=========== ===== ======================== ============== ========================

``clk``, ``tdc_a_clk``, ``tdc_b_clk`` and ``spi_sck`` are asynchronous to one
another, so the board needs no phase or frequency relation between them.
Every clock is timed with a 50% duty cycle, because falling edges capture the
low TDC half words and launch ``out_data``, ``out_valid`` and ``spi_miso``.
The timing budgets allow 0.2 ns of setup and 0.05 ns of hold uncertainty on
every clock (specification, section 13.1). Duty-cycle and jitter tolerances
beyond that are not specified and have not been analysed.

``out_clk`` runs whenever ``rst_n`` is high and no core pipeline reset is
held, and stops low otherwise. A TDC port whose clock stops is declared
stopped after ``STOP_TIMEOUT`` core cycles (7.3 us at the reset value) and
sets STATUS[4] or STATUS[5], and the other port keeps flowing (interface
description, section 3.3).

``rst_n``, ``shot`` and ``spi_cs_n`` are asynchronous, and ``test_mode`` and
``scan_en`` are static in ``func``. The requirements on ``shot`` and the test
pins are listed below, and those on ``rst_n`` and ``spi_cs_n`` in section 4.

==================== ===================================================
Pin                  Requirement
==================== ===================================================
``shot``             high for at least 40 ns, two port clock cycles
                     (the chip testbench uses 50 ns), rising edges at
                     least 25 us apart
``test_mode``        low in ``func``
``scan_en``          low in ``func``
==================== ===================================================

The TDCs must keep the port contract of the specification, section 4.3, in
particular one marker per channel 200 ns to 2 us after each ``shot`` strobe.

4 Power-up and reset
====================

The chip has no power-on reset. Its registers are undefined until ``rst_n``
is low with both supplies up, and ``rst_n`` then clears every register at
once, without a clock. The specification gives no order for the two
supplies, and none has been analysed.

The chip has four resets. Their minimum lengths are listed below, and their
scopes are those of the specification, section 10.

================= ====================================== ================================
Reset             Applied by                             Minimum length
================= ====================================== ================================
chip              ``rst_n`` low                          100 ns
core pipeline     RESET[0] (0x02) written 1, then 0      one SPI frame
port A receiver   RESET[1] written 1, then 0             40 ns, covered by one SPI frame
port B receiver   RESET[2] written 1, then 0             40 ns, covered by one SPI frame
SPI shifter       ``spi_cs_n`` high                      one SCK period
================= ====================================== ================================

A set and its clear take two SPI frames, so the register resets always meet
their minimum length. The power-up sequence is listed below.

==== =============================================== =========================================
Step Event                                           Requirement or time
==== =============================================== =========================================
1    VDD and IOVDD ramp with ``rst_n`` low           order not specified
2    ``clk`` and the TDC clocks start                a domain without its clock stays in
                                                     reset
3    ``rst_n`` rises                                 after its minimum length low
4    each clock domain leaves reset                  2nd rising edge of its clock, the core
                                                     pipeline 2 ``clk`` edges later
5    first SPI frame                                 may start as soon as ``rst_n`` is high,
                                                     served from its first bit
6    first TDC word accepted                         high half sampled at the 3rd or 4th
                                                     rising port clock edge after ``rst_n``
                                                     rises
7    bank clear ends, beams take markers             128 core cycles (0.91 us) after the
                                                     release
==== =============================================== =========================================

While ``rst_n`` is low, ``out_clk``, ``out_valid``, ``out_data``,
``spi_miso`` and ``status`` are low, TDC words are ignored and not counted,
and SPI frames are ignored. The four-state reset simulation finds no control
output unknown after reset (run 31).

After a core pipeline or port receiver reset, the shot that is current at
the release is lost as well as the shots during the reset. The core pipeline
reset is ignored in test mode.

5 Configuration and first frame
===============================

Every access is one 32-bit SPI frame in mode 0 at up to 10 MHz, made of a
read bit (1 for a read), a 7-bit address, 8 turnaround bits and 16 data bits,
each field most significant bit first (specification, section 8). Taken as a
32-bit word on ``spi_mosi``, a write of 0x000F to CONTROL is 0x0100000F, and
a read of ID is 0x80000000, which returns 0x5045 on ``spi_miso`` in the last
16 bits. A frame takes 3.2 us at 10 MHz.

Every register has a usable reset value, so only the settings that differ
need writing. ``LATE`` and ``FLOOR_IDLE`` may be written only while both
ports are disabled or their receivers are in reset, and each beam loads its
window when a frame opens. The sequence below therefore holds the ports
first and enables them last.

==== ====== ================ ============ =========================================
Step Access Register         Address      Data
==== ====== ================ ============ =========================================
1    read   ID               0x00         0x5045 expected
2    write  CONTROL          0x01         0x000C, both ports held, outputs enabled
3    write  LATE             0x04         TDC latency bound in coarse ticks
                                          (reset 16)
4    write  FLOOR_IDLE       0x05         port cycles before a floor (reset 16)
5    write  STOP_TIMEOUT,    0x06 to 0x08 stop timeout, in the range of the
            EVENT_RATE,                   specification, section 5.4, and
            EVENT_BURST                   token bucket
6    write  GAIN_i,          0x20 to 0x2F calibration of leaf i, ``GAIN`` at most 65
            OFFSET_i
7    write  beam A settings  0x40 to 0x45 WIN_START, WIN_SHIFT, THR_SCALE,
                                          THR_OFFSET, STEP_LIMIT, BEAM_CONTROL
8    write  beam B settings  0x50 to 0x55 as for beam A
9    write  CONTROL          0x01         0x000F, ports and outputs enabled
10   write  STATUS           0x03         0x033F, every sticky bit cleared
11   read   STATUS           0x03         0x0000 expected, ``status`` low
==== ====== ================ ============ =========================================

Steps 3 to 8 are left out for every register whose reset value
(specification, section 9) is wanted. The whole sequence is at most 38
frames, about 0.13 ms at 10 MHz, and the shots whose strobes fall in it are
lost.

Merging starts with the first ``shot`` strobe after step 9. The four markers
of that shot on each port open the first frame of the port's beam, which
sends no record. The markers of the next shot close that frame, and each
beam sends its first record within 272 core cycles (1.943 us) of the
frame's last marker leaving the merge root. The ``pep_beam`` testbench
measured 163 cycles at most (run 31). With ``CANDIDATES`` = 2 a record
packet is a header and 11 beats, beam A's first, and its ``FRAME_COUNT``
beat reads 1. RECORDS_SENT (0x0C) counts the packets. In-window events of
an open frame leave as event packets within the rate limit of the
specification, section 7.3.

Release 1.3 adds CONTROL[4], which takes the marker-missing bits STATUS[9:8]
off the ``status`` pin (specification, section 9). Under high background the
receivers substitute markers often, and these sticky bits would otherwise
hold the pin high and hide every other error until they are cleared.
Software that runs on both releases can write 0x001F in step 9. Release 1.2
ignores bit 4 and reads it as 0, and ID reads 0x5045 in both, so a read of
CONTROL after step 9 tells the releases apart (0x001F in release 1.3, 0x000F
in release 1.2). In release 1.2 STATUS[9:8] keep driving the pin, so
software that takes the pin as its interrupt must read STATUS and clear
them there.

6 Power
=======

Release 1.4's sign-off power for the sustained workload is 60.32 mW (run
31), against a goal of 70 mW, where release 1.2 drew 58.96 mW (run 27). It is the power of the routed
chip in ``func`` at the typical corner (1.20 V, 3.3 V, 25 C) with extracted
parasitics, using the activity of the chip testbench's workload run
(``test=workload``) on the chip's netlist, averaged over the whole 303.0 us
of that run. In that run ``clk`` runs at 140 MHz throughout, and both TDC
ports send at the full 50 M words/s without a break from 20.04 us to
145.12 us, over five shots 25 us apart (``tdc_x_valid`` high 41.3% of the
run). The self-test stays idle.

The two ``pep_beam`` blocks count with 6.328 mW each, the figure of the
block's own sign-off on its own testbench's workload (run 31), not with the
chip run's activity. Glitch power is left
out, because the activity comes from a simulation without cell delays. The
workload, the corner and this counting are those of releases 1.0 and 1.1,
which drew 99.72 mW (run 18) and 57.26 mW (run 22). Release 1.1 added the
clock gating of the specification, section 12.2. The record of run 22
splits that run's figure by sign-off's groups, and there the clock network
and the registers' clock pins take 36.5 mW.

Static IR drop is 0.61% (run 31) against the 2.0% share of ``pep_chip``,
with ideal supplies at the pads. Sign-off does not analyse IOVDD and IOVSS
(section 8).

Not measured: power at the slow and fast corners, peak power within a shot,
the current of each supply, the split of the pad power between VDD and
IOVDD, and the split of release 1.4's figure by group.

7 Scan test
===========

The chip has two modes, selected as listed below.

======= =========== ========= =========== =========== ===========
Mode    test_mode   scan_en   clk         rst_n       shot
======= =========== ========= =========== =========== ===========
func    0           0         140 MHz     in use      in use
shift   1           1         25 MHz      held 1      held 0
======= =========== ========= =========== =========== ===========

In ``shift`` every register clock is taken from ``clk``, and the reset
synchronizers pass ``rst_n`` straight through. The tester must hold
``rst_n`` high, because a reset would clear the chains. The TDC clocks and
``spi_sck`` are not used as clocks in this mode.

The two chains of release 1.4 are listed below (specification, section
3).

===== =============== ================ ============== ============ =============== ======
Chain Input           Output           Chip registers Block        Block registers Length
===== =============== ================ ============== ============ =============== ======
0     ``scan_in[0]``  ``scan_out[0]``  3,743          ``u_beam_a`` 1,027           4,770
1     ``scan_in[1]``  ``scan_out[1]``  3,743          ``u_beam_b`` 1,027           4,770
===== =============== ================ ============== ============ =============== ======

Both chains start with falling-edge registers, so a bit driven on
``scan_in`` after a rising ``clk`` edge reaches ``scan_out`` one cycle less
than the chain length later. In release 1.2 the chains held 4,822 and
4,821 registers. The scan shift simulation of run 31 shifted one pattern
through both chains of release 1.4 at once, with no bit wrong.

The scan inputs may change up to 10 ns after a rising edge of ``clk`` at its
pin, and ``scan_out`` is valid from 10 ns before the next rising edge until
that edge. The board thus has 25% of the 40 ns period on each side
(specification, section 14.5). Run 31's sign-off met ``shift`` with
+0.106 ns of setup at the slow corner and +0.053 ns of hold at the fast
corner.

Only ``shift`` is constrained. A capture cycle (``test_mode`` high,
``scan_en`` low) is not timed, no test patterns or fault coverage exist for
this release, and the twelve SRAMs lie outside the chains with their BIST
inputs tied inactive. From release 1.2 the memories are tested by the
self-test of section 9 instead.

8 Known limits of this release
==============================

Release 1.4 is commit c6655e2, built from the RTL in a fresh clone and
signed off by run 31. There ``signoff run --release`` gave SIGNOFF PASS for
``pep_beam`` (30 checks) and for ``pep_chip`` (33 checks). The kit's extra
DRC rules are run apart on the same chip (``--only drc``). Release 1.4
mends the recentring writes and duplicate markers of the specification,
sections 6.2 and 6.5, and builds CONTROL[4] from the RTL.

Sign-off's worst setup slack in ``func`` is +0.113 ns at the slow corner,
and its worst hold slack +0.053 ns at the fast corner (run 31). Flat timing
of the whole chip with pads and 10 pF passes at the slow, typical and fast
corners in both modes, and every pin budget is met (run 31, the interface
description, section 9). The TDC inputs' rising-edge setup time is 4.56 ns
(port A) against the 5.50 ns budget (run 31). The clock report passes
against the specification's budgets (section 13.6). The current density of
VDD (at most 46.2% of the limit, Metal1) and VSS (39.7%) passes (run 31).

The items that stay open are listed below.

==================== ============================================== ========== ======
Item                 Result                                         Target     Run
==================== ============================================== ========== ======
current density,     Not computed by sign-off, which writes no      LEF limits 31
IOVDD and IOVSS      current file for these supplies. The project's
                     own estimate is 7.75 mA at 3.6 V, at most 9.7%
                     of the IO rails' limit.
chip bench time      39.8 s in run 31's release run, 44 s in its    40 s       31
                     record run beside other runs.
``clk`` setup margin +0.113 ns at the slow corner.                  >= 0       31
shift output margin  +0.106 ns at the slow corner.                  >= 0       31
STOP_TIMEOUT         Values outside the range of the                \-         \-
                     specification, section 5.4, are not allowed,
                     and the chip does not refuse them.
==================== ============================================== ========== ======

The SRAMs' BIST inputs are tied inactive and no scan capture patterns
exist, so the memories are tested by the self-test of section 9, not
through scan. Figures rest on sign-off analyses and simulation of the
routed design, not on silicon.

9 Memory self-test
==================

From release 1.2 every SRAM can be tested at speed over SPI (specification,
section 16). A test of the eight FIFOs runs at the chip, and each beam
tests its two banks; the three may run at once. A test needs the core
pipeline and both receivers held, and drops whatever the FIFOs and the
beams' open frames held, so it belongs between acquisitions, at wafer sort
or at power-up. The sequence is listed below.

====== ====== ================= ============ ===============================================
Step   Access Register          Address      Value and meaning
====== ====== ================= ============ ===============================================
1      write  RESET             0x02         0x0007: pipeline and both receivers held
2      write  BIST_CONTROL      0x30         0x0001: FIFO test start
3      write  BIST_CONTROL      0x4C, 0x5C   0x0001: bank test start in beams A and B
4      read   BIST_CONTROL      0x30         until ``busy`` (bit 0) is 0, after 36.7 us
5      read   BIST_CONTROL      0x4C, 0x5C   until ``busy`` is 0, after 73.3 us
6      read   BIST_FAIL and     0x31 to 0x34 on ``failed`` (bit 4): the failing memories
              fault registers   0x4D to 0x4F and the first fault's memory, address,
                                0x5D to 0x5F element, background, pass and bits
7      write  RESET             0x02         0x0000: normal operation, from the next
                                             shot's marker on
====== ====== ================= ============ ===============================================

A start that finds the pipeline or a receiver not held is refused
(``refused``, bit 2), and nothing else changes. A stopped TDC clock does
not block a start: the controller waits 64 core cycles for the port's
clock and then takes the port as idle. STATUS[10] and the ``status`` pin
show a failed FIFO test; the banks report in their own registers only. The
FIFOs are empty and the banks hold zeros after a test, and the calibration,
window and finder settings are kept.

A test of all twelve memories draws more than normal operation. Sign-off
gives 17.0 mW for each beam under test against 6.5 mW in the functional
workload, with 0.073% of IR drop in the block (run 25's block, judged again
in run 27), and 97.0 mW for the whole chip of run 27 (release 1.2) with all
twelve memories under test, with 1.10% of static IR drop from the supply
pads and the worst core rail segment at 70% of its current limit (Metal1,
VDD). The figures are in the run records of runs 25 and 27.

10 Spare cells
==============

Both levels carry spare-cell clusters for metal-only changes
(specification, section 11.8). Each cluster holds a scan flop with reset,
a mux2, a nand2, a nor2, an a21oi, an o21ai, an xnor2, two inverters and a
buffer, named ``spare_<cluster>_<kind>_<n>``, with every input on a tie
cell of its cluster and every output open. Release 1.3 used seven of
release 1.2's spare cells for ECO 1 (eco/spares.txt); release 1.4 is a new
layout with CONTROL[4] in its RTL and uses none. The clusters of the final
databases are listed below by region.

.. include:: spare_cells.rst
