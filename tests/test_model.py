"""Unit tests of the reference model and of the directed case files."""

import random
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "model"))

import gen_cases  # noqa: E402
import hix_model as hm  # noqa: E402

CASES = REPO / "tests" / "cases"


# hash

VECTORS = [
    (bytes.fromhex("61"), 0x7692895EA211658F, 0x58F, 0x125, 0x7692),
    (b"hello", 0x7E0225323B73BD75, 0x575, 0x706, 0x7E02),
    (bytes(range(16)), 0xE1EFF6667CC510F7, 0x0F7, 0x095, 0xE1EF),
    (bytes(range(17)), 0x1B640B19ADCE1731, 0x731, 0x3E2, 0x1B64),
    (bytes(range(255)), 0x4BA3D26B4F215E80, 0x680, 0x050, 0x4BA3),
    (bytes(1), 0xCCCCA8EF7F0C5D50, 0x550, 0x26E, 0xCCCC),
]


@pytest.mark.parametrize("key, h, idx1, idx2, fp", VECTORS)
def test_hash_vectors(key, h, idx1, idx2, fp):
    assert hm.hash_key(key) == (h, idx1, idx2, fp)


def test_offset_never_zero_and_alternate_returns():
    for fp in range(1 << 16):
        offset = hm.fp_offset(fp)
        assert 1 <= offset < 2048
    rng = random.Random(1)
    for _ in range(500):
        key = bytes(rng.randrange(256) for _ in range(rng.randrange(1, 256)))
        _, idx1, idx2, fp = hm.hash_key(key)
        assert idx2 != idx1
        assert idx2 ^ hm.fp_offset(fp) == idx1


def test_bytes_past_length_do_not_matter_but_length_does():
    assert hm.beats_of(b"abc") == hm.beats_of(b"abc\x00")
    assert hm.hash_key(b"abc") != hm.hash_key(b"abc\x00")


def test_package_parameters_are_read():
    parameters = hm.package_parameters()
    assert parameters["SLOTS"] == hm.SLOTS
    assert parameters["STASH_ENTRIES"] == hm.STASH_ENTRIES
    assert parameters["KICK_LIMIT"] == hm.KICK_LIMIT


# key construction

@pytest.mark.parametrize("length", [8, 16, 24, 40, 255])
def test_made_keys_hit_their_bucket_and_fingerprint(length):
    key = gen_cases.make_key(0x3A5, 0xBEEF, length, b"fill")
    _, idx1, _, fp = hm.hash_key(key)
    assert (len(key), idx1, fp) == (length, 0x3A5, 0xBEEF)


# table semantics

def test_basic_sequence():
    table = hm.Table()
    key = b"hello"
    assert table.apply(hm.GET, key) == (hm.MISS, 0)
    assert table.apply(hm.PUT, key, 0x100) == (hm.INSERTED, 0x100)
    assert table.apply(hm.GET, key) == (hm.HIT, 0x100)
    assert table.apply(hm.PUT, key, 0x200) == (hm.UPDATED, 0x100)
    assert table.apply(hm.GET, key) == (hm.HIT, 0x200)
    assert table.apply(hm.DELETE, key) == (hm.DELETED, 0x200)
    assert table.apply(hm.GET, key) == (hm.MISS, 0)
    assert table.apply(hm.DELETE, key) == (hm.NOT_FOUND, 0)
    assert table.occupancy() == (0, 0)


def test_bad_requests_leave_the_table_alone():
    table = hm.Table()
    assert table.apply(hm.PUT, b"", 0x10) == (hm.BAD_REQUEST, 0)
    assert table.apply(3, b"key", 0x20) == (hm.BAD_REQUEST, 0)
    assert table.apply(hm.PUT, b"k" * 17, 0x30, hm.BEATS_SHORT) == (hm.BAD_REQUEST, 0)
    assert table.apply(hm.PUT, b"k" * 17, 0x40, hm.BEATS_LONG) == (hm.BAD_REQUEST, 0)
    assert table.occupancy() == (0, 0)
    assert table.apply(hm.GET, b"k" * 17) == (hm.MISS, 0)


def test_first_invalid_slot_then_alternate_bucket():
    table = hm.Table(slots=4)
    index, fp = 0x123, 0x4567
    keys = [gen_cases.make_key(index, fp, 16, b"slot%04d" % n) for n in range(6)]
    for key in keys:
        assert table.apply(hm.PUT, key, 0x1000 + len(table.flash))[0] == hm.INSERTED
    alternate = index ^ hm.fp_offset(fp)
    assert [table.find(key) for key in keys] == [
        ("bucket", index, 0), ("bucket", index, 1), ("bucket", index, 2), ("bucket", index, 3),
        ("bucket", alternate, 0), ("bucket", alternate, 1)]

    # a freed slot is taken first
    table.apply(hm.DELETE, keys[1])
    extra = gen_cases.make_key(index, fp, 16, b"extra-16")
    table.apply(hm.PUT, extra, 0x9000)
    assert table.find(extra) == ("bucket", index, 1)


def test_fingerprint_collision_resumes_at_next_slot():
    table = hm.Table()
    first = gen_cases.make_key(0x456, 0x1234, 16, b"collide1")
    second = gen_cases.make_key(0x456, 0x1234, 16, b"collide2")
    table.apply(hm.PUT, first, 0x100)
    table.apply(hm.PUT, second, 0x200)
    assert table.apply(hm.GET, second) == (hm.HIT, 0x200)
    table.apply(hm.DELETE, first)
    assert table.apply(hm.GET, first) == (hm.MISS, 0)
    assert table.apply(hm.GET, second) == (hm.HIT, 0x200)


def full_pair(table, index, offset, count):
    fps = gen_cases.fps_for_offset(offset)
    keys = []
    for n in range(count):
        home = index if n % 2 == 0 else index ^ offset
        key = gen_cases.make_key(home, fps[n], 16, b"pair%04d" % n)
        assert table.apply(hm.PUT, key, 0x10000 + 0x40 * n) == (hm.INSERTED, 0x10000 + 0x40 * n)
        keys.append(key)
    return keys, fps[count:]


@pytest.mark.parametrize("slots", [4, 8])
def test_kick_chain_ends_in_stash_then_table_full(slots):
    table = hm.Table(slots=slots)
    index, offset = 0x2C4, 0x1D3
    keys, fps = full_pair(table, index, offset, 2 * slots)

    for entry in range(table.stash_entries):
        key = gen_cases.make_key(index, fps[entry], 16, b"chain%03d" % entry)
        assert table.apply(hm.PUT, key, 0x80000 + entry)[0] == hm.INSERTED
        assert table.last_chain_stashed
        assert len(table.last_chain) == table.kick_limit

        # victims come from slot i mod SLOTS, targets alternate within the pair
        for step, (target, slot, victim) in enumerate(table.last_chain):
            assert slot == step % slots
            assert target == (index if step % 2 == 0 else index ^ offset)
            assert victim is not None
        keys.append(key)
    assert table.occupancy() == (2 * slots, table.stash_entries)

    # table full leaves everything in place
    before = ([list(bucket) for bucket in table.buckets], list(table.stash))
    refused = gen_cases.make_key(index ^ offset, fps[-1], 16, b"refused!")
    assert table.apply(hm.PUT, refused, 0x90000) == (hm.TABLE_FULL, 0)
    assert ([list(bucket) for bucket in table.buckets], list(table.stash)) == before

    for number, key in enumerate(keys):
        assert table.apply(hm.GET, key)[0] == hm.HIT, number

    # a stash hit updates and deletes the stash entry
    stashed = [key for key in keys if table.find(key)[0] == "stash"]
    assert len(stashed) == table.stash_entries
    assert table.apply(hm.PUT, stashed[0], 0xA0000)[0] == hm.UPDATED
    assert table.apply(hm.GET, stashed[0]) == (hm.HIT, 0xA0000)
    assert table.apply(hm.DELETE, stashed[1])[0] == hm.DELETED
    assert table.apply(hm.PUT, refused, 0x90040) == (hm.INSERTED, 0x90040)


def test_short_chain_moves_victim_to_its_other_bucket():
    table = hm.Table(slots=4)
    index, offset = 0x011, 0x2A0
    fps = gen_cases.fps_for_offset(offset)
    rng = random.Random(5)
    used = {index, index ^ offset}
    residents = []
    for home in (index, index ^ offset):
        while len([k for k in residents if hm.hash_key(k)[1] == home]) < 4:
            fp = rng.randrange(1 << 16)
            if home ^ hm.fp_offset(fp) in used:
                continue
            used.add(home ^ hm.fp_offset(fp))
            key = gen_cases.make_key(home, fp, 16, b"res%05d" % len(residents))
            table.apply(hm.PUT, key, 0x100 * (len(residents) + 1))
            residents.append(key)
    newcomer = gen_cases.make_key(index, fps[0], 16, b"newcomer")
    assert table.apply(hm.PUT, newcomer, 0x7700)[0] == hm.INSERTED
    (target, slot, victim), (landing, _, none) = table.last_chain
    assert (target, slot, none) == (index, 0, None)
    assert landing == index ^ hm.fp_offset(victim.fp)
    assert table.find(residents[0]) == ("bucket", landing, 0)


# case files

def test_record_round_trip():
    records = [
        hm.Record(op=hm.PUT, key=bytes(range(40)), tag=0x1234, faddr=0xF_0000_0001,
                  status=hm.INSERTED, res_faddr=0xF_0000_0001, serial=True),
        hm.Record(op=3, key=b"x", tag=7, beat_error=hm.BEATS_LONG, status=hm.BAD_REQUEST, serial=False),
    ]
    lines = [line for record in records for line in hm.encode_record(record)] + ["0" * 32]
    assert all(len(line) == 32 for line in lines)
    assert hm.decode_records(lines) == records
    header = int(lines[0], 16)
    assert header >> 124 == 0xA
    assert header & 3 == 3


def test_case_files_match_the_generator():
    expected = gen_cases.rendered_files()
    present = {path.name for path in CASES.iterdir() if path.is_file()}
    assert present == set(expected)
    for name, text in expected.items():
        assert (CASES / name).read_text() == text, f"{name} is stale, run model/gen_cases.py"


def test_case_index_lists_every_case():
    lines = (CASES / "index.txt").read_text().splitlines()
    assert lines[0].startswith("// generated by model/gen_cases.py")
    listed = lines[1:]
    assert sorted(listed) == sorted(path.name for path in CASES.glob("*.memh"))


@pytest.mark.parametrize("path", sorted(CASES.glob("*.memh")), ids=lambda path: path.name)
def test_case_file_replays_through_the_model(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated by model/gen_cases.py")
    records = hm.decode_records(lines)
    assert records
    table = hm.Table()
    assert hm.check_records(records, table) == []
    assert table.occupancy() == (0, 0)
    tags = [record.tag for record in records]
    assert len(set(tags)) == len(tags)
    for record in records:
        assert bool(record.flags & 2) == (record.op == hm.PUT)


def test_order_dependent_records_are_serial():
    records = {path.name: hm.decode_records(path.read_text().splitlines()) for path in CASES.glob("*.memh")}
    for name, file_records in records.items():
        for record in file_records:
            assert record.serial or record.status != hm.TABLE_FULL, name
    assert all(record.serial for record in records["kick_chain.memh"])

    # only the operations of the two races run unordered
    unordered = [record for record in records["chain_order.memh"] if not record.serial]
    assert [(record.op, record.status) for record in unordered] == [
        (hm.PUT, hm.UPDATED), (hm.GET, hm.HIT), (hm.GET, hm.HIT), (hm.PUT, hm.INSERTED)]


def replay(name):
    """Apply a case file record by record, yielding the table and the record after each one."""
    table = hm.Table()
    for record in hm.decode_records((CASES / name).read_text().splitlines()):
        table.apply(record.op, record.key, record.faddr, record.beat_error)
        yield table, record


def test_full_bucket_fills_one_bucket_of_every_bank():
    full_banks = set()
    bits_set = set()
    bits_clear = set()
    for table, record in replay("full_bucket.memh"):
        for index in range(hm.INDEXES):
            if table.bucket_full(index):
                full_banks.add(index & 3)
        if record.op == hm.PUT:
            bits = {bit for bit in range(36) if record.faddr >> bit & 1}
            bits_set |= bits
            bits_clear |= set(range(36)) - bits
    assert full_banks == {0, 1, 2, 3}
    assert bits_set == bits_clear == set(range(36))


def test_kick_offset_chains_move_victims_by_the_edge_offsets():
    assert all(hm.fp_offset(fp) == 0x080 for fp in gen_cases.fps_for_product(0x080))
    assert all(hm.fp_offset(fp) == 1 for fp in gen_cases.fps_for_product(0))

    distances = []
    unordered_chains = 0
    for table, record in replay("kick_offset.memh"):
        moves = [(index, victim) for index, _, victim in table.last_chain]
        if len(moves) == 2:
            first, landing = moves[0][0], moves[1][0]
            distances.append(first ^ landing)
            assert landing == first ^ hm.fp_offset(moves[0][1].fp)
            unordered_chains += not record.serial
    assert distances[:2] == [0x080, 0x001]
    assert unordered_chains == 2
