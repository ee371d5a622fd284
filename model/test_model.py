"""xcode model checks"""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import xcode_model as model

LANES = model.LANES


def serial_scramble(payloads):
    bits = [(p >> i) & 1 for p in payloads for i in range(64)]
    out = []
    for n, bit in enumerate(bits):
        out.append(bit ^ (out[n - 39] if n >= 39 else 0) ^ (out[n - 58] if n >= 58 else 0))
    return [sum(out[64 * k + i] << i for i in range(64)) for k in range(len(payloads))]


def random_slot(rng):
    draw = rng.random()
    if draw < 0.5:
        return model.data_block(rng.getrandbits(64))
    if draw < 0.9:
        return model.control_block(rng.choice(model.BLOCK_TYPES), rng.getrandbits(56))
    if draw < 0.95:
        return model.control_block(rng.choice([0x00, 0x1F, 0x4C]), rng.getrandbits(56))
    return model.make_block(rng.choice([0b00, 0b11]), rng.getrandbits(64))


def first_difference(got, expected):
    for index, (a, b) in enumerate(zip(got, expected)):
        if a != b:
            return index
    if len(got) != len(expected):
        return min(len(got), len(expected))
    return None


def run_link(period, permutation, skews, start, periods, seed, deskew_max=64):
    """Client source through ingress and egress with the words looped back."""
    cycles = start + (periods + 3) * period
    source = model.client_source(start + cycles + 64, period, seed)
    physical = model.physical_lanes(source["lanes"], permutation, skews, start, cycles)
    result = model.ingress(physical, [0] * LANES, period, deskew_max)
    words = result["words"]
    beats, counts = model.egress(words, [True] + [False] * (len(words) - 1))
    return source, physical, result, beats, counts


class ScramblerTest(unittest.TestCase):

    def test_matches_serial_definition(self):
        print("checking the scrambler against the serial definition")
        rng = random.Random(1)
        payloads = [rng.getrandbits(64) for _ in range(40)]
        scrambler = model.Scrambler()
        self.assertEqual([scrambler.scramble(p) for p in payloads], serial_scramble(payloads))

    def test_descrambler_inverts(self):
        print("checking that the descrambler inverts the scrambler")
        rng = random.Random(2)
        payloads = [rng.getrandbits(64) for _ in range(40)]
        scrambler, descrambler = model.Scrambler(), model.Scrambler()
        back = [descrambler.descramble(scrambler.scramble(p)) for p in payloads]
        self.assertEqual(back, payloads)


class FieldTest(unittest.TestCase):

    def test_marker_fields(self):
        print("checking marker fields")
        expected = {0: 0xB8_89_6F_A5_47_76_90, 1: 0x19_3B_0F_A5_E6_C4_F0,
                    2: 0x64_9A_3A_A5_9B_65_C5, 3: 0xC2_86_5D_A5_3D_79_A2}
        for lane, fields in expected.items():
            block = model.marker_block(lane, 0xA5)
            self.assertEqual(block, (((0x5A << 56) | fields) << 2) | 0b01)
            self.assertEqual(model.marker_lane(block), lane)

    def test_bip3_bits(self):
        print("checking BIP3 bit assignment")
        self.assertEqual(model.bip3_of([0b01]), 0x08)
        self.assertEqual(model.bip3_of([0b10]), 0x10)
        self.assertEqual(model.bip3_of([model.make_block(0, 1 << 9)]), 0x02)
        self.assertEqual(model.bip3_of([model.make_block(0, 1 << 63), model.make_block(0, 1 << 7)]), 0x00)

    def test_error_block(self):
        print("checking the error block")
        self.assertEqual(model.ERROR_BLOCK, 0xF1E3_C78F_1E3C_7879)

    def test_encoding_literal(self):
        print("checking one encoding bit by bit")
        slots = [model.data_block(0x1111_0000_0000_0000 + j) for j in range(16)]
        slots[2] = model.control_block(0x78, 0xABCDEF)
        bits = model.encode_block(slots)
        half = (bits >> 1) & ((1 << 513) - 1)
        self.assertEqual(bits & 1, 0)
        self.assertEqual(half & 1, 1)
        self.assertEqual((half >> 1) & model.PAYLOAD_MASK, 0xABCDEF_00 | 0x80 | (2 << 4) | 5)
        self.assertEqual((half >> 65) & model.PAYLOAD_MASK, 0x1111_0000_0000_0000)
        self.assertEqual((half >> 193) & model.PAYLOAD_MASK, 0x1111_0000_0000_0003)
        other = bits >> 514
        self.assertEqual(other & 1, 0)
        self.assertEqual((other >> 1) & model.PAYLOAD_MASK, 0x1111_0000_0000_0008)

    def test_record_literal(self):
        print("checking the record layout")
        self.assertEqual(model.encode_record([2, 0, 3, 1], 3), 1 | (0b01_11_00_10 << 1) | (3 << 9))


class CodecTest(unittest.TestCase):

    def test_round_trip(self):
        print("checking encode and decode on random blocks")
        rng = random.Random(3)
        for _ in range(500):
            slots = [random_slot(rng) for _ in range(16)]
            kind, decoded, errors = model.decode_block(model.encode_block(slots))
            self.assertEqual(kind, "data")
            self.assertEqual(decoded, [model.normalize_slot(s) for s in slots])
            self.assertEqual(errors, sum(1 for s in slots if model.slot_code(s) == model.ERROR_CODE))

    def test_record_round_trip(self):
        print("checking records")
        for position in range(4):
            lane_map = [(position + k) % 4 for k in range(4)]
            self.assertEqual(model.decode_block(model.encode_record(lane_map, position)),
                             ("record", lane_map, position))

    def test_invalid_blocks(self):
        print("checking that invalid blocks are told")
        rng = random.Random(4)
        slots = [model.data_block(rng.getrandbits(64) & ~0x80) for _ in range(16)]
        for j in (1, 4, 9, 14):
            slots[j] = model.control_block(0x1E)
        bits = model.encode_block(slots)
        self.assertEqual(model.decode_block(bits)[0], "data")
        no_last = bits & ~(1 << (1 + 1 + 64 + 7))
        same_slot = (bits & ~(7 << (1 + 1 + 64 + 4))) | (1 << (1 + 1 + 64 + 4))
        falling = (bits & ~(7 << (514 + 1 + 64 + 4))) | (0 << (514 + 1 + 64 + 4))
        for bad in (no_last, same_slot, falling):
            self.assertEqual(model.decode_block(bad)[0], "invalid")
        record = model.encode_record([0, 1, 2, 3], 1)
        for bit in (11, 700, 1026):
            self.assertEqual(model.decode_block(record | (1 << bit))[0], "invalid")
        self.assertEqual(model.decode_block(record | (1 << 10))[0], "record")

    def test_word_packing(self):
        print("checking word packing")
        rng = random.Random(5)
        blocks = [rng.getrandbits(1027) for _ in range(9)]
        words = model.blocks_to_words(blocks)
        self.assertEqual(len(words), 9 * 1027 // 256)
        self.assertEqual(words[4] & 7, blocks[0] >> 1024)
        self.assertEqual((words[4] >> 3) & 1, blocks[1] & 1)
        self.assertEqual(model.words_to_blocks(words)[:8], blocks[:8])


class SourceTest(unittest.TestCase):

    def test_markers_and_bip(self):
        print("checking markers and BIP3 of the client source")
        source = model.client_source(5000, 1024, 6)
        for lane in range(LANES):
            blocks = source["lanes"][lane]
            for index in range(0, len(blocks), 1024):
                self.assertEqual(model.marker_lane(blocks[index]), lane)
            self.assertEqual(model.check_transmit_bip(blocks, lane)[:3], [])

    def test_bip_checker_sees_error(self):
        print("checking that a broken lane fails BIP3")
        source = model.client_source(3000, 1024, 7)
        blocks = list(source["lanes"][2])
        blocks[1500] ^= 1 << 30
        self.assertNotEqual(model.check_transmit_bip(blocks, 2), [])


class AlignmentTest(unittest.TestCase):

    def test_deskew_window(self):
        print("checking the deskew window")
        self.assertEqual(model.align_lanes([100, 164, 120, 130], 1024, 64), [100, 164, 120, 130])
        self.assertIsNone(model.align_lanes([100, 165, 120, 130], 1024, 64))
        self.assertEqual(model.align_lanes([100, 110, 1134, 1140], 1024, 64), [1124, 1134, 1134, 1140])

    def test_record_positions(self):
        print("checking record positions")
        self.assertEqual(model.record_positions(16384, 8), [0, 3, 2, 1, 0, 3, 2, 1])
        self.assertEqual(model.record_positions(1024, 8), [0, 3, 2, 1, 0, 3, 2, 1])
        self.assertEqual(model.record_positions(1025, 4), [0, 0, 0, 0])
        self.assertEqual(model.record_positions(1026, 5), [0, 1, 2, 3, 0])

    def test_records_in_stream(self):
        for period in (1024, 16384):
            print("checking records in the ingress stream for period %d" % period)
            periods = 4 if period == 1024 else 3
            _, _, result, beats, _ = run_link(period, [0, 1, 2, 3], [0, 1, 2, 3], period // 2,
                                             periods, 8)
            blocks = result["blocks"]
            positions = [(bits >> 9) & 3 for bits in blocks if bits & 1]
            self.assertGreaterEqual(len(positions), periods + 1)
            self.assertEqual(positions, [0, 3, 2, 1, 0, 3, 2, 1][:len(positions)])

            # Every record stands ahead of a data block
            for m, bits in enumerate(blocks):
                if bits & 1:
                    self.assertLess(m + 1, len(blocks))
                    self.assertEqual(blocks[m + 1] & 1, 0)

            # Egress puts a marker every period beats
            markers = [t for t, (_, marker) in enumerate(beats) if marker]
            self.assertEqual(markers[0], 0)
            self.assertEqual({b - a for a, b in zip(markers, markers[1:])}, {period})


class LinkTest(unittest.TestCase):

    def check_link(self, permutation, skews, start, seed):
        period = 1024
        source, physical, result, beats, counts = run_link(period, permutation, skews, start, 4, seed)
        self.assertTrue(result["aligned"])
        self.assertEqual(result["lane_map"], [permutation.index(k) for k in range(LANES)])
        self.assertEqual(model.decode_block(result["blocks"][0])[1], result["lane_map"])

        # Find the client beat after the aligned marker
        index = result["aligned_index"][0] + start - skews[0]
        self.assertEqual(index % period, 0)
        first = LANES * (index // period) * (period - 1)
        client = source["client"][first:]

        # Ingress descrambled stream
        ingress_stream = [b for beat in result["data_beats"] for b in beat]
        mask = ~(((1 << 58) - 1) << 2)
        self.assertEqual(ingress_stream[0] & mask, client[0] & mask)
        self.assertIsNone(first_difference(ingress_stream[1:], client[1:len(ingress_stream)]))

        # Transmit lanes
        transmit = model.transmit_lanes(beats)
        for k in range(LANES):
            self.assertEqual(model.check_transmit_bip(transmit[k], k)[:3], [])
        recovered = model.descramble_transmit(transmit)
        self.assertGreater(len(recovered), 4 * 4 * period - 64)

        # Bits 0 to 57 can change the first block's type, so a code-15 first block is skipped
        expected = [model.normalize_slot(b) for b in client[:len(recovered)]]
        if model.slot_code(ingress_stream[0]) == model.ERROR_CODE:
            self.assertEqual(recovered[0], model.ERROR_BLOCK)
        else:
            self.assertEqual(recovered[0] & mask, expected[0] & mask)
        self.assertIsNone(first_difference(recovered[1:], expected[1:]))
        self.assertEqual(counts["losses"], 0)

    def test_lanes_in_order(self):
        print("checking ingress and egress end to end, lanes in order")
        self.check_link([0, 1, 2, 3], [0, 3, 7, 12], 1024 - 20, 9)

    def test_lanes_permuted(self):
        print("checking ingress and egress end to end, lanes permuted and locked a period apart")
        self.check_link([2, 0, 3, 1], [41, 64, 0, 23], 1024 + 30, 10)


class EgressTest(unittest.TestCase):

    def test_resync(self):
        print("checking egress start words and invalid blocks")
        rng = random.Random(11)
        blocks = [model.encode_record([0, 1, 2, 3], 0)]
        blocks += [model.encode_block([random_slot(rng) for _ in range(16)]) for _ in range(7)]
        words = model.blocks_to_words(blocks)
        starts = [True] + [False] * (len(words) - 1)
        beats, counts = model.egress(words, starts)
        self.assertEqual(len(beats), 1 + 4 * 6)
        self.assertEqual(counts["records"], 1)

        # Words ahead of the first start word are dropped
        beats_late, _ = model.egress([rng.getrandbits(256)] * 3 + words, [False] * 3 + starts)
        self.assertEqual(len(beats_late), len(beats))

        # An invalid block drops the stream up to the next start word
        broken = list(blocks)
        broken[3] = model.encode_record([0, 1, 2, 3], 0) | (1 << 20)
        broken_words = model.blocks_to_words(broken)
        beats_broken, counts_broken = model.egress(broken_words + words, starts + starts)
        self.assertEqual(counts_broken["losses"], 1)
        self.assertEqual(len(beats_broken), 1 + 4 * 2 + len(beats))


class RegisterTest(unittest.TestCase):

    ALL = (1 << model.ALARM_BITS) - 1

    def test_id(self):
        print("checking the ID register and its revision")
        registers = model.EventRegisters()
        self.assertEqual(registers.read(model.ID_ADDRESS), 0x7843_0101)
        self.assertEqual(registers.read(model.ID_ADDRESS) & 0xFF, 0x01)
        for address in (0x001, 0x002, 0x003):
            self.assertEqual(registers.read(address), 0x7843_0101)

    def test_reset_value_and_neighbours(self):
        print("checking the reset value of ALARMS and its unmapped neighbours")
        registers = model.EventRegisters()
        self.assertEqual(registers.read(model.ALARMS_ADDRESS), 0)
        registers.cycle(write=0xFFFF_FFFF)
        self.assertEqual(registers.read(model.ALARMS_ADDRESS), 0)
        registers.cycle(self.ALL)
        for address in (0x058, 0x05C):
            self.assertEqual(registers.read(address), 0)
        self.assertEqual(registers.read(0x057), self.ALL)

    def test_set_and_hold(self):
        print("checking that each event sets its bit with its counter, and that the bit holds")
        addresses = {model.ALARM_INGRESS_ALIGNMENT: (model.INGRESS_EVENTS_ADDRESS, 0),
                     model.ALARM_EGRESS_ALIGNMENT: (model.EGRESS_EVENTS_ADDRESS, 0),
                     model.ALARM_DESKEW_PARITY: (model.INGRESS_EVENTS_ADDRESS, 16),
                     model.ALARM_ERROR_BLOCK: (model.EGRESS_EVENTS_ADDRESS, 16)}
        for alarm, (address, low) in addresses.items():
            registers = model.EventRegisters()
            registers.cycle(1 << alarm)
            self.assertEqual(registers.read(model.ALARMS_ADDRESS), 1 << alarm)
            self.assertEqual(registers.read(address), 1 << low)
            for _ in range(100):
                registers.cycle()
            self.assertEqual(registers.read(model.ALARMS_ADDRESS), 1 << alarm)
            self.assertEqual(registers.read(model.ALARMS_ADDRESS), 1 << alarm)

    def test_write_one_clears_alone(self):
        print("checking that a write of 1 clears only its own bit")
        for alarm in range(model.ALARM_BITS):
            registers = model.EventRegisters()
            registers.cycle(self.ALL)
            registers.cycle(write=1 << alarm)
            self.assertEqual(registers.read(model.ALARMS_ADDRESS), self.ALL & ~(1 << alarm))
            registers.cycle()
            self.assertEqual(registers.read(model.ALARMS_ADDRESS), self.ALL & ~(1 << alarm))

    def test_write_zero_keeps(self):
        print("checking that a write of 0 keeps a bit")
        for alarm in range(model.ALARM_BITS):
            registers = model.EventRegisters()
            registers.cycle(1 << alarm)
            registers.cycle(write=0)
            self.assertEqual(registers.read(model.ALARMS_ADDRESS), 1 << alarm)
            registers.cycle(write=0xFFFF_FFFF & ~(1 << alarm))
            self.assertEqual(registers.read(model.ALARMS_ADDRESS), 1 << alarm)

    def test_event_meets_clear(self):
        print("checking that an event in the data phase of a clearing write wins")
        for offset, expected, later in ((-1, 0, 0), (0, 1, 1), (1, 0, 1)):
            registers = model.EventRegisters()
            registers.cycle(write=0)
            for cycle in range(-3, 4):
                event = 1 << model.ALARM_EGRESS_ALIGNMENT if cycle == offset else 0
                registers.cycle(event, write=self.ALL if cycle == 0 else None)

                # A read in the data phase right after the write sees the bits as the write left them
                if cycle == 0:
                    self.assertEqual(registers.read(model.ALARMS_ADDRESS) >> 1, expected, "event at %d" % offset)
            self.assertEqual(registers.read(model.ALARMS_ADDRESS) >> 1, later, "event at %d" % offset)

    def test_resets(self):
        print("checking ALARMS over each reset alone")
        registers = model.EventRegisters()
        registers.cycle(1 << model.ALARM_EGRESS_ALIGNMENT | 1 << model.ALARM_ERROR_BLOCK)
        registers.tx_reset()
        self.assertEqual(registers.read(model.ALARMS_ADDRESS), 0b1010)
        registers.rx_reset(ingress_aligned=False)
        self.assertEqual(registers.read(model.ALARMS_ADDRESS), 0b1010)
        self.assertEqual(registers.read(model.INGRESS_EVENTS_ADDRESS), 0)
        registers.rx_reset(ingress_aligned=True)
        self.assertEqual(registers.read(model.ALARMS_ADDRESS), 0b1011)
        self.assertEqual(registers.read(model.INGRESS_EVENTS_ADDRESS), 1)
        registers.core_reset()
        self.assertEqual(registers.read(model.ALARMS_ADDRESS), 0)
        self.assertEqual(registers.read(model.INGRESS_EVENTS_ADDRESS), 0)
        self.assertEqual(registers.read(model.EGRESS_EVENTS_ADDRESS), 0)

    def test_bits_follow_counters(self):
        print("checking that a bit is set exactly when its counter advanced since its last clear")
        rng = random.Random(12)
        registers = model.EventRegisters()
        marks = [0] * model.ALARM_BITS
        for _ in range(5000):
            events = sum(1 << alarm for alarm in range(model.ALARM_BITS) if rng.random() < 0.05)
            write = rng.getrandbits(4) if rng.random() < 0.2 else None
            error_blocks = rng.randint(1, 16)
            registers.cycle(events, write, error_blocks)

            # A clear without its event leaves the count as the mark, one with it leaves the mark one step behind
            for alarm in range(model.ALARM_BITS):
                step = error_blocks if alarm == model.ALARM_ERROR_BLOCK else 1
                if write is not None and (write >> alarm) & 1:
                    marks[alarm] = (registers.counts[alarm] - step * ((events >> alarm) & 1)) & 0xFFFF
            if rng.random() < 0.002:
                registers.core_reset()
                marks = [0] * model.ALARM_BITS
            for alarm in range(model.ALARM_BITS):
                self.assertEqual((registers.alarms >> alarm) & 1, int(registers.counts[alarm] != marks[alarm]))

    def test_error_block_bursts(self):
        print("checking that the code-15 counter adds every block of a burst in its cycle, and wraps")
        rng = random.Random(14)
        slots = [model.control_block(0x00, rng.getrandbits(56)) for _ in range(16)]
        words = model.blocks_to_words([model.encode_record([0, 1, 2, 3], 0)] + [model.encode_block(slots)] * 100
                                      + [model.encode_record([0, 1, 2, 3], 0)])
        _, counts = model.egress(words, [True] + [False] * (len(words) - 1))
        self.assertEqual(counts["error_blocks"], 1600)

        registers = model.EventRegisters()
        for _ in range(100):
            registers.cycle(1 << model.ALARM_ERROR_BLOCK, error_blocks=16)
            self.assertEqual(registers.read(model.ALARMS_ADDRESS), 1 << model.ALARM_ERROR_BLOCK)
            registers.cycle(write=1 << model.ALARM_ERROR_BLOCK)
            registers.cycle()
        self.assertEqual(registers.read(model.EGRESS_EVENTS_ADDRESS), 1600 << 16)

        registers.counts[model.ALARM_ERROR_BLOCK] = 0xFFF8
        registers.cycle(1 << model.ALARM_ERROR_BLOCK, error_blocks=16)
        self.assertEqual(registers.read(model.EGRESS_EVENTS_ADDRESS), 8 << 16)

    def test_alarms_from_counts(self):
        print("checking alarm bits against two reads of the counters, with the egress model's events")
        rng = random.Random(13)
        blocks = [model.encode_record([0, 1, 2, 3], 0)]
        slots = [model.data_block(rng.getrandbits(64)) for _ in range(16)]
        slots[5] = model.control_block(0x00)
        blocks.append(model.encode_block(slots))
        blocks.append(model.encode_record([0, 1, 2, 3], 0) | (1 << 600))
        words = model.blocks_to_words(blocks + [model.encode_record([0, 1, 2, 3], 0)] * 2)
        _, counts = model.egress(words, [True] + [False] * (len(words) - 1))
        self.assertEqual((counts["error_blocks"], counts["losses"]), (1, 1))

        registers = model.EventRegisters()
        first = (registers.read(model.INGRESS_EVENTS_ADDRESS), registers.read(model.EGRESS_EVENTS_ADDRESS))
        registers.cycle(1 << model.ALARM_ERROR_BLOCK)
        registers.cycle(1 << model.ALARM_EGRESS_ALIGNMENT)
        last = (registers.read(model.INGRESS_EVENTS_ADDRESS), registers.read(model.EGRESS_EVENTS_ADDRESS))
        self.assertEqual(model.alarms_from_counts(first, last), registers.read(model.ALARMS_ADDRESS))
        self.assertEqual(model.alarms_from_counts(last, last), 0)


if __name__ == "__main__":
    unittest.main(verbosity=2)
