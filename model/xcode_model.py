"""xcode reference model"""

import random

DATA_HEADER = 0b10
CONTROL_HEADER = 0b01
PAYLOAD_MASK = (1 << 64) - 1

BLOCK_TYPES = [0x1E, 0x2D, 0x33, 0x66, 0x55, 0x78, 0x4B, 0x87,
               0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF]
TYPE_CODES = {block_type: code for code, block_type in enumerate(BLOCK_TYPES)}
ERROR_CODE = 15

IDLE_TYPE = 0x1E
START_TYPE = 0x78
ORDERED_SET_TYPE = 0x4B
TERMINATE_TYPES = [0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF]

MARKER_FIELDS = [(0x90, 0x76, 0x47), (0xF0, 0xC4, 0xE6),
                 (0xC5, 0x65, 0x9B), (0xA2, 0x79, 0x3D)]

LANES = 4
BLOCK_BITS = 1027
HALF_BITS = 513
WORD_BITS = 256


# 66b blocks

def make_block(header, payload):
    return (payload << 2) | header


def block_header(block):
    return block & 3


def block_payload(block):
    return block >> 2


def control_block(block_type, upper=0):
    return make_block(CONTROL_HEADER, (upper << 8) | block_type)


def data_block(payload):
    return make_block(DATA_HEADER, payload & PAYLOAD_MASK)


def error_block():
    upper = 0
    for character in range(8):
        upper |= IDLE_TYPE << (7 * character)
    return control_block(IDLE_TYPE, upper)


ERROR_BLOCK = error_block()


def bytes_payload(values):
    payload = 0
    for index, value in enumerate(values):
        payload |= value << (8 * index)
    return payload


# Alignment markers

def marker_block(lane, bip3):
    m0, m1, m2 = MARKER_FIELDS[lane]
    fields = [m0, m1, m2, bip3, m0 ^ 0xFF, m1 ^ 0xFF, m2 ^ 0xFF, bip3 ^ 0xFF]
    return make_block(CONTROL_HEADER, bytes_payload(fields))


def marker_lane(block):
    """Logical lane whose fixed marker fields the block carries, else None."""
    if block_header(block) != CONTROL_HEADER:
        return None
    payload = block_payload(block)
    fields = [(payload >> (8 * j)) & 0xFF for j in range(8)]
    for lane, (m0, m1, m2) in enumerate(MARKER_FIELDS):
        if fields[0:3] == [m0, m1, m2] and fields[4:7] == [m0 ^ 0xFF, m1 ^ 0xFF, m2 ^ 0xFF]:
            return lane
    return None


def marker_bip3(block):
    return (block_payload(block) >> 24) & 0xFF


def marker_bip7(block):
    return (block_payload(block) >> 56) & 0xFF


class Bip3:
    """Running BIP3 of one lane."""

    def __init__(self):
        self.payload = 0
        self.header = 0

    def add(self, block):
        self.payload ^= block_payload(block)
        self.header ^= block_header(block)

    def value(self):
        folded = 0
        for j in range(8):
            folded ^= (self.payload >> (8 * j)) & 0xFF
        folded ^= (self.header & 1) << 3
        folded ^= ((self.header >> 1) & 1) << 4
        return folded

    def restart(self, block):
        self.payload = block_payload(block)
        self.header = block_header(block)


def bip3_of(blocks):
    bip = Bip3()
    for block in blocks:
        bip.add(block)
    return bip.value()


# Scrambler, 1 + x^39 + x^58

HISTORY_BITS = 58
HISTORY_MASK = (1 << HISTORY_BITS) - 1


class Scrambler:
    """Self-synchronizing scrambler over 64-bit payloads, bit 0 first.

    The history holds the last 58 scrambled bits, the oldest at bit 0.
    A payload is taken in chunks of at most 39 bits, because no bit of
    such a chunk depends on another bit of the same chunk.
    """

    def __init__(self, history=0):
        self.history = history

    def _step(self, bits, count, scrambled_in):
        mask = (1 << count) - 1
        taps = (self.history ^ (self.history >> 19)) & mask
        result = bits ^ taps
        scrambled = bits if scrambled_in else result
        self.history = ((self.history >> count) | (scrambled << (HISTORY_BITS - count))) & HISTORY_MASK
        return result

    def _run(self, payload, scrambled_in):
        low = self._step(payload & ((1 << 39) - 1), 39, scrambled_in)
        high = self._step(payload >> 39, 25, scrambled_in)
        return low | (high << 39)

    def scramble(self, payload):
        return self._run(payload, False)

    def descramble(self, payload):
        return self._run(payload, True)


def scramble_blocks(blocks, scrambler):
    return [make_block(block_header(b), scrambler.scramble(block_payload(b))) for b in blocks]


def descramble_blocks(blocks, scrambler):
    return [make_block(block_header(b), scrambler.descramble(block_payload(b))) for b in blocks]


# Client source

def frame_blocks(rng, length):
    blocks = [control_block(START_TYPE, bytes_payload([0x55] * 6 + [0xD5]))]
    for _ in range(length // 8):
        blocks.append(data_block(rng.getrandbits(64)))
    tail = length % 8
    tail_bytes = [rng.getrandbits(8) for _ in range(tail)]
    blocks.append(control_block(TERMINATE_TYPES[tail], bytes_payload(tail_bytes)))
    return blocks


BAD_TYPES = [0x00, 0x1F, 0x4C, 0xF0]


def client_blocks(count, seed, error_rate=0.0, errors_from=0):
    """Unscrambled aggregate 40GBASE-R stream of frames, idles and ordered sets.

    With error_rate above 0, blocks from index errors_from on are replaced
    now and then by an error block or by a control block of a type that is
    not in the list.
    """
    rng = random.Random(seed)
    blocks = []

    # Draw frames and gaps
    while len(blocks) < count:
        for _ in range(rng.randint(1, 6)):
            blocks.append(control_block(IDLE_TYPE))
        if rng.random() < 0.05:
            fault = rng.choice([1, 2])
            blocks.append(control_block(ORDERED_SET_TYPE, bytes_payload([0, 0, fault])))
        blocks.extend(frame_blocks(rng, rng.randint(64, 1518)))
    blocks = blocks[:count]

    # Replace some blocks by errors
    if error_rate > 0:
        for index in range(errors_from, count):
            if rng.random() < error_rate:
                if rng.random() < 0.5:
                    blocks[index] = ERROR_BLOCK
                else:
                    blocks[index] = control_block(rng.choice(BAD_TYPES), rng.getrandbits(56))
    return blocks


def lane_streams(scrambled, period):
    """Four logical lanes with a marker every period blocks, from a marker on.

    Aggregate block n goes to lane n mod 4. Each lane starts with a marker
    whose BIP3 is 0, as if the source had just started.
    """
    beats = len(scrambled) // LANES
    lanes = [[] for _ in range(LANES)]
    bips = [Bip3() for _ in range(LANES)]
    beat = 0
    while beat < beats:
        for lane in range(LANES):
            if len(lanes[lane]) % period == 0:
                marker = marker_block(lane, bips[lane].value())
                bips[lane].restart(marker)
                lanes[lane].append(marker)
        for lane in range(LANES):
            block = scrambled[LANES * beat + lane]
            bips[lane].add(block)
            lanes[lane].append(block)
        beat += 1
    return lanes


def inject_sync_errors(lanes, period, rate, seed, errors_from):
    """Break the sync header of some data blocks after the markers are made.

    These are line errors, so the next marker of the lane carries a BIP3
    that no longer matches. Returns the number of errors per logical lane.
    """
    rng = random.Random(seed)
    counts = [0] * LANES
    for lane, blocks in enumerate(lanes):
        for index in range(errors_from, len(blocks)):
            if index % period and rng.random() < rate:
                blocks[index] = (blocks[index] & ~3) | rng.choice([0b00, 0b11])
                counts[lane] += 1
    return counts


def client_source(beats, period, seed, error_rate=0.0, errors_from=0):
    """Client stream, its scrambled form and the four logical lanes."""
    client = client_blocks(LANES * beats, seed, error_rate, LANES * errors_from)
    scrambled = scramble_blocks(client, Scrambler())
    lanes = lane_streams(scrambled, period)
    return {"client": client, "scrambled": scrambled, "lanes": lanes}


def physical_lanes(lanes, permutation, skews, start, cycles):
    """Blocks per physical lane and rx cycle.

    Physical lane p carries logical lane permutation[p], delayed by skews[p]
    blocks. Cycle c shows lane block c + start - skew.
    """
    physical = []
    for p in range(LANES):
        first = start - skews[p]
        if first < 0:
            raise ValueError("start must be at least the largest skew")
        source = lanes[permutation[p]]
        if first + cycles > len(source):
            raise ValueError("source too short for the cycles asked")
        physical.append(source[first:first + cycles])
    return physical


# 1027-bit block

def slot_code(block):
    """Type code of a slot, or None for a data block."""
    header = block_header(block)
    if header == DATA_HEADER:
        return None
    if header == CONTROL_HEADER:
        return TYPE_CODES.get(block_payload(block) & 0xFF, ERROR_CODE)
    return ERROR_CODE


def encode_half(slots):
    codes = [slot_code(block) for block in slots]
    controls = [j for j in range(8) if codes[j] is not None]
    if not controls:
        words = [block_payload(block) for block in slots]
        flag = 0
    else:
        words = []
        for j in controls:
            last = 1 if j == controls[-1] else 0
            upper = block_payload(slots[j]) >> 8
            words.append((upper << 8) | (last << 7) | (j << 4) | codes[j])
        words += [block_payload(slots[j]) for j in range(8) if codes[j] is None]
        flag = 1
    half = flag
    for w, word in enumerate(words):
        half |= word << (1 + 64 * w)
    return half


def encode_block(slots):
    """1027-bit data block from sixteen 66b blocks in slot order."""
    return (encode_half(slots[0:8]) << 1) | (encode_half(slots[8:16]) << (1 + HALF_BITS))


def encode_record(lane_map, position):
    """Record block; lane_map[k] is the physical lane of logical lane k."""
    bits = 1
    for k in range(LANES):
        bits |= lane_map[k] << (2 * k + 1)
    return bits | (position << 9)


def decode_slot(code, upper):
    if code == ERROR_CODE:
        return ERROR_BLOCK
    return control_block(BLOCK_TYPES[code], upper)


def decode_half(half):
    """Eight 66b blocks of a half and its count of code 15, or a string saying why it is invalid."""
    words = [(half >> (1 + 64 * w)) & PAYLOAD_MASK for w in range(8)]
    if half & 1 == 0:
        return [data_block(word) for word in words], 0

    # Find the last control word
    count = None
    for w in range(8):
        if (words[w] >> 7) & 1:
            count = w + 1
            break
    if count is None:
        return "no last-control flag"

    # Put control blocks back in their slots
    slots = [None] * 8
    previous = -1
    errors = 0
    for w in range(count):
        slot = (words[w] >> 4) & 7
        if slot <= previous:
            return "control slots not rising"
        previous = slot
        code = words[w] & 0xF
        errors += code == ERROR_CODE
        slots[slot] = decode_slot(code, words[w] >> 8)

    # Fill the rest with data
    data_words = iter(words[count:])
    for j in range(8):
        if slots[j] is None:
            slots[j] = data_block(next(data_words))
    return slots, errors


def decode_block(bits):
    """Decode one 1027-bit block.

    Returns ("data", slots, code-15 count), ("record", lane_map, position)
    or ("invalid", reason).
    """
    if bits & 1:
        if bits >> 11:
            return ("invalid", "record bit set in 11 to 1026")
        lane_map = [(bits >> (2 * k + 1)) & 3 for k in range(LANES)]
        return ("record", lane_map, (bits >> 9) & 3)
    slots = []
    errors = 0
    for h in range(2):
        half = decode_half((bits >> (1 + HALF_BITS * h)) & ((1 << HALF_BITS) - 1))
        if isinstance(half, str):
            return ("invalid", "half %d: %s" % (h, half))
        slots += half[0]
        errors += half[1]
    return ("data", slots, errors)


def normalize_slot(block):
    """The 66b block that egress gives for a slot after a round trip."""
    if slot_code(block) == ERROR_CODE:
        return ERROR_BLOCK
    return block


# Line bus packing

def blocks_to_words(blocks):
    """256-bit words of a stream, from its first bit; a partial word is dropped."""
    words = []
    buffer = 0
    filled = 0
    for bits in blocks:
        buffer |= bits << filled
        filled += BLOCK_BITS
        while filled >= WORD_BITS:
            words.append(buffer & ((1 << WORD_BITS) - 1))
            buffer >>= WORD_BITS
            filled -= WORD_BITS
    return words


def words_to_blocks(words):
    blocks = []
    buffer = 0
    filled = 0
    for word in words:
        buffer |= word << filled
        filled += WORD_BITS
        if filled >= BLOCK_BITS:
            blocks.append(buffer & ((1 << BLOCK_BITS) - 1))
            buffer >>= BLOCK_BITS
            filled -= BLOCK_BITS
    return blocks


# Record placement

def record_position(marker_index, period):
    """Data block and beat position of marker marker_index after alignment."""
    data_beats = marker_index * (period - 1)
    return data_beats // 4, data_beats % 4


def record_positions(period, markers):
    return [record_position(i, period)[1] for i in range(markers)]


# Ingress

def lane_lock(blocks, period):
    """Index of the marker at which a physical lane locks, and its logical lane."""
    for index, block in enumerate(blocks):
        lane = marker_lane(block)
        if lane is None or index + period >= len(blocks):
            continue
        if marker_lane(blocks[index + period]) == lane:
            return index + period, lane
    return None


def align_lanes(arrivals, period, deskew_max, tries=16):
    """Arrival cycles of the markers on which ingress aligns, or None.

    arrivals[p] is the cycle of the marker at which lane p locked. A lane
    drops a marker that has waited more than deskew_max blocks for the
    others and holds its next one a period later.
    """
    held = list(arrivals)
    for _ in range(tries):
        last = max(held)
        late = [p for p in range(LANES) if last - held[p] > deskew_max]
        if not late:
            return held
        for p in late:
            held[p] += period
    return None


def ingress(physical, offsets, period, deskew_max):
    """1027-bit block stream that ingress sends from its first alignment.

    physical[p] holds the blocks of physical lane p, block i arriving in
    rx cycle offsets[p] + i, with no gaps. Only whole data blocks are
    formed, and a record is given only with the data block that follows it.
    Loss of lock and of alignment is not modelled.
    """
    result = {"blocks": [], "words": [], "aligned": False}

    # Lock each lane
    locks = [lane_lock(blocks, period) for blocks in physical]
    if None in locks:
        return result
    lane_ids = [lane for _, lane in locks]
    if sorted(lane_ids) != list(range(LANES)):
        return result
    lane_map = [lane_ids.index(k) for k in range(LANES)]

    # Align on a marker that all lanes hold
    arrivals = [offsets[p] + locks[p][0] for p in range(LANES)]
    held = align_lanes(arrivals, period, deskew_max)
    if held is None:
        return result
    aligned = [held[p] - offsets[p] for p in range(LANES)]
    result.update(aligned=True, lane_ids=lane_ids, lane_map=lane_map,
                  lock_index=[index for index, _ in locks],
                  aligned_index=aligned, align_cycle=max(held))

    # Read data beats in logical lane order
    available = min(len(physical[p]) - aligned[p] for p in range(LANES))
    beats = []
    for t in range(available):
        if t % period == 0:
            continue
        beats.append([physical[lane_map[k]][aligned[lane_map[k]] + t] for k in range(LANES)])

    # Descramble from a zero history
    descrambler = Scrambler()
    beats = [descramble_blocks(beat, descrambler) for beat in beats]

    # Build records and data blocks
    records = {}
    marker_index = 0
    while True:
        block_index, position = record_position(marker_index, period)
        if 4 * block_index >= len(beats):
            break
        records[block_index] = position
        marker_index += 1
    blocks = []
    record_count = 0
    for b in range(len(beats) // 4):
        if b in records:
            blocks.append(encode_record(lane_map, records[b]))
            record_count += 1
        slots = [block for beat in beats[4 * b:4 * b + 4] for block in beat]
        blocks.append(encode_block(slots))
    result.update(blocks=blocks, words=blocks_to_words(blocks), records=record_count,
                  data_beats=beats)
    return result


def receive_lane_counts(blocks, period, lock_index):
    """Sync header and BIP errors that a physical lane sees.

    Sync header errors are counted over every block. BIP3 is checked from
    the second marker after lock on, so the count does not depend on when
    the lane starts its parity.
    """
    sync_errors = sum(1 for b in blocks if block_header(b) in (0b00, 0b11))
    bip_errors = 0
    bip = Bip3()
    for index in range(lock_index, len(blocks)):
        block = blocks[index]
        if (index - lock_index) % period == 0:
            if index - lock_index >= 2 * period and bip.value() != marker_bip3(block):
                bip_errors += 1
            bip.restart(block)
        else:
            bip.add(block)
    return sync_errors, bip_errors


# Egress

def egress(words, starts):
    """Beats that egress writes into the lane FIFOs after the core reset.

    words[k] comes with starts[k], the line_in_start of that word. Returns
    the beats, each a list of four 66b blocks in logical lane order with
    a marker flag, and the counts of records, code-15 blocks and losses.
    """
    scrambler = Scrambler()
    bips = [Bip3() for _ in range(LANES)]
    beats = []
    counts = {"records": 0, "error_blocks": 0, "losses": 0, "lane_map": None, "position": None}

    def write(blocks, marker):
        for lane in range(LANES):
            if marker:
                bips[lane].restart(blocks[lane])
            else:
                bips[lane].add(blocks[lane])
        beats.append((blocks, marker))

    def write_marker():
        write([marker_block(lane, bips[lane].value()) for lane in range(LANES)], True)

    aligned = False
    buffer = 0
    filled = 0
    position = None
    for word, start in zip(words, starts):

        # Restart the block count at a start word
        if start:
            aligned = True
            buffer = 0
            filled = 0
        if not aligned:
            continue
        buffer |= word << filled
        filled += WORD_BITS

        # Take every whole block
        while aligned and filled >= BLOCK_BITS:
            bits = buffer & ((1 << BLOCK_BITS) - 1)
            buffer >>= BLOCK_BITS
            filled -= BLOCK_BITS
            decoded = decode_block(bits)
            if decoded[0] == "invalid":
                counts["losses"] += 1
                aligned = False
                buffer = 0
                filled = 0
                position = None
            elif decoded[0] == "record":
                counts["records"] += 1
                counts["lane_map"] = decoded[1]
                counts["position"] = decoded[2]
                position = decoded[2]
            else:
                slots = decoded[1]
                counts["error_blocks"] += decoded[2]
                for beat in range(4):
                    if position == beat:
                        write_marker()
                        position = None
                    write(scramble_blocks(slots[4 * beat:4 * beat + 4], scrambler), False)
    return beats, counts


def transmit_lanes(beats):
    """Blocks of each transmit lane from the first marker on."""
    first = next((i for i, (_, marker) in enumerate(beats) if marker), None)
    if first is None:
        return [[] for _ in range(LANES)]
    return [[blocks[lane] for blocks, _ in beats[first:]] for lane in range(LANES)]


def check_transmit_bip(blocks, lane, from_reset=True):
    """Errors found in the markers of one transmit lane, starting at a marker.

    Markers stand wherever the fixed fields of the lane are found. With
    from_reset, the first marker must carry BIP3 0.
    """
    errors = []
    bip = None
    for index, block in enumerate(blocks):
        if marker_lane(block) == lane:
            if marker_bip7(block) != marker_bip3(block) ^ 0xFF:
                errors.append((index, "BIP7 is not the complement of BIP3"))
            if bip is None:
                if from_reset and marker_bip3(block) != 0:
                    errors.append((index, "first marker BIP3 not 0"))
            elif bip.value() != marker_bip3(block):
                errors.append((index, "BIP3 %02x, computed %02x" % (marker_bip3(block), bip.value())))
            bip = Bip3()
            bip.restart(block)
        elif bip is not None:
            bip.add(block)
    if bip is None:
        errors.append((0, "no marker"))
    return errors


def descramble_transmit(lanes, history=0):
    """Aggregate descrambled stream of the four transmit lanes, markers removed."""
    descrambler = Scrambler(history)
    stream = []
    for t in range(min(len(blocks) for blocks in lanes)):
        beat = [lanes[k][t] for k in range(LANES)]
        if all(marker_lane(beat[k]) == k for k in range(LANES)):
            continue
        stream += descramble_blocks(beat, descrambler)
    return stream


# Registers

ID_ADDRESS = 0x000
INGRESS_EVENTS_ADDRESS = 0x040
EGRESS_EVENTS_ADDRESS = 0x048
ALARMS_ADDRESS = 0x054
ID_VALUE = 0x7843_0101

ALARM_INGRESS_ALIGNMENT = 0
ALARM_EGRESS_ALIGNMENT = 1
ALARM_DESKEW_PARITY = 2
ALARM_ERROR_BLOCK = 3
ALARM_BITS = 4


class EventRegisters:
    """ID, INGRESS_EVENTS, EGRESS_EVENTS and ALARMS, one core cycle at a time.

    Alarm bit k and its counter advance on event k: 0 ingress alignment
    lost, 1 egress alignment lost, 2 deskew parity error, 3 block of type
    code 15 received. Every other address reads 0 here.
    """

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.counts = [0] * ALARM_BITS
        self.alarms = 0

    def cycle(self, events=0, write=None, error_blocks=1):
        """Advance one cycle with the mask of events in it.

        write is the data of an ALARMS write whose data phase is this
        cycle, or None. An event beats the write's clear of its bit.
        error_blocks is the number of code-15 blocks that event 3 adds in
        the cycle, up to the 16 slots of a 1027-bit block.
        """
        cleared = 0 if write is None else write & ((1 << ALARM_BITS) - 1)
        for alarm in range(ALARM_BITS):
            if (events >> alarm) & 1:
                step = error_blocks if alarm == ALARM_ERROR_BLOCK else 1
                self.counts[alarm] = (self.counts[alarm] + step) & 0xFFFF
        self.alarms = (events & ((1 << ALARM_BITS) - 1)) | (self.alarms & ~cleared)

    def rx_reset(self, ingress_aligned):
        """A receive reset alone counts a loss of alignment only if ingress was aligned."""
        self.cycle(1 << ALARM_INGRESS_ALIGNMENT if ingress_aligned else 0)

    def tx_reset(self):
        """A transmit reset alone leaves these registers as they are."""

    def read(self, address):
        address &= ~3
        if address == ID_ADDRESS:
            return ID_VALUE
        if address == INGRESS_EVENTS_ADDRESS:
            return (self.counts[ALARM_DESKEW_PARITY] << 16) | self.counts[ALARM_INGRESS_ALIGNMENT]
        if address == EGRESS_EVENTS_ADDRESS:
            return (self.counts[ALARM_ERROR_BLOCK] << 16) | self.counts[ALARM_EGRESS_ALIGNMENT]
        if address == ALARMS_ADDRESS:
            return self.alarms
        return 0


def alarms_from_counts(first, last):
    """Alarm bits whose counters differ between two reads of INGRESS_EVENTS and EGRESS_EVENTS."""
    ingress_first, egress_first = first
    ingress_last, egress_last = last
    alarms = 0
    if (ingress_first ^ ingress_last) & 0xFFFF:
        alarms |= 1 << ALARM_INGRESS_ALIGNMENT
    if (egress_first ^ egress_last) & 0xFFFF:
        alarms |= 1 << ALARM_EGRESS_ALIGNMENT
    if (ingress_first ^ ingress_last) >> 16:
        alarms |= 1 << ALARM_DESKEW_PARITY
    if (egress_first ^ egress_last) >> 16:
        alarms |= 1 << ALARM_ERROR_BLOCK
    return alarms
