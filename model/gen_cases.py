"""xcode directed cases"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import xcode_model as model

LANES = model.LANES
TAIL_CYCLES = 128
SENT_PERIODS = 6

KIND_DATA = 0
KIND_RECORD = 1
KIND_INVALID = 2

PARAMS = ["MARKER_PERIOD", "DESKEW_MAX", "rx cycles", "words", "blocks", "tx beats",
          "INGRESS_LANE_MAP", "records", "code-15 blocks", "rx cycle of alignment",
          "sync header errors lane 0", "lane 1", "lane 2", "lane 3",
          "BIP errors lane 0", "lane 1", "lane 2", "lane 3"]


def write_hex(path, header, values, bits):
    digits = (bits + 3) // 4
    with open(path, "w") as out:
        out.write("// made by gen_cases.py: %s\n" % header)
        for value in values:
            out.write("%0*x\n" % (digits, value))
    print("  wrote %s, %d lines" % (path, len(values)))


def ingress_lane_map(lane_map, lane_ids):
    value = 0
    for k in range(LANES):
        value |= lane_map[k] << (2 * k)
    for p in range(LANES):
        value |= lane_ids[p] << (2 * p + 8)
    return value


def keep_sent_periods(blocks, periods):
    """Blocks up to one data block past the marker that ends the last period.

    The extra block keeps the marker's own data block whole in the words,
    so that the looped-back transmit lanes reach that marker as well.
    """
    records = [m for m, bits in enumerate(blocks) if bits & 1]
    if len(records) <= periods or records[periods] + 2 >= len(blocks):
        raise RuntimeError("stream too short for %d periods" % periods)
    return blocks[:records[periods] + 3]


def stream_case(out, name, period, deskew_max, permutation, skews, start, seed,
                error_rate=0.0, sync_error_rate=0.0, errors_from=0):
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    print("case %s: period %d, deskew %d, permutation %s, skews %s"
          % (name, period, deskew_max, permutation, skews))

    # Find the alignment on a long stimulus
    guess = start + 4 * period + SENT_PERIODS * period
    source = model.client_source(start + guess + 64, period, seed, error_rate, errors_from)
    lanes = source["lanes"]
    sync_counts = model.inject_sync_errors(lanes, period, sync_error_rate, seed + 100, errors_from)
    physical = model.physical_lanes(lanes, permutation, skews, start, guess)
    first = model.ingress(physical, [0] * LANES, period, deskew_max)
    if not first["aligned"]:
        raise RuntimeError("case %s never aligns" % name)
    print("  aligned in rx cycle %d, lanes locked at %s" % (first["align_cycle"], first["lock_index"]))

    # Cut the stimulus after the last period and a tail
    cycles = first["align_cycle"] + SENT_PERIODS * period + 8 + TAIL_CYCLES
    physical = model.physical_lanes(lanes, permutation, skews, start, cycles)
    result = model.ingress(physical, [0] * LANES, period, deskew_max)
    blocks = keep_sent_periods(result["blocks"], SENT_PERIODS)
    words = model.blocks_to_words(blocks)
    print("  %d blocks, %d words, injected sync header errors %s"
          % (len(blocks), len(words), sync_counts))

    # Loop the words back through egress
    beats, counts = model.egress(words, [True] + [False] * (len(words) - 1))
    transmit = model.transmit_lanes(beats)
    for k in range(LANES):
        errors = model.check_transmit_bip(transmit[k], k)
        if errors:
            raise RuntimeError("transmit lane %d BIP: %s" % (k, errors[:3]))
    print("  %d transmit beats, %d records, %d code-15 blocks"
          % (len(transmit[0]), counts["records"], counts["error_blocks"]))

    # Count what each receive lane sees
    receive = [model.receive_lane_counts(physical[p], period, result["lock_index"][p])
               for p in range(LANES)]

    rx_values = []
    for c in range(cycles):
        value = 0
        for p in range(LANES):
            value |= ((1 << 66) | physical[p][c]) << (67 * p)
        rx_values.append(value)
    tx_values = []
    for t in range(len(transmit[0])):
        value = 0
        for k in range(LANES):
            value |= transmit[k][t] << (66 * k)
        tx_values.append(value)
    records = sum(1 for bits in blocks if bits & 1)
    params = [period, deskew_max, cycles, len(words), len(blocks), len(tx_values),
              ingress_lane_map(result["lane_map"], result["lane_ids"]), records,
              counts["error_blocks"], result["align_cycle"]]
    params += [sync for sync, _ in receive] + [bip for _, bip in receive]

    write_hex(os.path.join(folder, "rx_lanes.hex"),
              "one rx_clk cycle a line from the first cycle, physical lane p as "
              "{valid, block[65:0]} at bits 67p+66:67p, 268 bits", rx_values, 268)
    write_hex(os.path.join(folder, "expected_words.hex"),
              "line_out_data words from the first start word, 256 bits", words, 256)
    write_hex(os.path.join(folder, "expected_blocks.hex"),
              "1027-bit blocks from the first, bit 1027 zero, 1028 bits", blocks, 1028)
    write_hex(os.path.join(folder, "expected_tx.hex"),
              "one tx beat a line from the first marker with expected_words looped back, "
              "logical lane k at bits 66k+65:66k, 264 bits", tx_values, 264)
    write_hex(os.path.join(folder, "params.hex"),
              "32-bit values, one a line, in this order: " + ", ".join(PARAMS), params, 32)


# Format case

def random_data(rng):
    return model.data_block(rng.getrandbits(64))


def random_control(rng, block_type=None):
    if block_type is None:
        block_type = rng.choice(model.BLOCK_TYPES)
    return model.control_block(block_type, rng.getrandbits(56))


def format_entries(rng):
    """Blocks of the format case as (bits, kind, lane map, position, source slots)."""
    entries = []

    def data(slots):
        entries.append((model.encode_block(slots), KIND_DATA, None, 0, slots))

    def invalid(bits):
        entries.append((bits, KIND_INVALID, None, 0, None))

    # Every type code in its own slot
    for code, block_type in enumerate(model.BLOCK_TYPES):
        slots = [random_data(rng) for _ in range(16)]
        slots[code] = random_control(rng, block_type)
        data(slots)
    for slot, bad in [(15, model.make_block(0b00, rng.getrandbits(64))),
                      (3, model.make_block(0b11, rng.getrandbits(64))),
                      (9, random_control(rng, 0x00)),
                      (12, random_control(rng, 0x4C))]:
        slots = [random_data(rng) for _ in range(16)]
        slots[slot] = bad
        data(slots)

    # A single control block in every slot
    for slot in range(16):
        slots = [random_data(rng) for _ in range(16)]
        slots[slot] = random_control(rng)
        data(slots)

    # All-control and all-data halves
    all_control = [random_control(rng) for _ in range(8)]
    all_data = [random_data(rng) for _ in range(8)]
    data(all_control + all_data)
    data(all_data + all_control)
    data([random_control(rng) for _ in range(16)])
    data([model.control_block(model.IDLE_TYPE)] * 16)
    data([random_data(rng) for _ in range(16)])
    data([model.data_block(0)] * 16)
    data([model.data_block(model.PAYLOAD_MASK)] * 16)

    # Mixed halves, data words after the last control word with bit 7 set
    slots = [model.data_block(rng.getrandbits(64) | 0x80) for _ in range(16)]
    for slot in (1, 3, 6, 8, 15):
        slots[slot] = random_control(rng)
    data(slots)
    slots = [model.data_block(0xFF) for _ in range(16)]
    slots[0] = random_control(rng)
    slots[8] = model.make_block(0b00, model.PAYLOAD_MASK)
    data(slots)

    # Random mixes
    for _ in range(8):
        slots = []
        for _ in range(16):
            draw = rng.random()
            if draw < 0.5:
                slots.append(random_data(rng))
            elif draw < 0.9:
                slots.append(random_control(rng))
            else:
                slots.append(model.make_block(rng.choice([0, 3]), rng.getrandbits(64)))
        data(slots)

    # Records of every beat position
    for position, lane_map in enumerate([[0, 1, 2, 3], [2, 0, 3, 1], [3, 2, 1, 0], [1, 3, 0, 2]]):
        entries.append((model.encode_record(lane_map, position), KIND_RECORD, lane_map, position, None))

    # Invalid blocks
    control_half = [random_control(rng) for _ in range(8)]
    mixed = [random_data(rng) for _ in range(16)]
    mixed[2] = random_control(rng)
    mixed[5] = random_control(rng)
    mixed[10] = random_control(rng)
    mixed[13] = random_control(rng)
    base = model.encode_block(mixed)

    def clear_last_flags(bits, half):
        for w in range(8):
            bits &= ~(1 << (1 + 513 * half + 1 + 64 * w + 7))
        return bits

    def set_slot(bits, half, word, slot):
        low = 1 + 513 * half + 1 + 64 * word + 4
        return (bits & ~(7 << low)) | (slot << low)

    invalid(clear_last_flags(base, 0))
    invalid(clear_last_flags(base, 1))
    invalid(clear_last_flags(model.encode_block(control_half + control_half), 0))
    invalid(set_slot(base, 0, 1, 2))
    invalid(set_slot(base, 1, 1, 1))
    invalid(set_slot(model.encode_block(control_half + control_half), 1, 5, 0))
    record = model.encode_record([0, 1, 2, 3], 0)
    for bit in (11, 12, 500, 1026):
        invalid(record | (1 << bit))
    return entries


def format_case(out, seed):
    folder = os.path.join(out, "format")
    os.makedirs(folder, exist_ok=True)
    print("case format")
    rng = random.Random(seed)
    entries = format_entries(rng)

    blocks, kinds, decoded, sources = [], [], [], []
    for bits, kind, lane_map, position, source in entries:
        result = model.decode_block(bits)
        expected = {KIND_DATA: "data", KIND_RECORD: "record", KIND_INVALID: "invalid"}[kind]
        if result[0] != expected:
            raise RuntimeError("format block decodes as %s, not %s" % (result[0], expected))
        mapping = 0
        if kind == KIND_RECORD:
            mapping = sum(lane_map[k] << (2 * k) for k in range(LANES))
        blocks.append(bits)
        kinds.append((kind << 10) | (position << 8) | mapping)
        decoded += result[1] if kind == KIND_DATA else [0] * 16
        sources += source if kind == KIND_DATA else [0] * 16
    tally = [sum(1 for entry in entries if entry[1] == kind) for kind in (KIND_DATA, KIND_RECORD, KIND_INVALID)]
    print("  %d blocks: %d data, %d records, %d invalid" % (len(entries), *tally))

    write_hex(os.path.join(folder, "blocks.hex"),
              "1027-bit blocks, bit 1027 zero, 1028 bits", blocks, 1028)
    write_hex(os.path.join(folder, "kinds.hex"),
              "one line a block, kind at bits 11:10 (0 data, 1 record, 2 invalid), "
              "record position at 9:8, record lane map at 7:0, 12 bits", kinds, 12)
    write_hex(os.path.join(folder, "decoded.hex"),
              "16 lines a block, slot j of block n at line 16n+j, the 66b block "
              "that egress gives, 0 for records and invalid blocks, 68 bits", decoded, 68)
    write_hex(os.path.join(folder, "source.hex"),
              "16 lines a block, slot j of block n at line 16n+j, the 66b block "
              "that was encoded, 0 for records and invalid blocks, 68 bits", sources, 68)


def main():
    parser = argparse.ArgumentParser(description="Write the directed cases of xcode.")
    parser.add_argument("--out", default="tests/cases", help="folder of the cases")
    arguments = parser.parse_args()

    stream_case(arguments.out, "basic", 1024, 64, [0, 1, 2, 3], [0, 3, 7, 12],
                start=1024 - 20, seed=1)

    # Physical lanes 2 and 3 miss the first marker, so they lock a period after lanes 0 and 1
    stream_case(arguments.out, "permuted", 1024, 64, [2, 0, 3, 1], [41, 64, 0, 23],
                start=1024 + 30, seed=2, error_rate=0.002, sync_error_rate=0.0005,
                errors_from=5 * 1024)

    format_case(arguments.out, seed=3)
    print("done")


if __name__ == "__main__":
    main()
