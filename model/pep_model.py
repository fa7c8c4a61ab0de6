# =============================================================================
# pep_model.py : reference model from TDC words to output packets
# =============================================================================
# The model keeps no cycle timing and applies a recentred window at once, so
# its caller must keep window-relevant hits out of the recentring gap.

# -----------------------------------------------------------------------------
# Sizes and reset values
# -----------------------------------------------------------------------------
CANDIDATES   = 2
BINS         = 256
TIME_MAX     = (1 << 20) - 1
COUNT_MAX    = 0xFFFF
RECORD_BEATS = 5 + 3 * CANDIDATES

# Receiver timing in port cycles: the substitute marker is written 2.10 us to
# 2.14 us after the strobe, and the model takes the middle.
PORT_NS       = 20
SUBSTITUTE_NS = 2120
TIMER_MAX     = 2047

CHIP_RESET = {
    0x00: 0x5045,
    0x01: 0x000F,
    0x02: 0x0000,
    0x03: 0x0000,
    0x04: 16,
    0x05: 16,
    0x06: 1024,
    0x07: 0x1000,
    0x08: 16,
}

# Global registers narrower than 16 bits. CONTROL[4] takes the marker-missing
# bits off the status pin.
CHIP_WIDTH = {
    0x01: 0x001F,
}

BEAM_RESET = {
    0: 0x4000,
    1: 4,
    2: 0x10,
    3: 4,
    4: 0x0100,
    5: 0x0001,
}

BEAM_WIDTH = {
    0: 0xFFFF,
    1: 0x000F,
    2: 0x00FF,
    3: 0xFFFF,
    4: 0xFFFF,
    5: 0x0001,
}

WIN_START    = 0
WIN_SHIFT    = 1
THR_SCALE    = 2
THR_OFFSET   = 3
STEP_LIMIT   = 4
BEAM_CONTROL = 5
FRAME_COUNT  = 6
BACKGROUND   = 7
BEST         = 8
BEAM_STATUS  = 9
THRESHOLD    = 10
EVENTS       = 11


def saturate(value):
    return min(value, COUNT_MAX)


def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# -----------------------------------------------------------------------------
# Calibration and keys
# -----------------------------------------------------------------------------
def calibrate(coarse, fine, gain, offset):
    """Calibrated 20-bit time of a hit or floor."""
    raw = coarse * 512 + ((fine * gain) >> 3) + to_signed16(offset)
    return clamp(raw, 0, TIME_MAX)


def key_earlier(key_a, key_b):
    """Order of two 23-bit keys {tag, not_marker, time}, tags modulo 4."""
    tag_a = key_a >> 21
    tag_b = key_b >> 21
    if tag_a == tag_b:
        return (key_a & 0x1FFFFF) < (key_b & 0x1FFFFF)
    return (tag_b - tag_a) % 4 in (1, 2)


def make_key(tag, marker, time):
    return ((tag & 3) << 21) | ((0 if marker else 1) << 20) | (time & TIME_MAX)


# -----------------------------------------------------------------------------
# Surface finder
# -----------------------------------------------------------------------------
def threshold_of(background, scale, offset):
    return min(COUNT_MAX, ((background * scale) >> 8) + offset)


def find_peaks(histogram, threshold):
    """Bins at or above threshold, above the lower and at or above the upper neighbour."""
    peaks = []
    for index in range(BINS):
        lower = histogram[index - 1] if index > 0 else 0
        upper = histogram[index + 1] if index < BINS - 1 else 0
        count = histogram[index]
        if count >= threshold and count > lower and count >= upper:
            peaks.append(index)
    return peaks


def centroid_of(histogram, index):
    lower = histogram[index - 1] if index > 0 else 0
    upper = histogram[index + 1] if index < BINS - 1 else 0
    total = lower + histogram[index] + upper
    numerator = 256 * (upper - lower)

    # Python floors, the specification truncates toward zero
    shift = abs(numerator) // total
    if numerator < 0:
        shift = -shift
    return clamp(index * 256 + shift, 0, COUNT_MAX)


def candidate_list(histogram, threshold):
    """Best peaks by count, highest first, lower bin first among equals."""
    peaks = find_peaks(histogram, threshold)
    peaks.sort(key=lambda index: (-histogram[index], index))
    kept = peaks[:CANDIDATES]
    return [(index, histogram[index], centroid_of(histogram, index)) for index in kept]


def recentre(win_start, win_shift, step_limit, best_bin):
    """New WIN_START after a frame whose best candidate is best_bin."""
    step = ((best_bin - 128) << win_shift) >> 4
    step = clamp(step, -step_limit, step_limit)
    return clamp(win_start + step, 0, COUNT_MAX)


# -----------------------------------------------------------------------------
# Beam partition
# -----------------------------------------------------------------------------
class Beam:
    """One pep_beam, fed with its items in merged order."""

    def __init__(self, index):
        self.index      = index
        self.registers  = dict(BEAM_RESET)
        for offset in (FRAME_COUNT, BACKGROUND, BEST, BEAM_STATUS, THRESHOLD, EVENTS):
            self.registers[offset] = 0
        self.started      = False
        self.open_tag     = None
        self.pending_tag  = None
        self.pending_mask = 0
        self.frame_tag  = 0
        self.histogram  = [0] * BINS
        self.background = 0
        self.events     = 0
        self.saturated  = False
        self.window     = (self.registers[WIN_START], self.registers[WIN_SHIFT])
        self.previous   = self.window
        self.records    = []
        self.hits       = []

    def write(self, offset, value):
        if offset in BEAM_WIDTH:
            self.registers[offset] = value & BEAM_WIDTH[offset]
        elif offset == BEAM_STATUS:
            self.registers[offset] &= ~value & 0xFFFF

    def bin_of(self, time, window):
        start = window[0] * 16
        if time < start:
            return None
        index = (time - start) >> window[1]
        return index if index < BINS else None

    def marker(self, tag, channel):
        """A frame closes on one marker from each channel with one tag.

        A marker of the open frame's tag, one whose tag differs from the set
        being gathered, or a second marker of a channel already in that set, is
        a tag error while a frame is open; the second restarts the set and the
        others are ignored. The beam
        takes a same-tag marker as a repeat only within 58.5 us of the frame's
        opening. The model keeps no time, and the generated cases hold no port
        over the 4k + 3 strobes that would bring a same-tag set back later.
        """
        bit      = 1 << channel
        repeated = self.started and tag == self.open_tag
        restart  = self.pending_mask != 0 and tag != self.pending_tag
        duplicate = not restart and self.pending_mask & bit != 0
        if self.started and (repeated or restart or duplicate):
            self.registers[BEAM_STATUS] |= 0x1
        if repeated:
            return
        self.pending_tag = tag
        if restart:
            self.pending_mask = bit
            return
        self.pending_mask |= bit
        if self.pending_mask != 0xF:
            return
        self.pending_mask = 0
        self.open_tag = tag
        if self.started:
            self.close(tag)
            return

        # first marker set after reset opens the first frame, without a record
        self.started   = True
        self.frame_tag = tag
        self.window    = (self.registers[WIN_START], self.registers[WIN_SHIFT])
        self.previous  = self.window

    def event(self, time, early=False):
        """Bin one hit. An early hit must fall alike in the old and new window."""
        if not self.started:
            return None
        index = self.bin_of(time, self.window)
        if early and index != self.bin_of(time, self.previous):
            raise ValueError("hit of beam %d at time %d lands in the recentring gap" % (self.index, time))
        self.events = saturate(self.events + 1)
        if index is None:
            self.background = saturate(self.background + 1)
            return None
        if self.histogram[index] == COUNT_MAX:
            self.saturated = True
        self.histogram[index] = saturate(self.histogram[index] + 1)
        self.hits.append((index, time))
        return index

    def close(self, closing_tag):
        registers = self.registers

        # finder
        threshold  = threshold_of(self.background, registers[THR_SCALE], registers[THR_OFFSET])
        candidates = candidate_list(self.histogram, threshold)

        # window in force until the recentred one takes effect
        self.previous = (registers[WIN_START], registers[WIN_SHIFT])

        # recentring
        if candidates and registers[BEAM_CONTROL] & 1:
            registers[WIN_START] = recentre(registers[WIN_START], registers[WIN_SHIFT],
                                            registers[STEP_LIMIT], candidates[0][0])

        # result registers
        registers[FRAME_COUNT] = (registers[FRAME_COUNT] + 1) & 0xFFFF
        registers[BACKGROUND]  = self.background
        registers[THRESHOLD]   = threshold
        registers[EVENTS]      = self.events
        registers[BEST]        = (0x100 | candidates[0][0]) if candidates else 0
        if self.saturated:
            registers[BEAM_STATUS] |= 0x2

        # record beats
        beats = [
            registers[FRAME_COUNT],
            ((self.frame_tag & 3) << 14) | len(candidates),
            self.background,
            threshold,
            registers[WIN_START],
        ]
        for slot in range(CANDIDATES):
            if slot < len(candidates):
                beats.extend(candidates[slot])
            else:
                beats.extend((0, 0, 0))
        self.records.append(beats)

        # next frame
        self.frame_tag  = closing_tag
        self.histogram  = [0] * BINS
        self.background = 0
        self.events     = 0
        self.saturated  = False
        self.window     = (registers[WIN_START], registers[WIN_SHIFT])


# -----------------------------------------------------------------------------
# Output packets
# -----------------------------------------------------------------------------
def event_packet(beam, index, time):
    """Two beats of an event packet as one 32-bit value."""
    return ((0x2 + beam) << 28) | (index << 20) | time


def record_packet(beam, beats):
    return [(0x4 + beam) << 12] + list(beats)


# -----------------------------------------------------------------------------
# Chip
# -----------------------------------------------------------------------------
class Chip:
    """Whole chip from configuration writes, shot strobes and TDC words.

    Each port's words are given as (send time in ns, 20-bit word). A marker's
    tag is the number of shot strobes before it, modulo 4, and a hit carries
    the tag of the last marker of its channel. Words of a channel before its
    first marker are discarded. A channel that takes no marker after a strobe
    gets a substitute marker, and a hit below the shot timer less LATE is
    dropped as stale.
    """

    def __init__(self):
        self.registers = dict(CHIP_RESET)
        for address in range(0x20, 0x30, 2):
            self.registers[address]     = 64
            self.registers[address + 1] = 0
        self.beams = [Beam(0), Beam(1)]

    def write(self, address, value):
        if 0x40 <= address < 0x60:
            self.beams[(address >> 4) - 4].write(address & 0xF, value)
        elif address in (0x00, 0x09):
            pass
        elif address == 0x03:
            self.registers[address] &= ~value & 0xFFFF
        elif 0x20 <= address < 0x30 and address % 2 == 0:
            self.registers[address] = value & 0x1FF
        else:
            self.registers[address] = value & CHIP_WIDTH.get(address, 0xFFFF)

    def read(self, address):
        if 0x40 <= address < 0x60:
            return self.beams[(address >> 4) - 4].registers.get(address & 0xF, 0)
        return self.registers.get(address, 0)

    def status_pin(self):
        """Level of the status pin: any STATUS bit, but STATUS[9:8] while CONTROL[4] is set."""
        bits = self.registers[0x03] & 0x7FF
        if self.registers[0x01] & 0x10:
            bits &= ~0x300
        return int(bits != 0)

    def substitutes(self, words, shots):
        """Substitute markers of one port as (send time in ns, word, True)."""
        added = []
        for strobe in shots:
            wait_end = strobe + SUBSTITUTE_NS
            for channel in range(4):
                taken = any(word >> 19 and (word >> 17) & 3 == channel and strobe < send_ns <= wait_end
                            for send_ns, word in words)
                if not taken:
                    added.append((wait_end, 1 << 19 | channel << 17, True))
        return added

    def leaf_items(self, port, words, shots, early_ns):
        """Items of one port: (order, beam, marker, time, tag, early, channel)."""
        items       = []
        tags        = [None] * 4
        last        = [None] * 4
        markers     = 0
        stale       = 0
        marker_ns   = None
        substituted = self.substitutes(words, shots)
        stream      = sorted([(send_ns, word, False) for send_ns, word in words] + substituted,
                             key=lambda entry: entry[0])
        for send_ns, word, substitute in stream:
            channel = (word >> 17) & 3
            leaf    = port * 4 + channel
            shot    = sum(1 for strobe in shots if strobe <= send_ns)
            if word >> 19:
                if not substitute:
                    markers  += 1
                    marker_ns = send_ns
                previous = tags[channel] if tags[channel] is not None else 0
                if shot != previous + 1:
                    self.registers[0x03] |= 0x8
                tags[channel] = shot
                items.append(((shot, 0, 0), port, True, 0, shot, False, channel))
                continue
            coarse = (word >> 6) & 0x7FF
            if marker_ns is not None:
                timer = min(TIMER_MAX, (send_ns - marker_ns) // PORT_NS - 1)
                if coarse < timer - self.registers[0x04]:
                    stale += 1
                    continue
            if tags[channel] is None:
                continue
            fine   = word & 0x3F
            time   = calibrate(coarse, fine, self.registers[0x20 + 2 * leaf],
                               self.registers[0x21 + 2 * leaf])
            if last[channel] is not None and (tags[channel], time) < last[channel]:
                raise ValueError("leaf %d words out of time order" % leaf)
            last[channel] = (tags[channel], time)
            early = send_ns < early_ns.get(tags[channel], 0)
            items.append(((tags[channel], 1, time), port, False, time, tags[channel], early, channel))
        base = 0x10 if port == 0 else 0x14
        self.registers[base]     = saturate(len(words))
        self.registers[base + 1] = 0
        self.registers[base + 2] = saturate(markers)
        self.registers[0x18 + 2 * port] = saturate(len(substituted))
        self.registers[0x19 + 2 * port] = saturate(stale)
        if substituted:
            self.registers[0x03] |= 0x100 << port
        return items

    def run(self, port_words, shots, early_ns):
        """Merge both ports in key order and feed the beams.

        early_ns maps a shot number to the time before which its hits may meet
        the previous window. Returns the event packets in merged order.
        """
        items = self.leaf_items(0, port_words[0], shots, early_ns)
        items += self.leaf_items(1, port_words[1], shots, early_ns)

        # stable sort, so equal keys keep port then send order
        items.sort(key=lambda item: item[0])
        for earlier, later in zip(items, items[1:]):
            key_a = make_key(earlier[4], earlier[2], earlier[3])
            key_b = make_key(later[4], later[2], later[3])
            if key_earlier(key_b, key_a):
                raise ValueError("merged order disagrees with the key compare")

        packets = []
        control = self.registers[0x01]
        for _, port, marker, time, tag, early, channel in items:
            if not (control >> port) & 1:
                continue
            beam = self.beams[port]
            if marker:
                beam.marker(tag, channel)
                continue
            index = beam.event(time, early)
            if index is not None:
                packets.append(event_packet(port, index, time))

        self.registers[0x09] = len(shots) & 0xFFFF
        self.registers[0x0C] = saturate(sum(len(beam.records) for beam in self.beams))
        for beam in self.beams:
            if beam.registers[BEAM_STATUS]:
                self.registers[0x03] |= 0x40 << beam.index
        return packets

    def record_stream(self):
        """Expected record packets, beam A first in frame order, then beam B."""
        beats = []
        for beam in self.beams:
            for record in beam.records:
                beats.extend(record_packet(beam.index, record))
        return beats
