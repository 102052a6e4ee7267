#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

KEY_BITS = 256
MASK64 = (1 << 64) - 1
H3_SEED = 0x9E3779B97F4A7C15
H3_COLUMN0 = 0xDC1B77AE0BF34DAD

PTR_BITS = 23
LDEPTH_BITS = 5
ENTRY_BITS = PTR_BITS + LDEPTH_BITS
MAX_DEPTH = 12
WORDS = 2048
BANKS = 8
REPLAY_DEPTH = 24
RSP_CREDITS = 16
LOG_RECORDS = 128
SEQ_MASK = (1 << 32) - 1
MAX_BURST_BEATS = 4
RECORD_BYTES = 16

RSP_OK, RSP_CORRECTED, RSP_UNCORRECTABLE = 0, 1, 2
ACK_DONE, ACK_STALE, ACK_FULL, ACK_UNCORRECTABLE = 0, 1, 2, 3
KIND_INIT, KIND_DOUBLE, KIND_SPLIT = 0, 1, 2


def window_log2(replay_depth):
    log2 = 0
    while (2 << log2) <= replay_depth // 2:
        log2 += 1
    return log2


WINDOW_LOG2 = window_log2(REPLAY_DEPTH)


# hash

def xorshift64(state):
    state ^= (state << 13) & MASK64
    state ^= state >> 7
    state ^= (state << 17) & MASK64
    return state


def h3_columns():
    columns = []
    state = H3_SEED
    for _ in range(KEY_BITS):
        state = xorshift64(state)
        columns.append(state)
    return columns


H3_COLUMNS = h3_columns()


def h3_hash(key):
    value = 0
    for key_bit in range(KEY_BITS):
        if key >> key_bit & 1:
            value ^= H3_COLUMNS[key_bit]
    return value


# SEC-DED

DATA_POSITIONS = [position for position in range(1, 63) if position & (position - 1)]
POSITION_DATA_BIT = {position: data_bit for data_bit, position in enumerate(DATA_POSITIONS)}
DATA_MASK = (1 << len(DATA_POSITIONS)) - 1


def parity(value):
    return bin(value).count("1") & 1


def byte_checks(byte_number):
    table = []
    for value in range(256):
        checks = 0
        for bit in range(8):
            if value >> bit & 1:
                checks ^= DATA_POSITIONS[8 * byte_number + bit]
        table.append(checks)
    return table


CHECK_TABLES = [byte_checks(byte_number) for byte_number in range(7)]


def check_bits(data):
    checks = 0
    for byte_number, table in enumerate(CHECK_TABLES):
        checks ^= table[data >> (8 * byte_number) & 0xFF]
    return checks


def ecc_encode(data):
    word = data | check_bits(data) << 56
    return word | parity(word) << 62


def ecc_decode(word):
    data = word & DATA_MASK
    syndrome = (word >> 56 & 0x3F) ^ check_bits(data)
    overall = parity(word & ((1 << 63) - 1))
    if syndrome == 0 and overall == 0:
        return data, RSP_OK
    if overall == 1 and syndrome != 63:
        if syndrome in POSITION_DATA_BIT:
            data ^= 1 << POSITION_DATA_BIT[syndrome]
        return data, RSP_CORRECTED
    return data, RSP_UNCORRECTABLE


# entries and words

def make_entry(ptr, depth):
    return depth | (ptr & ((1 << PTR_BITS) - 1)) << LDEPTH_BITS


def entry_fields(entry):
    return entry >> LDEPTH_BITS, entry & ((1 << LDEPTH_BITS) - 1)


def pack_halves(low, high):
    return low | high << ENTRY_BITS


def word_half(data, index):
    return data >> (ENTRY_BITS * (index >> 11)) & ((1 << ENTRY_BITS) - 1)


def bank_row(word_address):
    return word_address & 7, word_address >> 3


# split geometry

def split_words(global_depth, depth, prefix):
    limit = min(global_depth, 11)
    return [prefix + k * (1 << depth) for k in range(1 << (limit - depth))]


def window_size_log2(global_depth, depth, replay_depth=REPLAY_DEPTH):
    return min(min(global_depth, 11) - depth, window_log2(replay_depth))


def split_windows(global_depth, depth, prefix, replay_depth=REPLAY_DEPTH):
    words = split_words(global_depth, depth, prefix)
    size = 1 << window_size_log2(global_depth, depth, replay_depth)
    return [words[start:start + size] for start in range(0, len(words), size)]


def window_compare(global_depth, depth, prefix, window, replay_depth=REPLAY_DEPTH):
    limit = min(global_depth, 11)
    upper = depth + window_size_log2(global_depth, depth, replay_depth)
    mask = ((1 << depth) - 1) | (((1 << limit) - 1) ^ ((1 << upper) - 1))
    return prefix | window << upper, mask


def split_data(word_address, depth, old_ptr, new_ptr):
    halves = []
    for index in (word_address, word_address + WORDS):
        ptr = new_ptr if index >> depth & 1 else old_ptr
        halves.append(make_entry(ptr, depth + 1))
    return pack_halves(*halves)


def matches_split(hash_value, depth, prefix):
    return hash_value & ((1 << depth) - 1) == prefix


# log and ring

def log_record(seq, kind, global_depth, prefix=0, local_depth=0, old_ptr=0, new_ptr=0):
    return (seq & SEQ_MASK | kind << 32 | global_depth << 34 | prefix << 38
            | local_depth << 50 | old_ptr << 55 | new_ptr << 78)


def record_fields(record):
    return {
        "seq": record & SEQ_MASK,
        "kind": record >> 32 & 3,
        "global_depth": record >> 34 & 0xF,
        "prefix": record >> 38 & 0xFFF,
        "local_depth": record >> 50 & 0x1F,
        "old_ptr": record >> 55 & 0x7FFFFF,
        "new_ptr": record >> 78 & 0x7FFFFF,
    }


def ring_size_stored(value):
    return min(max(value & 0x1F, 2), 20)


def ring_address(ring_base, ring_size, seq):
    return ring_base + RECORD_BYTES * (seq % (1 << ring_size))


def burst_beats(issue_seq, log_seq, consumed, ring_size):
    available = (log_seq - issue_seq) & SEQ_MASK
    room = max(0, (1 << ring_size) - ((issue_seq - consumed) & SEQ_MASK))
    period = min(1 << ring_size, 256)
    boundary = period - issue_seq % period
    return min(MAX_BURST_BEATS, available, room, boundary)


# directory and split engine

class Directory:
    def __init__(self):
        self.words = [0] * WORDS
        self.global_depth = 0
        self.initialized = False
        self.seq = 0
        self.records = []
        self.inject_mask = 0
        self.inject_armed = False

    def write(self, word_address, data):
        word = ecc_encode(data)
        if self.inject_armed:
            word ^= self.inject_mask
            self.inject_armed = False
        self.words[word_address] = word

    def read(self, word_address):
        return ecc_decode(self.words[word_address])

    def log(self, kind, **fields):
        self.records.append(log_record(self.seq, kind, self.global_depth, **fields))
        self.seq = (self.seq + 1) & SEQ_MASK

    def initialize(self, init_depth, base):
        depth = min(init_depth & 0xF, MAX_DEPTH)
        base &= (1 << PTR_BITS) - 1
        for word_address in range(WORDS):
            low = make_entry(base + word_address % (1 << depth), depth)
            high = make_entry(base + (word_address + WORDS) % (1 << depth), depth)
            self.write(word_address, pack_halves(low, high))
        self.global_depth = depth
        self.initialized = True
        self.log(KIND_INIT, local_depth=depth, new_ptr=base)

    def lookup(self, hash_value):
        index = hash_value & ((1 << self.global_depth) - 1)
        data, status = self.read(index & (WORDS - 1))
        ptr, depth = entry_fields(word_half(data, index))
        return status, ptr, depth

    def double(self):
        before = self.global_depth
        if before <= 10:
            for word_address in range(1 << before):
                data, status = self.read(word_address)
                if status == RSP_UNCORRECTABLE:
                    return False
                self.write(word_address + (1 << before), data)
        self.global_depth = before + 1
        self.log(KIND_DOUBLE, local_depth=before)
        return True

    def split(self, split_prefix, depth, new_ptr):
        if depth > self.global_depth:
            return ACK_STALE
        if depth == MAX_DEPTH:
            return ACK_FULL
        prefix = split_prefix & ((1 << depth) - 1)
        data, status = self.read(prefix)
        if status == RSP_UNCORRECTABLE:
            return ACK_UNCORRECTABLE
        old_ptr, old_depth = entry_fields(word_half(data, prefix))
        if old_depth != depth:
            return ACK_STALE
        if depth == self.global_depth and not self.double():
            return ACK_UNCORRECTABLE
        for window in split_windows(self.global_depth, depth, prefix):
            for word_address in window:
                self.write(word_address, split_data(word_address, depth, old_ptr, new_ptr))
        self.log(KIND_SPLIT, prefix=prefix, local_depth=depth, old_ptr=old_ptr, new_ptr=new_ptr)
        return ACK_DONE


# invariants

def check_extendible(directory):
    global_depth = directory.global_depth
    entries = []
    for index in range(1 << MAX_DEPTH):
        data, status = directory.read(index & (WORDS - 1))
        assert status == RSP_OK
        entries.append(entry_fields(word_half(data, index)))
    if global_depth < MAX_DEPTH:
        for word_address in range(1 << global_depth):
            assert entries[word_address] == entries[word_address + WORDS]
    owner = {}
    for index in range(1 << global_depth):
        ptr, depth = entries[index]
        assert depth <= global_depth
        bucket = (index & ((1 << depth) - 1), depth)
        assert entries[bucket[0]] == (ptr, depth)
        assert owner.setdefault(ptr, bucket) == bucket, "one pointer names two buckets"
    return entries


def check_windows(global_depth, depth, prefix):
    limit = min(global_depth, 11)
    windows = split_windows(global_depth, depth, prefix)
    flat = [word for window in windows for word in window]
    assert flat == sorted(flat) == split_words(global_depth, depth, prefix)
    size = 1 << window_size_log2(global_depth, depth)
    assert size <= REPLAY_DEPTH // 2
    for number, window in enumerate(windows):
        assert len(window) == size
        value, mask = window_compare(global_depth, depth, prefix, number)
        assert [word for word in range(1 << limit) if word & mask == value] == window
        assert all(matches_split(word, depth, prefix) for word in window)
        if depth >= 3:
            assert {bank_row(word)[0] for word in window} == {prefix & 7}


def selftest_hash(rng):
    assert H3_COLUMNS[0] == H3_COLUMN0
    assert h3_hash(1) == H3_COLUMN0
    for _ in range(50):
        first, second = rng.getrandbits(KEY_BITS), rng.getrandbits(KEY_BITS)
        assert h3_hash(first ^ second) == h3_hash(first) ^ h3_hash(second)


def selftest_ecc(rng):
    assert len(DATA_POSITIONS) == 56 and DATA_POSITIONS[0] == 3 and DATA_POSITIONS[-1] == 62
    for _ in range(20):
        data = rng.getrandbits(56)
        word = ecc_encode(data)
        assert word >> 63 == 0 and ecc_decode(word) == (data, RSP_OK)
        assert ecc_decode(word ^ 1 << 63) == (data, RSP_OK)
        for bit in range(63):
            assert ecc_decode(word ^ 1 << bit) == (data, RSP_CORRECTED)
        for _ in range(60):
            first, second = rng.sample(range(63), 2)
            assert ecc_decode(word ^ 1 << first ^ 1 << second)[1] == RSP_UNCORRECTABLE


def random_split_walk(rng, steps):
    directory = Directory()
    directory.initialize(rng.randrange(16), rng.getrandbits(PTR_BITS))
    fresh = iter(range(1 << 22, 1 << 23))
    check_extendible(directory)
    for _ in range(steps):
        probe = rng.getrandbits(64)
        _, old_ptr, depth = directory.lookup(probe)
        prefix = probe & ((1 << depth) - 1)
        global_depth = directory.global_depth
        if depth == MAX_DEPTH:
            assert directory.split(prefix, depth, 0) == ACK_FULL
            continue
        wrong_depth = ACK_FULL if depth + 1 == MAX_DEPTH == global_depth else ACK_STALE
        assert directory.split(prefix, depth + 1, 0) == wrong_depth
        hashes = [rng.getrandbits(64) for _ in range(64)] + [probe, probe ^ 1 << depth]
        before = {value: directory.lookup(value) for value in hashes}
        new_ptr = next(fresh)
        records = len(directory.records)
        check_windows(max(global_depth, depth + 1), depth, prefix)
        assert directory.split(prefix | rng.getrandbits(12) << depth, depth, new_ptr) == ACK_DONE
        check_extendible(directory)
        assert directory.global_depth == max(global_depth, depth + 1)
        assert len(directory.records) == records + 1 + (depth == global_depth)
        for value in hashes:
            if matches_split(value, depth, prefix):
                expected = new_ptr if value >> depth & 1 else old_ptr
                assert directory.lookup(value) == (RSP_OK, expected, depth + 1)
            else:
                assert directory.lookup(value) == before[value]
    assert [record_fields(record)["seq"] for record in directory.records] == list(range(len(directory.records)))
    return directory


def selftest_directory(rng):
    for _ in range(12):
        random_split_walk(rng, 40)

    directory = Directory()
    directory.initialize(3, 100)
    assert directory.split(0, 4, 1) == ACK_STALE
    assert directory.split(0, 2, 1) == ACK_STALE
    clean = directory.read(5)[0]
    directory.inject_mask, directory.inject_armed = 0b11, True
    directory.write(5, clean)
    snapshot = list(directory.words)
    assert directory.split(5, 3, 1) == ACK_UNCORRECTABLE
    assert directory.words == snapshot and directory.global_depth == 3
    directory.write(5, clean)
    directory.inject_mask, directory.inject_armed = 1 << 61 | 1 << 20, True
    directory.write(2, directory.read(2)[0])
    assert directory.split(5, 3, 1) == ACK_UNCORRECTABLE and directory.global_depth == 3
    assert len(directory.records) == 1
    directory.write(2, pack_halves(make_entry(102, 3), make_entry(102, 3)))
    directory.inject_mask, directory.inject_armed = 1 << 10, True
    directory.write(5, clean)
    assert directory.lookup(5)[0] == RSP_CORRECTED
    assert directory.split(5, 3, 7) == ACK_DONE and directory.global_depth == 4
    assert directory.lookup(5) == (RSP_OK, 105, 4) and directory.lookup(13) == (RSP_OK, 7, 4)
    assert directory.lookup(10) == (RSP_OK, 102, 3)
    assert [record_fields(record)["kind"] for record in directory.records] == [KIND_INIT, KIND_DOUBLE, KIND_SPLIT]

    full = Directory()
    full.initialize(11, 0)
    assert full.split(0x7FF, 11, 9999) == ACK_DONE and full.global_depth == MAX_DEPTH
    assert full.split(0xFFF, 12, 1) == ACK_FULL and full.split(0, 13, 1) == ACK_STALE
    assert full.lookup(0x7FF)[1:] == (0x7FF, 12) and full.lookup(0xFFF)[1:] == (9999, 12)

    for global_depth in range(MAX_DEPTH + 1):
        for depth in range(min(global_depth, 11) + 1):
            for prefix in {0, (1 << depth) - 1, (1 << depth) // 3}:
                check_windows(global_depth, depth, prefix)


def selftest_log_and_ring(rng):
    for _ in range(100):
        fields = {"prefix": rng.getrandbits(12), "local_depth": rng.getrandbits(5),
                  "old_ptr": rng.getrandbits(23), "new_ptr": rng.getrandbits(23)}
        seq, kind, global_depth = rng.getrandbits(32), rng.randrange(3), rng.randrange(13)
        record = log_record(seq, kind, global_depth, **fields)
        assert record >> 101 == 0
        assert record_fields(record) == {"seq": seq, "kind": kind, "global_depth": global_depth, **fields}

    for _ in range(300):
        ring_size = ring_size_stored(rng.randrange(32))
        ring_base = rng.getrandbits(28) << 12
        consumed = issue = rng.getrandbits(32)
        log_seq = (issue + rng.randrange(1, 130)) & SEQ_MASK
        while True:
            beats = burst_beats(issue, log_seq, consumed, ring_size)
            if beats == 0:
                break
            first = ring_address(ring_base, ring_size, issue)
            last = ring_address(ring_base, ring_size, issue + beats - 1)
            assert last == first + RECORD_BYTES * (beats - 1)
            assert first >> 12 == last >> 12
            issue = (issue + beats) & SEQ_MASK
            if rng.random() < 0.5:
                consumed = (consumed + rng.randrange(0, 5)) & SEQ_MASK
                if (issue - consumed) & SEQ_MASK > 1 << 31:
                    consumed = issue
        assert issue == log_seq or (issue - consumed) & SEQ_MASK == 1 << ring_size


# lookup rate during a split

def split_schedule(global_depth, depth, prefix, hashes, replay_depth=REPLAY_DEPTH):
    # One pass per clk_core cycle with req_valid and rsp_ready high, so credits never run short.
    # Doubling is not scheduled here.
    windows = split_windows(global_depth, depth, prefix, replay_depth)
    stream = iter(hashes)
    front = [None, None, None]
    queue = []
    grants = [False, False, False]
    slot = None
    read_pending = True
    windows_from = None
    window_number = 0
    window_open = False
    written = refusals = 0
    cycles = accepted = most_queued = 0
    acknowledge_at = None

    while acknowledge_at is None or cycles < acknowledge_at or queue or slot:
        cycles += 1

        # E3 slot and front
        if slot is not None:
            operation, slot = slot, None
        else:
            operation = ("lookup", front[2]) if front[2] is not None else None
            front = [next(stream), front[0], front[1]]
            accepted += 1

        # window opening
        opening = False
        if (windows_from is not None and cycles >= windows_from and not window_open
                and window_number < len(windows) and not queue):
            window_open = opening = True
            written = refusals = 0
            value, mask = window_compare(global_depth, depth, prefix, window_number, replay_depth)

        # compare and bank use
        busy_bank = None
        if operation is not None and operation[0] in ("lookup", "reissue"):
            word = operation[1] & ((1 << global_depth) - 1) & (WORDS - 1)
            if window_open and word & mask == value:
                assert len(queue) < replay_depth, "diversion into a full replay queue"
                queue.append(operation[1])
                most_queued = max(most_queued, len(queue))
            else:
                busy_bank = word & 7
        elif operation is not None and operation[0] == "read":
            busy_bank = prefix & 7
            windows_from = cycles + 4

        # split write
        if window_open and not opening:
            word = windows[window_number][written]
            if (operation is not None and operation[0] == "write") or busy_bank != word & 7:
                written += 1
                refusals = 0
                if written == len(windows[window_number]):
                    window_open = False
                    window_number += 1
                    if window_number == len(windows):
                        acknowledge_at = cycles + 5
            else:
                refusals += 1

        # reservation for the next cycle
        request = None
        if window_open and refusals >= 3:
            request = ("write", None)
        elif read_pending:
            request = ("read", None)
            read_pending = False
        elif not window_open and queue:
            request = ("reissue", queue[0])
        if request is not None and not any(grants):
            slot = request
            if request[0] == "reissue":
                queue.pop(0)
        elif request is not None and request[0] == "read":
            read_pending = True
        grants = [slot is not None] + grants[:2]

    return accepted / cycles, cycles, most_queued


def popular_key_rate(global_depth=12, depth=5, prefix=3):
    windows = split_windows(global_depth, depth, prefix)
    target = windows[len(windows) // 2][0] | 0x5A5 << 11
    return split_schedule(global_depth, depth, prefix, iter(lambda: target, None))


def random_key_rate(global_depth, depth, prefix, seed=3):
    rng = random.Random(seed)
    return split_schedule(global_depth, depth, prefix, iter(lambda: rng.getrandbits(64), None))


# vectors

def header(comment):
    return f"# generated by model/hde_model.py; {comment}\n"


def write_vectors(folder, rng):
    folder.mkdir(parents=True, exist_ok=True)

    keys = [0, (1 << KEY_BITS) - 1] + [1 << bit for bit in (0, 1, 2, 63, 64, 127, 128, 191, 255)]
    keys += [rng.getrandbits(KEY_BITS) for _ in range(53)]
    with open(folder / "hash_vectors.txt", "w") as file:
        file.write(header("key[255:0] hash[63:0]"))
        for key in keys:
            file.write(f"{key:064x} {h3_hash(key):016x}\n")

    rows = []
    for _ in range(8):
        data = rng.getrandbits(56)
        word = ecc_encode(data)
        flips = [[], [63], [0], [55], [56], [61], [62], [rng.randrange(63)],
                 [0, 1], [56, 62], rng.sample(range(63), 2)]
        triple = [POSITION_DATA_BIT[31], 56 + 5, 62]
        for bits in flips + [triple]:
            stored = word
            for bit in bits:
                stored ^= 1 << bit
            result, status = ecc_decode(stored)
            rows.append(f"{stored:016x} {status} {result:014x}")
    with open(folder / "ecc_vectors.txt", "w") as file:
        file.write(header("stored_word[63:0] status(0 ok, 1 corrected, 2 uncorrectable) data[55:0]"))
        file.write("\n".join(rows) + "\n")

    directory = Directory()
    directory.initialize(2, 0x1000)
    lines = ["init 2 001000"]
    commands = [(0, 2, 0x2001), (2, 3, 0x2002), (4, 3, 0x2003), (1, 2, 0x2004), (7, 3, 0x2005),
                (1, 3, 0x2006), (3, 2, 0x2007), (0, 5, 0x2008)]
    probes = [rng.getrandbits(64) for _ in range(6)] + list(range(16))
    for prefix, depth, new_ptr in commands:
        status = directory.split(prefix, depth, new_ptr)
        lines.append(f"split {prefix:03x} {depth} {new_ptr:06x} {status}")
    for record in directory.records:
        lines.append(f"record {record:032x}")
    for probe in probes:
        status, ptr, depth = directory.lookup(probe)
        lines.append(f"lookup {probe:016x} {status} {ptr:06x} {depth}")
    with open(folder / "split_vectors.txt", "w") as file:
        file.write(header("init G0 base, split prefix depth new_ptr status, record[127:0], "
                          "lookup hash status ptr depth after all splits"))
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--vectors", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("--hash", metavar="KEY")
    args = parser.parse_args()

    if args.hash:
        print(f"{h3_hash(int(args.hash, 16)):016x}")
    if args.selftest:
        rng = random.Random(1)
        selftest_hash(rng)
        selftest_ecc(rng)
        selftest_directory(rng)
        selftest_log_and_ring(rng)
        rate, cycles, queued = popular_key_rate()
        assert rate >= 0.75 and queued <= (1 << WINDOW_LOG2) + 1
        print(f"popular key, G 12 d 5: {100 * rate:.1f}% over {cycles} cycles, replay queue up to {queued}")
        for global_depth in (11, 12):
            for depth in range(4):
                rate, cycles, queued = random_key_rate(global_depth, depth, 0)
                assert rate >= 0.75
                print(f"random keys, G {global_depth} d {depth}: {100 * rate:.1f}% over {cycles} cycles")
        write_vectors(args.vectors, random.Random(2))
        print("selftest passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
