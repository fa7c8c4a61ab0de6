==========================================
Kuantan-PEP photon event processor
==========================================

1 Overview
==========

Kuantan-PEP serves one beam pair of a photon-counting altimeter. It takes the
event words of two TDC chips, calibrates them, merges the eight channels into
one stream in time order, histograms each beam over each laser shot, finds the
surface return, recentres the range window for the next shot and sends
surface records and a rate-limited stream of in-window events on a DDR output
port. SPI holds the configuration. The die is IHP SG13G2 with a pad ring and
a seal ring, and the core runs at 140 MHz (7.1428 ns) at the slow corner
(1.08 V, 125 C).

The two design levels are ``pep_chip`` (pads, receivers, FIFOs, merge tree,
output port, SPI and registers) and ``pep_beam`` (window, histogram, surface
finder and recentring), which is hardened once and placed twice as
``u_beam_a`` and ``u_beam_b``.

2 Pins
======

2.1 Signal pins
---------------

The chip has 58 pads. The signal pins are listed below. All inputs use
``sg13g2_IOPadIn``, ``status`` uses ``sg13g2_IOPadOut30mA`` (section 14.5)
and every other output ``sg13g2_IOPadOut16mA``. Each output drives a board
load of 10 pF.

============== ===== ====== ==========================================
Pin            Dir   Width  Function
============== ===== ====== ==========================================
tdc_a_data     in    10     beam A TDC data, one half word per edge
tdc_a_valid    in    1      beam A half word valid
tdc_a_clk      in    1      beam A forwarded clock, 50 MHz
tdc_b_data     in    10     beam B TDC data
tdc_b_valid    in    1      beam B half word valid
tdc_b_clk      in    1      beam B forwarded clock, 50 MHz
out_data       out   4      output nibble, one per ``out_clk`` edge
out_valid      out   1      packet framing
out_clk        out   1      forwarded clock, core clock divided by 4
spi_sck        in    1      SPI clock, mode 0, at most 10 MHz
spi_cs_n       in    1      SPI chip select, active low
spi_mosi       in    1      SPI data in
spi_miso       out   1      SPI data out
clk            in    1      core clock, 140 MHz
rst_n          in    1      chip reset, active low, asynchronous
shot           in    1      laser fire strobe, asynchronous, active high
test_mode      in    1      test clocking and reset bypass
scan_en        in    1      scan shift enable
scan_in        in    2      scan chain inputs
scan_out       out   2      scan chain outputs
status         out   1      high while a STATUS bit that drives it is set (section 9)
============== ===== ====== ==========================================

2.2 Pad order
-------------

The south edge keeps the previous part's pad order, left to right.

==================== ===========================================================================================
Position             Pads
==================== ===========================================================================================
South 1 to 12        tdc_a_data[0] to tdc_a_data[9], tdc_a_valid, tdc_a_clk
South 13 to 14       I/O supply pair (IOVDD, IOVSS)
South 15 to 26       tdc_b_data[0] to tdc_b_data[9], tdc_b_valid, tdc_b_clk
South 27 to 32       out_data[0] to out_data[3], out_valid, out_clk
West, bottom to top  core supply pair, scan_in[0], scan_out[0], scan_en, test_mode, I/O supply pair
East, bottom to top  core supply pair, scan_in[1], scan_out[1], status, I/O supply pair
North, left to right core supply pair, spi_sck, spi_cs_n, spi_mosi, spi_miso, clk, rst_n, shot, core supply pair
==================== ===========================================================================================

3 Clocks and modes
==================

The clocks are named after their pads.

========== ============ ============ =============================================
Clock      Source       Period       Registers
========== ============ ============ =============================================
clk        pad          7.1428 ns    core logic, FIFO read ports, histogram banks
                        (40 ns in    
                        shift)
tdc_a_clk  pad          20 ns        beam A receiver, FIFO write ports
tdc_b_clk  pad          20 ns        beam B receiver, FIFO write ports
spi_sck    pad          100 ns min   SPI shifter
out_clk    output pad   28.5714 ns   none inside (generated, clk / 4)
========== ============ ============ =============================================

``clk``, ``tdc_a_clk``, ``tdc_b_clk`` and ``spi_sck`` are asynchronous to one
another.

There are two modes. In ``func`` both ``test_mode`` and ``scan_en`` are low.
In ``shift`` both are high and ``clk`` runs at 25 MHz. With ``test_mode``
high, every register clock is taken from ``clk`` through a clock mux
(``pep_clock_mux``) and every reset synchronizer passes ``rst_n`` straight
through (``pep_reset_sync``).

In ``shift`` every register is part of one of two scan chains, which the
flow stitches after global placement. Each chain starts at its ``scan_in``
pad, runs through half of the chip's registers, ordered by position, and
then through the whole chain of one ``pep_beam`` to its ``scan_out`` pad.
Falling-edge registers come first in each chain, because a rising-edge
register followed by a falling-edge one would pass a bit through both in one
cycle. A lockup latch (``sg13g2_dllrq_1``) sits wherever a chain changes
clock source and where it enters a block. No chain ends on the first stage
of a synchronizer. The chains of release 1.4 are listed below. Falling
counts the chip's falling-edge registers and Lockups its lockup latches.

===== ================ ============== ================ ======= ======== ======
Chain Chip registers   Block          Block registers  Falling Lockups  Length
===== ================ ============== ================ ======= ======== ======
0     3,743            ``u_beam_a``   1,027            11      4        4,770
1     3,743            ``u_beam_b``   1,027            18      6        4,770
===== ================ ============== ================ ======= ======== ======

Release 1.4's ``pep_beam`` has 52 registers fewer than release 1.2's
(section 6.5), and CONTROL[4] adds one chip register. In release 1.2 the
chains were 4,822 and 4,821 registers long, and in release 1.3 4,821 and
4,823, with its spare flop (section 11.8) in chain 1. Release 1.1's chains
were 4,492 registers long (release 1.0: 4,493). The scan shift simulation
(``make scan-shift``) shifts one pattern through both chains at once and
checks it at the ``scan_out`` pads after exactly the chain length.

4 TDC port
==========

4.1 Word format
---------------

A TDC word is 20 bits.

====== =========================================================
Bits   Field
====== =========================================================
19     shot marker (1) or hit (0)
18:17  channel
16:6   coarse count, port clock cycles since the TDC's shot start
5:0    fine code
====== =========================================================

The coarse and fine fields of a marker are not used.

4.2 Transfer
------------

A word is sent in one ``tdc_x_clk`` cycle. Bits 19:10 are sampled on the
rising edge and bits 9:0 on the following falling edge, with ``tdc_x_valid``
high at both. A half word with ``tdc_x_valid`` low at either edge is ignored,
so words are sent whole or not at all. Data and valid change between 1.0 ns
and 4.5 ns after each forwarded clock edge (the input delay budget of
section 14).

4.3 Port contract
-----------------

* At each shot the TDC sends one marker per channel before any hit of that
  shot, no sooner than 200 ns and no later than 2 us after the ``shot``
  strobe.
* The words of one channel are in time order.
* A hit leaves the TDC at most ``LATE`` coarse ticks after it occurred.
* Shots are at least 25 us apart. There is no upper limit on their spacing.
* The coarse count wraps at 2048. Hits later than 2047 coarse ticks
  (40.94 us) after the TDC's shot start are not supported.
* The receiver cannot stall the TDC.

A marker that the TDC fails to send is replaced by a substitute marker of
the receiver (section 5.1).

5 Data path
===========

5.1 Receiver (``pep_rx``)
-------------------------

The receiver captures the two half words of a port cycle, assembles the word
and writes it into the FIFO of its channel in the next port cycle. Every word
taken while the receiver is out of reset is counted in ``x_WORDS``
(``A_WORDS`` or ``B_WORDS``, section 9), whether it is written or dropped.

A hit that meets a FIFO with one free entry or none is dropped, so the last
entry is kept for a marker. A marker is dropped only when its FIFO is full.
A dropped word or substitute marker gives an overflow pulse in the core
domain, which sets the overflow bit of the port in STATUS.

The shot timer counts port clock cycles, which are coarse ticks. It is
restarted by every marker taken from the port, written or dropped, reads 0 in
the next cycle and saturates at 2047, so it is never ahead of the TDC's
coarse count. Substitute markers do not restart it.

Floor words keep the merge moving when a channel is quiet. The receiver
writes a floor into a channel whose FIFO is empty, as seen from the write
side, once ``FLOOR_IDLE`` port cycles have passed since the channel's last
word, its last substitute marker, its last floor or the end of the receiver
reset. ``FLOOR_IDLE`` values of 0 and 1 both give a floor in every cycle. The
write-side empty flag trails the reads by about 3 port cycles, so a floor can
follow the last read by that much.

A floor written in port cycle x carries the coarse value
``max(0, timer(x-1) - LATE)``, where ``timer(x-1)`` is the timer in the cycle
before. This is one tick older than the timer of the write cycle and can only
lower the floor. Its fine code is 0. No later hit of that channel can be
earlier, because of the latency bound of the port contract. Because the timer
saturates, a floor never exceeds ``2047 - LATE``.

Each channel takes at most one write a port cycle. When more than one item
is ready for a channel, the order of priority is as follows.

======== =================== ===============================================
Priority Item                Written when
======== =================== ===============================================
1        received word       a hit with at least two free entries, a marker
                             with at least one, otherwise dropped
2        substitute marker   at least one free entry, otherwise dropped
3        floor               FIFO empty from the write side and
                             ``FLOOR_IDLE`` reached
======== =================== ===============================================

An item that loses waits for the next cycle in which the channel is free. A
received word takes the channel's cycle even when it is dropped.

The coarse count wraps at 2048, so a hit that occurs more than 2047 ticks
after the shot start would be merged out of order. The receiver therefore
drops a hit whose coarse count is below ``timer(x) - LATE``, where
``timer(x)`` is the shot timer in the port cycle x in which the hit is taken.
The timer is never ahead of the TDC's count and a hit is sent at most ``LATE``
ticks after it occurred, so such a hit has wrapped. While the timer is below
``LATE`` no hit is stale, and markers are never dropped by this rule. A stale
hit is counted in ``x_WORDS`` and ``x_STALE`` and is otherwise ignored. It is
not written, gives no overflow pulse, and neither takes the channel's write
cycle nor counts as its last word for the floor. Because the timer saturates
at 2047, a wrapped hit whose coarse count is still ``2047 - LATE`` or more is
not recognised and is merged as an early hit of the shot.

A TDC that misses the marker of one channel would otherwise leave that
channel's leaf at the previous tag, and its floors of the previous shot would
hold the other port for a whole shot. Each receiver therefore detects rising
edges of ``shot`` in its own port clock domain, through a two-stage
synchronizer (``pep_sync``). A strobe that is already high when the receiver
reset ends counts as an edge, as in the core. The detected edge clears a
marker-taken flag for each of the four channels, and a marker taken for the
channel, written or dropped, sets it.

``MARKER_WAIT`` = 104 port cycles (2.08 us) after the detected edge, which is
beyond the 2 us of the port contract plus the synchronizer, the receiver
writes a substitute marker into each channel whose flag is still clear, with
the priority given above, and sets the flag. ``MARKER_WAIT`` is fixed, not a
register. A substitute marker has bit 19 set, the channel in bits 18:17,
coarse and fine 0, floor flag 0 and even parity, so the leaf and the beam
treat it as the channel's marker. A substitute marker that meets a full FIFO
is dropped and counted in ``x_DROPS`` as a dropped marker. Every substitute
marker, written or dropped, is counted in ``x_SUBSTITUTED``, and is not
counted in ``x_WORDS`` or ``x_MARKERS``.

Hits of the shot that the TDC sends before the substitute marker are merged
into the previous frame. A received marker that arrives after the substitute
is an extra marker. The leaf flags its repeated tag (STATUS[3]) and the beam
ignores it (section 6.2). A lost marker therefore holds the other port for at
most about 2.1 us, about 26 words a channel at peak, and every beam still
gets four markers a shot. When every marker of a shot is lost, the timer is
not restarted, so the hits of that shot that lie below the timer less
``LATE`` are dropped as stale.

5.2 FIFO (``pep_fifo``)
-----------------------

Each FIFO is a ``pep_sram_256x32``, written on the port clock and read on the
core clock, with Gray-coded pointers crossing through ``pep_sync``. It holds
256 entries, of which at most 255 hold hits, because the last one is kept for
a marker. Read data is at the SRAM pins in the core cycle after the read
enable, and reads can follow each other in every cycle. Only ``rst_n`` resets
the pointers. The FIFO word is laid out as follows.

======= ============================================================
Bits    Field
======= ============================================================
19:0    TDC word, or for a floor the channel in 18:17 and the floor
        coarse value in 16:6 (bit 19 and the fine code are 0)
20      floor flag
21      parity, so that bits 21:0 hold an even number of ones
31:22   zero
======= ============================================================

5.3 Leaf (``pep_leaf``) and calibration
---------------------------------------

Each leaf reads its FIFO ahead, captures the read data at the SRAM pins,
checks parity, calibrates the word and forms the ordering key. A word with a
parity error is discarded and sets the parity error bit (STATUS[2]).

The calibrated time of a hit is

    time = clamp( coarse * 512 + ((fine * GAIN) >> 3) + OFFSET, 0, 2^20 - 1 )

where ``GAIN`` (9 bits, unsigned) and ``OFFSET`` (16 bits, two's complement)
are the channel's registers. The reset value ``GAIN = 64`` spreads the 64
fine codes over one coarse tick. A floor is calibrated in the same way with a
fine code of 0.

``GAIN`` must be at most 65 for the merge order to hold. The largest fine
code then scales to less than one coarse tick (63 x 65 / 8 = 511), while a
larger gain makes one channel's times overlap across coarse ticks, so its
events can leave behind later ones. Floors remain valid lower bounds at any
gain. The calibration registers are reset by ``rst_n`` only, and a write
takes effect at the next core clock edge.

The ordering key is 23 bits, ``{tag[1:0], not_marker, time[19:0]}``. A
marker has ``not_marker = 0`` and time 0, so it sorts ahead of every event
of its frame. Tags are compared modulo 4. Key ``a`` is earlier than key ``b``
when their tags are equal and the remaining 21 bits of ``a`` are smaller, or
when ``(tag_b - tag_a) mod 4`` is 1. Tags two apart are never compared,
because every held leaf refreshes its floor at each shot and the items of
every leaf reach their node within one shot period. A node that met them
would pass its input B.

The core counts the rising edges of ``shot`` after a two-stage synchronizer.
The strobe must be high for at least 40 ns, two port clock cycles, because
each receiver also detects its rising edge in its own port clock domain
(section 5.1). The testbench drives it high for 50 ns. The
count is reset by ``rst_n`` only, and a strobe that is already high when the
reset ends is counted once. The frame tag of a marker is this count, modulo
4, in the cycle in which the leaf reads the marker. Hits and floors behind it
carry the same tag. A leaf that accepts a marker whose tag is not one more
than that of its previous marker sets the tag error bit (STATUS[3]). The
first marker that a leaf merges after a hold or a reset (section 5.4) sets
no tag error.

5.4 Held ports
--------------

A port is held while its receiver reset bit (RESET[1] or RESET[2]) is set,
while its enable bit in CONTROL is clear, and while it is stopped. A core
pipeline reset holds every leaf until it ends. A port is stopped when all
four of its FIFOs have been empty for ``STOP_TIMEOUT`` core cycles while it
is enabled and its receiver reset bit is clear. A port whose clock has not
run since ``rst_n`` is reported stopped in the same way. Floors keep the
FIFOs of a live port from staying empty that long, so this happens when the
port's clock stops. The stop ends when one of its FIFOs holds a word again.
A core pipeline reset ends a stop, and the timeout starts again at its
release. Only the stop is reported, in STATUS[4] for port A and STATUS[5]
for port B.

``STOP_TIMEOUT`` must be at least 2.8 x (``FLOOR_IDLE`` + 6) and at most
1,100 core cycles (7.86 us), with a ``FLOOR_IDLE`` of 0 counted as 1. Other
values are not allowed. At the reset ``FLOOR_IDLE`` of 16 the range is 62 to
1,100, and at 255 it is 731 to 1,100, so the reset value of 1,024 suits
every ``FLOOR_IDLE``.

The lower bound is the longest time for which the FIFOs of a live port can
all be empty: one floor interval of ``FLOOR_IDLE`` port cycles at 2.8 core
cycles each, the 3 port cycles by which the write-side empty flag trails a
read (section 5.1), and 3 more in which the next floor is written and
reaches the read side. With a shorter timeout a port whose clock runs but
which sends only markers is declared stopped between floors, and the
resynchronization after each stop loses a shot. The upper bound keeps every
marker within one shot period of its strobe (section 13.5).

Under a mod-4 tag there is no absolute largest key. The leaves of a held port
therefore send the end-of-frame floor ``{tag, 1, 0xFFFFF}`` of the current
shot count, and send it again at every change of the count, so the other port
keeps flowing. They read and discard their FIFO words.

When the hold ends, each leaf keeps discarding and resynchronizes on the next
shot's marker. While the shot count of the release is current, it offers the
end-of-frame floor. Once the count has moved on, it offers the marker-level
floor ``{tag, 0, 0}``, which holds back the other port's items of the new
frame until this port's marker arrives. The leaf stops discarding at the
first marker that it reads under a shot count other than the one at release,
and that marker is merged. The marker of the shot that is current at release
is discarded, so one more shot is lost after every hold or reset. A
substitute marker (section 5.1) is a marker to the leaf, so it ends the
discard in the same way.

5.5 Merge tree (``pep_node``)
-----------------------------

Seven merge nodes form a tournament tree over the eight leaves and deliver
one item per core cycle. Each node compares the heads of its two input queues
and moves the earlier one into its output register when the parent queue has
room, counted by credits returned through a register. With equal tags a node
compares ``{not_marker, time, floor_flag}``, so at an equal key an event
leaves before a floor. An event would otherwise stay behind a floor of the
same key. Remaining ties go to input A, and the order among items with equal
keys is free.

A floor is never emitted as an event. A floor with an item behind it in its
queue is dropped without a compare. A floor that wins is copied upward and
stays at the head of its queue, and a node passes a floor up only when its key
is strictly later than that of the last item the node passed. The root passes
floors, and the dispatch drops them.

The first-level pairs are given by position (A0 with A3, A1 with A2, B1 with
B3, B0 with B2). The B0 and B2 link is longer than 600 um, so it has one extra
register stage in each direction. The queue depths, which equal the credits
of the link into them, are listed below.

============================== ======= ===================================
Queue                          Entries Reason
============================== ======= ===================================
first-level node, from a leaf  8       leaf read, capture and calibration
first-level node, from B2      10      two more link registers
second-level node and root     4       node to node
============================== ======= ===================================

The root has no credit limit. It moves only while the dispatch's
``root_ready`` is high, and otherwise keeps its output register and takes no
item from its queues.

5.6 Dispatch
------------

The dispatch drops floors and sends each event and marker leaving the root to
the ``pep_beam`` of its port. Items of leaves 0 to 3 (A0 to A3) go to beam A
and those of leaves 4 to 7 to beam B. It delivers at most one item per cycle
and both beams have the same latency, so the two beams' in-window events never
reach ``pep_out`` in the same cycle.

A beam cannot take a frame close while its finder is still busy with the
previous one. The dispatch therefore delivers nothing to a beam while that
beam's ``frame_busy`` is high, nor in the 3 cycles after it has sent the
fourth marker of a set (one marker of each channel with one tag), which is the
time ``frame_busy`` takes to rise. While it holds an item, ``root_ready`` is
low, so the root stops, credits stop the nodes and leaves below it, and the
FIFOs absorb the words. Items of the other beam behind a held item wait too,
so the merged order is kept. A hold lasts from the close until the bank clear
has ended and the last record beat has been taken, about 261 cycles when the
output port takes the record at once and at most about 377 cycles at
``CANDIDATES`` = 2. The chip bench measured 258 to 351 cycles a shot.

The hold matters after a stall. When a lost marker holds the tree until its
substitute is written (section 5.1), the drain brings the new frame's markers
and in-window events within a few hundred cycles, and without the hold the
beam would merge two frames and bin the new frame's events against the
previous window. With no beam busy the dispatch takes 2 cycles at one item per
cycle.

6 Beam partition (``pep_beam``)
===============================

6.1 Ports
---------

The ports of ``pep_beam`` are grouped by interface.

================ ===== ===== ===================================================
Port             Dir   Width Function
================ ===== ===== ===================================================
clk              in    1     core clock
rst_n            in    1     synchronized core pipeline reset, active low
reg_rst_n        in    1     synchronized register bus and settings reset,
                             active low
ev_valid         in    1     item valid
ev_marker        in    1     item is a marker
ev_channel       in    2     channel
ev_tag           in    2     frame tag
ev_time          in    20    calibrated time (0 for a marker)
reg_valid        in    1     register request addressed to this beam
reg_write        in    1     write (1) or read (0)
reg_addr         in    4     register within the beam
reg_wdata        in    16    write data
reg_rdata        out   16    read data, registered
hit_valid        out   1     in-window event
hit_bin          out   8     its bin
hit_time         out   20    its time
rec_valid        out   1     record beat valid
rec_data         out   16    record beat
rec_last         out   1     last beat of a record
rec_ready        in    1     beat taken
frame_close      out   1     one-cycle pulse when a frame closes
frame_error      out   1     high while any sticky beam status bit is set
frame_busy       out   1     cannot take another frame close
test_mode        in    1     test mode
scan_en          in    1     scan shift enable
scan_in          in    1     scan chain input
scan_out         out   1     scan chain output
================ ===== ===== ===================================================

A record beat is transferred in a cycle in which ``rec_valid`` and
``rec_ready`` are both high. A register request is ``reg_valid`` high for
one cycle. A write takes effect at that edge, and the read data is on
``reg_rdata`` from the next cycle until the next read.

The two resets divide the block. ``rst_n`` resets the event pipeline, the
banks' control, the finder, the record and the status registers
(``FRAME_COUNT``, ``BACKGROUND``, ``BEST``, ``BEAM_STATUS``, ``THRESHOLD`` and
``EVENTS``), which read their reset values while it is held. ``reg_rst_n``
resets the writable settings (``WIN_START``, ``WIN_SHIFT``, ``THR_SCALE``,
``THR_OFFSET``, ``STEP_LIMIT`` and ``BEAM_CONTROL``) and the read data
register, so a register access is served while ``rst_n`` alone is low. In
the chip ``rst_n`` is the core pipeline reset and ``reg_rst_n`` is the core
clock domain's synchronized ``rst_n``, which RESET[0] does not reach (section
10).

6.2 Frames
----------

A frame of a beam is its shot, the events between the beam's markers of one
shot and those of the next. Markers are collected in sets of four, one per
channel with one tag. Because markers sort ahead of every event of their
frame, every event of the open frame has arrived when the next set is
complete.

After a reset the beam clears both banks together (128 cycles) and ignores
markers until the clear has ended. The first complete set then opens the
first frame, with no record, no ``frame_close`` and no increment of
``FRAME_COUNT``. Every later complete set closes the open frame and opens
the next. At the close ``frame_close`` pulses, ``FRAME_COUNT`` increments and
``BACKGROUND`` and ``EVENTS`` are latched.

A marker with the open frame's tag is ignored as a repeat if it arrives
within 8,191 core cycles (58.5 us) of the set that opened the frame. The
count starts at the marker that completes that set. If the cycle in which
that marker is on ``ev_`` is cycle 0, a marker of the same tag on ``ev_`` in
cycles 1 to 8,191 is a repeat, and one in cycle 8,192 or later is collected
as the first marker of a new set. A repeat leaves the count running. A set
that completes while the finder is busy (an overrun, described below) starts
it again, and the open frame then takes that set's tag. A marker of the
open frame's own shot always does, because it precedes the next
shot's markers, which reach the beam within about 42 us of the opening. A
port that is held over 4k + 3 strobes returns with a marker set of the same
tag, no sooner than about 83 us after the opening, and that set closes the
open frame as any other. A marker whose tag differs from that of a set being
collected restarts the set with itself. A repeat is ignored and does not
restart a set being collected. A repeat or a restart sets BEAM_STATUS[0]
(tag error) while a frame is open. A marker of a channel already in the set
being collected is ignored and sets BEAM_STATUS[0] while a frame is open.
Events are binned whatever their tag.

The finder is busy from a close until the bank clear has ended and the last
record beat has been taken. A set that completes while the finder is busy
sets BEAM_STATUS[2] (overrun). The frame then stays open and merges with the
next one, with no ``frame_close`` and no count. ``frame_busy`` rises 2 cycles
after the completing marker is on ``ev_`` and falls one cycle after the finder
is idle. With the completing marker on ``ev_`` in cycle 0, ``frame_busy`` is
low again from cycle 262, or from the second cycle after the last record beat
is transferred if that is later. The dispatch's hold (section 5.6) keeps
overrun out of reach in the chip.

6.3 Window and histogram
------------------------

The active window is loaded from ``WIN_START`` and ``WIN_SHIFT`` when a frame
opens and when the recentred window takes effect (section 6.5). A register
write therefore acts at the next of these. The window stage computes
``bin = (time - WIN_START * 16) >> WIN_SHIFT``. All 16 values of
``WIN_SHIFT`` act as shifts. An event with ``time < WIN_START * 16`` or
``bin > 255`` counts as background (16-bit, saturating). Every event of an
open frame, in or out of the window, counts in ``EVENTS`` (16-bit,
saturating). An in-window event of an open frame increments its bin in the
open bank and is sent on ``hit_`` with its bin and time. Events that arrive
while no frame is open are dropped.

The histogram increments by read-modify-write on the two ports of its
``pep_sram_256x16``. It reads on port B at cycle t, captures at t+1 and
writes on port A at t+2. Two increments are in flight, and a read on the same
edge as a write to the same bin returns undefined data, so the count is
forwarded from the younger of the last two increments that match in bin and
bank, ahead of the SRAM data. Counts saturate at 65535. An increment of a bin
already at 65535 sets BEAM_STATUS[1].

6.4 Surface finder
------------------

When the frame closes, the last increment drains, the banks swap and the
finder reads the closed bank two bins per cycle, even bins on port A and odd
bins on port B (128 cycles). It then clears the bank through both ports
(128 cycles).

The threshold is ``min(65535, ((BACKGROUND * THR_SCALE) >> 8) + THR_OFFSET)``,
taken from the closing frame's background count. Its multiply runs during
the scan and reads the two registers at different cycles. With the
completing marker on ``ev_`` in cycle 0, the threshold takes ``THR_SCALE``
from writes on the register bus up to cycle 3 and ``THR_OFFSET`` from writes
up to cycle 12, a write being in the cycle in which its request is on the
bus. A later write acts from the next close on, so writes of both in cycles
4 to 12 give one threshold from the earlier scale and the new offset. A peak
is a bin whose count is above that of its lower neighbour and at or above
that of its upper neighbour. Bins outside 0 to 255 count as 0. A flat top
therefore gives one peak, and two adjacent bins are never both peaks.

The best ``CANDIDATES`` peaks are kept in a list sorted by count, highest
first (``CANDIDATES`` is 2, chosen from the first synthesis as section 11.6
derives), and among equal counts the lower bin first. The threshold is applied
after the list is built. A candidate passes when its count is at or above the
threshold, and because passing depends on the count alone, the candidates
that pass are the best peaks at or above the threshold. Each passing
candidate gets a three-bin centroid in unsigned 8.8 bins, rounded toward zero:

    centroid = bin * 256 + trunc( 256 * (c[bin+1] - c[bin-1]) / (c[bin-1] + c[bin] + c[bin+1]) )

The quotient always fits in 8 bits, and the result is always in range,
because bin 0 has no lower and bin 255 no upper neighbour.

6.5 Recentring and record
-------------------------

If BEAM_CONTROL[0] is set and the best candidate passed, the window start
moves toward it. ``WIN_START`` is updated at the edge before the one that
raises the first ``rec_valid``, and the step uses the values that
``WIN_START``, ``WIN_SHIFT`` and ``STEP_LIMIT`` hold at that update edge:

    step = clamp( ((best_bin - 128) << WIN_SHIFT) >>> 4, -STEP_LIMIT, STEP_LIMIT )
    WIN_START = clamp( WIN_START + step, 0, 65535 )

The shifted offset is held in 24 bits, so the step is exact for every
``WIN_SHIFT`` value.

``THRESHOLD`` and ``BEST`` are updated on that edge whether or not the
window moves, and ``BEST[7:0]`` reads 0 when no candidate passed. An SPI
write to ``WIN_START`` in the same cycle as the update wins. A write to
``WIN_SHIFT`` or ``STEP_LIMIT`` in that cycle takes effect after the update,
which uses the earlier value. On the next edge
the active window is loaded from the registers and the first record beat is
offered on ``rec_``. An event on ``ev_`` in the cycle before the first
``rec_valid``, or later, is binned with the recentred window.
A record has ``5 + 3 * CANDIDATES`` beats, listed below.

==================== =================================================
Beat                 Contents
==================== =================================================
0                    ``FRAME_COUNT`` after its increment (1 for the first
                     frame, wraps)
1                    {tag[1:0] of the frame, 6'b0, number of candidates
                     that passed[7:0]}
2                    background count of the frame
3                    threshold
4                    ``WIN_START`` just after the update
5 + 3j               candidate j: {8'b0, bin}
6 + 3j               candidate j: count
7 + 3j               candidate j: centroid
==================== =================================================

The beats of a candidate that did not pass and of an unused slot are zero.
The record and the new window must take effect within 272 core cycles of the
frame's last marker leaving the merge root. The count is derived in section
13.3.

7 Output port
=============

7.1 Signalling
--------------

``out_clk`` is the core clock divided by four (35 MHz), taken from a
rising-edge register. One nibble is sent on each edge of ``out_clk``. Data and
``out_valid`` are launched by falling-edge core clock registers and change
half a core clock period (3.571 ns) after each ``out_clk`` edge. The margins
at the pins are derived in section 14.3. How ``out_clk`` stops at a reset is
given in section 10.

7.2 Packets
-----------

A packet is a whole number of 16-bit beats, each sent as four nibbles, most
significant first. Its first nibble is sampled at a rising edge of
``out_clk``, and ``out_valid`` is high for exactly its nibbles, so a packet
ends where ``out_valid`` falls. The packets are listed below, with ``beam``
0 for A and 1 for B.

=============== ================================================ ============
Packet          Beats                                            Core cycles
=============== ================================================ ============
event           {4'h2 + beam, bin[7:0], time[19:16]},            16
                time[15:0]
record          {4'h4 + beam, 12'h000}, then the beam's record   96 for 12
                (section 6.5)                                    beats
=============== ================================================ ============

Each packet is followed by at least one ``out_clk`` cycle (4 core cycles)
with ``out_valid`` low.

7.3 Priority and rate limit
---------------------------

At a packet boundary a waiting record of beam A goes first, then one of beam
B, then a queued event. A packet in progress is always finished. Records are
never dropped while CONTROL[3] is set. Events leave in the order in which they
arrived, which is the merged order.

In-window events pass a token bucket, an 8-bit token count with a 16-bit
fraction that gains ``EVENT_RATE`` every core cycle. A carry out of the
fraction adds a token one cycle later, and a carry that finds the count at
``EVENT_BURST`` is lost. When ``EVENT_BURST`` is lowered below the count, the
count is clamped to it. The bucket is empty after reset, so the first token
comes 65536 / ``EVENT_RATE`` cycles later. An event takes a token and enters
the 8-entry queue when CONTROL[2] is set, a token is there and the queue has
room. Otherwise it is dropped and counted in ``EVENTS_DROPPED``.

While CONTROL[2] is clear, arriving events are not counted, queued events are
flushed one per cycle into ``EVENTS_DROPPED`` and no event packet starts.
While CONTROL[3] is clear, ``pep_out`` takes and discards the beams' record
beats, one every other cycle, so the beams keep closing frames. A record
already on the port completes, and discarded records are not counted.

8 SPI
=====

SPI is mode 0 (SCK idles low, data sampled on the rising edge and changed on
the falling edge) at up to 10 MHz. A frame is 32 bits while ``spi_cs_n`` is
low, laid out as follows.

========= ================================================================
Bits      Contents
========= ================================================================
0         1 for a read, 0 for a write
1 to 7    register address, most significant bit first
8 to 15   turnaround, MOSI ignored
16 to 31  data, most significant bit first (MOSI for a write, MISO for a read)
========= ================================================================

MISO is launched on the falling edge of SCK from a register in the SCK
domain, and is 0 outside the data bits of a read. The SCK shifter is reset
while ``rst_n`` is low or ``spi_cs_n`` is high, without a synchronizer. In
test mode only ``rst_n`` resets it, so a test-mode frame starts from the
release of ``rst_n``. The handshake registers that carry an access into the core are reset by ``rst_n``
only, so a write survives ``spi_cs_n`` rising right after its 32nd edge.

A write is handed to the core on the 32nd rising SCK edge. A read is handed
over on the 8th rising edge, and its data is loaded into the shifter on the
16th rising edge, after the response toggle has been synchronized over two
SCK edges. A response that has not arrived by then reads as 0. A read of a
global register or of a port counter's core copy returns the value that the
register holds just before the 4th rising core clock edge after SCK rising
edge 8, the edge at which a write handed over at the same point would be
written, so a change at that edge or later is not seen by the read. The
timing is given in sections 13.4 and 13.5.

A read frame that ends after its 8th bit still performs the read, which has
no side effect. A write frame that ends before its 32nd bit has no effect.
SCK edges after the 32nd are ignored. Unmapped addresses read as 0 and ignore
writes.

9 Registers
===========

Registers are 16 bits. Unused bits read as 0, and writes to read-only (RO)
registers are ignored. Write-one-to-clear (W1C) bits are set by the chip,
cleared by writing 1 and left as they are by writing 0. The global registers
are listed below.

========= =============== ===== ========= ===============================================
Address   Name            Type  Reset     Function
========= =============== ===== ========= ===============================================
0x00      ID              RO    0x5045    identification
0x01      CONTROL         RW    0x000F    [0] port A enable, [1] port B enable,
                                          [2] event output enable, [3] record output enable,
                                          [4] marker-missing bits off the pin, from release
                                          1.3 (release 1.2: reads 0, a write does nothing)
0x02      RESET           RW    0x0000    [0] core pipeline reset, [1] port A receiver reset,
                                          [2] port B receiver reset, each held while 1
0x03      STATUS          mixed 0x0000    [0] port A overflow, [1] port B overflow,
                                          [2] parity error, [3] tag error,
                                          [4] port A stopped, [5] port B stopped,
                                          [6] beam A error, [7] beam B error,
                                          [8] port A marker missing,
                                          [9] port B marker missing,
                                          [10] FIFO self-test failed
0x04      LATE            RW    16        latency bound in coarse ticks (11 bits)
0x05      FLOOR_IDLE      RW    16        port cycles before a floor (8 bits)
0x06      STOP_TIMEOUT    RW    1024      empty core cycles before a port is stopped,
                                          within the range of section 5.4
0x07      EVENT_RATE      RW    0x1000    token bucket gain per core cycle, 1/65536 tokens
0x08      EVENT_BURST     RW    16        token bucket depth in events (8 bits)
0x09      SHOT_COUNT      RO    0         rising edges of ``shot``, wraps
0x0A      EVENTS_SENT     RO    0         event packets sent
0x0B      EVENTS_DROPPED  RO    0         events dropped by the rate limit, a full queue
                                          or a flush
0x0C      RECORDS_SENT    RO    0         record packets sent
0x10      A_WORDS         RO    0         port A words taken, hits and markers, written
                                          or dropped
0x11      A_DROPS         RO    0         port A hits dropped at one free entry or none,
                                          and received or substitute markers dropped
                                          at a full FIFO
0x12      A_MARKERS       RO    0         port A markers taken, written or dropped
0x13      A_FLOORS        RO    0         port A floor words written
0x14-0x17 B_WORDS etc.    RO    0         the same for port B
0x18      A_SUBSTITUTED   RO    0         port A substitute markers, written or dropped
0x19      A_STALE         RO    0         port A stale hits dropped
0x1A      B_SUBSTITUTED   RO    0         port B substitute markers, written or dropped
0x1B      B_STALE         RO    0         port B stale hits dropped
0x20+2i   GAIN_i          RW    64        leaf i calibration gain (9 bits, at most 65)
0x21+2i   OFFSET_i        RW    0         leaf i calibration offset (two's complement)
0x30-0x34 BIST_*          \-    \-        FIFO self-test (section 16.4)
0x40-0x4F beam A          \-    \-        the beam registers below
0x50-0x5F beam B          \-    \-        the beam registers below
========= =============== ===== ========= ===============================================

Leaves 0 to 3 are channels 0 to 3 of port A, and leaves 4 to 7 those of port
B. Every other address is unmapped. In the text, ``x_WORDS`` and the like
stand for the register of either port. Counters saturate at 65535, except
``SHOT_COUNT`` and ``FRAME_COUNT``, which wrap. The port counters count in
their port clock domain and are copied into the core, which every read is
served from.

STATUS[5:0] and STATUS[9:8] are sticky and are cleared by writing 1. A clear
written in the same cycle as a set wins, and a level source (a stopped port)
sets its bit again in the next cycle. STATUS[7:6] are read only and follow
the beams' ``frame_error`` outputs, which are cleared through BEAM_STATUS.
STATUS[10] is read only and follows the FIFO self-test's ``failed`` bit.
STATUS[8] is set when the core's copy of ``A_SUBSTITUTED`` changes, and
STATUS[9] when that of ``B_SUBSTITUTED`` changes. A port receiver reset that
clears a nonzero count is such a change, and a count that has saturated sets
its bit no more.

The ``status`` pin is the OR of the STATUS bits. While CONTROL[4] is 1,
STATUS[9:8] are set, read and cleared exactly as before but take no part in
the pin, and every other STATUS bit still drives it. A marker-missing bit
that is set while CONTROL[4] is 1 therefore raises the pin when CONTROL[4] is
cleared, unless it has been cleared first. CONTROL[4] changes nothing else.
It resets to 0 with the rest of CONTROL, so CONTROL still resets to 0x000F
and the pin follows every STATUS bit until software sets CONTROL[4]. The
pin's delay after a source pulse and after a write to CONTROL is given in
section 13.4.

``LATE`` and ``FLOOR_IDLE`` are used in the port clock domains without a
synchronizer. They must be written only while both ports are disabled or
their receivers are in reset, or while the port clock is stopped. Each port
domain copies both registers at every rising edge of its own clock, whatever
the state of its receiver, so a port whose clock is stopped samples neither
register until its clock runs again.

A receiver reset requested in RESET reaches its port domain only through that
port's clock (section 10). While the clock is stopped the receiver is
therefore not in reset, whatever RESET holds, and its idle counts keep the
values they had when the clock stopped. A ``FLOOR_IDLE`` value written in
that time is taken at the first rising port clock edge after the clock
restarts. The floor decisions at that edge still use the value held before
the stop, and the new value applies from the second edge on.

The idle counts count port clock cycles, so a stop adds nothing to them. If
RESET no longer requests the receiver reset when the clock restarts, each
channel's count carries on from its value at the stop, and the channel writes
its next floor once that count reaches the new value. If RESET still requests
it, the receiver enters reset at the second rising edge after the restart
(the third with late synchronizer resolution), and the counts start again at
the end of that reset, as in section 5.1.

The beam registers are at offsets within each beam's range and are listed
below.

====== =============== ===== ======== ===============================================
Offset Name            Type  Reset    Function
====== =============== ===== ======== ===============================================
0      WIN_START       RW    0x4000   window start, in units of 16 time LSBs
1      WIN_SHIFT       RW    4        bin width as a shift (4 bits)
2      THR_SCALE       RW    0x10     threshold scale (8 bits)
3      THR_OFFSET      RW    4        threshold offset
4      STEP_LIMIT      RW    0x0100   largest recentring step (unsigned)
5      BEAM_CONTROL    RW    0x0001   [0] recentring enable
6      FRAME_COUNT     RO    0        frames closed, wraps
7      BACKGROUND      RO    0        out-of-window events of the last closed frame
8      BEST            RO    0        [8] best candidate passed, [7:0] its bin
9      BEAM_STATUS     W1C   0        [0] tag error, [1] count saturated, [2] overrun
10     THRESHOLD       RO    0        threshold of the last closed frame
11     EVENTS          RO    0        events of the last closed frame, in or out of
                                      the window
12-15  BIST_*          \-    \-       bank self-test (section 16.4)
====== =============== ===== ======== ===============================================

In BEAM_STATUS a set in the same cycle as a clear wins.

10 Resets
=========

``rst_n`` asserts every register asynchronously and is released through a
synchronizer in each clock domain except SCK, at the second rising edge of
that domain's clock. The core pipeline (tree, dispatch, the event pipelines of
both ``pep_beam`` and ``pep_out``) has a second synchronizer behind the core
one and leaves reset two core clock edges later. ``rst_n`` alone resets the
FIFO pointers, on both sides at once. The two ends of every pointer pair and
every credit link lie in one reset scope, so no reset leaves pointers or
credits inconsistent. The three register resets are held while their bit in
RESET is 1. Each reset's scope, what it keeps and its minimum length are
listed below.

================ =============================== ============================== ===============
Reset            Clears                          Keeps                          Minimum length
================ =============================== ============================== ===============
``rst_n``        every register                  FIFO and bank contents         100 ns
core pipeline    leaves, links, merge tree,      FIFO contents and pointers,    one SPI frame
(RESET[0])       dispatch, the event pipeline    receivers, calibration and
                 and status registers of both    global registers, STATUS,
                 ``pep_beam``, ``pep_out`` with  ``SHOT_COUNT``, port counters,
                 its queue, bucket and counters  beam settings, register bus
port receiver    capture, word register, shot    FIFO contents and pointers,    40 ns, covered
(RESET[1], [2])  timer, idle counters, shot      a word already handed to the   by one SPI
                 synchronizer, marker wait and   FIFO, which is written whole   frame
                 flags, counters of that port
SCK shifter      bit count, shift registers,     handshake registers            one SCK period
(``spi_cs_n``    MISO
high)
================ =============================== ============================== ===============

The core pipeline reset asserts at the core clock edge that writes RESET[0]
and is released 2 core clock edges after RESET[0] is written back to 0. It is
ignored in test mode. The beam settings (``WIN_START``, ``WIN_SHIFT``,
``THR_SCALE``, ``THR_OFFSET``, ``STEP_LIMIT`` and ``BEAM_CONTROL``) and the
calibration registers keep their values through it, including a ``WIN_START``
that a recentring has updated, and an SPI write to them while it is held takes
effect. The beam status registers read their reset values while it is held
(section 6.1). A port receiver reset reaches the port domain at the second, or
with late synchronizer resolution the third, rising edge of the port clock.

What each port does during each reset is listed below.

================ ========================== ============================ ==========================
Reset            TDC ports                  Output port                  SPI
================ ========================== ============================ ==========================
``rst_n``        words ignored, not counted ``out_clk``, ``out_valid``   frames ignored, MISO 0
                                            and ``out_data`` low
core pipeline    words written into the     ``out_clk`` stops low at the every access served,
                 FIFOs and counted, then    edge that asserts the reset, writes to beam settings
                 dropped once they fill     so its last high phase can   take effect, the beam
                                            be one core cycle (7.1 ns),  status and ``pep_out``
                                            ``out_valid`` low, a packet  registers read their
                                            in progress is cut short     reset values
port receiver    that port's words ignored  normal                       served
                 and not counted
================ ========================== ============================ ==========================

A receiver must discard a packet that ends before its last beat, which is
how a packet cut short by a core pipeline reset appears. ``status`` is low
while ``rst_n`` is low.

The first transfer accepted after each release is listed below.

================ ========= ======================================================
Reset            Port      First accepted after the release
================ ========= ======================================================
``rst_n``        TDC       the word whose high half is sampled at the 3rd or 4th
                           rising port clock edge after ``rst_n`` rises
``rst_n``        SPI       the first frame that starts after ``rst_n`` rises,
                           served from its first bit
core pipeline    TDC       FIFO words from the next shot's marker on (section 5.4)
core pipeline    beams     markers once the bank clear has ended, 128 cycles
                           after the release (section 6.2)
core pipeline    output    events once the empty bucket has gained a token
port receiver    TDC       the word whose high half is sampled at the 3rd rising
                           port clock edge (4th with late synchronizer
                           resolution) after the core clock edge that clears
                           RESET[1] or RESET[2], merged from the next shot's
                           marker on (section 5.4)
================ ========= ======================================================

After a port receiver reset or a core pipeline reset, the shot that is
current at the release is lost in addition to the shots during the reset
(section 5.4). A port receiver reset also clears the receiver's shot
synchronizer and marker-taken flags. If ``shot`` is high at the release, the
receiver sees an edge and writes substitute markers ``MARKER_WAIT`` later
into every channel that has taken no marker since (section 5.1).

11 Floorplan
============

The die is long and narrow. Its width is set by the 32 pads of the south
edge, and the core height follows from the starting utilization. Pad and
macro sizes come from the kit's I/O and SRAM LEF views. The standard-cell
area of 0.52 mm2 for about 30,000 cells is an estimate, so every size below
that depends on it is recomputed from the first synthesis.

11.1 Pad ring
-------------

The pad ring depth is built up from the die edge inward as follows.

=================== ======== =====================================================
Layer               Depth    Basis
=================== ======== =====================================================
seal ring offset    66 um    the rest of the flow's 140 um pad site offset
bond pad            70 um    70 x 70 um bond pad placed outside each pad cell
exit metal          4 um     bridge from the bond pad to its pad cell
pad cell            180 um   every sg13g2_IOPad cell and sg13g2_Corner
pad ring            320 um   sum
=================== ======== =====================================================

The kit's pad cells carry solid metal only 3 um in from their outer edge,
and the kit's rule Pad.fR recommends 7 um of exit metal from a bond pad on
every metal layer. Each bond pad therefore sits 4 um out from its pad cell,
joined to it by a 70 x 4 um bridge on Metal2 to TopMetal2, which gives the
7 um. The database holds the bridge on Metal2 to Metal5, the signal layers,
and chip finishing adds it on TopMetal1 and TopMetal2 in the GDS. The bond
pads then lie 31.7 um from the seal ring.

11.2 Die
--------

Every pad cell is 80 um wide and the corner cell is 180 x 180 um. The 32 south
pads sit on a pitch of 81 um, which leaves a 1 um I/O filler
(``sg13g2_Filler200``) between neighbours so that no two supply pads abut.
The die width is set by that row and the pad ring depth of 320 um on both
sides. The width was fixed at the first floorplan for a pitch of 81.25 um,
so 8 um of filler remain at the row's east end::

    2 x 320 + 32 x 81 + 8 = 640 + 2,592 + 8 = 3,240 um

The other three rows are closed with the kit's I/O fillers
(``sg13g2_Filler200`` to ``sg13g2_Filler10000``, 1 um to 50 um wide) and
have room to spare. The west edge holds 8 pads and the east edge 7 pads,
spread evenly between the corner cells in the order of section 2.2, and the
north edge holds 11 pads.

The die height is the core height of section 11.3 plus the core ring margin
and the pad ring depth at each end. The margin is 40 um at the north end.
At the south end the core's edge is raised to the row grid, 96 rows of
3.78 um from the die's edge, which makes the margin 42.88 um::

    320 + 42.88 + 1,436.40 + 40 + 320 = 2,159.28 um

The die is 3,240 x 2,159.28 um, 6,996,067 um2 (``die_area_um2``).

11.3 Core
---------

The core sits inside the pad ring with a 40 um margin at its west, east and
north edges for the core ring on TopMetal1 and TopMetal2::

    3,240 - 2 x 320 - 2 x 40 = 2,520 um wide

The core height follows from the starting utilization of 52%, counted as
the standard cells of both levels and all twelve SRAMs over the core area.
The floorplan script takes the areas from the synthesized netlists, before
scan flops replace the plain ones and before the spare cells of section
11.8 are added. Each ``pep_beam`` counts by its own synthesized area, banks
included, not by its outline. The script rounds the height up to whole
rows of 3.78 um and starts the core on the row grid, so every row that it
counts is a row of the chip. The figures of run 31 are listed below.

=============================== ================================== ==============
Item                            Source                             Area (um2)
=============================== ================================== ==============
``pep_chip`` standard cells     synthesized netlist                669,227
8 FIFOs (256x32)                8 x 702.83 x 136.97 um             770,133
2 x ``pep_beam``                2 x 221,350, its cells and banks   442,700
total                                                              1,882,061
core at 52%                     1,882,061 / 0.52                   3,619,348
=============================== ================================== ==============

The core height is 3,619,348 / 2,520 = 1,436.25 um, which the script
rounds up to 380 rows (1,436.40 um), from y = 362.88 um to 1,799.28 um in
the die. The core is 2,520 x 1,436.40 um, 3,619,728 um2
(``core_area_um2``), and the starting utilization is 51.99%. Release 1.2
(run 25) counted 382 rows; release 1.4's smaller ``pep_beam`` (section
11.5) gives two rows back. One row holds
2,520 x 3.78 x 0.52 = 4,953 um2 of synthesized area.

The self-test adds 47,109 um2 to the synthesized cells of ``pep_chip`` and
14,589 um2 to each ``pep_beam``, 76,287 um2 in all, which takes 16 rows of
core. These are the differences between the same flow's synthesis of
release 1.1's RTL and of the self-test's RTL, which differ by the
self-test alone.

Releases 1.0 and 1.1 started the core at 360 um, off the row grid, and the
flow's alignment of the core to the rows lost one of the 364 rows counted.
Release 1.1 started at 52.35% to stay within release 1.0's die. Releases
1.2 and 1.4 return to 52% and compare with release 1.1 as follows.

==================== ================================== ================================== ==================================
Figure               Release 1.1                        Release 1.2, run 25                Release 1.4, run 31
==================== ================================== ================================== ==================================
rows counted, placed 364, 363                           382, 382                           380, 380
core                 2,520 x 1,372.14 um, 3,457,793 um2 2,520 x 1,443.96 um, 3,638,779 um2 2,520 x 1,436.40 um, 3,619,728 um2
die                  3,240 x 2,095.92 um, 6,790,781 um2 3,240 x 2,166.84 um, 7,020,562 um2 3,240 x 2,159.28 um, 6,996,067 um2
start utilization    52.4%                              51.9%                              52.0%
==================== ================================== ================================== ==================================

11.4 FIFO field
---------------

The eight FIFOs line the south edge of the core in three rows of three slots.
Every macro is placed in orientation MX, so that its pin edge faces north into
a logic channel above its row. Each leaf sits in the channel above its FIFO
with its read-data capture registers under the DOUT pins. The slots are
assigned as follows.

====== ============== ============================= ==============
Row    West column    Centre column                 East column
====== ============== ============================= ==============
3      A2             merge tree, upper levels      B2
2      A1             B0                            B3
1      A0             A3                            B1
====== ============== ============================= ==============

A 50 um port band runs along the south edge of the core below row 1. It holds
the DDR capture registers of each TDC port directly above their pads and the
final output registers above the output pads. The dispatch sits just north of
the field. The field size follows from the macro size and the channel width::

    width   3 x 702.83 + 2 x 100 (column gaps)             = 2,308.5 um
    height  52.92 + 3 x 230.58 (136.97 + 90 channel, whole rows) = 744.7 um

Releases 1.0 and 1.1 had 70 um channels and 80 um column gaps. The
self-test puts its muxes and compare at each FIFO's pins, in the channel
above the FIFO's row, and with the old spacing global routing overflowed
in the channel above the middle row at the column gaps' mouths (run 25's
record), so release 1.2 widens both. The field is centred in the 2,520 um
core, and its top channel ends 246 um below the blocks.

In core coordinates (origin at the south-west corner of the core), the west
column spans x = 105.6 to 808.4 um, the centre column 908.4 to 1,611.3 um and
the east column 1,711.3 to 2,414.1 um. The rows start at y = 52.92, 283.50
and 514.08 um.

Once global placement has spread the logic, and before any repair, a cell
whose output drives pins of one FIFO only is moved onto that FIFO's pin
edge, directly above its pin. In run 25, global placement had left 85 of
the 416 driven FIFO inputs with their driver on the far side of the macro,
up to 390 um away, and their routes crossed the macro. A FIFO output whose
loads lie more than 40 um from the pin gets a ``sg13g2_buf_2`` on the pin
edge, so that the pin's load is one short wire and one buffer input,
whatever the route (limit 64 fF). The read paths have more than 1.3 ns of
setup slack at the slow corner, which pays for the buffer. A FIFO input
whose driver has no stronger size in the library also gets a
``sg13g2_buf_2`` on the pin edge. These are the address pins behind the
self-test's address muxes, whose last stage is an ``sg13g2_o21ai_1``: in run
26, 56 of them reached their pin with 0.40 to 0.61 ns of slew after routing,
though the driver sat beside the pin.

11.5 Beam partition
-------------------

``pep_beam`` is 1,000 um wide, and its height follows from its synthesized
cells and banks at a starting utilization of 56%, in whole rows of 3.78 um.
The core's west edge and width lie on the site grid as in release 1.1
(x = 5.28 um to 994.56 um, 989.28 um wide), which keeps the block's supply
pins where they were. The core's south edge is raised to the row grid at
7.56 um, and the die ends 5.04 um above the core. The height is derived
below::

    cells   synthesized netlist (run 31)                   = 106,315 um2
    banks   2 x 419.95 x 136.97 um                         = 115,041 um2
    core    221,356 / 0.56 = 395,279 um2, / 989.28         =  399.56 um
    rows    rounded up to 106 rows                         =  400.68 um
    die     7.56 + 400.68 + 5.04                           =  413.28 um

The block is 1,000 x 413.28 um, 413,280 um2, and starts at 55.8%. Release
1.2's block (run 25) had 110,346 um2 of cells in 108 rows and a die of
420.84 um. Release 1.4's block, without the recentring step's 52 registers,
has 4,031 um2 less and two rows fewer. Release 1.1 counted 102 rows and
lost one to the row grid, which gave 101 rows in a die of 395.64 um. One
row holds 2,094 um2 of synthesized area, so the self-test's 14,589 um2
takes 7 rows.

The two banks sit side by side along the block's north edge in orientation
R0 with their pins facing south, and take 2 x 419.95 = 839.9 um of its
width. The pins are on the south edge, facing the dispatch and
``pep_out``. Each interface keeps its pins together, in the order of their
names, on every second Metal2 track (0.96 um), and starts where release 1.1
placed it, as listed below. The block's pins are therefore those of release
1.1, whatever the block holds inside.

================================================ =================
Interface                                        First pin x (um)
================================================ =================
``scan_en``, ``scan_in``, ``scan_out``           58.08
``ev_``                                          85.92
``clk``                                          113.76
``hit_``                                         141.60
``reg_``, ``reg_rst_n`` included                 344.16
``frame_``                                       477.60
``rec_``                                         532.32
``rst_n``                                        578.40
``test_mode``                                    579.36
================================================ =================

``u_beam_a`` takes the north-west corner of the core and ``u_beam_b`` the
north-east corner. The core regions of run 25
are listed below, in core coordinates.

==================== =================== ===================
Region               x (um)              y (um)
==================== =================== ===================
port band            0 to 2,520          0 to 50
FIFO field           105.6 to 2,414.1    52.9 to 744.7
``u_beam_a``         0 to 1,000          990.4 to 1,411.2
``u_beam_b``         1,520 to 2,520      990.4 to 1,411.2
==================== =================== ===================

The FIFO rows are 230.6 um apart, which leaves channels of 93.6 um above
each row. Between the field and the blocks 245.7 um remain, which hold the
dispatch, ``pep_out`` and the link stages. The 520 um between the two blocks
holds the SPI shifter, the register hub and the clocking logic under the
seven north signal pads.

11.6 Size
---------

The first synthesis of both levels (slow library, the flow's area script)
gives the cell counts below, without the pads and SRAMs. The plan's
estimates are shown beside them.

======================================== ========= ==============
Unit                                     Cells     Plan estimate
======================================== ========= ==============
receivers (2 x ``pep_rx``)               2,122     1,800
FIFO control (8 x ``pep_fifo``), syncs   2,894     2,000
port counter copies (2 x ``pep_port``)   1,150     \-
leaves (8 x ``pep_leaf``)                6,837     4,400
merge nodes with queues (7)              17,450    2,940
dispatch, link stage, merge glue         917       200
``pep_out``                              2,272     2,000
``pep_spi`` and register hub             1,760     1,800
clocking and resets                      100       400
``pep_beam`` (2 x 6,125)                 12,250    11,200
Total                                    47,802    26,740
======================================== ========= ==============

The merge queues set the size. Each node input holds 4 to 10 items of 24
to 27 bits in flip-flops, because the credit round trip needs that depth
for one item per cycle, and the plan's 420 cells a node cannot hold them.
``CANDIDATES``, the only size parameter, is therefore set to 2, its
smallest accepted value and the nearest to the planned 30,000 cells. At 4
each ``pep_beam`` had 7,313 cells, so the choice saves about 2,400 cells.
The planned size of the design is corrected to about 48,000 cells, within
the limits of 36,000 cells for ``pep_chip`` and 12,000 for ``pep_beam``
with their allowance of half as much again at synthesis.

11.7 Clock trees
----------------

Each clock gets a buffered tree from the kit's clock buffers. A leaf buffer
drives at most 8 sinks, because the Liberty fanout limit of 8 binds clock
nets too, and the trunk is buffered every 100 um. The tree builder gives the
macro clock pins a short tree of their own and leaves it unbalanced, so after
the tree each macro clock pin is moved onto a buffer of its own beside the
pin. That buffer is fed from the net of the register tree whose arrival puts
the pin at its target, listed below against the registers' mean arrival of
the same clock at the slow corner. A FIFO's write port clock comes through
the self-test's clock select (section 16.2), so the select's functional
input is moved in its place.

=========================== ============================== ===================================
Clock pin                   Target                         Reason
=========================== ============================== ===================================
FIFO read port (``B_CLK``)  0.8 ns before the registers    read data reaches the leaf's capture
                                                           register earlier, and the address
                                                           and data inputs gain 0.8 ns of their
                                                           1.15 ns hold
FIFO write port (``A_CLK``) 0.8 ns before the port's       write inputs gain the same share of
                            registers                      their hold
histogram bank, both ports  0.5 ns before the registers    input hold, while the increment and
                                                           forward path keeps its setup margin
``pep_beam`` ``clk``        the block's own insertion      the block's registers line up with
                            delay before the registers     the chip's
Falling-edge port registers the mean of their clock's      the pad and the tree pass a falling
(TDC capture, output        rising-edge registers, by the  edge later than a rising one: on the
launch)                     falling edge                   first routed chip these registers
                                                           were 0.7 ns to 1.0 ns late, where a
                                                           port register may lie 0.5 ns (core
                                                           clock) or 0.6 ns (TDC clocks) from
                                                           the mean
=========================== ============================== ===================================

A falling-edge register takes its clock through an inverter, and it is the
inverter's input that is moved.

The block's insertion delay is the mean clock arrival at its registers from
its ``clk`` pin, as measured on the routed block when its slow view is
written. The first routed run measured 1.01 ns (slow) and 0.47 ns (fast)
inside ``pep_beam`` and a mean insertion of 2.8 ns for the chip's core
registers at the slow corner.

Once the tree is built, the constraints are read again, so that the port
budgets count from the tree's mean arrival, and timing is then repaired.
That repair sees func mode only. In shift mode every register clock comes
from ``clk``, so the crossings become paths within one clock, the inputs
count from the pin edge and ``rst_n`` reaches every register directly:
hold and removal miss there by up to 2.4 ns. A second session after the
tree repairs them with the shift constraints on placement estimates.

The tree builder moves each clock gate to the centre of its registers'
bounding box before it builds the trees (139 of the 141 gates on run 26's
placement). Where that centre lies inside a macro, legalization puts the
gate on one side and the tree above it reaches round the macro, so at
placement the registers of such a gate are split by the side of the macro
they lie on, and each side but the largest gets a copy of the gate, fed
like it (five copies for four gates on run 26's placement, among them leaf
5's item gate, whose registers lay 12 below FIFO B2 and 12 above it).

The tree builder also hangs a register that its clustering leaves alone
straight on an upper level's net, one or more buffer stages ahead of the
registers round it. In run 26, 15 ``clk`` registers on fifth-level nets came
up to 0.598 ns before the registers' mean at the slow corner, over the
budget of section 13.6. After the tree, each register on a net that also
drives tree buffers is therefore moved onto a leaf net of the same tree
within 200 um, directly or through a ``sg13g2_buf_2`` of its own, or onto a
buffer of its own from its first net, whichever lands it nearest its
clock's mean arrival.

Where the upper segments of a small tree are short, the tree builder puts
no buffer on them, and one buffer can drive every buffer of a lower level.
After the tree, any clock buffer with more than 8 loads is therefore copied
beside itself, fed from the same net, and its loads are shared out.

After routing, a repair round reads the routed chip with parasitics
extracted from its wires. It first stops on any routed net with loads that
has no parasitics, and brings each ``pep_beam`` copy's clock pin onto its
target (section 13.6). The tree builder takes a clock gate's clock pin for
a sink and does not count the branch below it, so a gate whose latest
register comes more than 0.40 ns after the ``clk`` registers' mean has its
clock pin moved, like a macro pin, onto a buffer fed from the net that
lands its registers on the mean. In shift, each TDC clock mux passes
``clk`` into the whole TDC tree from its test input, which the tree builder
hangs on a leaf net of ``clk``, so that the TDC registers would come one
whole TDC tree after the mean. A mux whose registers come more than 0.30 ns
after the mean in shift has its test input moved in the same way, first in
the shift session right after the tree, ahead of its hold repair, and again
in the round. Moved only after routing, as in release 1.1, the test input
left the delay cells that the earlier hold repair had put on the TDC data
inputs, and the TDC input setup time grew from 4.17 ns to 5.44 ns. Clock pins over
sign-off's clock-slew bar are then found in a session with the typical
corner alone (the bar is 150 ps there, and the round takes 135 ps), and
each such net's driver is copied beside its slow pins, fed from the
driver's own input net, so that those registers keep their level of the
tree. The changed clock nets are routed in detail and the chip is extracted
again before any hold repair. The round then repairs shift-mode setup (each
output has 10 ns of the shift period) and hold, then slew, capacitance,
fanout, setup and hold in func on the extracted parasitics, and routes
again only the nets whose pins were added, moved or resized. New and
resized cells are legalized with the logic cells near them free to move;
every other cell stays where it was. That routing moves other wires too
(on run 25 a clock net's capacitance grew by a third), so the result is
extracted once more and a closure session repeats the shift and func
repairs on it, with the same margins. The closure's result is extracted
once more, and a last session only resizes cells on setup paths under the
margin and routes their nets, before the final report. Each extraction
takes the slow corner's wire capacitance at 1.12 times nominal and the fast
corner's at 0.88, as sign-off does.

Every reset net with more than 16 loads, most of them asynchronous reset
pins, is built as a tree at placement, before the resizer's own fanout
repair. The loads are halved along the wider side of their spread until a
group holds at most 8, each group gets a buffer at its centre
(``sg13g2_buf_4`` at the registers, ``sg13g2_buf_8`` above), and the
buffers are grouped the same way until the driver has at most 8 loads. In
run 25 the resizer's repair had strung 20 buffers, most of them
``sg13g2_buf_1``, from the core reset synchronizer to FIFO A2's pointer
synchronizers, and recovery missed by 0.275 ns at the slow corner.

11.8 Spare cells
----------------

Both levels carry clusters of spare cells for later metal-only changes.
Each cluster holds what one likely change needs: a register bit with its
load select and a gate of its next state, a gate in a compare or an enable
term, or an inverted polarity. The cells of a cluster are listed below.

========================= ===== ===================================================
Cell                      Count Use
========================= ===== ===================================================
``sg13g2_sdfrbpq_1``      1     register bit, the design's own scan flop, with reset
``sg13g2_mux2_1``         1     the bit's load select, or a select in a data path
``sg13g2_nand2_1``        1     enable or compare term
``sg13g2_nor2_1``         1     enable or compare term
``sg13g2_a21oi_1``        1     next-state term (AND into OR)
``sg13g2_o21ai_1``        1     next-state term (OR into AND)
``sg13g2_xnor2_1``        1     bit of an equality compare, or a switched polarity
``sg13g2_inv_1``          2     inverted polarity
``sg13g2_buf_2``          1     a patched net that runs to the edge of the reach
``sg13g2_tielo``          3     ties every input low, at most 8 inputs each
========================= ===== ===================================================

Drive 1 matches the synthesized logic around the clusters, in which
``nand2_1``, ``inv_1``, ``nor2_1``, ``o21ai_1`` and ``a21oi_1`` are the most
common gates and ``xnor2_1`` is more common than ``xor2_1``. A cluster takes
39.36 um of one row (149 um2) and its ties 5.76 um (22 um2).

The clusters are placed after global placement, ahead of repair, by
``flow/scripts/pep_spares.tcl``. The number of clusters is planned at 1% of
the level's placed cells. A grid over the core, with its pitch set by the
planned number and the area that the macros leave free, gets a cluster in
each tile that holds at least half the cells that one cluster serves, at
the logic cell nearest the centroid of the tile's cells. A cluster then
goes to every place where a cell of a listed unit would otherwise lie
farther than 140 um from all clusters. The remaining 10 um of the 150 um
reach is left for legalization. Each cluster lies in one row segment,
fixed on its sites, so that legalization moves the logic around it and the
cluster stays in one piece.

Every input of a spare cell is tied low by a tie cell of its own cluster,
and every output is left open. The flop's clock pin is tied with its other
inputs, which keeps it off the clock trees, and the flop is held in reset.
The gates and the tie cells are ``dont_touch``, so that repair leaves them
alone. The flops are not, because the tree builder stops on a
``dont_touch`` flop (ODB-0370). Supply pins are joined before ``dont_touch``
is set, because a global connection skips a ``dont_touch`` cell. The spare
cells count in power and leakage like every other cell.

A cell is named ``spare_<cluster>_<kind>_<n>`` (for example
``spare_07_nand2_0``), its tie cells ``spare_<cluster>_tie_<n>`` and their
nets ``spare_<cluster>_low_<n>``. Clusters are numbered by rows of the grid
from the south-west. The step writes each cluster's place and the unit or
module it serves to ``reports/spares.rpt`` of its level. A change that uses
a spare flop connects its clock pin to a leaf net of the clock tree near
the cluster.

Each listed unit must have a cluster within 150 um of every one of its
synthesized cells, measured from the centre of the cluster's cells. Buffers
that repair adds carry the name of their net's module but lie wherever the
net runs, and are not counted. The listed units are every leaf, merge node,
the dispatch, ``pep_out``, the register hub and each receiver in
``pep_chip``, and the window, histogram, finder and record logic in
``pep_beam``. The figures of run 24 at the spare cell step are listed below.

============================= ================== ==================
Figure                        ``pep_beam``       ``pep_chip``
============================= ================== ==================
grid                          6 x 2 tiles of     13 x 8 tiles of
                              165 x 204 um       194 x 181 um
clusters (grid, coverage)     11 (6, 5)          66 (40, 26)
spare cells, tie cells        110, 33            660, 198
share of the placed cells     1.21%              1.44%
area                          1,876 um2          11,256 um2
largest distance to a cluster 128.5 um           136.8 um
unit with the largest         record             port A receiver
============================= ================== ==================

The share is above the plan of 1% because the coverage rule adds clusters
where the logic lies in narrow channels. It falls to about 1.1% once repair
has added its buffers. The floorplan check prints the largest distance of
each unit again on the placed database.

The floorplan check (``make beam-check``, ``make chip-check``) holds the
placed level to this plan. Every planned cluster must be complete, with
its supply pins on their nets, every input on a tie cell's net, every
output open and every gate and tie ``dont_touch``. The share must lie
between half and twice the plan, and every synthesized cell of a listed
unit within 150 um of a cluster.

A change on metal only keeps every cell and filler in its place and every
layer below Metal1, and builds its logic by reconnecting spare cells. No
cell is added, moved, resized or removed, and an unused spare keeps its
ties. On a changed level the floorplan check takes the change's list of
used spare cells, accepts those cells as connected and still holds every
other cluster complete.

Release 1.3 is the first such change (ECO 1). It adds CONTROL[4] (section
9) to release 1.2's routed ``pep_chip`` with six gates of the cluster at
the register hub (47) and the flop of the next cluster east (48), which
holds the new bit on the gated clock of the global registers and joins
scan chain 1. Cluster 47's own flop was not taken, because a Metal2 wire
of another net crosses its output pin, where the new net's only via would
land. The wiring changes on Metal1 to Metal4 and Via1 to Via3 only. Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 with their
fill, every layer below Metal1 and the seal ring are those of release 1.2,
and ``pep_beam`` is release 1.2's block.

Release 1.4 is a new layout of both levels, because its ``pep_beam``
changes (sections 6.2 and 6.5) need more logic than the spare cells hold.
CONTROL[4] is part of its RTL, and every spare cell of both levels is
unused again.

12 Power
========

The core runs from four core supply pairs on the west, east and north edges.
No core supply pad sits on the south edge, where the FIFOs draw current, so
the grid carries that current up from the core ring. Static IR drop is shared
between the levels, because their drops add. The shares are listed below.

============== ============ ==================================================
Level          IR drop      Grid
============== ============ ==================================================
``pep_chip``   2.0%         ring, TopMetal1 and TopMetal2 stripes, Metal1
                            rails, Metal5 straps over the FIFOs
``pep_beam``   1.0%         TopMetal1 stripes (its supply pins), Metal1 rails,
                            Metal5 straps over the banks
total          3.0%         the limit per rail
============== ============ ==================================================

The core ring is on TopMetal1 and TopMetal2 (5.0 um wide, 2.0 um apart)
inside the 40 um ring margin and is joined to the supply pads. TopMetal1
stripes run north to south and TopMetal2 stripes east to west, each 2.2 um
wide at a 50.4 um pitch. Metal1 rails under the standard-cell rows are joined
to the TopMetal1 stripes.

The SRAM supply pins run north to south on Metal4, below anything the cell
grid reaches. Metal5 straps, 2.0 um wide at a 20 um pitch, therefore cross
each SRAM and rise to TopMetal1. ``pep_beam`` brings its own grid with its
supply pins on TopMetal1, and the chip's TopMetal2 stripes drop vias onto
them. Signals use Metal1 to Metal5. DC current density is held to the
limits of the technology LEF.

12.1 Power by unit and register group
-------------------------------------

The figures below are release 1.0's, from run 18's databases, written by
``make power-report`` (``scripts/power_split.py``). Sign-off's figure is the
mean over the whole workload run (303.0 us). The traffic window runs from
the first to the last TDC word at the pins (20.04 us to 145.12 us), and the
rest is the whole run's energy less the traffic window's, over the other
177.9 us. Clock pins are the internal power of each register's clock pin,
found by computing the register's power again with that pin held still.
Each clock tree cell is shared among the register groups below it by their
number of sinks. Each ``pep_beam`` counts with its own sign-off's 9.954 mW.

The split of the whole run by unit is given below, in mW, with each unit's
total in the two windows.

========================== ====== ====== ========= ===== ====== ====== ======= ======
Unit                       Clock  Clock  Registers Logic Macros Whole  Traffic Rest
                           pins   tree   (other)         pads
========================== ====== ====== ========= ===== ====== ====== ======= ======
receivers                  0.87   1.59   0.23      0.24  0.00   2.94   3.00    2.89
FIFO control               2.49   4.35   0.18      0.07  0.00   7.09   7.26    6.97
FIFO SRAMs                 0.00   0.28   0.00      0.03  0.50   0.81   1.68    0.20
port counters              1.88   2.28   0.02      0.21  0.00   4.40   4.43    4.37
leaves (eight)             6.78   7.95   0.18      0.09  0.00   14.99  15.16   14.88
node 0                     2.57   2.72   0.03      0.08  0.00   5.40   5.46    5.36
node 1                     2.57   2.68   0.03      0.07  0.00   5.36   5.42    5.31
node 2                     2.58   2.71   0.03      0.08  0.00   5.40   5.46    5.35
node 3                     2.87   3.08   0.03      0.08  0.00   6.06   6.11    6.02
node 4                     1.34   1.50   0.05      0.11  0.00   3.00   3.21    2.86
node 5                     1.36   1.56   0.05      0.11  0.00   3.08   3.28    2.94
node 6 (root)              1.32   1.51   0.08      0.18  0.00   3.10   3.43    2.86
dispatch and link stages   0.97   1.01   0.08      0.08  0.00   2.14   2.25    2.06
``pep_out``                2.29   2.47   0.05      0.09  0.00   4.90   5.01    4.82
SPI and register hub       2.25   2.31   0.02      0.00  0.00   4.59   4.68    4.53
clocking                   0.16   0.18   0.00      0.00  0.00   0.34   0.34    0.34
``u_beam_a``, ``u_beam_b`` 0.00   0.15   0.00      0.00  19.91  20.07   20.07   20.07
pads                       0.00   0.01   0.00      0.00  4.74   4.75   5.11    4.50
top-level buffers          0.00   0.00   0.00      0.37  0.00   0.37   0.52    0.27
tree balance loads         0.00   0.94   0.00      0.00  0.00   0.94   0.94    0.94
total                      32.32  39.29  1.05      1.91  25.14  99.72  102.83  97.53
========================== ====== ====== ========= ===== ====== ====== ======= ======

The clock pins and the tree take 71.6 mW in both windows, so the traffic
adds only 3.1 mW to the mean. The timer takes each SRAM's power from its
pins' mean activity, which does not add over windows, so the FIFO SRAMs'
rest figure is not a measurement. The register groups are listed below with
their clock power (pins and tree, whole run) and their load rate. The rate
is the share of clock cycles in which a register takes a new value, first
as the mean over the group's registers and then, in parentheses, for any
register of the group in one module instance. A load of an unchanged value
is not seen, so the rates are lower bounds of the enables. Port-side groups
count port cycles (20 ns), the SPI shifter SCK cycles, all others core
cycles.

====================================== ===== ====== =============== ===============
Register group                         Bits  Clock  Rate, traffic   Rate, rest
                                             (mW)
====================================== ===== ====== =============== ===============
node queue ring entries                1674  17.91  0.034 (0.151)   0.002 (0.009)
leaf pipeline                          728   8.17   0.067 (0.347)   0.009 (0.078)
node queue head                        378   4.04   0.151 (0.151)   0.009 (0.009)
node queue next                        378   3.99   0.151 (0.151)   0.013 (0.013)
register bus stages                    304   3.49   0.000 (0.000)   0.001 (0.014)
FIFO write pointers and store          496   2.71   0.280 (0.993)   0.126 (0.648)
synchronizers                          312   2.63   0.012 (0.024)   0.005 (0.010)
``pep_out`` record and event queue     234   2.56   0.004 (0.006)   0.000 (0.000)
leaf calibration registers             200   2.50   0.000 (0.000)   0.000 (0.000)
leaf read-data capture                 192   2.35   0.146 (0.263)   0.034 (0.067)
port counter copy, core side           192   2.35   0.107 (0.107)   0.035 (0.035)
node output register                   196   2.14   0.277 (0.430)   0.022 (0.029)
FIFO read pointers                     144   1.71   0.107 (0.160)   0.030 (0.045)
leaf control, credits and tags         152   1.70   0.014 (0.169)   0.005 (0.055)
node queue pointers and valid bits     132   1.42   0.074 (0.245)   0.006 (0.027)
``pep_out`` packet                     99    1.13   0.027 (0.371)   0.000 (0.003)
port counter copy, port side           192   0.98   0.300 (0.300)   0.097 (0.097)
receiver counters                      191   0.96   0.167 (1.000)   0.030 (0.177)
node compare state and credits         80    0.88   0.141 (0.539)   0.015 (0.062)
receiver shot timer, floors and state  157   0.80   0.405 (1.000)   0.351 (0.924)
hub configuration registers            63    0.73   0.000 (0.000)   0.000 (0.000)
dispatch beam outputs                  52    0.57   0.200 (0.748)   0.000 (0.002)
``pep_out`` counters                   48    0.54   0.004 (0.012)   0.000 (0.000)
port handshake and flags               44    0.49   0.031 (0.215)   0.031 (0.214)
dispatch stage and frame tracking      44    0.48   0.088 (0.250)   0.002 (0.007)
SRAM and ``pep_beam`` clock pins       --    0.44   --              --
receiver DDR capture                   44    0.44   0.498 (1.990)   0.499 (1.998)
merge port watchdog                    36    0.43   0.470 (0.786)   0.601 (0.999)
link stage                             29    0.30   0.137 (0.309)   0.023 (0.063)
``pep_out`` rate limit                 25    0.29   0.377 (1.000)   0.375 (0.999)
other groups (nine)                    232   1.54   --              --
====================================== ===== ====== =============== ===============

The nine smallest groups are the hub status, receiver word assembly, the
output launch and divider, merge flags, port configuration copies, shot
count, reset synchronizers, SPI shifter and scan lockup latches. The DDR
capture rate is above one because it loads on both edges. The tree balance
loads (0.94 mW) feed no register and are left out of the groups.

``pep_beam`` on its own testbench's workload (127.2 us) is split below.
Its rates are given on that workload and inside the chip's workload for
``u_beam_a`` (``u_beam_b`` differs by at most 0.002). The beam's own
testbench keeps its histogram and record busier than the chip's workload,
so its sign-off figure, which the chip counts, is the higher one.

=============================== ===== ====== =============== =============== ===============
Register group                  Bits  Clock  Rate, own bench Rate, chip      Rate, chip rest
                                      (mW)                   traffic
=============================== ===== ====== =============== =============== ===============
record                          186   1.99   0.046 (0.447)   0.001 (0.009)   0.000 (0.002)
histogram pipeline              132   1.48   0.077 (0.643)   0.051 (0.656)   0.000 (0.002)
window counters and frame state 109   1.14   0.101 (0.962)   0.107 (0.998)   0.021 (0.332)
window stage pipeline           104   1.08   0.185 (0.641)   0.184 (0.723)   0.000 (0.002)
finder threshold multiplier     76    0.83   0.008 (0.019)   0.002 (0.005)   0.000 (0.001)
candidate list                  209   0.69   0.021 (0.222)   0.006 (0.058)   0.002 (0.020)
beam configuration registers    61    0.66   0.000 (0.002)   0.000 (0.000)   0.000 (0.000)
beam status and read data       44    0.47   0.003 (0.011)   0.000 (0.000)   0.000 (0.000)
finder state                    33    0.35   0.057 (0.226)   0.015 (0.059)   0.005 (0.021)
window registers                20    0.21   0.000 (0.000)   0.000 (0.000)   0.000 (0.000)
SRAM clock pins                 --    0.12   --              --              --
=============================== ===== ====== =============== =============== ===============

Of the block's 9.95 mW, 4.46 mW is register clock pins and 4.68 mW the
clock tree. The candidate list already runs on its own gated clock, which
is why its clock power is low for its size.

12.2 Clock gating
-----------------

Register groups that hold their value in most cycles take their clock through
a clock gate (``pep_clock_gate``, the kit's ``sg13g2_slgcp_1`` with its test
enable). Each gate stands beside its group, after the clock trunk, and its
tree branch serves only that group. The test enable of every gate is
``test_mode``, so that every gate passes the clock in ``shift`` and in
capture. A gate serves at least 8 flops.

A group's enable is its load condition of release 1.0, or a registered
condition that contains it, so that the register still loads exactly when
it did. A group whose registers reset asynchronously also has the reset in
its enable. Otherwise a reset held from power-up would see no clock edge,
which the simulations do not model as a reset.

The gates of ``pep_chip`` are listed below, with the number of gates of each
kind over the whole chip.

=================================== ===== ===== ==================================== ======================================
Group                               Gates Flops Enable                               Load condition kept
=================================== ===== ===== ==================================== ======================================
merge node queue ring               14    1,674 ``push``                             exact
merge node queue ``head``           14    378   ``head_valid | push``                narrowed, see below
merge node queue ``next``           14    378   ``next_valid | push``                narrowed, see below
merge node ``out_item``             7     189   both heads valid                     exact (a move needs both heads)
leaf ``gain_value``                 8     72    ``gain_write``, or reset             exact
leaf ``offset_value``               8     128   ``offset_write``, or reset           exact
leaf ``capture_word``               8     176   ``read_pending``                     narrowed
leaf ``calibrate_*``                8     304   ``capture_valid``                    narrowed
leaf ``sum_*``                      8     208   ``calibrate_valid``                  narrowed
leaf ``out_item``                   8     216   ``sum_valid | discarding``           narrowed
pep_out queue entry                 8     232   entry's push                         exact
pep_out formatter                   1     38    packet start or slot end             exact
pep_out counters                    3     48    each counter's increment             exact
pep_out register read data          1     16    register read                        exact
register hub access                 1     24    new SPI request                      exact
register hub issue                  1     40    access valid                         exact
register hub stage and bus, by unit 6     126   the unit's stage or bus valid        exact
register hub global settings        1     66    global register write                exact
register hub response               1     16    response pending                     exact
dispatch event registers            2     50    delivery to the port's beam          exact
port copy registers (core clock)    2     192   copy request seen                    exact
=================================== ===== ===== ==================================== ======================================

Every group with an asynchronous reset also has the reset in its enable.

The gates of each ``pep_beam`` are listed below.

=================================== ===== ===== ==================================== ======================================
Group                               Gates Flops Enable                               Load condition kept
=================================== ===== ===== ==================================== ======================================
settings, ``best``, ``threshold``   1     86    register write or result valid       exact
frame state and window              1     80    marker, window load or bin close     exact
``background``, ``events``          1     32    bin close or a counted bin           exact
record sequence and ``centroid``    1     70    list done, record busy or beat valid exact
divider                             1     45    divide state or a step still moving  exact
finder sequence                     1     28    scan busy, start or frame close      exact
finder multiplier                   1     76    scan start or a step still moving    exact
candidate list (release 1.0)        1     209   finder not idle                      exact
=================================== ===== ===== ==================================== ======================================

Every gate is placed by the placer beside its group and takes its clock from
the trunk of its clock's tree. The tree builder builds a branch of its own
below each gate, and the clock-tree step keeps every SRAM clock pin, each
``pep_beam`` clock pin and the falling-edge port registers on nets ahead of
every gate. A gate whose registers come late is moved up the tree by the
repair round (section 11.7).

The savings expected from the figures of section 12.1 are the group's clock
power (pins and tree) times the share of cycles in which its gate stays
closed, taken from the rates of any register of the group in one instance.
They are upper bounds, because the trunk up to each gate still toggles.

=================================================== ======== ==================
Gates                                               Clock    Expected saving
                                                    (mW)     (mW, whole run)
=================================================== ======== ==================
node queue rings                                    17.91    16.7
node queue ``head`` and ``next``                    8.03     7.0
node output registers                               2.14     1.7
leaf pipeline and read-data capture                 10.52    8.6
leaf calibration registers                          2.50     2.5
register hub stages, bus and settings               4.22     4.2
``pep_out`` queue, formatter and counters           4.23     4.0
port counter copies, core side                      2.35     2.2
dispatch event registers                            0.57     0.4
each ``pep_beam``, on its own testbench             9.95     4.0
=================================================== ======== ==================

These stay on free-running clock nets:

* the SRAM clock pins, whose Liberty charges no power for an idle edge and
  whose early clocks carry the FIFO read path and the input hold (section
  11.7),
* the port-path registers (TDC capture, output launch, ``status``, the SPI
  shifter) and the ``pep_beam`` port registers,
* every synchronizer stage and the toggles that feed one, the FIFO pointers
  and the queue pointers of ``pep_out``,
* the one-cycle loops. Each node's compare and refill keeps its margin
  because the ``head`` and ``next`` gates open on registered valid bits and
  the pop decision stays on the registers' load condition, and the node
  output gate opens on the two heads' valid bits. The histogram's increment
  with same-bin forward is left ungated.
* every register of the TDC clock domains (the receivers and the port side
  of each port's counter copy). Gates there gave 144 of each TDC clock's
  652 registers a branch of their own, which moved the rising-edge setup
  time of the TDC inputs from 4.17 ns (release 1.0) to 5.36 ns and 5.63 ns
  (runs 19 and 20, budget 5.50 ns, section 13) and left port A's registers
  0.409 ns from their mean (0.40 ns allowed), for at most 1.9 mW of clock
  power (section 12.1, receiver counters and the port-side copy).
* the groups whose enable is high in most cycles (the receiver's shot timer
  and DDR capture, the rate limiter, the merge port watchdog,
  ``frame_age``) and groups of fewer than 8 flops.

Some registers load less often than in release 1.0, and their valid bit
keeps every skipped load unread. They are listed below. Chip testbench case
``idle_gaps`` drives each of them through the skipped loads and the loads
that follow.

============================== ======================= ===================================
Register                       Valid bit               Release 1.0 loaded also
============================== ======================= ===================================
node queue ``head``            ``head_valid``          every cycle while the queue is empty
node queue ``next``            ``next_valid``          every cycle without a next item
leaf ``capture_word``          ``capture_valid``       every cycle
leaf ``calibrate_*``           ``calibrate_valid``     every cycle
leaf ``sum_*``                 ``sum_valid``           every cycle
leaf ``out_item``              ``out_valid``           every cycle
============================== ======================= ===================================

13 Timing budgets
=================

13.1 Core clock
---------------

The core clock period is 7.1428 ns in ``func`` and 40 ns in ``shift``. A
setup check pays 0.2 ns of uncertainty and a hold check 0.05 ns. Every path is
derated by 5%, so late paths count 1.05 times and early paths 0.95 times their
delay. A register-to-register path at the slow corner therefore has the
following time for clock-to-output, logic, wire and setup::

    7.1428 - 0.2 = 6.943 ns, or 6.943 / 1.05 = 6.61 ns before derating

Standard-cell figures below come from the kit's slow standard-cell Liberty
(1.08 V, 125 C). A register (``sg13g2_dfrbp_1``) takes 0.45 ns to 0.48 ns from
clock to output and needs 0.22 ns of setup. A simple gate takes 0.14 ns to
0.34 ns at light load.

13.2 Path budgets
-----------------

SRAM figures come from the kit's slow SRAM Liberty (1.08 V, 125 C) at
ordinary conditions, a clock slew of 0.1 ns to 0.2 ns and 5 fF to 10 fF on
each output. The path budgets at the slow corner are listed below.

=============================== =========================================================
Path                            Budget
=============================== =========================================================
256x32 read to capture          access 5.19 ns to 5.35 ns, derated 5.61 ns. Then
                                6.943 - 5.61 - 0.22 leaves 1.11 ns for wire and skew.
256x16 read to capture          access 5.01 ns to 5.17 ns, derated 5.43 ns, leaving
                                1.29 ns.
SRAM input hold                 address 0.70 ns to 1.01 ns, write data 0.91 ns to
                                1.07 ns (256x32) and 0.69 ns to 0.85 ns (256x16),
                                enables up to 0.57 ns. The budget is 1.15 ns, which
                                covers clock slews up to about 0.3 ns.
merge node compare and select   23-bit key compare, 2:1 select and queue update in one
                                cycle. 6.61 - 0.48 - 0.22 = 5.9 ns, about 15 levels at
                                0.4 ns each with wire.
histogram increment and forward 16-bit saturating increment and 3:1 select in one
                                cycle, within the same 5.9 ns, beside the bank's pins.
node links, dispatch, pep_out   register to register, at most 600 um of wire a stage.
crossings, asynchronous inputs  at most 7.0 ns to the first synchronizer stage.
=============================== =========================================================

The read paths close only with the capture registers at the DOUT pins and
the SRAM clock pins balanced early. A register that drives an SRAM input
directly gives about 0.45 ns of clock-to-output, so about 0.75 ns more must
come from delay cells or from the early SRAM clock. At the fast corner
(1.32 V, -55 C in the SRAM Liberty) the SRAM input hold is at most 0.48 ns and
the access 1.85 ns to 1.96 ns.

13.3 Frame deadline
-------------------

The surface record and the new window must take effect within 272 core
cycles (1.943 us) of the frame's last marker leaving the merge root. The
first ``rec_valid`` and the new active window come on the same edge. With
``N`` = ``CANDIDATES`` and ``P`` the number of candidates that passed, the
stages add up as follows.

=================================================== ==================
Stage                                               Cycles
=================================================== ==================
dispatch                                            2
input register, close decision, shift into the      3
read stage
drain of the last increment, finder start           2
scan, two bins a cycle                              128
capture, bin-255 step, peak register, list          4
insertion
list done, threshold test                           2
centroid divider                                    10 per passing
                                                    candidate, 1 per
                                                    other candidate
``WIN_START`` update, window load, first            2
``rec_valid``
total                                               143 + N + 9P
=================================================== ==================

The totals for the accepted sizes are listed below.

============== ============ ============ ==================
CANDIDATES     None passed  All passed   Margin to 272
============== ============ ============ ==================
2              145          163          109 cycles
4              147          183          89 cycles (636 ns)
8              151          223          49 cycles
============== ============ ============ ==================

The clear of the closed bank follows the scan and takes another 128 cycles,
while the bank opens again only at the next close, at least 25 us (3,500
cycles) later. The ``pep_beam`` testbench reports the total, with the
dispatch's 2 cycles added, as ``FIGURE recenter_cycles``.

13.4 Latency
------------

The latencies that verification relies on are listed below. Core cycles are
7.1428 ns and port cycles 20 ns.

=============================================== ===================================
From, to                                        Latency
=============================================== ===================================
first half word at the pins, ``rd_empty`` falls 3 port cycles and 2 to 3 core
                                                cycles (74 ns to 89 ns)
leaf read enable, item valid on its link        5 core cycles (read, capture,
                                                scale and base, sum, clamp and key)
leaf floor decision, floor valid on its link    1 core cycle
node input, node output                         1 core cycle (2 a level with the link)
B2 link                                         1 more core cycle each way
root output, ``ev_`` valid (dispatch)           2 core cycles
leaf read enable, ``ev_`` valid, empty tree     13 core cycles (14 from B2)
last marker on ``ev_``, first ``rec_valid``     141 + N + 9P core cycles
edge raising ``hit_valid``, first nibble        3.5 to 6.5 core cycles
launched
port counter, its core copy                     at most about 94 ns
core copy of ``x_SUBSTITUTED`` changes,         3 core clock edges
STATUS[8] or [9] set
``shot`` rises at the pin, receiver sees the    cycle after the 2nd rising port
edge                                            clock edge (3rd with late
                                                synchronizer resolution)
``shot`` rises at the pin, substitute marker    cycle after the 106th rising port
written                                         clock edge (107th), 2.10 us to
                                                2.14 us
edge raising the source of a sticky STATUS      3rd to 6th core clock edge
bit, ``status`` pin rises
edge at which CONTROL takes a write that        1st to 4th core clock edge
changes CONTROL[4], ``status`` pin follows
SCK rising edge 32, global register written     22 ns to 29 ns (4th core edge)
SCK rising edge 32, client register written     29 ns to 35 ns (5th core edge)
SCK rising edge 8, global register or port      22 ns to 29 ns (4th core edge)
counter copy sampled for a read
SCK rising edge 8, read response toggles        57 ns to 64 ns
RESET[0] written 0, core pipeline released      2 core clock edges
RESET[1] or [2] set, receiver in reset          2nd or 3rd rising port clock edge
=============================================== ===================================

The ``status`` register loads at every fourth core clock edge, on a
free-running phase that has no fixed relation to an SPI frame (section
14.5), so each window of the pin is four edges wide. The source of a sticky
bit is registered at the 1st edge after the one that raises it
(``status_set``), sets its bit at the 2nd (``status_bits``) and reaches the
``status`` register at the first load after that, the 3rd to 6th edge.
CONTROL[4] masks the register's input directly, so a change of the bit
reaches the pin at the first load after the edge that writes CONTROL, the
1st to 4th edge.

13.5 Throughput and turnaround
------------------------------

The merge delivers one item per core cycle, 140 M items/s, against a combined
peak of 2 x 50 M words/s = 100 M words/s, so it has 40% headroom. A single
leaf sustains somewhat less than one item per cycle, because each floor word
costs it one cycle. With all eight leaves at peak, 1,608 items leave the root
in 1,614 cycles. Floor words are written only into empty FIFOs and never
compete with words at peak.

A marker is written at most 2.14 us after its strobe (the latest substitute
marker). A port whose clock has stopped can then hold the other port for
``STOP_TIMEOUT`` core cycles until it is declared stopped, and at most the
8 x 256 words of all eight FIFOs lie ahead of the marker, which drain in
8 x 256 x 7.1428 ns = 14.63 us. With the largest ``STOP_TIMEOUT`` that
section 5.4 allows, the marker reaches its leaf within::

    2.14 + 1,100 x 7.1428 ns + 14.63 = 2.14 + 7.86 + 14.63 = 24.63 us

This is less than the 25 us between shots, and the 0.37 us left covers the
synchronizers and the few register stages between the stop decision and
the leaves. Every marker is therefore tagged with the count of its own shot,
and the items of every leaf reach their node within one shot period
(section 5.3).

At ``FLOOR_IDLE`` 255 a live port gets floors 255 x 2.8 = 714 core cycles
apart, so a ``STOP_TIMEOUT`` of 300 declares it stopped between floors,
while 1,024 does not. With 5,000 (35.7 us), a port whose clock stops 16 us
after a strobe is declared stopped 16 + 35.7 = 51.7 us after it, past the
second strobe that follows, and the other port's markers of the shot between
take the wrong tag. With 3,000 (21.4 us) the same stop is declared 37.4 us
after the strobe, early enough for the other port's four FIFOs to drain
before the second strobe. A value of 3,000 is still not allowed, because the
bound above then gives 2.14 + 21.4 + 14.63 = 38.2 us.

An SPI read hands its request over on SCK rising edge 8. The hub sees the
synchronized toggle, raises the client's request 2 cycles later and samples
the client 5 cycles after that, so the response toggles 57 ns to 64 ns after
edge 8. The SCK side synchronizes the response over two SCK edges and loads
the read data on edge 16, so the response must arrive before edge 14, 600 ns
after edge 8 at 10 MHz::

    margin  600 - 64 = 536 ns

13.6 Clock skew and insertion
-----------------------------

Each group of clock sinks is held to the budget below at every corner, on
the routed layout with extracted parasitics. A group's skew is the distance
of its worst register from the group's mean arrival. A ``pep_beam`` copy is
measured through its own netlist and parasitics, and the mean arrival at its
registers must lie within its budget of the chip registers' mean on the same
edge. The budgets are set at the slow corner, where the tree is slowest, and
apply at the typical and fast corners unchanged.

A register behind a clock gate (section 12.2) belongs to the group of its
clock and edge like any other, so each gated branch is held to the same
budget, measured at the register and not at the gate.

============================ =============================== ======= ===========================================
Mode, clock and edge         Sinks                           Budget  Bound by
============================ =============================== ======= ===========================================
``func``, ``clk`` rising     chip registers                  0.50 ns hold at the fast corner, where the tree's
                                                                     delays are 0.45 times the slow ones: 0.5 ns
                                                                     becomes 0.23 ns, which one hold delay cell
                                                                     covers on a path between the two ends.
                                                                     Setup does not bind, because the longest
                                                                     path between distant leaves (a 600 um node
                                                                     link) uses about 2 ns of 6.61 ns
``func``, ``clk`` rising     each ``pep_beam`` copy's        0.30 ns every path across the block boundary moves
                             registers, mean against the             by the offset, paths into the block one
                             chip's                                  way and paths out of it the other. The
                                                                     chip's repair round times the boundary
                                                                     through the block's views with 0.1 ns of
                                                                     setup and 0.05 ns of hold margin, and the
                                                                     boundary's own paths are register to
                                                                     register over up to 600 um
``func``, ``clk`` falling    output launch registers and     1.00 ns the output port's margins at the pins,
                             the output reset stage                  2.4 ns of setup and 1.3 ns of hold at the
                                                                     slow corner, move with the launch
                                                                     registers' arrival, so 1.0 ns leaves
                                                                     0.3 ns of the hold margin. The reset stage
                                                                     has a whole period for recovery
``func``, TDC clock rising   receiver and FIFO write         0.40 ns FIFO write input hold: ``A_CLK`` is 0.8 ns
                             registers                               early, and 0.4 ns of spread keeps the
                                                                     1.15 ns hold within that and one delay cell
``func``, TDC clock falling  low-half capture registers      0.60 ns the input window per forwarded edge
                                                                     (section 14.2), as in section 11.7
``func``, ``spi_sck``        shifter registers               2.00 ns 2% of the 100 ns period, far inside the
                                                                     half period that MISO and MOSI have
``shift``, ``clk``, both     every register and each         1.50 ns setup has 40 ns. In ``shift`` every
edges                        ``pep_beam`` copy's mean                register, the TDC and SCK domains
                                                                     included, is clocked from ``clk`` through
                                                                     the test clock muxes, and the hold of the
                                                                     scan paths and former crossings is
                                                                     repaired in ``shift`` mode with delay cells
============================ =============================== ======= ===========================================

The block copies are brought onto their budget after routing. The repair
round measures the chip registers' mean arrival on the extracted wires at
the slow corner and adds buffers in front of each copy's ``clk`` pin, beside
the pin, until the pin lies at that mean less the block's own insertion
delay. On run 14 the tree builder's placement estimates had left the pins
0.63 ns (``u_beam_a``) and 0.30 ns (``u_beam_b``) early.

14 Interface budgets
====================

14.1 Pad cells
--------------

All signal inputs use ``sg13g2_IOPadIn``. ``status`` uses
``sg13g2_IOPadOut30mA`` and every other output ``sg13g2_IOPadOut16mA``, into
10 pF. Their delays are taken from the kit's I/O Liberty at the slow corner
(1.08 V core, 3.0 V I/O, 125 C) and the fast corner (1.32 V core, 3.6 V I/O,
-40 C). Input pads are read at a pad slew of 0.36 ns (slow) and 0.15 ns
(fast), as from a ``sg13g2_buf_4`` driving the pad's 0.22 pF, and 24 fF on
the core side. Output pads are read at 0.17 ns input slew into 10 pF.

======================== ============ =========== ===========
Pad and edge             Arc          Slow (ns)   Fast (ns)
======================== ============ =========== ===========
sg13g2_IOPadIn, rise     pad to p2c   0.13        0.05
sg13g2_IOPadIn, fall     pad to p2c   0.76        0.32
sg13g2_IOPadOut16mA rise c2p to pad   4.29        1.87
sg13g2_IOPadOut16mA fall c2p to pad   4.05        1.51
======================== ============ =========== ===========

The input pad is much slower falling than rising. Any path that is clocked by
a falling pad edge and fed by a rising one therefore loses about 0.6 ns at
the slow corner. The output pad's edge at the board is slow as well (3.6 ns to
3.8 ns transition at the slow corner into 10 pF).

14.2 TDC inputs
---------------

Each half word changes 1.0 ns to 4.5 ns after a forwarded clock edge and is
sampled at the next edge, 10 ns later. At the pins the sampling edge therefore
sees 5.5 ns of setup and 1.0 ns of hold. Inside, the data pins feed capture
registers in the port band directly above their pads. The clock passes its
input pad, the test clock mux (``sg13g2_mux2_2``, 0.36 ns to 0.41 ns) and a
tree across the twelve pads of the port, budgeted at 0.3 ns. The falling-edge
registers take their clock through one more inverter (0.15 ns).

The margins at the slow corner, before any delay is added on the data inputs,
are derived below.

==================== ========================================= =========
Check                Arithmetic                                Margin
==================== ========================================= =========
rise capture, setup  5.5 - 0.2 - 0.22 - (0.76 x 1.05 -         5.03 ns
                     0.79 x 0.95)
rise capture, hold   1.0 - 0.05 + 0.13 x 0.95 - 0.79 x 1.05    0.24 ns
fall capture, setup  5.5 - 0.2 - 0.22 - (0.76 x 1.05 -         5.82 ns
                     1.62 x 0.95)
fall capture, hold   1.0 - 0.05 + 0.13 x 0.95 - 1.62 x 1.05    -0.63 ns
==================== ========================================= =========

Here 0.79 ns is the clock path of the rising-edge registers (0.13 + 0.36 +
0.3) and 1.62 ns that of the falling-edge registers (0.76 + 0.41 + 0.3 +
0.15). The falling-edge capture fails hold at the slow corner by 0.63 ns,
because its clock arrives through the slow falling edge of the pad. About
1.0 ns of delay (slow corner) is therefore added on every data and valid
input between its pad and the capture registers. The margins then become
3.98 ns and 0.24 + 0.95 = 1.19 ns for the rising-edge capture, and 4.77 ns and
0.32 ns for the falling-edge capture. At the fast corner the falling-edge
capture holds by 0.21 ns without the added delay and by about 0.6 ns with it,
because the same delay cells give about 0.45 ns there.

The first routed chip had no branch of their own for the falling-edge
registers: all capture registers sat on the port's common tree and saw the
clock about 2.3 ns to 2.6 ns after the pad at the slow corner, and the
falling-edge ones lay up to 0.97 ns from the mean of the port's registers,
more than sign-off allows (Kuantan-PEP run table, run 11). Sign-off holds
every register on a port path within 0.6 ns of the mean of its clock's
registers, so the capture registers cannot sit on a branch of 0.3 ns while
the rest of the port's registers are 2 ns or more deep. From run 12 on, the
falling-edge capture registers take their clock from a branch of their own
whose falling edge lands on that mean (section 11.7); sign-off's port skew
passes at every corner. The margins measured by flat timing with pads are
listed in the I/O timing table (the interface specification, section 9).

14.3 Output port
----------------

``out_clk`` is driven by the divider register on the rising core clock edge.
``out_data`` and ``out_valid`` are driven by falling-edge registers and so
change half a core period, 3.571 ns, after each ``out_clk`` edge. Both leave
through the same pad type, so the pad delays cancel except for their rise
and fall difference and the derate. The receiver samples at both
``out_clk`` edges, 14.286 ns apart, against 6.5 ns of setup and 1.5 ns of hold
(output delay -1.5 ns to 6.5 ns)::

    setup available  14.286 - 3.571 - 6.5 - 0.2  = 4.01 ns
    hold available   3.571 - 1.5 - 0.05          = 2.02 ns

The skew is the late path less the early one. For setup the data path is
inverter, register and rising pad, late. The ``out_clk`` path is register and
falling pad, early. For hold the roles are swapped.

======== ===================================================== ===========
Corner   Arithmetic                                            Margin
======== ===================================================== ===========
slow     setup 4.01 - ((0.15 + 0.48 + 4.29) x 1.05 -           3.12 ns
         (0.45 + 4.05) x 0.95)
slow     hold 2.02 + (0.15 + 0.45 + 4.05) x 0.95 -             1.43 ns
         (0.48 + 4.29) x 1.05
fast     setup 4.01 - ((0.08 + 0.22 + 1.87) x 1.05 -           3.37 ns
         (0.21 + 1.51) x 0.95)
fast     hold 2.02 + (0.08 + 0.21 + 1.51) x 0.95 -             1.54 ns
         (0.22 + 1.87) x 1.05
======== ===================================================== ===========

These are estimates from the Liberty figures. The margins measured on the
routed chip are in the I/O timing table (the interface specification,
section 9).

A rising-edge launch cannot meet both sides. Data changing midway, 7.143 ns
after an ``out_clk`` edge, has -0.29 ns of setup at the slow corner, and data
changing with the edge has -2.1 ns of hold at the fast corner. The output
registers sit in the port band above the output pads and share one clock
branch, to keep the skew between them small.

14.4 SPI
--------

``spi_miso`` is launched on the falling SCK edge and must be valid at the pin
within 25 ns of SCK falling at its pin. Its path is the SCK pad falling, the
clock mux, a short tree (0.2 ns), an inverter, the register and the output
pad::

    slow  (0.76 + 0.41 + 0.2 + 0.15 + 0.48 + 0.1 + 4.29) x 1.05 = 6.71 ns
    fast  (0.32 + 0.20 + 0.1 + 0.08 + 0.21 + 0.05 + 1.51) x 0.95 = 2.35 ns

This gives 25 - 0.2 - 6.71 = 18.1 ns of margin on the 25 ns limit. MISO never
changes before the SCK edge at the pins, with 2.35 - 0.05 = 2.3 ns of hold
margin.

``spi_mosi`` and ``spi_cs_n`` change 0 ns to 25 ns after the falling SCK edge
and are sampled on the next rising edge, 50 ns later at 10 MHz. The SCK clock
path is 0.69 ns (pad 0.13, mux 0.36 and tree 0.2)::

    setup  50 - 25 - 0.2 - 0.22 - (0.76 x 1.05 - 0.69 x 0.95) = 24.4 ns

Hold is checked against the rising edge 50 ns before the launch and has more
than 49 ns. ``spi_cs_n`` resets the SCK domain without a synchronizer, so its
fall is a recovery check against the next rising SCK edge. Timed like
``spi_mosi``, it has the same 24 ns margin.

14.5 Other pins
---------------

``rst_n``, ``shot`` and ``spi_cs_n`` are asynchronous. ``rst_n`` enters
through ``pep_reset_sync`` and ``shot`` through three ``pep_sync``, one in
the core clock domain and one in each receiver's port clock domain. Every
path from these pads to a first stage is held to the 7.0 ns limit of section
13.2, the longest being ``shot`` to the receivers in the port band.
``test_mode`` and ``scan_en`` are static in ``func``. In ``shift`` the scan pins are timed
against the 40 ns clock, with 25% of the period for the board on each side.
The tester holds ``rst_n`` high and ``shot`` low while it shifts: a reset
would clear the chains, and ``shot`` reaches only the data pins of
synchronizer stages, which the scan muxes do not select. Timed as clocked
inputs in ``shift``, they asked for over 2 ns of delay at the fast corner,
which broke their 7.0 ns bound in ``func`` (run 12).

``status`` is a level that changes only when a STATUS bit or CONTROL[4]
changes. From the core clock pin it arrives about 6.4 ns later at the slow
corner (input pad 0.13 ns, clock tree about 1.2 ns as an estimate, register
0.48 ns and output pad 4.29 ns, derated). This is more than the 5.16 ns that a
same-cycle budget of 25% of the core period leaves. ``status`` therefore
comes from a flop that loads one core cycle in four and drives a
``sg13g2_IOPadOut30mA`` directly, and the constraints give it a multicycle
path of 4 that holds by construction. The flop loads at every fourth
rising core clock edge, at a fixed phase of a count that only ``rst_n``
clears, so after ``rst_n`` the pin changes only at rising core clock edges a
multiple of four cycles apart. ``scan_out`` in ``func`` is in the same
position.

15 Protocol models
==================

Two Murphi models were checked with Rumur before the merge and histogram
RTL was written. ``make model`` runs both, each in well under five minutes.

================== ============================ ==============================
Model              Checks                       Left out
================== ============================ ==============================
merge protocol     two leaves and one node,     both ports held at once, order
                   credits, floors, markers,    of events within one leaf
                   tags, resynchronization,     (counted, not numbered)
                   held ports; ownership,
                   data, order, liveness
histogram          read, capture and write      window stages, threshold,
read-modify-write  cycle by cycle, two bins,    candidate list and record; one
                   two banks, undefined         bin pair a scan; counts
                   same-edge read; counts,      saturate at 2 with at most 3
                   bank ownership, drain        hits a frame
================== ============================ ==============================

The merge model fixed two rules of section 5. An event leaves ahead of a
floor with an equal key, because otherwise events stay behind an equal floor
for good. A released leaf resynchronizes on the marker of the next shot, not
on the first marker it reads, because that marker can arrive after its
frame's end-of-frame floor has passed, and events would leave out of order.
The histogram model showed that both forwarding sources are needed (X, idle,
X loses a count with only the younger one) and that the finder may start only
after the last increment is written. Each of these cases is a run of the
benches (the X,idle,X and X,X,X patterns of the beam bench, the marker and
reset runs of the chip bench).

16 Memory self-test
===================

Each of the twelve SRAMs can be tested at speed from SPI. The chip holds
one controller (``pep_mbist``, instance ``u_mbist`` of ``pep_core``) for the
eight FIFOs, and each ``pep_beam`` holds one for its two banks (``u_mbist``
of ``pep_beam``), reached through the block's register bus. The three
controllers are started and read separately and may run at the same time. A
test runs on ``clk`` at 140 MHz in ``func``, with ``test_mode`` low. With
``test_mode`` high every controller is held idle, its outputs are forced to
the functional side and a start is refused.

16.1 Algorithm
--------------

Every memory is tested with March C- under two data backgrounds. The
elements are listed below, with D the background word of the address and
~D its complement.

======= ========== ====================== ============ =====================
Element Order      Operations             Cycles       Expected read
======= ========== ====================== ============ =====================
0       ascending  write D                256          \-
1       ascending  read, write ~D         512          D
2       ascending  read, write D          512          ~D
3       descending read, write ~D         512          D
4       descending read, write D          512          ~D
5       ascending  read                   256          D
======= ========== ====================== ============ =====================

A read and the write that follows it at the same address take two cycles, so
a background takes 2,560 cycles. The checkerboard background comes first
(0x5555... at even addresses and 0xAAAA... at odd ones), then the solid
background (all zeros). Because element 4 of the solid background writes
zeros, every memory holds zeros when a test ends.

The ports are tested in each direction that the function uses. A FIFO is
written on port A and read on port B. A bank is tested in two passes: pass
0 writes on port A and reads on port B, pass 1 writes on port B and reads on
port A. Pass 0 runs both backgrounds before pass 1. The run times follow.

========================= ============ ========== ==================================
Controller                Passes       Memory     Whole test, start write to done
                                       cycles
========================= ============ ========== ==================================
chip, eight FIFOs at once 1            5,120      5,140 cycles (36.7 us) with both
                                                  receivers confirmed in reset,
                                                  5,200 cycles with a stopped port
                                                  clock
``pep_beam``, both banks  2            10,240     10,256 cycles (73.3 us)
========================= ============ ========== ==================================

The figures count core clock edges from the one that takes the start write
into the controller to the one that sets ``done``. This is the edge that
writes the register for the chip (section 13.4), and for ``pep_beam`` the
edge that samples the write on its register bus. The benches measure them
(section 16.7).

16.2 Path into the memories
---------------------------

The controller reaches each memory through the functional pins of its
wrapper. A two-input mux sits in front of each functional input of the
wrapper (address, data, write and read enables), so a fault on those pins
or the wires behind them is found. The macros' BIST pins stay tied off, and
the wrappers keep every macro pin behind them.

The test side is selected in three steps, each two core cycles apart, and
released in the reverse order.

====== ======================== =================================================
Step   Signal                   Effect
====== ======================== =================================================
1      ``hold``, ``clear``      pipeline and receivers held, FIFO pointers cleared
                                on both sides (chip); beam pipeline held (beam)
2      data select              muxes in front of the wrappers to the test side
3      clock select (chip)      each FIFO's port A clock from the TDC clock to
                                ``clk``
====== ======================== =================================================

The clock select of a FIFO changes only while both memory enables of its
port A are low. The functional write enable (``store_write``) is cleared
asynchronously by the pointer clear of step 1, and the controller's enables
are low at steps 2 and 3 and when they are undone. A glitch on port A's clock
at the change therefore writes nothing.

Each FIFO compares beside its macro. The controller sends the expected word
as two bits, its odd and even bits, with each test read. In the cycle after
the read, a 32-bit register beside the macro takes the read data XOR the
expected word; it is clocked only then. One cycle later the FIFO's report
line to the controller is high if any bit is set, and the controller
records the result one cycle after that. At its first failing read the FIFO
stops taking reads, and from the next cycle on its register shifts the
failing bits out on the same report line, bit 0 first, one bit a cycle; the
controller takes the 32 bits of the first failing FIFO into ``BIST_BITS``
and ``BIST_BITS_HIGH``. So only the eight report lines cross the FIFO field
to the controller. A test whose first fault is recorded in its last 32
cycles of reads stays in the drain step until the bits have arrived, at
most 36 cycles longer than the run time of section 16.1. The banks' read
data is taken from the histogram's own capture registers, and the beam's
controller compares it with the expected word one cycle later.

Every self-test path is launched and captured by ``clk`` and is timed at the
core period in ``func``: the controller's registers through the muxes to the
macros' input pins, the macros' outputs through the compare to the capture
registers, the capture registers to the report lines, and the report lines
to the controller's results. No multicycle or false path is added inside
``clk``. Port A of a FIFO sees both its TDC clock and ``clk`` through
the clock mux, and the two are asynchronous, so each is timed only against
itself. The pointer clear enters the TDC clock domains asynchronously. It is
asserted with the receiver in reset, so its release finds every register of
the FIFO's write side at its reset value with its next state equal to that
value, and no edge of the port clock can change it.

Each side's FIFO reset is the AND of two register outputs: the core reset
synchronizer (read side) or the port reset synchronizer (write side), and
the inverted pointer clear. The pointer clear's register is reset by the
core reset and changes only on a start or an end, which need the core reset
released and both receivers held in reset. At every change of the AND one
input is therefore constant at its enabling value, and the output follows
the other input without a glitch. The flow distributes each of these nets,
like every reset net, through a tree of buffers only (section 11.7).

16.3 Start and end
------------------

A start is written as 1 to ``BIST_CONTROL[0]``. The chip's controller accepts
it only when the core pipeline is held (RESET[0] set, seen at the output of
the pipeline reset synchronizer) and both receiver reset bits (RESET[1] and
RESET[2]) are set. It then waits until each port's receiver reset has been
seen in the core domain through a two-stage synchronizer, or until 64 core
cycles have passed in which the port's counter copy showed no port clock
activity. A stopped TDC clock therefore neither blocks nor hangs a start. A
port whose clock runs but whose receiver has not been seen in reset after
64 cycles refuses the start. A beam's controller accepts a start only while
the beam's ``rst_n`` (the core pipeline reset) is low. A start refused sets
``BIST_CONTROL[2]``, clears the results (section 16.4) and changes nothing
outside the self-test registers. A start written while a test
runs is ignored.

While the chip's test runs, the pipeline reset and both receiver resets are
held whatever RESET holds, so no port accepts a word and the output port
sends nothing. While a beam's test runs, the beam's pipeline is held in
reset inside the block whatever its ``rst_n`` does. SPI is served
throughout.

A test ends after its last element or when ``BIST_CONTROL[1]`` is written as
1, which stops it at the next cycle and leaves through the same steps within
16 cycles, and sets ``done`` and ``aborted``. Where the chip's failing bits
of a first fault are still arriving (section 16.2), the steps wait for them,
and the test leaves within 52 cycles. A write with both bits set
starts a test when none runs and aborts the running one otherwise. At
the end every FIFO is empty with its pointers reset on both sides, each beam
is in its state after a core pipeline reset, and its open frame is dropped
with no record and no count. The banks hold zeros after a whole test, and
the beam clears both banks (128 cycles) when its pipeline reset ends, after
an aborted test too. The calibration, window and finder settings are those
before the test. A write to RESET during a test takes effect when the test
ends.

16.4 Registers
--------------

The self-test registers of the chip are at 0x30 to 0x34, and those of each
beam at offsets 12 to 15 of the beam's range. Their layout is the same, with
the chip's failing bits in two registers.

========= ======= =============== ===== ======= ================================================
Chip      Beam    Name            Type  Reset   Function
========= ======= =============== ===== ======= ================================================
0x30      12      BIST_CONTROL    mixed 0x0000  write: [0] start, [1] abort; read: [0] busy,
                                                [1] done, [2] refused, [3] aborted, [4] failed
0x31      13      BIST_FAIL       RO    0x0000  fail per memory: chip [7:0] FIFOs 0 to 7, beam
                                                [1:0] banks 0 and 1
0x32      14      BIST_FAULT      RO    0x0000  first fault: [7:0] address, [10:8] memory
                                                (beam [8]), [13:11] element, [14] background
                                                (0 checkerboard, 1 solid), [15] pass
0x33      15      BIST_BITS       RO    0x0000  first fault's failing bits [15:0], read XOR
                                                expected
0x34      \-      BIST_BITS_HIGH  RO    0x0000  first fault's failing bits [31:16] (chip)
========= ======= =============== ===== ======= ================================================

FIFO k is channel k of port A for k = 0 to 3 and channel k - 4 of port B for
k = 4 to 7. The first fault is the first failing read in time, and among
memories failing on the same read the lowest index. ``failed``, the fail
bits and the fault registers are set at the first failing read, while the
test runs; the chip's failing bits arrive in the 32 cycles after it
(section 16.2), before ``done``. A start, accepted or
refused, clears every result bit and field. Results are kept until the next
start or ``rst_n``. STATUS[10] follows the chip's ``failed`` bit and is read
only, so a failed FIFO test raises the ``status`` pin; the beams report in
their own registers only. Release 1.1 left 0x30 to 0x34 and beam offsets 12
to 15 unmapped, and they read 0 there. 0x35 to 0x3F stay unmapped.

16.5 Resets during a test
-------------------------

The self-test registers are reset by ``rst_n`` only: the chip's by the core
clock domain's synchronized ``rst_n``, a beam's by its ``reg_rst_n``. What
each reset does during a test is listed below.

================ ======================================== ======================= =========================
Reset            Effect on the test                       Minimum length          First access after it
================ ======================================== ======================= =========================
``rst_n``        every controller stops at once, selects  100 ns, as in section   an SPI frame that starts
                 return to the functional side, results   10; the controllers'    after ``rst_n`` rises,
                 are cleared, memory contents undefined   registers reset         from its first bit
                                                          asynchronously
core pipeline    none; the test holds the pipeline itself one SPI frame           served in the next frame
(RESET[0])       and its release waits for the test's end
port receiver    none; the chip's test holds both         one SPI frame           served in the next frame
(RESET[1], [2])  receivers and their release waits for
                 the test's end
SCK shifter      none                                     one SCK period          the next frame
================ ======================================== ======================= =========================

16.6 Power during a test
------------------------

All twelve memories may be tested at once. The chip's and the beam's test
workloads give the power and static IR drop of a test in sign-off (section
12); the chip's counts each ``pep_beam`` at its own test workload's power.

16.7 Verification
-----------------

The benches run a whole test at both levels, at RTL and on sign-off's
netlists, and read the results. A bench of its own plants faults in the kit's
SRAM model from outside the model, without editing it: stuck-at 0 and 1, a
transition fault, two addresses on one word, a coupling fault between
neighbouring bits, a stuck read bit on ``A_DOUT`` and on ``B_DOUT`` of a
bank, a port B write fault of a bank and an open functional address bit at a
wrapper's input. Each must be reported with its memory, address, failing
bits and element.
