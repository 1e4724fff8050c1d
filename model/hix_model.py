#!/usr/bin/env python3
"""Reference model of the hash index: hash, table placement and operation results."""

import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
PACKAGE = REPO / "rtl" / "hix_pkg.sv"

MASK64 = (1 << 64) - 1
SEED = 0x243F6A8885A308D3
K0 = 0x9E3779B97F4A7C15
K1 = 0xC2B2AE3D27D4EB4F
KF = 0xFF51AFD7ED558CCD
KFP = 0x9E37

# key opcodes
GET = 0
PUT = 1
DELETE = 2

# result status
HIT = 0
MISS = 1
INSERTED = 2
UPDATED = 3
DELETED = 4
NOT_FOUND = 5
TABLE_FULL = 6
UNCORRECTABLE = 7
BAD_REQUEST = 8

STATUS_NAMES = {
    HIT: "HIT",
    MISS: "MISS",
    INSERTED: "INSERTED",
    UPDATED: "UPDATED",
    DELETED: "DELETED",
    NOT_FOUND: "NOT_FOUND",
    TABLE_FULL: "TABLE_FULL",
    UNCORRECTABLE: "UNCORRECTABLE",
    BAD_REQUEST: "BAD_REQUEST",
}
OP_NAMES = {GET: "get", PUT: "put", DELETE: "delete", 3: "reserved"}

# beat-count error of a case record
BEATS_EXACT = 0
BEATS_SHORT = 1
BEATS_LONG = 2

BEAT_BYTES = 16
MAX_BEATS = 16
INDEXES = 2048


def package_parameters(path=PACKAGE):
    text = Path(path).read_text()
    pattern = re.compile(r"parameter\s+int\s+(\w+)\s*=\s*(\d+)\s*;")
    return {name: int(value) for name, value in pattern.findall(text)}


def _parameter(name, default):
    try:
        return package_parameters().get(name, default)
    except OSError:
        return default


SLOTS = _parameter("SLOTS", 8)
STASH_ENTRIES = _parameter("STASH_ENTRIES", 8)
KICK_LIMIT = _parameter("KICK_LIMIT", 16)


# hash

def rotl(value, amount):
    return ((value << amount) | (value >> (64 - amount))) & MASK64


def rotr(value, amount):
    return ((value >> amount) | (value << (64 - amount))) & MASK64


def beats_of(key):
    """Masked 128-bit beats of a key, byte 16j+i at bits [8i+7:8i] of beat j."""
    count = max(1, -(-len(key) // BEAT_BYTES))
    padded = bytes(key) + bytes(count * BEAT_BYTES - len(key))
    return [int.from_bytes(padded[BEAT_BYTES * j:BEAT_BYTES * (j + 1)], "little") for j in range(count)]


def fold(acc, beat):
    low = beat & MASK64
    high = beat >> 64
    p0 = (low * K0) & MASK64
    p1 = (high * K1) & MASK64
    return rotl(acc, 23) ^ p0 ^ rotl(p1, 32)


def finish(acc, length):
    m = ((acc ^ length) * KF) & MASK64
    return m ^ rotr(m, 29)


def fp_offset(fp):
    """Alternate-bucket offset f of a fingerprint, never zero."""
    f = (((fp * KFP) & 0xFFFF) >> 5) & 0x7FF
    return f if f else 1


def hash_key(key):
    """Return (h, idx1, idx2, fp) of a key of 1 to 255 bytes."""
    acc = SEED
    for beat in beats_of(key):
        acc = fold(acc, beat)
    h = finish(acc, len(key))
    idx1 = h & 0x7FF
    fp = h >> 48
    return h, idx1, idx1 ^ fp_offset(fp), fp


def split_index(index):
    """Bank and bucket of an 11-bit bucket index."""
    return index & 3, index >> 2


# table

@dataclass
class Item:
    fp: int
    faddr: int


@dataclass
class StashItem:
    fp: int
    pair: tuple
    faddr: int


def bucket_pair(a, b):
    return (min(a, b), max(a, b))


class Table:
    """The engine's table as seen by operations applied one at a time in acceptance order."""

    def __init__(self, slots=None, stash_entries=None, kick_limit=None):
        self.slots = SLOTS if slots is None else slots
        self.stash_entries = STASH_ENTRIES if stash_entries is None else stash_entries
        self.kick_limit = KICK_LIMIT if kick_limit is None else kick_limit
        self.buckets = [[None] * self.slots for _ in range(INDEXES)]
        self.stash = [None] * self.stash_entries
        self.flash = {}
        self.last_chain = []
        self.last_chain_stashed = False

    # verify reads the stored key back from flash
    def _verify(self, faddr, key):
        return self.flash.get(faddr) == bytes(key)

    def find(self, key):
        """Where the engine finds a key: ('bucket', index, slot), ('stash', entry) or None."""
        _, idx1, idx2, fp = hash_key(key)
        for index in (idx1, idx2):
            for slot, item in enumerate(self.buckets[index]):
                if item is not None and item.fp == fp and self._verify(item.faddr, key):
                    return ("bucket", index, slot)
        pair = bucket_pair(idx1, idx2)
        for entry, item in enumerate(self.stash):
            if item is not None and item.fp == fp and item.pair == pair and self._verify(item.faddr, key):
                return ("stash", entry)
        return None

    def _item_at(self, where):
        if where[0] == "bucket":
            return self.buckets[where[1]][where[2]]
        return self.stash[where[1]]

    def _clear(self, where):
        if where[0] == "bucket":
            self.buckets[where[1]][where[2]] = None
        else:
            self.stash[where[1]] = None

    def _first_free(self, index):
        for slot, item in enumerate(self.buckets[index]):
            if item is None:
                return slot
        return None

    def _insert(self, idx1, idx2, fp, faddr):
        for index in (idx1, idx2):
            slot = self._first_free(index)
            if slot is not None:
                self.buckets[index][slot] = Item(fp, faddr)
                return INSERTED

        free = [entry for entry, item in enumerate(self.stash) if item is None]
        if not free:
            return TABLE_FULL
        reserved = free[0]

        # kick chain
        hand = Item(fp, faddr)
        target = idx1
        for step in range(self.kick_limit):
            slot = self._first_free(target)
            if slot is not None:
                self.buckets[target][slot] = hand
                self.last_chain.append((target, slot, None))
                return INSERTED
            slot = step % self.slots
            victim = self.buckets[target][slot]
            self.buckets[target][slot] = hand
            self.last_chain.append((target, slot, victim))
            hand = victim
            previous = target
            target = target ^ fp_offset(victim.fp)

        self.stash[reserved] = StashItem(hand.fp, bucket_pair(previous, target), hand.faddr)
        self.last_chain_stashed = True
        return INSERTED

    def apply(self, op, key, faddr=0, beat_error=BEATS_EXACT):
        """Apply one operation and return (status, res_faddr)."""
        key = bytes(key)
        self.last_chain = []
        self.last_chain_stashed = False
        if op == PUT:
            self.flash[faddr] = key
        if len(key) == 0 or len(key) > 255 or op not in (GET, PUT, DELETE) or beat_error != BEATS_EXACT:
            return BAD_REQUEST, 0

        where = self.find(key)
        if op == GET:
            if where is None:
                return MISS, 0
            return HIT, self._item_at(where).faddr
        if op == DELETE:
            if where is None:
                return NOT_FOUND, 0
            old = self._item_at(where).faddr
            self._clear(where)
            return DELETED, old

        if where is not None:
            item = self._item_at(where)
            old = item.faddr
            item.faddr = faddr
            return UPDATED, old
        _, idx1, idx2, fp = hash_key(key)
        status = self._insert(idx1, idx2, fp, faddr)
        return status, faddr if status == INSERTED else 0

    def occupancy(self):
        stored = sum(item is not None for bucket in self.buckets for item in bucket)
        stashed = sum(item is not None for item in self.stash)
        return stored, stashed

    def bucket_full(self, index):
        return self._first_free(index) is None


# case records

RECORD_MAGIC = 0xA


@dataclass
class Record:
    op: int
    key: bytes
    tag: int
    faddr: int = 0
    beat_error: int = BEATS_EXACT
    status: int = 0
    res_faddr: int = 0
    serial: bool = True

    @property
    def key_len(self):
        return len(self.key)

    @property
    def flags(self):
        return int(self.serial) | (int(self.op == PUT) << 1)


def encode_record(record):
    header = RECORD_MAGIC << 124
    header |= (record.status & 0xF) << 120
    header |= (record.key_len & 0xFF) << 112
    header |= (record.tag & 0xFFFF) << 96
    header |= (record.op & 0x3) << 94
    header |= (record.beat_error & 0x3) << 92
    header |= (record.faddr & (2**36 - 1)) << 52
    header |= (record.res_faddr & (2**36 - 1)) << 16
    header |= record.flags & 0xFFFF
    beats = beats_of(record.key) if record.key else []
    beats += [0] * (MAX_BEATS - len(beats))
    return [f"{header:032x}"] + [f"{beat:032x}" for beat in beats[:MAX_BEATS]]


def decode_records(lines):
    words = []
    for line in lines:
        text = line.split("//", 1)[0].strip()
        if text:
            words.append(int(text, 16))
    records = []
    position = 0
    while position < len(words) and words[position] >> 124 == RECORD_MAGIC:
        header = words[position]
        beats = words[position + 1:position + 1 + MAX_BEATS]
        length = (header >> 112) & 0xFF
        data = b"".join(beat.to_bytes(BEAT_BYTES, "little") for beat in beats)
        records.append(Record(
            op=(header >> 94) & 0x3,
            key=data[:length],
            tag=(header >> 96) & 0xFFFF,
            faddr=(header >> 52) & (2**36 - 1),
            beat_error=(header >> 92) & 0x3,
            status=(header >> 120) & 0xF,
            res_faddr=(header >> 16) & (2**36 - 1),
            serial=bool(header & 1),
        ))
        position += 1 + MAX_BEATS
    if position >= len(words) or words[position] >> 124 != 0:
        raise ValueError("case file does not end with a zero-magic header")
    return records


def check_records(records, table=None):
    """Replay records through the model; return a list of mismatch messages."""
    table = Table() if table is None else table
    errors = []
    for number, record in enumerate(records):
        status, res_faddr = table.apply(record.op, record.key, record.faddr, record.beat_error)
        if (status, res_faddr) != (record.status, record.res_faddr):
            errors.append(
                f"record {number} tag {record.tag}: expected {STATUS_NAMES.get(record.status)} "
                f"{record.res_faddr:#x}, model gives {STATUS_NAMES[status]} {res_faddr:#x}")
    return errors


# command line

def _command_hash(arguments):
    for text in arguments.keys:
        key = bytes.fromhex(text) if arguments.hex else text.encode()
        h, idx1, idx2, fp = hash_key(key)
        bank, bucket = split_index(idx1)
        print(f"len={len(key)} h={h:016x} idx1={idx1:03x} idx2={idx2:03x} fp={fp:04x} bank={bank} bucket={bucket}")
    return 0


def _command_check(arguments):
    failed = 0
    for name in arguments.files:
        records = decode_records(Path(name).read_text().splitlines())
        errors = check_records(records)
        for error in errors:
            print(f"{name}: {error}")
        print(f"{name}: {len(records)} records, {len(errors)} mismatches")
        failed += bool(errors)
    return 1 if failed else 0


def _command_run(arguments):
    table = Table()
    names = {"get": GET, "put": PUT, "delete": DELETE}
    for line in Path(arguments.script).read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        key = bytes.fromhex(fields[1]) if arguments.hex else fields[1].encode()
        faddr = int(fields[2], 0) if len(fields) > 2 else 0
        status, res_faddr = table.apply(names[fields[0]], key, faddr)
        print(f"{fields[0]} {fields[1]} -> {STATUS_NAMES[status]} {res_faddr:#x}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    hash_parser = commands.add_parser("hash", help="print the hash fields of keys")
    hash_parser.add_argument("--hex", action="store_true", help="keys are given in hex")
    hash_parser.add_argument("keys", nargs="+")
    hash_parser.set_defaults(handler=_command_hash)

    check_parser = commands.add_parser("check", help="replay case files through the model")
    check_parser.add_argument("files", nargs="+")
    check_parser.set_defaults(handler=_command_check)

    run_parser = commands.add_parser("run", help="apply 'get|put|delete KEY [FADDR]' lines in order")
    run_parser.add_argument("--hex", action="store_true", help="keys are given in hex")
    run_parser.add_argument("script")
    run_parser.set_defaults(handler=_command_run)

    arguments = parser.parse_args(argv)
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
