=======================
Zonda-HIX specification
=======================

Zonda-HIX is the hash index engine of our key-value SSD controller. It maps a key of 1 to 255
bytes to the 36-bit flash address of its value. The index is a cuckoo hash table, so every item
may live in either of two buckets, and a put that finds both buckets full moves items to their
other buckets to make room. A key arrives with a get, put or delete opcode and a 16-bit tag. It
is staged in a key buffer and hashed to two candidate buckets and a 16-bit fingerprint. A
scoreboard orders the operations that share a bucket and sends bucket probes through a crossbar
to four bank partitions. A fingerprint match is confirmed by reading the stored key back from the
flash back-end and comparing it with the staged key, so a hit is always exact.

The design is built in ASAP7 at 1.11 GHz (0.900 ns) as one top level and one hardened partition,
which is placed four times. What is seen at the ports and registers is given in the Zonda-HIX
interface specification.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Level
     - Contents
   * - ``hix_top``
     - ingest, key buffer, hash, scoreboard, context, stash, kick chain, crossbar, verify, flash
       interface, results, AHB registers and the top BIST controller
   * - ``hix_bank``
     - 512 buckets in eight SRAM macros, SEC-DED, fingerprint compare, insert and kick, request
       queue and a BIST controller. Instances ``u_bank0`` (SW), ``u_bank1`` (NW), ``u_bank2`` (NE)
       and ``u_bank3`` (SE).


Units and data flow
===================

Data flows from west to east. Keys enter on the west edge, where ingest and the hash sit at the
mouth of the west channel. The scoreboard and crossbar sit in the middle of the spine, and verify
and the flash interface sit at the mouth of the east channel, next to the flash back-end.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Instance
     - Module
     - Contents
   * - ``u_reset_sync``
     - ``hix_reset_sync``
     - core reset synchronizer
   * - ``u_front``
     - ``hix_front``
     - ingest (``hix_ingest``), key buffer control (``hix_keybuf_ctrl``), hash (``hix_hash``,
       ``hix_mul64``), verify and the flash interface (``hix_verify``)
   * - ``u_core``
     - ``hix_core``
     - scoreboard, context, stash, kick chain, operation control and results
   * - ``u_xbar``
     - ``hix_xbar``
     - 4x4 request crossbar with credits, response registers
   * - ``u_ahb``
     - ``hix_ahb_slave``, ``hix_ahb_cdc``, ``hix_regs``
     - AHB-Lite slave, clock crossing and registers
   * - ``u_mbist``
     - ``hix_mbist``
     - top BIST controller (four single-port and two two-port macros)
   * - ``u_kbuf_mem0`` .. ``u_kbuf_mem3``
     - ``hix_sram_256x128``
     - key buffer
   * - ``u_ctx_mem0``, ``u_ctx_mem1``
     - ``hix_rf_64x64``
     - operation context
   * - ``u_bank0`` .. ``u_bank3``
     - ``hix_bank``
     - bank partitions

The units, in the order a key meets them:

- **Ingest** takes 128-bit key beats and gives each key one of 64 operation ids from a free list,
  which hands out the lowest free id. The id addresses the key's 16 words in the key buffer, its
  scoreboard entry and its context. A key of up to 16 bytes is a single beat, so one lookup a
  cycle can be accepted. A key that is malformed (zero length, reserved opcode, wrong beat count,
  or a ``key_first`` that disagrees with the framing) still gets an id and a result, but no table
  access.
- **Hash** takes one beat a cycle and gives the primary index, the alternate index and the
  fingerprint 9 cycles after the last beat (section Hash). The operation reaches the scoreboard
  12 cycles after a one-beat key is taken.
- **Scoreboard** admits the operation in one cycle, holds it while an older operation on a shared
  bucket is live, and then runs it as a series of bank requests, flash verifies and stash
  searches (section Scoreboard).
- **Crossbar** has four request lanes from the scoreboard and one port to each bank. Lane L
  carries the requests of the 16 ids whose low two bits are L, and a kick chain's requests use the
  lane of its put. Each bank grants round-robin, starting with the lane after the one it granted
  last (lane 0 first after a reset), and only while the crossbar holds a credit for that bank.
  Responses return on one registered bus per bank, which the scoreboard takes every cycle.
- **Bank** stores 512 buckets and performs probes, slot writes, inserts and kicks
  (section Table organisation).
- **Verify** sends the flash address of a matching slot to the flash back-end and compares the
  returned key with the staged one (section Verify and flash).
- **Results** returns the tag, a status and a flash address for every accepted key. An operation
  retires in the cycle after its result has been transferred, and only then does its id return
  to the free list.
- **AHB registers** give the ID, BIST status, ECC counters, stash occupancy, operations in flight
  and dropped flash beats on the 400 MHz fabric clock.


Hash
====

The hash is normative. The RTL, the Python reference model and the testbench must agree on it bit
for bit.

A key has bytes ``k[0]`` to ``k[n-1]`` with 1 <= n <= 255. Beat j carries bytes 16j to 16j+15,
with byte 16j+i on bits [8i+7:8i]. Bytes past n in the last beat are taken as zero (ingest masks
them). All arithmetic is on 64-bit words, modulo 2^64.

.. code-block:: text

   acc = SEED
   for each beat j:
       lo  = beat[63:0]
       hi  = beat[127:64]
       p0  = lo * K0
       p1  = hi * K1
       acc = rotl(acc, 23) ^ p0 ^ rotl(p1, 32)
   x    = acc ^ n                      (n zero-extended)
   m    = x * KF
   h    = m ^ rotr(m, 29)
   idx1 = h[10:0]                      (bank = idx1[1:0], bucket = idx1[10:2])
   fp   = h[63:48]
   t    = (fp * 0x9E37) mod 2^16
   f    = t[15:5], replaced by 1 where it is 0
   idx2 = idx1 ^ f

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Constant (``hix_pkg``)
     - Value
     - Use
   * - ``HASH_SEED``
     - ``0x243F6A8885A308D3``
     - initial accumulator
   * - ``HASH_K0``
     - ``0x9E3779B97F4A7C15``
     - low lane multiplier
   * - ``HASH_K1``
     - ``0xC2B2AE3D27D4EB4F``
     - high lane multiplier
   * - ``HASH_KF``
     - ``0xFF51AFD7ED558CCD``
     - finalizer multiplier
   * - ``HASH_KFP``
     - ``0x9E37``
     - fingerprint hash multiplier
   * - ``HASH_FOLD_ROTATE``, ``HASH_LANE_ROTATE``, ``HASH_FINAL_ROTATE``
     - 23, 32, 29
     - rotations

The lane products depend only on the incoming beat, and the accumulator loop holds nothing but a
rotate and two XORs. This means a long key is hashed at one beat a cycle with no multiply inside
the loop. The three 64x64 multiplies keep the low 64 bits and are built from radix-4 Booth partial
products and a 4:2 compressor tree in three pipeline stages.

``hash_valid`` is asserted exactly 9 cycles after the cycle that presents a key's last beat, and a
key can finish in every cycle. The alternate offset is itself a small multiply of the fingerprint,
too deep to follow the finalizer's adder in the same cycle, so the mixed word is registered before
it. That register is the ninth cycle.

The alternate offset f depends only on the fingerprint and is never zero, so ``idx2`` differs
from ``idx1`` and the alternate of ``idx2`` is ``idx1`` again. An item's other bucket is therefore
its current index XOR f(fp), which the kick chain uses to move an item without its key
(``hix_fp_alt``). ``idx2`` may be in another bank.

.. list-table:: Hash test vectors
   :header-rows: 1
   :widths: 34 8 24 8 8 8

   * - Key (hex)
     - n
     - h
     - idx1
     - idx2
     - fp
   * - ``61`` ("a")
     - 1
     - ``7692895ea211658f``
     - ``58f``
     - ``125``
     - ``7692``
   * - ``68656c6c6f`` ("hello")
     - 5
     - ``7e0225323b73bd75``
     - ``575``
     - ``706``
     - ``7e02``
   * - ``00 01 .. 0f``
     - 16
     - ``e1eff6667cc510f7``
     - ``0f7``
     - ``095``
     - ``e1ef``
   * - ``00 01 .. 10``
     - 17
     - ``1b640b19adce1731``
     - ``731``
     - ``3e2``
     - ``1b64``
   * - ``00 01 .. fe``
     - 255
     - ``4ba3d26b4f215e80``
     - ``680``
     - ``050``
     - ``4ba3``
   * - ``00``
     - 1
     - ``cccca8ef7f0c5d50``
     - ``550``
     - ``26e``
     - ``cccc``

For example, "hello" has its primary bucket in bank 1 (``0x575 & 3``) at bucket 349
(``0x575 >> 2``), and its alternate bucket in bank 2 at bucket 449.


Probe pipeline
==============

A bank probe takes 8 cycles from the scoreboard's dispatch register to the scoreboard update when
it meets no contention. In the table, "cycle k" means that the register named is loaded at the
end of cycle k-1 and holds its value during cycle k.

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 40

   * - Cycle
     - Register
     - Level
     - Work in the cycle
   * - 0
     - dispatch register, lane L
     - top
     - crossbar grant (combinational)
   * - 1
     - crossbar output register, the bank's ``req_*`` pins
     - top
     - wire to the partition
   * - 2
     - bank input register, queue bypassed when empty
     - bank
     - address decode
   * - 3
     - SRAM address register
     - bank
     - address through one collar mux, the macro samples at the end of the cycle
   * - 4
     - macro output, 128 bits per macro
     - bank
     - read capture register samples at the end of the cycle (1,024 bits)
   * - 5
     - read capture register
     - bank
     - group select, SEC-DED syndrome and correction
   * - 6
     - corrected bucket register
     - bank
     - 8 fingerprint compares, first match at or after ``req_slot``, load the output register
   * - 7
     - bank output register, the bank's ``rsp_*`` pins
     - bank
     - wire to the spine
   * - 8
     - crossbar response register (``xrsp_*``)
     - top
     - scoreboard update at the end of the cycle

Inside the bank, a request on ``req_*`` in cycle t appears on ``rsp_*`` in cycle t+6. The
latency is exactly 8 cycles for a request that was granted in its dispatch cycle and found its
bank queue empty, and the core asserts it for every such probe. A request that loses arbitration
or waits in the queue takes longer, and the testbench records those latencies rather than
asserting them. Note that the crossbar sees a returned credit one cycle late, because the credit
has its own port register. Its empty-queue flag (``lane_credit_full``) is therefore conservative,
and the assertion skips a few probes that did find the queue empty.

Clock-to-Q, syndrome, correction, compare and selection together take about 1,020 ps at SS,
against about 820 ps left after setup and uncertainty, so the work is split over cycles 5 and 6.
The hop from the crossbar to the partition edge is about 100 um and fits one cycle without a
repeater stage.


Table organisation
==================

Each bank holds 512 buckets of ``SLOTS`` slots. ``SLOTS`` is a package parameter, allowed from 4
to 8, and is set to 8. The four banks then hold 16,384 items, and the stash holds 8 more.

A slot is 56 bits and is stored with 8 SEC-DED check bits as a 64-bit codeword.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Meaning
   * - [63:56]
     - check
     - SEC-DED check bits
   * - [55:52]
     - state
     - 0 invalid, 1 valid, other values reserved
   * - [51:16]
     - faddr
     - flash address of the value
   * - [15:0]
     - fp
     - fingerprint

The code is a (64,56) Hsiao code with its check bits in [63:56]. Each data bit is covered by
three check bits (the 56 distinct weight-three columns of eight rows), and each check bit covers
itself. It corrects any single-bit error in the codeword and detects any double-bit error. The
column order is fixed in the bank RTL, and nothing outside the bank depends on it. The code is
linear and zero data encodes to zero check bits, so an all-zero word is a valid codeword that
holds two invalid slots. A slot whose state is anything but 1 counts as invalid (free).

A macro word of 128 bits holds two slots, the even slot in [63:0] and the odd slot in [127:64].
The eight macros of a bank form two groups of four (``u_mem0`` to ``u_mem3`` and ``u_mem4`` to
``u_mem7``). Bucket b (9 bits) is word ``b[7:0]`` of every macro in group ``b[8]``, and slot s is
in macro ``4*b[8] + s/2``, half ``s%2``. A probe reads one group, 512 bits, in one cycle. For
example, slot 3 of bucket 349 (``0x15D``) is in ``u_mem5``, word ``0x5D``, bits [127:64].

At ``SLOTS`` = 4 a bucket is two words, in macros ``4*b[8]`` and ``4*b[8]+1``. Macros 2, 3, 6 and
7 then hold no slots, but they stay in place and are cleared and tested by BIST, and the capacity
halves. ``SLOTS`` was to be set at the first synthesis to the value that comes nearest the cell
estimate. Even at 8, which gives the most cells, the bank came to a fifth of its estimate, so it
stays at 8 (section Cell counts).

The macros have no bit mask, so a slot write is a read-modify-write of one word inside the bank.
The word is read and corrected like a probe, and the corrected word with the new slot is written
from a register that holds in cycle 7. Every request other than a PROBE holds issue for one
cycle, which keeps that cycle free for the write. Probes do not write back a correction, but any
write stores the corrected word, so a write scrubs a single-bit error in the word that it changes.
The bank forwards nothing from a pending write to a later read. The same-bucket ordering of the
scoreboard keeps the reads and writes of one bucket apart, so nothing else reads or changes the
word between the read and the write.

A response reports ``rsp_corrected`` when any word read for the request had a single-bit error.
An operation that meets an uncorrectable word anywhere in its bucket responds ``UNCORRECTABLE``
and writes nothing.

.. list-table:: Bank operations
   :header-rows: 1
   :widths: 14 56 30

   * - ``req_op``
     - Action
     - ``rsp_status``
   * - 0 PROBE
     - Compare ``req_fp`` with every valid slot at index ``req_slot`` or above. ``rsp_free`` is 1
       when the bucket has an invalid slot.
     - MATCH with the first matching slot's slot, fp and faddr, or NOMATCH with ``rsp_slot`` the
       first invalid slot
   * - 1 WRITE
     - Read-modify-write slot ``req_slot`` with ``{req_state, req_faddr, req_fp}``. A state of 0
       invalidates the slot.
     - DONE
   * - 2 INSERT
     - Write ``{1, req_faddr, req_fp}`` into the first invalid slot.
     - DONE with ``rsp_slot``, or FULL
   * - 3 KICK
     - As INSERT when a slot is free. Otherwise replace slot ``req_slot`` with the new item.
     - DONE, or EVICT with the old item in ``rsp_fp`` and ``rsp_faddr``

Opcodes 4 to 7 act as PROBE. What the response fields carry in each case is given in the
interface specification, section Bank partition ports.

Each bank has an 8-entry request queue, bypassed when it is empty and no write-back is pending.
The crossbar starts with no credits. After every release of the core reset, each bank writes every
word of all eight macros to zero in parallel (256 cycles), then returns its 8 credits on
``req_credit``, one a cycle, and after that one credit for each request that it dequeues. Ingest
keeps ``key_ready`` low until every bank has returned its initial credits.


Scoreboard
==========

The scoreboard has one entry per id. An entry holds the operation's state and search position, the
two indices that it may touch (11 bits each, bank and bucket), its fingerprint and opcode, and the
new flash address of a put, which the lanes read for its INSERT, WRITE and chain start. The tag and
the new flash address are also written to context file 0 at admission, and the flash address found
by the search to context file 1. Only the results read the two files, and verify keeps the key
length.

Admission takes one cycle. The new operation's two indices are compared with both indices of all
64 entries. Every live entry that shares an index with it becomes a predecessor, unless both are
gets. Every live entry is older than the new operation, so the check needs no age. An entry that
retires in the admission cycle is not made a predecessor, because its id may be handed out again
in the next cycle. An operation is dispatched when it has no predecessor left and the chain rules
below do not hold it. An operation retires in the cycle after its result has been transferred. Its
column of the wait matrix clears in that cycle, and its id returns to the free list.

Once dispatched, an operation waits for nothing but bank credits and arbitration, the key buffer
and the flash back-end.

A kick chain adds four rules, which the protocol models follow (section Protocol model
results).

1. While a chain runs, the scoreboard holds the bucket pair of the item in hand beside the two
   indices of the put that owns it. Every undispatched operation whose indices meet that pair
   waits for the chain, whatever its age. This holds for operations admitted before the chain
   started and for younger ones admitted while a key is in hand. The in-hand wait bits are computed from the new
   pair in the same cycle in which an EVICT response loads it, for the operations already waiting
   and for the one admitted in that cycle. One cycle later is too late.
2. The chain rules only add wait bits. Age wait bits set at admission are never cleared by them.
3. Before each displacement, the chain waits for every dispatched operation whose indices include
   the bucket that it is about to change.
4. A put that needs a chain while another one runs is parked. A parked put counts as
   undispatched, so the chain does not wait for it, and it restarts from its first probe when the
   running chain ends. When two puts want to start a chain in the same cycle, one starts and the
   other parks. A put that would park in the cycle in which the running chain ends restarts at
   once.

The chain waits only for dispatched operations, and nothing dispatched waits for the chain, so no
cycle of waits can form. Rule 1 exists because an item in hand is in no bucket. Without it, an
operation could search both buckets of a key while that key is in hand and miss it, or be
dispatched in the same cycle as the chain's KICK to its bucket and then change an item that the
KICK had just moved (section Protocol model results gives the case).

A put's effect counts from the start of its chain, whose first KICK places the put's item in its
primary bucket. An operation admitted on either of the put's own buckets while the chain runs
still waits for the put's result, as any younger operation on a shared bucket does, because
admission compares it with the put's own indices. A get of the put's key therefore returns HIT
after INSERTED, and results on a shared bucket stay in acceptance order. The wait costs latency
only on the put's two buckets and only while a chain runs. It adds no cycle of waits, since it is
a wait for the owner's result and the chain waits only for dispatched operations. The orders that
these rules give at the ports are listed in the interface specification, section Where requests
meet.

An operation runs as follows.

1. Admit, as above.
2. Search. PROBE ``idx1`` from slot 0. On MATCH, verify the key through flash. If the key is
   equal it is found. If not, PROBE ``idx1`` again from the next slot. When the mismatching slot
   was the last one, go on to ``idx2`` without a PROBE, because ``req_slot`` cannot hold
   ``SLOTS``. On NOMATCH, search ``idx2`` in the same way, and then the stash.
3. Found. A get returns HIT. A put writes the slot with the new flash address (WRITE) and returns
   UPDATED. A delete writes the slot invalid and returns DELETED. A stash hit updates or frees the
   stash entry instead.
4. Not found. A get returns MISS and a delete NOT_FOUND. A put sends INSERT to ``idx1`` and, on
   FULL, to ``idx2``, and returns INSERTED on DONE. When both are full, the put is parked if a
   chain is running, returns TABLE_FULL if no stash entry is free, and otherwise reserves a stash
   entry and starts a chain.
5. An UNCORRECTABLE response at any step ends the operation with UNCORRECTABLE (section Kick chain
   for a put whose chain has started).
6. Retire in the cycle after the result has been transferred.

Two details of the RTL do not change any outcome. A put skips the INSERT into a bucket whose PROBE
response reported it full (``rsp_free`` low), since the put's own ordering keeps it full, and goes
on as if the INSERT had returned FULL. A MATCH waits in a 4-entry verify queue of its bank before
its flash request is sent, unless every verify queue is empty. If its queue is full, the match is
dropped and the PROBE is repeated from the same slot, which is safe because the bucket cannot
change in between.


Stash
=====

The stash holds 8 items in flops in the core. An entry holds a valid bit, a reserved bit, the
fingerprint, the item's bucket pair and its flash address. The pair is the bucket that the item
was last evicted from and that bucket's alternate. The stash compare may run beside the
bank probes, but a stash match is verified only after both buckets have been searched, so the
search order is always the primary bucket, the alternate bucket, then the stash. An entry matches
when it is valid, its fingerprint is equal and its pair is the operation's pair in either order.
Matches are verified through flash in entry order, lowest first.

An item leaves the stash only when it is deleted. Nothing moves stash items back into the table,
so once the stash is full, a put that finds both of its buckets full returns TABLE_FULL. A chain
reserves the lowest free entry. A reserved entry counts as in use but is not searched until the
chain writes it. The STASH register counts valid and reserved entries, so a running chain counts
as one entry.


Kick chain
==========

One chain runs at a time. A put starts a chain only after both of its buckets were found full and
it has reserved a free stash entry, so the item in hand always has a place to go.

.. code-block:: text

   in hand = the new item (fp, faddr); target = idx1
   for i = 0 .. 15:
       wait for dispatched operations on target
       KICK target with req_slot = i mod SLOTS
       DONE  -> the chain ends, the reserved entry is released
       EVICT -> in hand = the victim; target = target ^ f(victim fp)
   after 16 EVICTs the item in hand goes to the reserved stash entry

The put returns INSERTED in both cases. The victim slot rotates with the step, so a chain that
comes back to a bucket evicts a different item rather than the one it just placed. When a KICK
responds UNCORRECTABLE, the chain ends there. The item in hand goes to the reserved stash entry
and the put returns UNCORRECTABLE. The put's key is then stored (in one of its buckets or the
stash) and no displaced item is lost.


Verify and flash
================

A fingerprint match is confirmed against the stored key. Matches wait in the core in one 4-entry
queue per bank and one for the stash, and one a cycle is taken in round-robin order into the verify
request register. A bank match that arrives while every queue is empty goes straight into that
register, lowest bank first. The register passes the id and the slot's flash address to the front,
and in its first cycle writes the address to context file 1. The front queues the request in a
4-entry flash request queue and sends it with the operation's id. A request that finds that queue
empty, the port's skid entry free, and no beat of its key in a key-buffer write queue goes straight
to the port register. A MATCH in the crossbar response register in cycle t, with all of these
queues empty, is therefore in the verify request register in cycle t+1 and on ``fl_req_valid`` in
cycle t+2. There is at most one request per id, and after every core reset no request is sent until
``fl_idle`` has been seen high. Verify takes each operation's key length from the front's op
register when the operation reaches the core.

The back-end returns the stored key and its length, 16 bytes a beat. Beats of different ids may
interleave, so verify keeps an outstanding flag, a beat count and a match state per id. It compares
the lengths first and then each beat with the same beat of the staged key, ignoring bytes past the
length. It takes every beat of a response, even after a mismatch. The front registers each
transfer on the port (``fl_req_valid`` and ``fl_req_ready`` high) with its id, behind a clock gate
of its own, and verify sets the id's flag and clears its beat count from that register, in the
cycle after the transfer. The last beat clears the flag. A beat whose id has no request
outstanding, such as one for a match that still waits in a verify queue or in the flash request
queue, or one offered in the cycle of the transfer itself, is taken, dropped and counted. The
register keeps ``fl_req_ready``, which arrives late in the cycle, away from the 64 flags. A beat taken in cycle d reaches the core as a verify answer in cycle
d+6 when it is the last beat of its response.

Verify reads the staged key from the key buffer, one word for each flash beat. Verify reads have
priority, and ingest writes pass through a 4-entry write queue per macro. The queue can wait
because a staged key is not read for tens of cycles. Two exceptions keep the queue safe.

- When a queue reaches 3 entries, counting the push of the current cycle, ``fl_rsp_ready`` is low in
  the next cycle, so no beat reads the key buffer two cycles later, and in that cycle every queue
  that holds an entry writes its oldest one. The ready stays low in every cycle that follows one in
  which a queue holds 3 entries counting its push. The reads of beats taken before it fell still go
  first, so it can stay low for several cycles in a row while ingest keeps pushing, and it is high
  again soon after the last key beat (the interface specification, section Flash back-end, gives
  the bound). An assertion checks that no queue overflows.
  Without this, one-beat keys on macro ``id[1:0]`` could fill a queue. For example, the free list
  may hand out 32, 36, .. 60 while verify reads 0, 4, .. 28, and all of these use macro 0.
  ``key_ready`` never falls for queue pressure.
- A flash request is not sent until every write-queue entry that holds a beat of its key has been
  written, so verify always compares the key as it was accepted.

With ingest given priority instead, verify would lose a quarter of its cycles at full rate and hits
would stop near 800 lookups per 1,000 cycles (section Budgets).


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 20 8 50

   * - Instances
     - Macro (wrapper)
     - Count
     - Contents and mapping
   * - ``u_kbuf_mem0`` .. ``u_kbuf_mem3``
     - ``fakeram_256x128`` (``hix_sram_256x128``)
     - 4
     - staged keys, 16 words of 16 bytes per id. Beat b of id i is in macro ``i[1:0] ^ b[1:0]``,
       word ``{i[5:0], b[3:2]}``.
   * - ``u_ctx_mem0``, ``u_ctx_mem1``
     - ``fakeregfile_64x64`` (``hix_rf_64x64``)
     - 2
     - context, word i for id i. ``u_ctx_mem0`` holds the tag and the put's new flash address,
       written at admission, ``u_ctx_mem1`` the flash address found by the search, written by the
       verify request. Only the results read them, both at one address, one read per result.
   * - ``u_bank0.u_mem0`` .. ``u_bank3.u_mem7``
     - ``fakeram_256x128`` (``hix_sram_256x128``)
     - 32
     - buckets, section Table organisation
   * - all
     -
     - 38
     -

The XOR in the key-buffer mapping spreads the first beats of consecutive ids over the four macros.
One-beat keys of ids 0 to 3 use macros 0 to 3, and the 16 beats of any id use each macro four
times.

Every macro is behind its wrapper, and inside every wrapper the macro instance is ``u_macro``. The
wrapper holds the BIST collar (one 2:1 mux on each address, data and control input, selected by
``bist_mode``) and the read capture register, which is the only load of the macro output. A unit
drives the wrapper from flops in cycle t and sees read data in cycle t+2. A read of the
word being written returns the old word. Both clocks of the two-port macros are ``clk``, and the
write mask is tied to all ones.

The testbench uses our own models of the two macros. A model returns the old word on a read
during a write and holds its output when it is not read. It makes its whole array unknown when
``ce`` is unknown, or when ``ce`` is set and ``we`` or the address is unknown.


Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Clock
     - Use
   * - ``clk``
     - core clock, 1.11 GHz (0.900 ns), on every flop and macro of both levels
   * - ``hclk``
     - AHB fabric clock, 400 MHz (2.500 ns), asynchronous to ``clk``, on the top's AHB side only

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 66

   * - Mode
     - ``bist_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` and ``hclk`` at their functional rates
   * - bist
     - 1
     - 0
     - memory BIST at speed on ``clk``
   * - shift
     - 0
     - timed input
     - ``clk`` and ``hclk`` both carry the 100 MHz tester clock, in phase

The SDC clock names are ``clk`` and ``hclk`` in every mode. ``bist_mode`` is a static pin that may
change only while ``rst_n`` is low, and it is held by case analysis. In shift mode ``scan_en`` is
timed as an input with half the shift period, so that its buffer tree is timed. ``bist_mode``,
``scan_en`` and the scan ports are buffered on their way to the partitions, the collars and the
clock gates, and never registered. Case analysis then reaches every collar and every chain shifts
in step.

Resets
------

No ASAP7 scan flop has an asynchronous reset, so every control flop has a synchronous reset.
Datapath flops that a valid bit qualifies have none. ``rst_n`` is asserted asynchronously at the
reset synchronizer, released through two flops on ``clk``, registered once more and distributed.
The banks receive it synchronized and registered, and may register it once more on entry. Only the
synchronizer flops are asynchronous, and they stay off the scan chains. ``hresetn`` is used
directly as the synchronous reset of the ``hclk`` flops, because AHB releases it on an ``hclk``
edge and a manager may start a transfer in the next cycle. Both clocks must run while their reset
is low.

A **core reset** alone (``rst_n``) does the following.

- Every operation in flight is dropped without a result, the stash is emptied and the scoreboard
  and free list are cleared. ``key_ready``, ``res_valid`` and ``fl_req_valid`` are low and
  ``fl_rsp_ready`` is low while the core is in reset.
- After release, each bank writes its table empty (256 cycles) and returns its credits. Verify
  takes and drops any beat still owed from before the reset, and no flash request is sent until
  ``fl_idle`` has been seen high. ``key_ready`` rises when all of this is done.
- The core registers (all but ID) return to their reset values, including the BIST status.
- The AHB side keeps running. It answers core-register accesses with ERROR while it sees the core in
  reset, and ends a pending core access with ERROR. It drops its handshake request so that the core
  finds the handshake idle when it leaves reset.

An **AHB reset** alone (``hresetn``) clears the AHB side only. ``hreadyout`` stays high during it.
The engine, its tables and the core registers keep running. A core access that was pending is
abandoned. The core side completes its half of the handshake alone, and the AHB side raises a new
request only after it has seen the core's acknowledge low. Its acknowledge synchronizer resets to
1, so that it cannot take a stale acknowledge for a new request.

The two resets may also be asserted together, in any order and overlap. The handshake is aligned
after either alone or both.

The minimum lengths cover every clock, pipeline and handshake that each reset must clear.

.. list-table:: rst_n, minimum 16 clk cycles (14.4 ns)
   :header-rows: 1
   :widths: 60 20 20

   * - Step, from ``rst_n`` falling
     - Time
     - Total
   * - synchronizer asserts at once, distribution register at the next ``clk`` edge
     - 0.9 ns
     - 0.9 ns
   * - AHB side sees the core reset through two ``hclk`` flops, allowing one missed edge
     - 3 x 2.5 ns
     - 8.4 ns
   * - AHB side ends the pending access and drops its request
     - 2.5 ns
     - 10.9 ns
   * - the dropped request passes the core's two-flop synchronizer, allowing one missed edge
     - 3 x 0.9 ns
     - 13.6 ns

13.6 ns is 15.1 cycles, which we round up to 16. The pipelines themselves need far less, since the
reset reaches every flop within three edges and a gated group sees it at the next edge because
its enable includes the reset. The release path adds three more cycles of reset inside, which is
our margin. The flash back-end is not covered by the length, because ``fl_idle`` handles it.

``hresetn`` must be low for at least 2 ``hclk`` cycles. AHB-Lite may assert it asynchronously,
and an assertion just before an edge can miss that edge. Two cycles guarantee one full ``hclk``
cycle at whose end every ``hclk`` flop samples the reset, including the gated groups, whose enable
is latched in the low phase before the edge. Every ``hclk`` control flop clears in that one edge,
and the handshake needs no more, because the AHB side waits for the acknowledge to fall before it
raises a new request.

Clock gating
------------

Every register group that has an enable is gated through ``hix_clock_gate``, which wraps
``ICGx1_ASAP7_75t_R``. The enable passed in is ORed with the domain's reset, so that a gated
group sees the reset edge. Without that, a group that changes only on events that are off in
reset, such as the free list, would keep its power-up state. The test enable is ``scan_en``.


Test
====

Every functional flop is a scan flop. A partition has 16 chains and the top 8, and the chains of
one level are within 10% of each other in length. Chains 0 to 7 belong to the top, and chains
8+16k to 23+16k to ``u_bank{k}``. The flow stitches them by location after a first global
placement. The ``hclk`` flops head one top chain and join its ``clk`` flops through a lockup
latch. In shift mode both clocks carry the tester clock, but through different trees, so the
latch holds the last ``hclk`` bit for half a cycle and hides the skew between them.

One March C- controller sits in each partition and one at the top. A controller starts when
``rst_n`` is released with ``bist_mode`` high and tests all of its macros in parallel, with the
elements below on solid all-zero and all-one backgrounds. Each macro's pass or fail and each
controller's done are readable over AHB. Their summaries are registered once more and drive
``bist_done`` and ``bist_fail`` one cycle after the controllers.

.. code-block:: text

   up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0)

The collar is one 2:1 mux on each SRAM address, data and control input, selected by
``bist_mode``. Read data has no test logic. BIST compares the read capture register that also
feeds the ECC, so the macro output drives a single load, and the capture is 1,024 bits wide in a
bank because all 8 macros are read at once. Leaving BIST needs a core reset, after which the bank
tables are cleared as after any reset.

March C- takes 10 operations per word, so a 256-word macro takes 2,560 cycles, and 2,564 with
the turn-around between elements. A 64-word register file takes about 640. With every controller
testing its macros in parallel, the ``bist`` run of the testbench measures 2,568 cycles from the
release of ``rst_n`` to ``bist_done`` for all 38 macros, well inside the limit of 30,000. Testing
all 38 one after another would take about 93,000 cycles, which is why each controller tests its
macros together.


Floorplan
=========

The die is a 2:1 rectangle of 501.12 x 250.56 um, sized from the first synthesis (section Die and
partition size). A vertical spine 122.14 um wide runs down the middle, and the four partitions sit
two by two on either side of it. Plain channels of 10.8 um separate the north and south partitions
on each side.

The key and result pins do not fit the mouth of the west channel, so a top-level strip 4.97 um
wide runs along the west and east die edges. The pins spread 40 um either side of the channel,
alternately on M4 and M6, turn into the channel in the strip on M3, M5 and M7, and the channel
carries them with repeaters to the spine. The flash pins do the same on the east side. Soft
placement blockages keep the spine's logic out of the channels and strips, while repair may still
place buffers there. Ingest sits where the west channel meets the spine, and verify where the east
channel meets it. AHB, scan, BIST and the clock and reset pins are on the south edge at the spine.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Edge
     - Interfaces
     - Pins
     - Placement
   * - west
     - key, results
     - 252
     - M4 and M6, 40 um either side of the west channel
   * - east
     - flash
     - 190
     - M4 and M6, 40 um either side of the east channel
   * - south
     - AHB, scan, BIST, clocks, resets
     - 238
     - M5 and M7, across the spine

Each partition is 184.52 x 119.88 um and starts at 61.8% utilization. Its eight macros
(16.72 x 84.0 um each) stand in four back-to-back pairs along its long die-side edge, with their
pins facing a 9.72 um logic column west of each pair. A fifth column lies between the last pair
and the spine-facing edge, and a band about 30 um high runs between the macros and the channel.
The two pairs nearer the spine (``u_mem0`` to ``u_mem3``) hold buckets 0 to 255. The
spine-facing edge carries every partition pin, grouped at its end near the die's horizontal centre
line. The block is drawn once as the SW copy, with its macros along its south edge and its pins at
the north end of its east edge.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Instance
     - Orientation
     - Pins end up
   * - ``u_bank0`` (SW)
     - R0
     - north end of the east edge
   * - ``u_bank1`` (NW)
     - MX
     - south end of the east edge
   * - ``u_bank2`` (NE)
     - R180
     - south end of the west edge
   * - ``u_bank3`` (SE)
     - MY
     - north end of the west edge

Every copy thus has its macros on the die edge and its pins at the die centre. In the spine, the
key buffer's four macros stand in two back-to-back pairs with their tops on the north die edge.
Ingest writes them from the west and verify reads them from the east, and the column between the
pairs serves both. The two context macros stand back to back in the middle of the spine, south of
the crossbar.

Partitions route on M1 to M6 and have their supply pins on M6, a VDD and a VSS strap every
5.4 um across the whole width. The top routes signals up to M7. Its M7 straps, with an M8 and M9
mesh, feed the spine and drop onto the partitions' M6 straps. The supply sources are a regular
bump array on M9. At the top, M5 straps stand 2.7 um apart and M7 straps 5.4 um, and the macros
get M5 straps every 1.08 um, which joins each rail of an 8.36 um wide register file several
times.

Over the partitions the grid is shaped around where their current enters it. Sign-off's drop
analysis takes each partition's whole current (96 mA a rail at 60 mW) in at the middle of each of
its 22 M6 pins a rail, all on the partition's centre column. So a partition has its own M7 pair
that straddles its centre, 0.34 um from it on either side. The M9 straps (1.6 um) are pitched at
10.952 um, the distance between the two partition columns over 28, and a VDD and a VSS strap
stand 1.3 um on either side of every centre. M8, which carries no signals at the top, has straps
of 1.6 um every 5.4 um like the partitions' pins, placed so that no pin row of any copy is more
than 1.6 um from an M8 strap of its net. The top's worst drop is then 1.12% on VDD and 0.97% on
VSS, at the context register files, and 0.65% and 0.83% at the partitions' centres (top route 3
in the layout runs).

Clock plan
----------

``clk`` and ``hclk`` enter at the middle of the south edge. The ``clk`` tree runs up the spine to
the die centre and branches to the four partition clock pins and to the spine's sinks. A
partition's tree runs from its corner pin across about 300 um of the block. The spine's sinks are
delayed to match, so that every flop and macro of both levels sees about the same insertion
delay. Each level's tree builder is held to 60 ps of skew, half of the 120 ps allowed across the
hierarchy.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Segment
     - Planned (estimate)
     - Measured
   * - south pin to the partition clock pins
     - about 190 ps
     - top tree not built yet
   * - partition tree, corner pin to its farthest sink
     - about 360 ps
     - 230 to 284 ps, routed bank, slow corner
   * - insertion to any flop or macro
     - about 550 ps, under the 640 ps cap
     - top tree not built yet
   * - skew across both levels
     - under 120 ps
     - top tree not built yet

The measured partition figure is the clock tree delay that the routed bank's Liberty view gives the
top for a sharp edge (layout run Bank route 1). The ``hclk`` tree serves only the AHB side near the
south edge.


Budgets
=======

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Value
   * - corner
     - SS, 0.63 V, 100 C, 5% OCV, and hold also at FF (0.77 V, 0 C)
   * - setup and hold uncertainty
     - 30 ps and 8 ps
   * - insertion delay, pin to any flop or macro
     - at most 640 ps
   * - skew across the hierarchy
     - at most 120 ps
   * - SLVT cells
     - at most 32%
   * - static IR drop per rail, both levels together
     - at most 2.5%
   * - setup slack of functional SRAM paths in func mode
     - at least 90 ps
   * - partition utilization at start, channel width
     - 62%, at most 12 um
   * - BIST on all 38 macros
     - within 30,000 cycles
   * - sustained lookups per 1,000 cycles
     - at least 950

Die and partition size
----------------------

We first assumed 0.12 um² per placed cell, 60,000 cells per partition and 35,000 at the top, which
gave a 230 x 130 um partition, an 85 um spine and a 560 x 280 um die. The first synthesis found a
far smaller bank and a far larger top (section Cell counts), at about 0.16 um² per cell, so both
levels were sized again from the synthesized area after the scan swap. The bank is sized first,
and its height sets the die.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Item
     - Derivation
     - Result
   * - bank macros
     - 8 x 16.72 x 84.0 um
     - 11,236 um²
   * - bank cells, synthesized
     - after the scan swap
     - 1,790 um²
   * - bank core at 62%
     - (11,236 + 1,790) / 0.62
     - 21,010 um²
   * - bank core width
     - 4 pairs of 33.44 um and 5 columns of 9.72 um
     - 182.36 um
   * - bank core height
     - 21,010 / 182.36, rounded up to 428 rows
     - 115.56 um
   * - bank utilization at start
     - 13,026 / (182.36 x 115.56)
     - 61.8%
   * - bank outline
     - core plus 1.08 um each side and 2.16 um at top and bottom
     - 184.52 x 119.88 um
   * - die height
     - 119.88 + 10.8 + 119.88
     - 250.56 um
   * - die width
     - 2 x 250.56, for the 2:1 outline
     - 501.12 um
   * - spine width
     - 501.12 - 2 x 184.52 - 2 x 4.97
     - 122.14 um
   * - top cells, synthesized
     - after the scan swap
     - 14,560 um²
   * - top macros
     - 4 x 1,404 + 2 x 8.36 x 28.0
     - 6,086 um²
   * - spine, channels and strips
     - 122.14 x 250.56 + 2 x 184.52 x 10.8 + 2 x 4.97 x 250.56
     - 37,080 um²
   * - top utilization at start
     - (14,560 + 6,086) / 37,080
     - 56%

The top's cells fill 47% of the room that its macros leave, and after placement and repair the
area outside the partitions is 58% used (layout run Top placement 3). Keeping the bank at 62% and
making it taller and narrower is what keeps the die at 2:1. With the first 204.66 x 108 um bank
outline, a spine wide enough for the top would have made the die about 2.5:1. The planned 85 um
spine had room for a top of 35,000 cells.

Pins and the channel mouth
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Group
     - Pins
     - Ports
   * - key stream
     - 194
     - 193 in (``key_data`` 128, ``key_faddr`` 36, ``key_tag`` 16, ``key_len`` 8, ``key_op`` 2,
       valid, first, last), ``key_ready``
   * - results
     - 58
     - 57 out (``res_faddr`` 36, ``res_tag`` 16, ``res_status`` 4, valid), ``res_ready``
   * - flash request
     - 44
     - 43 out, ``fl_req_ready``
   * - flash response
     - 146
     - 145 in (``fl_rsp_data`` 128, ``fl_rsp_len`` 8, ``fl_rsp_id`` 6, valid, last, ``fl_idle``),
       ``fl_rsp_ready``
   * - AHB
     - 86
     - 52 in, 34 out
   * - scan
     - 145
     - ``scan_en``, 72 in, 72 out
   * - BIST, clocks, resets
     - 7
     - ``bist_mode``, ``bist_done``, ``bist_fail``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``
   * - one partition
     - 191
     - 78 request, 1 credit, 67 response, 2 clock and reset, 33 scan, 10 BIST

The 10.8 um mouth has 225 M4 tracks (48 nm pitch) and 168 M6 tracks (64 nm). With a free track
between neighbouring pins that is about 196 pin sites, fewer than the 252 west pins, and the
partitions own M1 to M6 along the rest of the edge. In the strip the 252 pins are spread over
80 um, alternately on M4 and M6, so pins on one layer are 0.63 um apart (13 M4 or 10 M6 tracks).
In the channel the 252 wires use 64% of the 393 M4 and M6 tracks. A partition's 191 pins, four
M4 tracks (0.192 um) apart, take about 37 um of its spine-facing edge.

Port and partition budgets
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Interface
     - Outside (input or output delay)
     - Inside
     - Clock
   * - key stream
     - 405 ps
     - 495 ps
     - ``clk``
   * - results
     - 360 ps
     - 540 ps
     - ``clk``
   * - flash back-end
     - 495 ps
     - 405 ps
     - ``clk``
   * - AHB
     - 1.25 ns
     - 1.25 ns
     - ``hclk``
   * - scan, BIST pins
     - 50% of the period
     - 50%
     - ``clk``, ``hclk``

Every functional partition port is registered on both sides of the boundary. The partition
budgets give each side 45% of the period (405 ps) and leave 90 ps for the crossing wire, so the
partition's SDC sets 495 ps of input and output delay on its functional ports. The scan chain
ends are not registered. In the capture modes the partition gives 600 ps of the period to the
outside on ``scan_in`` and 700 ps on ``scan_out``, because a chain's head flop needs hold buffers at
FF that take three times as long at SS. At the top, ``scan_in[0]`` feeds the ``hclk`` flops at the
head of chain 0 and is timed against ``hclk``.

The flash and result inputs reach the spine over about 190 um of channel on repeaters, and the
clock gates and scoreboard registers there are clocked up to 150 ps before the mean arrival that
their budget counts from. Each of these inputs therefore meets at most three simple cells before a
flop, and never a clock-gate enable. The flash request and result ports are skid buffers. A ready
input only selects between two words that come from registers and sets two valid flags, and the
queue behind the port sees only the registered flag of the skid entry. A word offered while the
port is free is on the port in the next cycle, so the skid buffer adds no latency. A response beat
is registered as it arrives in every cycle in which ``fl_rsp_ready`` is high, and its id is kept as
two decoded halves of three bits for the per-id lookup.

SRAM paths
----------

The macros have a typical view only. The read takes 218 ps after the clock there, which we derate
by 10% to about 240 ps at SS. The read capture register is the only load, so its path has about
595 ps of setup slack after 30 ps of uncertainty and 25 ps of setup, against the 90 ps that
functional SRAM paths must keep. The address, data and control paths (clock-to-Q, one collar mux,
a short wire and 55 ps of derated macro setup) keep about 680 ps. These figures rest on the
typical-only SRAM model and are estimates.

IR drop
-------

The 2.5% per rail (15.8 mV at 0.63 V) is shared between the levels, because their drops add. The
top takes 1.5% (9.5 mV), since its M7 to M9 straps carry the partitions' current as well as its
own. A partition takes 1.0% (6.3 mV), from its M6 straps down to its cells. The macros are taken
at 4 mW per ``fakeram_256x128`` and 3 mW per ``fakeregfile_64x64``. That is 32 mW per partition
and 22 mW in the spine, 150 mW for the die, or about 240 mA at 0.63 V. The logic's power comes
from the sustained workload's activity at sign-off.

Throughput
----------

The sustained workload offers keys of at most 16 bytes, most of them present, in every cycle, with
the flash model answering 24 cycles after each request. It prints the lookups accepted per 1,000
cycles, and the goal is at least 950. The bench offers one key a cycle, so it can show no more than
1,000.

An id is held from the cycle in which its key's first beat is taken until the cycle in which it
returns to the free list. By Little's law the sustained rate is at most 64 divided by the mean id
lifetime, so 950 needs a mean lifetime of at most 67.4 cycles. Every cycle that an operation spends
anywhere, waiting included, counts against that bound.

.. list-table:: An uncontended one-beat hit, cycle 0 being the cycle in which its beat is taken
   :header-rows: 1
   :widths: 12 28 60

   * - Cycle
     - Register or unit
     - Work
   * - 0
     - key port
     - the beat is taken and an id is reserved in the free count
   * - 1
     - ingest port register
     - the lowest free id is allocated
   * - 2
     - ingest output register
     - the beat goes to the hash and to its key-buffer write queue, the request fields to the op
       queue
   * - 3 to 11
     - hash
     - ``hash_valid`` in cycle 11
   * - 12
     - op register
     - admission (section Scoreboard), and verify takes the key length
   * - 13
     - entry
     - the registered ready flag is set, and the lane loads the entry into its dispatch register
   * - 14 to 22
     - probe cycles 0 to 8
     - section Probe pipeline. The MATCH is in the crossbar response register in cycle 22.
   * - 23
     - verify request register
     - loaded from the response, since every verify queue is empty
   * - 24
     - ``fl_req_valid``
     - loaded from the request, since the flash request queue is empty, and taken at the end of
       the cycle
   * - 25 to 48
     - flash back-end
     - the beat is taken at the end of cycle 48, 24 cycles after the request
   * - 49 to 54
     - verify
     - response register, length mask, key-buffer read, compare, verdict, and the answer to the
       core in cycle 54
   * - 55
     - entry done
     - the results pick it and register the address of both context files
   * - 56 and 57
     - context files
     - read and capture
   * - 58
     - results
     - the record is formed and passes the empty result queue
   * - 59
     - ``res_valid``
     - taken at the end of the cycle
   * - 60
     - retire
     - the entry is freed and the id returns to the free list, whose count lets a new key in from
       cycle 61

Such a hit holds its id for 61 cycles, and a miss, with two probes and no flash read, for 40. The
table below splits the time from the key's transfer to the result's transfer as the plan did. It is
read from the port trace of the ``cases`` run (``+trace_ports``) at the RTL before and after the
throughput change described below. The trace of the earlier RTL gives 24 cycles for the flash step
and 61 in all, one less than this table showed until then.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step of a short-key hit, between transfers
     - Planned (estimate)
     - Before the change
     - As built
   * - key, ingest and hash, up to the op register
     - 10
     - 12
     - 12
   * - admission, probe and verify issue, up to the flash request
     - 11
     - 14
     - 12
   * - flash answer, request to beat
     - 24
     - 24
     - 24
   * - verify compare, update and result
     - 5
     - 11
     - 11
   * - total
     - about 50
     - 61
     - 59

Under load the operations also wait. ``scripts/profile_workload.sh`` runs the workload in Verilator
with a monitor bound into the bench (``tb/hix_tb_lifetime.sv``). It reads the design's internal
state, so it is not in the bench's file list and runs on the RTL only. For every operation whose id
was reserved inside the measuring window it counts each cycle of the id's life into one stage, and
it checks that the stages of each operation add up to the lifetime taken from the reserve and the
return. A run with ``--negative`` drops one counted cycle of one record on purpose, and the check
fails it. The stages are these, and their means are in the next table.

- ingest, from the reserve to the last beat leaving ingest
- hash, up to the op register
- admission, from the op register until the lane loads the dispatch register, hazard waits included
- probe, every bank and stash request with its arbitration and bank queue waits, and the search's
  decide cycle
- flash request, from a verify request until its transfer, and flash, until the last beat's
  transfer
- verify, up to the verify answer, and result, until the result's transfer
- free, until the id is back in the free list

.. list-table:: Mean cycles per stage, workload run with seed 1, operations reserved in the 8,000-cycle window
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Hits, before
     - Hits, as built
     - All, before
     - All, as built
   * - ingest
     - 2.0
     - 2.0
     - 2.0
     - 2.0
   * - hash
     - 10.0
     - 10.0
     - 10.0
     - 10.0
   * - admission
     - 3.5
     - 3.0
     - 4.2
     - 3.5
   * - probe
     - 9.1
     - 9.1
     - 12.2
     - 11.8
   * - flash request
     - 4.5
     - 2.5
     - 3.9
     - 2.1
   * - flash
     - 24.1
     - 24.2
     - 20.8
     - 20.9
   * - verify
     - 6.0
     - 6.0
     - 5.2
     - 5.2
   * - result
     - 8.5
     - 7.9
     - 8.8
     - 8.2
   * - free
     - 2.0
     - 1.0
     - 2.0
     - 1.0
   * - lifetime
     - 69.8
     - 65.6
     - 69.1
     - 64.8
   * - operations
     - 5,798
     - 6,156
     - 7,416
     - 7,908

Misses live 48.2 cycles on average before and 46.7 now, puts 84.2 and 74.0, and deletes 76.6 and
72.2. No put ran a kick chain in this run. Of the admission wait of a hit, 0.9 cycles are hazards,
most of them gets behind a put or delete of the same key, which the ordering rules require. The
monitor also counts the structural conflicts in the same window.

.. list-table:: Structural conflicts in the 8,000-cycle window, seed 1
   :header-rows: 1
   :widths: 60 20 20

   * - Conflict
     - Before
     - As built
   * - cycles in which the lanes and the results both wanted the read port of context file 0
     - 970
     - none, the lanes no longer read it
   * - of those, cycles in which the results lost the port, and lane-cycles of lanes that lost it
     - 485 and 518
     - none
   * - macro-cycles in which a verify read held back a waiting key-buffer write
     - 1,717
     - 1,972
   * - cycles with ``fl_rsp_ready`` low for a nearly full write queue
     - 100
     - 138
   * - bank matches dropped for a full verify queue, and repeated
     - 1
     - 0
   * - cycles with the flash request queue full, or its head waiting for a key-buffer write
     - 0
     - 0
   * - id-cycles spent done and not yet picked by the results
     - 28,231
     - 25,648
   * - cycles with a result or flash request offered and not taken
     - 0
     - 0
   * - lane-cycles of requests that lost the crossbar's arbitration
     - 860
     - 767

The bench's receivers are always ready in this run, so the ports never stall it. Before the change
the largest waits were at the results and the flash request. A lane fetched a put's new flash
address from context file 0 while holding its dispatch register, and the results read the tag from
the same port. The results port serves about one result a cycle, so every cycle lost to a lane
left a backlog that later results queued behind. The flash request passed a stage register in
verify issue and then the flash request queue even when both were empty, and the free list
registered each return once more before counting it.

The change removes these waits at their cause.

- The lanes no longer read context file 0. Each scoreboard entry keeps a put's new flash address
  (36 bits) with its other admission fields, and a lane reads it, by the id in its dispatch
  register, in the dispatch cycle. The fetch, which kept a put's request in the dispatch register
  for 4 cycles or more, is gone, and the results own both context read ports. Puts no longer need two reads of one port, which had held them to about 500
  per 1,000 cycles.
- Verify issue has no stage register. A bank match that finds every verify queue empty goes
  straight into the verify request register, which also writes the found address to context
  file 1. The front sends a request that finds its queue empty straight to the port register.
- Verify takes the key length from the front's op register at admission, so neither the scoreboard
  nor the request carries it.
- The free list counts a return in the retire cycle, from the core's retire register.

These take 3 cycles off an uncontended hit and the port conflict off the results, and the mean
lifetime falls from 69.1 to 64.8 cycles. Nothing in the scoreboard's rules changed, so the protocol
models stand as they are.

.. list-table:: Workload run of the testbench
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Goal
     - Before the change
     - As built
   * - lookups per 1,000 cycles (``lookups_per_kcycle``)
     - at least 950
     - 919 to 929
     - 988 to 992
   * - hit fraction
     - above one half
     - 88% to 89%
     - 88% to 89%
   * - result latency from the last beat, minimum, mean and maximum
     -
     - 38, 65 to 66, and 236 to 589 cycles
     - 38, 62, and 335 to 565 cycles
   * - puts per 1,000 cycles while the table is filled
     -
     - 496 to 506
     - 820 to 872

The figures are the ranges over seeds 1 to 8 of ``scripts/profile_workload.sh``, which builds the
bench in Verilator. The bench's own ``workload`` run gives 987 in Verilator and 986 in the
simulator (``tools/sim_bench.sh``), and 990 in sign-off's bench check. The ids still run out, now at a
mean lifetime of 64.5 to 64.8 cycles. The results port is then busy in 99% of the cycles, so the
result stage of a hit still waits about 3 cycles over its uncontended 5, and the bench cannot offer
more than 1,000 keys per 1,000 cycles.

The other limits are one flash beat a cycle (one hit a cycle for short keys), four probes a cycle
in the banks, and the key buffer, whose four macros see one write and one read per short hit. With
ingest given priority at the key buffer, verify would get at most 1 - x/4 of the cycles at rate x,
and x <= 1 - x/4 caps hits at 800, which is why verify reads first (section Verify and flash).
False fingerprint matches cost an extra flash read each, about 15 in 65,536 lookups.

.. list-table:: Worst setup slack into the registers that the change touches, synthesized top
   :header-rows: 1
   :widths: 60 20 20

   * - Registers
     - Before (ps)
     - As built (ps)
   * - verify issue from a bank match (the stage register before, the request register now)
     - 217.4
     - 222.6
   * - flash request queue
     - 256.2
     - 247.5
   * - flash send and skid registers, ``fl_req_ready`` among their inputs
     - 107.0
     - 174.9
   * - flash request clock gates
     - 248.8
     - 278.5
   * - verify's per-id key length
     - 476.1
     - 491.4
   * - lane dispatch registers, from the picker
     - 132.0
     - 128.0
   * - crossbar request registers, from the dispatch registers
     - 261.0
     - 237.2
   * - stash request register, from the dispatch registers
     - 272.1
     - 239.5
   * - free list
     - 103.2
     - 127.0
   * - ``key_ready``
     - 231.2
     - 216.5
   * - any load of the results' retire register
     - 225.5
     - 249.9
   * - results picker
     - 147.3
     - 151.9

The slacks come from OpenSTA on the two synthesized netlists (``scripts/path_slack.tcl``) at the
slow corner with the top's func-mode constraints, ideal clocks and no wires, and with the reset
distribution register left out, since layout buffers its fan-out. They compare the netlists and are
not sign-off figures. The logic that moved fits as follows.

- The verify request register takes the stage register's input logic as it was (queue pick, or the
  bank bypass), so that path keeps its depth. The 64-to-1 length multiplexer that followed the
  stage register is gone, because verify now loads the length from the op register, 8 bits into
  the register of the admitted id.
- The direct flash request adds a compare of the request's id with the 16 write-queue slots, from
  registers alone, and one multiplexer level in front of the send and skid registers beside the
  queue read. The valid flags' queue side is kept as separate nets, so ``fl_req_ready`` still
  meets only the last multiplexer in front of each register.
- A lane reads a put's new flash address through a 16-to-1 multiplexer of 36 bits, selected by
  the id in its dispatch register. This runs in the dispatch cycle beside the crossbar's grant,
  which then selects it into the bank's request register, and it stays off the picker's path.
  The picker's logic is unchanged, and the 4 ps between the two runs is synthesis's own scatter.
- The free list's return register is gone, so the core's retire register drives the free mask,
  the free count and the in-flight count across the spine from the results to ingest. That is a
  6-to-64 decode and a 7-bit increment, with 249.9 ps before wires for a crossing from the core in
  the middle of the spine to ingest at its west edge, about 60 um. The free count was rewritten so that the reserve, which comes late from the
  key port, only picks between two counts that the return has already settled.

Synthesis reports a worst slack of -434.4 ps before the change and -573.9 ps after it, both on the
unbuffered fan-out of the reset distribution register into the AHB side's read word, before any
repair, and a total negative slack of -316,989 ps and -110,106 ps. Its estimate of the layout
misses the period by 26 ps in both runs, on the path from ``hresetn`` into the AHB side's reset
synchronizer, which the change does not touch. The core grows from 56,261 to 58,124 cells and from
7,714 to 8,246 um², mostly the 2,304 flops of the scoreboard's flash addresses less its 512 length
flops, and the top from 87,362 to 89,266 cells with 22,237 registers. The equivalence check proves
the synthesized top equal to the RTL unit by unit.

Admission check
---------------

The admission check compares the new operation's 2 indices with 2 indices of each of 64 entries,
256 compares of 11 bits (2,816 XNOR bits). The chain rule compares every entry's indices with the
pair that an EVICT response is loading, another 256 compares, in the cycle of that response. The
admission path is about 13 gate levels: 3 of buffering for the fanout of each index bit to 128
compares, 1 XNOR, 2 for the 11-bit AND, 1 to combine the four compares, 1 for the get and
liveness mask, 3 for the 64-input OR and 2 for the stall decision. At about 30 ps a level that is
390 ps, plus 60 ps clock-to-Q, 25 ps setup and 30 ps uncertainty, about 505 ps of the 900 ps
cycle (estimate). We estimated both checks at about 8,000 cells. Synthesized, the scoreboard with
its 64 x 64 wait matrix and its 512 compares of 11 bits is about 24,000 cells.

Cell counts
-----------

The bank synthesized to a fifth of its estimate and the top to 2.5 times its own. ``SLOTS`` stays
at 8, the top of its range, which gives the bank the most cells and still leaves it far below the
estimate. Synthesis is at the slow corner with RVT and LVT cells, and the placed count includes
the scan swap and repair.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - ``hix_bank``
     - ``hix_top``
     - Design (4 banks and top)
   * - estimate
     - 60,000
     - 35,000
     - 275,000
   * - synthesis
     - 11,388 to 11,588 (2,961 registers)
     - 86,191 to 89,268 (about 20,600 registers)
     - 132,000 to 136,000
   * - placed
     - 13,613
     - about 100,000
     - about 155,000
   * - ``SLOTS``
     - 8
     -
     -

The counts at synthesis are a range because the RTL changed between the netlists that the layout
runs used. The placed figures are layout runs Bank placement 3 and Top placement 3. The throughput
change (section Throughput) came later and gives the top 89,266 cells with 22,237 registers at
synthesis, 1,904 more than the same synthesis of the RTL before it. They add 532 um² of cells
before the scan swap, 1.4% of the spine, channels and strips, whose start utilization was 56%
(section Die and partition size). The new netlist has not been placed.

.. list-table:: Top at synthesis, by unit
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Cells (about)
   * - core
     - 50,000
   * - of which the scoreboard (64 x 64 wait matrix, 512 compares of 11 bits)
     - 24,000
   * - of which the 64 entries
     - 14,000
   * - front
     - 23,000
   * - of which the hash
     - 9,400
   * - of which the key buffer control
     - 5,400
   * - of which verify
     - 4,700

The top is also over its cell ceiling of 70,000, twice its estimate. The sign-off size check
allows 1.5 times the ceiling (105,000 cells), so it still passes.


Speed grade
===========

Release 1.3 adds a 1.25 GHz speed grade of release 1.2. It is built from the same RTL
(ID 0x48495803) with ``clk`` at 0.800 ns in func and bist, while ``hclk`` stays at 2.5 ns and the
shift clock at 10 ns. Both levels keep the ports, pins, pin order and outline of release 1.2, so a
chip can take either grade without a change to its floorplan. The grade is timed at the corner,
uncertainty and OCV of section Targets. The other targets there hold for it at both levels, as do
the IR shares of section IR drop, and the functional SRAM paths keep their 90 ps at 0.800 ns. The
latency, BIST and lookup targets are counted in cycles and stay as they are. The 1.11 GHz part uses
no SLVT cells. The grade uses them on its critical cones, up to 32% of the cells at each level, and
a slack-driven step of the layout flow swaps them in.

Section Port and partition budgets gives the key, result, flash and AHB budgets in ps, and they stay
as they are. The key stream has 405 ps outside the top, the results 360 ps, the flash back-end
495 ps and AHB 1.25 ns on ``hclk``. The other ports give half the period to the outside. The 100 ps
that the grade takes off the period therefore come out of the inside of the key, result and flash
ports, and a half-period port loses 50 ps on each side. The constraints compute every figure below
from the core period, and the grade's constraints only set that period.

.. list-table:: Top-level port budgets, in ps
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Interface
     - 1.11 GHz, outside
     - 1.11 GHz, inside
     - 1.25 GHz, outside
     - 1.25 GHz, inside
   * - key stream
     - 405
     - 495
     - 405
     - 395
   * - results
     - 360
     - 540
     - 360
     - 440
   * - flash back-end
     - 495
     - 405
     - 495
     - 305
   * - AHB and ``hresetn``, on ``hclk``
     - 1,250
     - 1,250
     - 1,250
     - 1,250
   * - ``scan_in[0]``, on ``hclk``
     - 1,250
     - 1,250
     - 1,250
     - 1,250
   * - ``scan_in[1]`` to ``scan_in[71]``, ``scan_out``
     - 450
     - 450
     - 400
     - 400
   * - ``bist_done``, ``bist_fail``
     - 450
     - 450
     - 400
     - 400

The crossings between ``clk`` and ``hclk``, and the path from ``rst_n`` to the reset synchronizer,
stay bounded by one ``clk`` period, which is 800 ps in the grade.

Every functional partition port is registered on both sides of the boundary. Each side keeps 45%
of the period (360 ps in the grade), and the wire between the partition pin and the spine keeps
10% (80 ps). The partition's constraints therefore set 55% of the period, 440 ps, as input and
output delay on its request, credit, response and ``rst_n`` ports. The scan chain ends are bare
wires to a chain's first and last flops, with hold buffers in front of the head flop. Neither gets
faster with the clock, so the partition keeps 300 ps inside on ``scan_in`` and 200 ps on
``scan_out`` in both grades and leaves the rest to the top. The BIST status outputs, and
``scan_en`` in the merged mode that layout repairs against, split the period in half.
``bist_mode`` is static, so the merged mode only asks its tree inside the partition to settle
within two thirds of the period and leaves a third to the top (266 ps, which the constraints round
down).

.. list-table:: Partition port budgets, in ps
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Interface
     - 1.11 GHz, outside
     - 1.11 GHz, inside
     - 1.25 GHz, outside
     - 1.25 GHz, inside
   * - request, credit and response ports, ``rst_n``
     - 495
     - 405
     - 440
     - 360
   * - ``scan_in``
     - 600
     - 300
     - 500
     - 300
   * - ``scan_out``
     - 700
     - 200
     - 600
     - 200
   * - ``bist_done``, ``bist_fail``
     - 450
     - 450
     - 400
     - 400
   * - ``scan_en``, merged mode
     - 450
     - 450
     - 400
     - 400
   * - ``bist_mode``, merged mode
     - 300
     - 600
     - 266
     - 534

The SRAM paths lose the whole 100 ps (section SRAM paths). The read keeps about 495 ps of setup
slack and the address, data and control paths about 580 ps, against the 90 ps asked. Like the
figures of that section, these rest on the typical-only SRAM model and are estimates.

Budgets timed flat
------------------

Timed flat, a path that crosses from one budget into another has one period from its launching
flop to its capturing flop, and the shares along it must add up to that period.

A bank response leaves the bank output register on ``rsp_*`` and is captured in the crossbar
response register (section Probe pipeline). The partition's output delay is the wire and the top's
share together, 440 ps in the grade. A request on ``req_*`` adds up in the same way in the other
direction, from the crossbar output register to the bank input register.

.. list-table:: Bank output register to the crossbar response register, in ps
   :header-rows: 1
   :widths: 60 20 20

   * - Share
     - 1.11 GHz
     - 1.25 GHz
   * - bank output register, clock-to-Q and buffering to the ``rsp_*`` pin
     - 405
     - 360
   * - wire from the partition pin to the spine
     - 90
     - 80
   * - top buffering and setup at the crossbar response register
     - 405
     - 360
   * - total
     - 900
     - 800

At a top-level port the chip's share and the top's add up to the period. A key-stream input has
405 ps outside and 395 ps from the pin to its first register, 800 ps in all. A result has 440 ps
from its register to the pin and 360 ps outside, and the flash back-end has 305 ps inside and 495 ps
outside. The other ``clk`` ports take 400 + 400 ps, and the ``hclk`` ports 1,250 + 1,250 ps of
their 2,500 ps period.

A partition chain (chains 8 to 71) passes three shares on its way in or out. The chip has the part
outside the top, the top has the wire and buffers between its pin and the partition pin, and the
partition has the rest up to the head or tail flop. The partition's input and output delays (500 and
600 ps) are the chip's and the top's shares together. Inside the top the chain ends lose 50 ps, from
150 to 100 ps on ``scan_in`` and from 250 to 200 ps on ``scan_out``, while the partition keeps its
share.

.. list-table:: Chain ends of a partition chain, in ps
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Share
     - ``scan_in``, 1.11 GHz
     - ``scan_in``, 1.25 GHz
     - ``scan_out``, 1.11 GHz
     - ``scan_out``, 1.25 GHz
   * - chip, outside the top's pin
     - 450
     - 400
     - 450
     - 400
   * - top, between its pin and the partition pin
     - 150
     - 100
     - 250
     - 200
   * - partition, between its pin and the head or tail flop
     - 300
     - 300
     - 200
     - 200
   * - total
     - 900
     - 800
     - 900
     - 800

The sums are at the nominal period. A level's timing also takes the 30 ps of setup uncertainty
out of the inside share at each of its ports. In the grade a partition path from a functional input
pin to its register, setup included, or from a register to a functional output pin therefore has
330 ps.

Reset length
------------

The steps of section Resets are counted in ``hclk`` periods as much as in ``clk`` periods, so the
grade needs more ``clk`` cycles of reset. At 0.8 ns they take 0.8 + 7.5 + 2.5 + 2.4 = 13.2 ns, or
16.5 cycles, so ``rst_n`` must stay low for at least 17 ``clk`` cycles (13.6 ns) in the grade,
against 16 cycles (14.4 ns) in the 1.11 GHz part. The three cycles of reset that the release path
adds stay as the margin. An integrator who holds ``rst_n`` for 17 cycles or more serves both grades.

Protocol model results
======================

Before the scoreboard RTL was written, two small Murphi models checked the ordering rules at the
smallest size at which requests collide. ``ordering_ops`` models the operations and bank messages,
and any message that a state does not expect is an error. ``ordering_pipeline`` models the
scoreboard cycle by cycle, with its entries, age and wait matrices, in-hand wait bits, dispatch
register and chain register, and only the stalls and bypasses stated here. Both check ownership
(one writer per bucket), data, order and deadlock. Their set-up is described in the document
Reference model and protocol models, section Protocol models.

.. list-table::
   :header-rows: 1
   :widths: 18 42 14 10 16

   * - Model
     - Size
     - States
     - Time
     - Result
   * - ``ordering_ops``
     - 4 buckets of 1 slot, 1 stash entry, kick limit 2, 2 operations in flight, 4 keys
     - 5,846,025
     - 106 s
     - no error found
   * - ``ordering_pipeline``
     - the same table, 3 entries, 3 operations a run, 6 keys
     - 686,666
     - 66 s
     - no error found

With the in-hand rule (rule 1 of section Scoreboard) turned off, both models lose a key, in 33
steps and in 24 cycles. So does the pipeline model when the in-hand wait bits are computed one
cycle after the EVICT response, for the waiting operations or for the one being admitted. In the
shortest case a chain has an item for bucket 3 in hand, and a delete of a key in bucket 3 is
admitted. The delete shares no bucket with a live entry, so it waits for nothing, and its PROBE is
dispatched in the same cycle as the chain's KICK to bucket 3. The bank serves the PROBE first,
which finds the key. The KICK then stores the item in hand in that slot and evicts the key, which
ends in the stash, and the delete's WRITE invalidates the slot. The delete returns DELETED, yet
its key stays in the stash and the item that the chain carried is lost. With the rule, the delete
waits from its admission, because its buckets meet the pair in hand, and later finds its key in
the stash. The directed case ``chain_order`` runs this race on the engine, together with the race
of finding R1 in the design review (an older get held behind an update while a younger put's chain
evicts its key).

Writing the models forced these decisions, which the RTL follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Decision
     - Where stated
   * - The in-hand wait bits are computed from the new pair in the cycle of the EVICT response,
       including the operation admitted in that cycle.
     - section Scoreboard, rule 1
   * - The hazard also holds younger operations admitted while a key is in hand.
     - section Scoreboard, rule 1
   * - Age wait bits set at admission are never cleared by the chain rules.
     - section Scoreboard, rule 2
   * - Of two puts that start a chain in one cycle, one starts and the other parks. A parked put
       counts as undispatched.
     - section Scoreboard, rule 4
   * - A put that would park in the cycle in which the chain ends restarts at once. Neither model
       reaches this case, so it rests on reasoning.
     - section Scoreboard, rule 4
   * - In the models only, a put's effect counts from the start of its chain, so an operation on
       its key may see the new item before INSERTED returns.
     - section Scoreboard
   * - A verify mismatch in the last slot moves on without a PROBE.
     - section Scoreboard, step 2
   * - A chain reserves the lowest free stash entry, and an entry's pair is the bucket that the
       item was last evicted from and its alternate.
     - section Stash

The models leave out more than one slot or stash entry, chains longer than two displacements, the
full probe pipeline (cut to dispatch, bank and response stages), bank queues, credits, more than
one bank, UNCORRECTABLE responses, resets, key ingest and the result stream. They also leave out
the engine's compare of a new operation with a chain owner's own indices, which makes an
operation on the owner's buckets wait for the owner's result. That wait only removes orders that
the models allow. The testbench's ``kick`` and ``cases`` runs cover the chains of 16 and the stash
at full size, and the ``kick`` run also ends a chain UNCORRECTABLE (section Known misses).


Known misses
============

These are the places where the design, as built, falls short of this specification or has not
been checked.

- Three mutants of the kinds that sign-off draws cannot be seen at the ports or at the macro
  pins, so they stay survivors of the mutant runs. A bank's ``c4_valid`` left out of the reset
  differs only in the first cycle of a reset, and every reset lasts at least two (section
  Resets). A lane picker that moves its start while its lane is stalled changes only the order of
  picks within the lane, which is free. An entry's parked flag held on a bank response changes
  nothing, because an entry waits either for a bank response or for a local event, as its
  operation decides, and never for both.
- Single-bit errors at every code bit and double-bit errors at every syndrome of weight 2 and 4
  are planted in every slot decoder, but on the read path only. Write-back of a corrected word is
  tested only with the stored errors of the ``ahb`` run. The bench pairs data bits with their
  columns in the order of the bank RTL, so another order would meet fewer of the weight-4
  syndromes, and nothing would show it.
- The scan shift check offsets the two clock trees by a fixed 292 ps measured on one routing,
  and it simulates without cell delays, so hold along one tree is left to shift-mode timing.
- The top has 2.5 times its estimated cells (section Cell counts).
- The bench does not model the cycle in which the core samples a counter. It accepts either
  outcome of a read that ``hresetn`` cuts short, and the sum rule is not checked across a read
  that a reset loses. The unit bench of the AHB block checks those reads against the core's
  actual sample.
- The bench does not hold the engine to the interface's cycle figures for the AHB reset windows,
  the wait states of a core access, the first ``key_ready`` after a core reset or
  ``fl_rsp_ready`` after the last key beat. Those figures were measured in directed
  simulations of the RTL that are not part of the bench.
- The hand-off's timing models read no port more optimistic than flat timing in func and bist at
  SS and FF (section Hand-off of the integration page), but the TT models and shift mode are not
  read back, and the input models' early timing needs a chip timer that uses the pins' capacitance
  ranges.
- The bench of release 1.2 offers a held-over beat 0 in a transfer cycle with ``fl_rsp_ready`` low
  only in its directed test (``flash_ready_low``), not under random traffic. It holds a flash
  request behind a key-buffer write only for keys with two beats on the busy macro
  (``flash_write_wait``), and offers beats in the two cycles after ``rst_n`` falls only while its
  flash model sends nothing else, with no request transferred in those cycles
  (``flash_reset_fall``). Which queue a held match sits in, and that a request waits behind a
  key-buffer write, are inferred from queue sizes and timing, not observed. The bench prints the
  longest run of cycles with ``fl_rsp_ready`` low and does not check it.
- The ECO of release 1.1 repaired without the flow's dont-use list, so its layout holds seven
  cells that the flow bars (three ``INVxp33``, two ``NOR2xp33``, one ``NAND2xp5``, one
  ``HB1xp67``). Sign-off does not bar them, and release 1.2 keeps them, since ECO 2 starts from
  that layout.
- The 1.25 GHz grade's scan shift check keeps the 292 ps offset of the 1.11 GHz part, which was
  not measured on the grade's routing.
- The grade keeps 3.8 ps of setup and 4.8 ps of hold at sign-off, and its tightest paths are the
  flash inputs in the east channel mouth. The flow's extraction reads the worst of them 1.5 ps
  short of the period, where sign-off's own extraction reads +3.8 ps (run record Sign-off 7).
- The grade's hold repair before routing pads the mouth registers' inputs for a clock that the
  tree's estimate puts about 70 ps later than routing does, and the route ECO takes the surplus off
  again. The tree's estimate of those branches was not mended.
