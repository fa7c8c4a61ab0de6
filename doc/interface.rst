==========================================
Kuantan-PEP interface
==========================================

1 Overview
==========

Kuantan-PEP receives the event words of two TDC chips on two DDR input ports,
one per beam, and sends surface records and a rate-limited stream of
in-window events on one DDR output port. It is configured and read through an
SPI slave. The word, packet and frame formats, the register fields, the
reset values and every rule of operation are those of the Kuantan-PEP
specification, sections 4 to 10 and 16. Its section 13.4 gives the latencies and its
section 14 the pad-level budgets.

2 Pins
======

The signal pins are listed below. Every output drives 10 pF and is always
driven, ``status`` through an ``sg13g2_IOPadOut30mA`` and every other output
through an ``sg13g2_IOPadOut16mA``.

================ ===== ================================ =====================================
Pin              Dir   Timed against                    Normal behaviour
================ ===== ================================ =====================================
tdc_a_data[9:0]  in    both edges of ``tdc_a_clk``      one half word per edge
tdc_a_valid      in    both edges of ``tdc_a_clk``      high at both edges of a word
tdc_a_clk        in    50 MHz, asynchronous             forwarded by the TDC of beam A
tdc_b_*          in    as for port A                    port of beam B
out_data[3:0]    out   both edges of ``out_clk``        one nibble per edge
out_valid        out   both edges of ``out_clk``        high for exactly the nibbles of a packet
out_clk          out   generated, ``clk`` / 4           35 MHz
spi_sck          in    up to 10 MHz                     idles low (mode 0)
spi_cs_n         in    falling edge of ``spi_sck``      low for one 32-bit frame
spi_mosi         in    falling edge of ``spi_sck``      sampled on rising edges
spi_miso         out   falling edge of ``spi_sck``      0 outside the data bits of a read
clk              in    140 MHz (25 MHz in ``shift``)    core clock
rst_n            in    asynchronous                     chip reset, active low
shot             in    asynchronous                     laser fire strobe, rising edges counted
test_mode        in    static                           low in ``func``, high in ``shift``
scan_en          in    static in ``func``               low in ``func``, high in ``shift``
scan_in[1:0]     in    ``clk`` in ``shift``             scan chain inputs
scan_out[1:0]    out   ``clk`` in ``shift``             scan chain outputs
status           out   level                            high while a STATUS bit that drives it
                                                        is set (section 6)
================ ===== ================================ =====================================

The clocks ``clk``, ``tdc_a_clk``, ``tdc_b_clk`` and ``spi_sck`` are
asynchronous to one another.

3 TDC ports
===========

3.1 Transfer
------------

A TDC word is sent in one cycle of ``tdc_x_clk`` as two half words, in the
format and with the timing of the Kuantan-PEP specification, sections 4.1 and
4.2. A word can be sent in every cycle, 50 M words/s per port. The chip relies
on the TDC keeping the port contract of section 4.3 of the specification, and
it never stalls a TDC.

3.2 Acceptance and counters
---------------------------

A word whose valid is low at either of its two edges is ignored whole and is
not counted. How every other word is written, dropped and counted is given in
the specification, sections 5.1 and 9, where x in a register name stands for
A or B. A dropped marker is seen twice at the registers. It sets the port's
overflow bit in STATUS at once, and the tag error bit (STATUS[3]) at the next
marker of its channel, because the leaf's tag then skips a frame.

A marker that the TDC does not send at all is replaced by a substitute marker
2.10 us to 2.14 us after ``shot`` rises at its pin. It is counted in
``x_SUBSTITUTED`` and sets STATUS[8] for port A or STATUS[9] for port B, and
the beam closes its frame as usual. A marker that the TDC sends after its
substitute sets the tag error bit (STATUS[3]) and is ignored by the beam.

A hit that arrives with a coarse count below the receiver's shot timer less
``LATE`` has wrapped past 2047 and is dropped, counted in ``x_WORDS`` and
``x_STALE``. Hits later than 2047 coarse ticks after the shot start break the
port contract, and those that are not dropped this way are merged as early
hits of their shot.

3.3 Quiet, disabled and stopped ports
-------------------------------------

A quiet channel gets floor words from the receiver (specification, section
5.1). They are never sent as events and are seen only in ``x_FLOORS``. An
enabled port whose clock runs but which sends no markers gets substitute
markers at every shot, so its beam still closes a frame and sends a record
each shot, and its STATUS bit (8 for A, 9 for B) is set. The receiver of a
disabled port runs as well, so a disabled port with a running clock and no
markers sets that bit too.

A port whose clock stops is declared stopped after ``STOP_TIMEOUT`` core
cycles (7.3 us at the reset value), and its STATUS bit (4 for A, 5 for B) is
set. Until then the events of the other port can be held back. A port whose
enable bit in CONTROL is clear is held in the same way but is not reported in
STATUS. The other port's events continue while a port is held. When the hold
ends, the port's events are merged again from the
marker of the first shot that starts after the release, so the shot that is
current at the release is lost (specification, section 5.4).

4 Output port
=============

4.1 Signalling
--------------

``out_clk`` runs at 35 MHz (28.571 ns) whenever ``rst_n`` is high and no core
pipeline reset is held, and it stops low at a reset as the specification,
section 10, states. One nibble is sent on each of its edges, and the
receiver samples at both edges. ``out_data`` and ``out_valid`` change
3.571 ns after each ``out_clk`` edge (specification, section 7.1). At the
pins they meet 6.5 ns of setup and 1.5 ns of hold at the receiver, with the
margins of the specification, section 14.3.

4.2 Packets
-----------

The event and record packets are those of the specification, section 7.2,
and the record beats those of its section 6.5. A packet header carries its
type and beam but no length, so the receiver finds the end of a packet where
``out_valid`` falls. With ``CANDIDATES`` = 2 a record packet has 12 beats,
the header included, and takes 24 ``out_clk`` cycles. An event packet takes
4 ``out_clk`` cycles. A packet that a core pipeline reset cuts short ends
before its last beat and must be discarded.

4.3 Order and rate
------------------

The order of the packets, the rate limit, the event queue and the effect of
the CONTROL bits are those of the specification, section 7.3. Events leave in
the merged order.

An event packet with its gap takes at least 5 ``out_clk`` cycles, so the port
carries at most 7.0 M events/s. The reset value of ``EVENT_RATE`` (0x1000,
one token in 16 cycles, 8.75 M tokens/s) is above that rate, so a sustained
stream of in-window events also loses events at the full queue. After a reset
the bucket is empty, and at that value the first event can be queued about
16 core cycles later.

5 SPI
=====

5.1 Frame and timing at the pins
--------------------------------

The frame is that of the specification, section 8. The first data bit of a
read is driven after the sixteenth falling SCK edge of the frame and sampled
by the master on the seventeenth rising edge. MISO is 0 outside the data bits
of a read and while ``spi_cs_n`` is high. SCK runs at up to 10 MHz. MOSI and
``spi_cs_n`` change 0 ns to 25 ns after the falling SCK edge that launches
them, and MISO is valid within 25 ns of the falling SCK edge (specification,
section 14.4).

5.2 Register access
-------------------

A write takes effect 22 ns to 35 ns after the 32nd rising SCK edge of its
frame (specification, section 13.4). A read fetches its register during the
turnaround bits and returns the value that the register held in one core
cycle between the 8th rising SCK edge and the response, at most 64 ns later.
A read performed at 10 MHz always returns that value, because the response
arrives about 536 ns before the SCK side needs it (specification, section
13.5). Frames that end early, extra SCK edges and unmapped addresses behave as
the specification, section 8, states.

6 Registers
===========

The register map, the fields, the reset values, the access types and the
limits on writing are those of the specification, section 9. Besides an SPI
write, the registers listed below are changed by the chip.

=============================== ================================== =========================
Register                        Changed when                       Specification, section
=============================== ================================== =========================
STATUS[5:0]                     an overflow, parity error, tag     5.1, 5.3, 5.4, 9
                                error or stopped port is seen
STATUS[7:6]                     a beam's BEAM_STATUS is nonzero    9
STATUS[9:8]                     the core copy of ``x_SUBSTITUTED`` 5.1, 9
                                changes
STATUS[10], BIST_* (0x30 to     a FIFO self-test starts or ends    16
0x34, beam offsets 12 to 15)
SHOT_COUNT                      a rising edge of ``shot``          5.3
EVENTS_SENT, EVENTS_DROPPED,    a packet starts or an event is     7.3
RECORDS_SENT                    dropped
port counters (0x10 to 0x1B)    their core copy is refreshed,      5.1, 9
                                within about 94 ns
WIN_START                       recentring after a frame           6.5
FRAME_COUNT, BACKGROUND,        a frame closes                     6.2
EVENTS
BEST, THRESHOLD                 recentring after a frame, on the   6.5
                                edge that updates ``WIN_START``
BEAM_STATUS                     a beam tag error, a saturated      6.2, 6.3
                                count or an overrun
=============================== ================================== =========================

CONTROL[4], added in release 1.3, takes the marker-missing bits off the
``status`` pin. The pin is the OR of the STATUS bits, but while CONTROL[4]
is 1, STATUS[9:8] are set, read and cleared exactly as before and take no
part in it, and every other STATUS bit still drives it. CONTROL[4] resets
to 0, so CONTROL still resets to 0x000F, and in release 1.2 the bit reads 0
and a write to it does nothing. A marker-missing bit that is set while
CONTROL[4] is 1 raises the pin when CONTROL[4] is cleared, unless it has
been cleared first. The register that drives the pin loads at every fourth
core clock edge, on a phase with no fixed relation to an SPI frame. The pin
therefore follows a change of CONTROL[4], in either direction, at the 1st
to 4th core clock edge after the edge at which CONTROL takes the write, and
rises at the 3rd to 6th core clock edge after the edge that raises the
source of a sticky STATUS bit (specification, sections 9 and 13.4).

7 Resets
========

The four resets, their scopes, their minimum lengths, what each port does
during each reset and the first transfer accepted after each release are
those of the specification, section 10. The sequences below follow from them
and are what a testbench sees at the pins and registers.

After ``rst_n`` every register reads its reset value and ``status`` is low.
Each beam clears its banks and ignores markers for 128 core cycles. The first
complete marker set after the clear opens the beam's first frame, and the
next one closes it, so the first record of a beam carries a frame count of 1
and is sent after the second marker set. When the port clocks run from the
release on and the first strobe comes after the bank clear, the first shot
after ``rst_n`` rises is merged and recorded whole.

After a core pipeline reset the beam settings, the calibration registers and
the global and port registers keep their values, including a ``WIN_START``
that a recentring has moved, and the beam status registers (``FRAME_COUNT``,
``BACKGROUND``, ``BEST``, ``BEAM_STATUS``, ``THRESHOLD`` and ``EVENTS``) read
their reset values. Every SPI access during the reset is served. The beams
start as after ``rst_n``, the output port starts with ``out_clk`` low and an
empty token bucket, and both ports lose the shot that is current at the
release as well as the shots during the reset.

After a port receiver reset that port's counters read 0 once their copy is
refreshed, and the port loses the shot that is current at the release as well
as the shots during the reset. If ``x_SUBSTITUTED`` was not 0, the port's
STATUS bit (8 or 9) is set by that change. If ``shot`` is high at the release,
the receiver writes substitute markers 2.08 us later into every channel that
has taken no marker since. The other port and the output port are not
interrupted.

8 Requests that meet
====================

Where two requests meet on one address or resource, the outcome is fixed as
listed below, or the order is free.

=========================================== ======================================================
Case                                        Outcome
=========================================== ======================================================
hits to one bin in consecutive cycles       every hit counts (X,X and X,Y,X included), up to
                                            65535, and one more sets BEAM_STATUS[1]
hit and marker with equal time              the marker first
items with equal keys from different leaves order free
in-window events of both beams              never in one cycle, the dispatch sends one item a
                                            cycle
hit at a FIFO with one free entry           hit dropped, counted in ``x_WORDS`` and ``x_DROPS``,
                                            overflow set, the entry kept for a marker
marker at a FIFO with one free entry        marker written
marker at a full FIFO                       marker dropped, counted, overflow set, shot timer
                                            restarted, tag error at the next marker of that
                                            channel, and the beam's marker set of that shot
                                            restarts at the next shot (BEAM_STATUS[0]), so the
                                            shot merges with the open frame
word and floor for one channel in one port  the word written, no floor
cycle
word and substitute marker for one channel  the word written or dropped, the substitute in the
in one port cycle                           next cycle in which the channel has no word
substitute marker and floor for one channel the substitute written, no floor
in one port cycle
substitute marker at a full FIFO            dropped, counted in ``x_DROPS`` and
                                            ``x_SUBSTITUTED``, overflow set
marker sent after its channel's substitute  written as an extra marker, STATUS[3] set at the
marker                                      leaf, ignored by the beam, BEAM_STATUS[0] set while a
                                            frame is open
hit below the shot timer less ``LATE``      dropped as stale, counted in ``x_WORDS`` and
                                            ``x_STALE``, no overflow, no effect on floors
marker with the open frame's tag            ignored with BEAM_STATUS[0] set if it arrives within
                                            58.5 us of the frame's opening, otherwise (after a
                                            port hold) part of a set that closes the frame
marker with a tag other than that of the    the set restarts with it, BEAM_STATUS[0] set while a
marker set being collected                  frame is open
frame close while the finder is busy        BEAM_STATUS[2] set, the frame merges with the next
SPI write to ``WIN_START`` or ``WIN_SHIFT`` takes effect at the next frame close, which opens
while a frame is open                       the next frame, or at the window load after
                                            recentring, whichever comes first
SPI write to ``WIN_START``, ``WIN_SHIFT``   the recentring step uses the written value
or ``STEP_LIMIT`` before the recentring
update
events of a new frame before the recentred  binned with the window loaded at the close
window takes effect
SPI write to ``WIN_START`` in the cycle of  the SPI write wins and is the value in record beat 4
the recentring update
SPI write to ``THR_SCALE`` or               applied at that close or the next, the scale and the
``THR_OFFSET`` at a frame close             offset each by itself, so the threshold can take the
                                            earlier scale with the new offset (specification,
                                            section 6.4)
record and events waiting for the output    the record first at the next packet boundary, a
                                            packet in progress finished
records of both beams waiting               beam A first
CONTROL[3] cleared during a record packet   the packet completes, later records are discarded
                                            and not counted
CONTROL[2] cleared with events queued       queued events flushed and counted in
                                            ``EVENTS_DROPPED``
token carry with the bucket full            the token is lost
``EVENT_BURST`` written below the token     the count is clamped to the new value
count
read of a port counter while it changes     a consistent copy, at most about 94 ns old
read of a core register while it changes    its value in one core cycle
hardware set and SPI clear of a STATUS bit  the clear wins, a level source sets the bit again in
in one cycle                                the next cycle
hardware set and SPI clear of a             the set wins
BEAM_STATUS bit in one cycle
SPI write to a beam setting during a core   the write takes effect and is kept after the
pipeline reset                              release
SPI read of a beam register during a core   served, a setting with its value, a status register
pipeline reset                              with its reset value
SPI write to ``GAIN_i`` or ``OFFSET_i``     the write takes effect
during a core pipeline reset
SPI access while ``rst_n`` is low           ignored
core pipeline reset during a packet         the packet is cut short
TDC word at the end of a port reset         accepted whole or ignored whole, then discarded by
                                            the leaves until the next shot's marker
self-test start during TDC traffic          refused (BIST_CONTROL[2]) unless the pipeline and
                                            both receivers are held, nothing else changes
self-test start with a TDC clock stopped    accepted once 64 core cycles show no activity of
                                            that port's clock
SPI access during a self-test               served; a write to RESET takes effect at the test's
                                            end, a write to a setting at once
``shot`` edge or marker set during a chip   the edge counted in ``SHOT_COUNT``, no word taken,
self-test                                   the leaves resynchronize after the test on the next
                                            shot's marker
``rst_n`` during a self-test                the test stops, results cleared, memories undefined
core pipeline or port receiver reset        no effect on the test, the reset's release waits
during a self-test                          for the test's end
self-test start while one runs              ignored
=========================================== ======================================================

.. include:: io_timing.rst
