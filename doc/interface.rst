===================
Zonda-HIX interface
===================

This is what the engine does at its ports and registers, given fully enough to test from. The
design behind it is described in the Zonda-HIX specification. Every handshake below is
valid/ready: a transfer happens at a rising edge of its clock when valid and ready are both high,
and the sender holds valid and its data stable until then. A port never accepts a transfer while
the logic behind it is in reset.


Top-level ports
===============

All functional ports are timed on ``clk`` except the AHB port, which is on ``hclk``.

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.11 GHz (1.25 GHz in the speed grade), or the tester clock in shift mode
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 400 MHz, asynchronous to ``clk``, or the tester clock in shift mode
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, at least 16 ``clk`` cycles (17 in the 1.25 GHz grade)
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, released on an ``hclk`` edge, at least 2 ``hclk`` cycles

.. list-table:: Key stream (west)
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``key_valid``
     - in
     - 1
     - ``clk``
     - a beat is offered
   * - ``key_data``
     - in
     - 128
     - ``clk``
     - key bytes, byte 16j+i of the key on bits [8i+7:8i] of beat j
   * - ``key_first``
     - in
     - 1
     - ``clk``
     - first beat of a key
   * - ``key_last``
     - in
     - 1
     - ``clk``
     - last beat of a key
   * - ``key_len``
     - in
     - 8
     - ``clk``
     - key length n in bytes, first beat only
   * - ``key_tag``
     - in
     - 16
     - ``clk``
     - tag returned with the result, first beat only
   * - ``key_op``
     - in
     - 2
     - ``clk``
     - 0 get, 1 put, 2 delete, 3 reserved (first beat only)
   * - ``key_faddr``
     - in
     - 36
     - ``clk``
     - flash address of the new value, first beat of a put only
   * - ``key_ready``
     - out
     - 1
     - ``clk``
     - the engine takes a beat (registered)

.. list-table:: Results (west)
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - a result is offered
   * - ``res_tag``
     - out
     - 16
     - ``clk``
     - the key's tag
   * - ``res_status``
     - out
     - 4
     - ``clk``
     - status, table Result status
   * - ``res_faddr``
     - out
     - 36
     - ``clk``
     - flash address, table Result status
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the result

.. list-table:: Flash back-end (east)
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``fl_req_valid``
     - out
     - 1
     - ``clk``
     - a read request is offered
   * - ``fl_req_id``
     - out
     - 6
     - ``clk``
     - operation id
   * - ``fl_req_faddr``
     - out
     - 36
     - ``clk``
     - flash address of the stored key
   * - ``fl_req_ready``
     - in
     - 1
     - ``clk``
     - the back-end takes the request
   * - ``fl_rsp_valid``
     - in
     - 1
     - ``clk``
     - a response beat is offered
   * - ``fl_rsp_id``
     - in
     - 6
     - ``clk``
     - id of the request that the beat answers
   * - ``fl_rsp_data``
     - in
     - 128
     - ``clk``
     - stored key bytes, same layout as ``key_data``
   * - ``fl_rsp_len``
     - in
     - 8
     - ``clk``
     - stored key length, the same on every beat of a response
   * - ``fl_rsp_last``
     - in
     - 1
     - ``clk``
     - last beat of a response
   * - ``fl_idle``
     - in
     - 1
     - ``clk``
     - the back-end owes no response beat
   * - ``fl_rsp_ready``
     - out
     - 1
     - ``clk``
     - the engine takes the beat

.. list-table:: AHB-Lite slave (south)
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - transfer size, not decoded
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data, ignored
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - previous transfer complete
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - transfer done
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR

.. list-table:: Scan and BIST (south)
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable, 0 in func and bist modes
   * - ``scan_in``
     - in
     - 72
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - 72
     - shift
     - chain outputs
   * - ``bist_mode``
     - in
     - 1
     - static
     - memory BIST mode, changed only while ``rst_n`` is low
   * - ``bist_done``
     - out
     - 1
     - ``clk``
     - all five BIST controllers are done
   * - ``bist_fail``
     - out
     - 1
     - ``clk``
     - a macro failed


Key stream
==========

A key is the beats from the one with ``key_first`` to the one with ``key_last``, both included. A
key of n bytes has ceil(n/16) beats, and a key of up to 16 bytes is one beat with both flags set.
The first beat carries ``key_len``, ``key_tag``, ``key_op`` and, for a put, ``key_faddr``. They are
ignored on other beats, and ``key_faddr`` is ignored for a get or a delete. Bytes past the length
in the last beat are ignored. The sender must close every key with ``key_last`` before it starts
the next one.

The engine frames keys by ``key_last`` alone. The first beat after a reset, and the beat after
every ``key_last``, starts a key. A key is a bad request when n is 0, ``key_op`` is 3, its beat
count differs from ceil(n/16), or its ``key_first`` flags disagree with the framing (low on the
beat that starts it, or high on a later beat). The engine takes beats up to ``key_last`` and drops
those past the sixteenth. A bad request gets BAD_REQUEST and makes no table access.

``key_ready`` is registered, so it does not depend on ``key_valid`` in the same cycle. Once the
first beat of a key has been taken, ``key_ready`` stays high for the rest of that key, even when
no id is free, because the later beats need no id. Only a core reset cuts a key short. Before the
first beat of a key, ``key_ready`` is low in the following cases.

- ``rst_n`` is low.
- After a core reset, until every bank has cleared its table and returned its credits and
  ``fl_idle`` has been seen high. With ``fl_idle`` high, ``key_ready`` is first high at the 273rd
  ``clk`` edge after ``rst_n`` rises. ``fl_idle`` counts as seen once it is high at a ``clk`` edge
  from the fourth after ``rst_n`` rises, and when that comes later, ``key_ready`` follows it by
  two edges.
- ``bist_mode`` is high.
- No id would be free in the next cycle, counting this cycle's grants and returns. With
  ``res_ready`` held low, the engine takes 64 keys and then stops.

``key_ready`` never falls because of the key-buffer write queues. The engine takes one beat a
cycle, so one short key a cycle.


Results
=======

Every accepted key gets one result, bad requests included. ``res_valid`` stays high with its data
stable until ``res_ready`` is seen. An operation holds its id until the cycle after its result is
transferred, so with ``res_ready`` low the results of up to 64 operations wait inside. The latency
from a key to its result is not fixed. The figures measured under the sustained workload are in the
specification, section Throughput.

.. list-table:: Result status
   :header-rows: 1
   :widths: 6 18 12 40 24

   * - Code
     - Name
     - Operation
     - Meaning
     - ``res_faddr``
   * - 0
     - HIT
     - get
     - the key is stored
     - stored address
   * - 1
     - MISS
     - get
     - the key is not stored
     - 0
   * - 2
     - INSERTED
     - put
     - the key was not stored and now is
     - new address (``key_faddr``)
   * - 3
     - UPDATED
     - put
     - the key was stored and its address is replaced
     - previous address
   * - 4
     - DELETED
     - delete
     - the key was stored and is removed
     - removed address
   * - 5
     - NOT_FOUND
     - delete
     - the key was not stored
     - 0
   * - 6
     - TABLE_FULL
     - put
     - the key was not stored, both of its buckets are full and no stash entry is free (the
       table is unchanged)
     - 0
   * - 7
     - UNCORRECTABLE
     - any
     - an uncorrectable word was met
     - 0
   * - 8
     - BAD_REQUEST
     - any
     - malformed key, no table access
     - 0

Codes 9 to 15 are not used. Per key, operations take effect in acceptance order, and a core
reset empties the table.

An UNCORRECTABLE result leaves the table unchanged, with one exception. When it ends a put during
a kick chain, the put's key is stored (in one of its buckets or the stash) and every item that the
chain moved is kept. The order of results is free across unrelated keys. Where two operations can
meet, the order is given in section Where requests meet.


Flash back-end
==============

The engine reads a stored key to confirm a fingerprint match. A request carries the operation's id
and the slot's flash address. A request is outstanding from the cycle after its transfer on
``fl_req_*`` (``fl_req_valid`` and ``fl_req_ready`` high) to the cycle in which the engine takes
its last beat. What counts for a beat is the cycle in which it is taken (``fl_rsp_valid`` and
``fl_rsp_ready`` high), so a beat taken in the cycle of the transfer itself is not part of the
response, while one offered then and held over by a low ``fl_rsp_ready`` is.
The engine has at most one request outstanding per id, and requests of different ids are sent in
any order.

The back-end answers with ceil(len/16) beats, where len is the stored key's length on
``fl_rsp_len``. The beats of one id come in order, beat 0 first, and the last has
``fl_rsp_last``. Beats of different ids may interleave in any way. The engine takes every beat of
a response, also after it has found a mismatch. A stored key equals the staged key when the
lengths are equal and the bytes up to the length are equal.

The engine assumes that the key stored at a put's ``key_faddr`` is the put's key from the time the
put is accepted. Latency is free, but a response must not start before the cycle after its
request's transfer: a beat taken in the transfer cycle is dropped (below), and the response then
reads one beat short, so a stored key would read as a mismatch. The throughput goal assumes 24
cycles and one beat a cycle.

``fl_idle`` is high when the back-end owes no beat, including none offered in that cycle. A core
reset does not reset the back-end. After every core reset the engine sends no request until it has
seen ``fl_idle`` high.

A beat is the response of its id only if it is taken while that id's request is outstanding. The
engine takes every other beat, drops it and counts it in FLASH_DROPPED. A match that waits in the engine has no
request outstanding yet, so a stray beat for its id is dropped too, and the match is answered by
the beats that follow its own request. A get of a stored key therefore hits whatever stray beats
arrive. The table gives the outcome wherever a beat can meet a request of the same id.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Beat for id N
     - Outcome
   * - while N's match waits in a bank or stash verify queue of the core, or in the verify request
       register
     - dropped and counted, the match is sent later and answered by its own response
   * - while N's request waits in the front's flash request queue, behind a key-buffer write or
       behind an earlier request
     - dropped and counted, as above
   * - while N's request is on ``fl_req_*`` (or held behind it) with ``fl_req_ready`` low
     - dropped and counted, as above
   * - taken in the cycle in which N's request is transferred
     - dropped and counted, the response starts with the next beat of N
   * - offered in that cycle while ``fl_rsp_ready`` is low, and taken in a later cycle
     - taken as beat 0 of N's response
   * - from the cycle after the transfer, up to and including N's last beat
     - taken as the next beat of N's response
   * - in the cycle after the one in which N's last beat was taken, or later with no new request
     - dropped and counted
   * - taken in the cycle in which ``rst_n`` falls or in the next one
     - taken and lost, not counted (the ports fall only at the second ``clk`` edge, see below)
   * - owed from before a core reset, offered later during ``rst_n`` low or after it
     - not taken while ``fl_rsp_ready`` is low, then taken, dropped and counted
   * - in the first cycle after ``rst_n`` rises
     - not taken (``fl_rsp_ready`` is still low), then taken, dropped and counted
   * - after the reset and before ``fl_idle`` has been seen high
     - dropped and counted, since no request is sent until then

The core reset reaches the ports through a distribution register, so the engine's registered
outputs (``fl_rsp_ready``, ``fl_req_valid``, ``key_ready`` and ``res_valid``) fall at the second
``clk`` edge after ``rst_n`` falls. Up to then a request can still be transferred (its beats come
back as owed ones and are dropped and counted) and a beat can still be taken, which the reset then
discards without a count. ``fl_rsp_ready`` rises in the fourth ``clk`` cycle after ``rst_n``
rises, counting the cycle in which it rises as cycle 0: the release passes the two-stage
synchronizer, the distribution register and the ready's own register. Every other dropped beat
counts once.

``fl_rsp_ready`` is registered. It is low while ``rst_n`` is low and while ``bist_mode`` is high.
Otherwise it is high, except while a key-buffer write queue is nearly full and its writes go first
(the specification, section Verify and flash). It then falls for at least one cycle, and it is
high again at most 8 cycles after the last key beat is taken.


AHB registers
=============

The slave is AHB-Lite, 32 bits wide. A transfer is taken in a cycle with ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` high (NONSEQ or SEQ). IDLE and BUSY get OKAY with no wait
state. ``ahb_htrans[0]`` and ``ahb_hsize`` are not decoded, and only 32-bit reads are meaningful.
All 12 address bits are decoded, so an unaligned address is unmapped and reads 0. Writes change no
register.

.. list-table:: Register map
   :header-rows: 1
   :widths: 9 20 12 59

   * - Address
     - Name
     - Reset
     - Bits
   * - 0x000
     - ID
     - 0x48495803
     - constant, answered by the AHB side, also during a core reset (0x48495801 in release 1.0,
       0x48495802 in release 1.1)
   * - 0x004
     - STATUS
     - 0
     - [0] engine ready (out of reset, table clear done, ``fl_idle`` seen, 0 in BIST mode),
       [1] ``bist_mode`` pin, [2] BIST done (all five controllers), [3] BIST fail (any macro)
   * - 0x008
     - BIST_DONE
     - 0
     - [3:0] bank k controller done, [4] top controller done
   * - 0x00C
     - BIST_FAIL_TOP
     - 0
     - [3:0] key-buffer macro m failed, [5:4] context macro m failed
   * - 0x010
     - BIST_FAIL_BANK
     - 0
     - bit 8k+m: macro ``u_mem{m}`` of bank k failed
   * - 0x014
     - ECC_CORRECTED
     - 0
     - bank responses that carried a corrected single-bit error, saturating, cleared by a read
   * - 0x018
     - ECC_UNCORRECTABLE
     - 0
     - bank responses with an uncorrectable word, saturating, cleared by a read
   * - 0x01C
     - STASH
     - 0
     - [3:0] stash entries in use, counting one reserved by a running chain
   * - 0x020
     - INFLIGHT
     - 0
     - [6:0] operations in flight (ids allocated, 0 to 64)
   * - 0x024
     - FLASH_DROPPED
     - 0
     - flash response beats dropped, saturating, cleared by a read
   * - other
     -
     - 0
     - reads 0

Unused bits read 0. Every register except ID is a core register. It is reset by ``rst_n`` and
kept through an AHB reset. The ECC counters count bank responses, so a faulty word is counted once
for every access to it.

Event counters
--------------

ECC_CORRECTED, ECC_UNCORRECTABLE and FLASH_DROPPED clear when they are read, so each read returns
the events since the previous one. A read returns the count as the core samples it, and the count
then restarts from the events of that same ``clk`` cycle. No event is lost or counted twice: over
a run from one core reset, the values read plus the final count equal the events counted, as long
as no counter saturates. A counter stops at 0xFFFFFFFF. A read of a saturated counter returns
0xFFFFFFFF and clears it like any other read, and the events beyond saturation are lost. Only a
read clears a counter. A write to a counter is ignored and leaves it as it was, and so does a read
of an unaligned address next to one, since it is unmapped. ``ahb_hsize`` is not decoded, so a
byte or halfword read clears the whole counter. Release 1.0 had saturating counters that only a
core reset cleared.

The core samples a register once for each access, in the ``clk`` cycle that starts at the second
``clk`` edge after the ``hclk`` edge that takes the address phase (the third when the synchronizer
misses an edge). That holds when the previous core access completed 3 or more ``hclk`` cycles
before. An access that follows sooner raises its request only once the previous acknowledge has
been seen low, up to 3 ``hclk`` edges after its address phase, and the core then samples in the
``clk`` cycle that starts at the second ``clk`` edge after the ``hclk`` edge that raises the
request. A dropped beat is in FLASH_DROPPED from the third ``clk`` edge after
the edge that takes it. INFLIGHT changes at the ``clk`` edge after the one that takes a key's
first beat, and at the ``clk`` edge after the one that transfers its result. The table gives the
outcome wherever a read can meet something else on the same counter.

.. list-table:: Counter reads
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - events in the cycle in which the core samples the counter
     - not in the value read; they are the first events of the next count
   * - read of a saturated counter
     - returns 0xFFFFFFFF, and the count restarts from that cycle's events
   * - ``hresetn`` cuts the read short after the core has sampled the counter
     - the value is lost: it was cleared but is never returned, and the next read returns only the
       events after the sampling cycle
   * - ``hresetn`` cuts the read short before the core has sampled the counter
     - the request may or may not reach the core, so the counter is either left as it was or
       sampled and lost as in the case above
   * - ``rst_n`` falls during the read, before the core has sampled the counter
     - ERROR; the core reset clears the counter, and no value is returned
   * - ``rst_n`` falls after the core has sampled the counter
     - OKAY with the sampled value if the acknowledge was already on its way, otherwise ERROR and
       the value is lost; the core reset clears the counter either way
   * - first read after ``rst_n`` rises
     - ERROR until the release has reached the AHB side (see below), then the events since the
       release, 0 if there were none
   * - first read after ``hresetn`` rises
     - the events since the last read that the core sampled
   * - a read offered while ``hresetn`` is low, also with a request of an earlier read still
       reaching the core
     - ignored; it clears nothing, and the earlier read's counter is the only one that the core
       can still sample

A core-register access passes through a four-phase request and acknowledge handshake with two-flop
synchronizers each way. For a read, the core samples the register when it sees the request and
holds the value until the request falls, so the data needs no synchronizer. A write passes the
same handshake and changes nothing.

.. list-table:: Access behaviour
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Response
   * - read or write of ID or an unmapped address, any time outside ``hresetn``
     - OKAY, no wait state (a write is ignored)
   * - core-register read, core running
     - OKAY after at most 12 wait states, 3 or 4 when the previous core access has settled
   * - core-register write, core running
     - OKAY after a few wait states, ignored
   * - core-register access with its address phase from 5 ``hclk`` cycles after ``rst_n`` falls,
       or after ``hresetn`` rises when that comes later, until 2 ``clk`` plus 2 ``hclk`` cycles
       after ``rst_n`` rises
     - ERROR (two cycles)
   * - core-register access taken while ``rst_n`` is low, outside the row above
     - ERROR, possibly after wait states
   * - core-register access taken from the rise of ``rst_n`` until 5 ``hclk`` cycles after it,
       outside the ERROR (two cycles) row
     - ERROR, or OKAY (a read returns the register's value at some time during the access)
   * - ``rst_n`` falls while a core-register access is pending
     - ERROR within 5 ``hclk`` cycles, or OKAY if the acknowledge was already on its way
   * - core-register access later than 5 ``hclk`` cycles after ``rst_n`` rises
     - OKAY, and a read returns the reset value or later
   * - ``hresetn`` low
     - ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY, transfers ignored
   * - NONSEQ in the first cycle after ``hresetn`` rises
     - taken and answered as above
   * - first core-register access after an ``hresetn`` that cut an access short
     - OKAY after at most 12 wait states, as other core accesses, because the old acknowledge has
       fallen before ``hresetn`` ends

A core access is one round trip through the two synchronizers, about 5 ``hclk`` cycles. An access
that closely follows another first waits for the previous acknowledge to fall, which takes one
more round trip. A core reset reaches the AHB side through the distribution register and the AHB
side's two-flop synchronizer, within 5 ``hclk`` cycles. Its release takes longer to arrive, since
it passes the core's reset synchronizer and distribution register (3 ``clk`` edges) before the
AHB side's synchronizer (2 ``hclk`` cycles), and core-register accesses get ERROR until it has.
After an ``hresetn`` alone, the AHB side's acknowledge synchronizer starts at 1, so no new request
is raised until the acknowledge has been seen low. Its core-reset synchronizer starts at
"core running", so while ``rst_n`` is low an access in the first cycles after ``hresetn`` rises
waits until the synchronizer has seen the reset, and then gets ERROR. If ``rst_n`` rises before the
synchronizer has seen the reset, the access can end with OKAY. No access hangs and none takes a
stale acknowledge, after either reset alone or both.


Scan and BIST
=============

In shift mode ``clk`` and ``hclk`` both carry the 100 MHz tester clock, in phase, ``bist_mode`` is
0 and ``scan_en`` is 1. Chains 0 to 7 belong to the top, and chains 8+16k to 23+16k to
``u_bank{k}``, whose ``scan_in[j]`` is top chain 8+16k+j. The chains of one level are within 10%
of each other in length. One top chain starts with the ``hclk`` flops and continues into ``clk``
flops through a lockup latch. Shifting loads every flop on the chains, the ``hclk`` flops
included, so their contents are undefined afterwards, and both resets must be applied before
functional use.

To run BIST, hold ``rst_n`` low, set ``bist_mode`` high, and release ``rst_n``. The five
controllers test all 38 macros in parallel (the specification, section Test, gives the time).
``bist_done`` then rises, ``bist_fail`` is high if any macro failed, and the registers give the
macro. Both pins are registered one cycle after the controllers. The results stay readable over
AHB while ``bist_mode`` stays high. Leaving BIST needs a core reset, which clears the results and
then clears the tables. Outside BIST mode ``bist_done`` and ``bist_fail`` are 0.


Bank partition ports
====================

Every port of ``hix_bank`` is on ``clk``. The functional ports are registered on both sides of the
boundary, and the test ports are buffered only.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous, already synchronized and registered by the top
   * - ``req_valid``
     - in
     - 1
     - request, sent only with a credit
   * - ``req_id``
     - in
     - 6
     - operation id, returned in the response
   * - ``req_op``
     - in
     - 3
     - 0 PROBE, 1 WRITE, 2 INSERT, 3 KICK, 4 to 7 act as PROBE
   * - ``req_bucket``
     - in
     - 9
     - bucket in this bank
   * - ``req_slot``
     - in
     - 3
     - start slot (PROBE), slot to write (WRITE) or victim slot (KICK)
   * - ``req_fp``
     - in
     - 16
     - fingerprint to compare or write
   * - ``req_faddr``
     - in
     - 36
     - flash address to write
   * - ``req_state``
     - in
     - 4
     - slot state to write (WRITE)
   * - ``req_credit``
     - out
     - 1
     - one pulse per credit returned
   * - ``rsp_valid``
     - out
     - 1
     - response, taken every cycle
   * - ``rsp_id``
     - out
     - 6
     - the request's id
   * - ``rsp_status``
     - out
     - 3
     - 0 NOMATCH, 1 MATCH, 2 DONE, 3 FULL, 4 EVICT, 5 UNCORRECTABLE
   * - ``rsp_slot``
     - out
     - 3
     - the slot that the response reports, table Bank responses
   * - ``rsp_fp``
     - out
     - 16
     - fingerprint held by the reported slot before the request
   * - ``rsp_faddr``
     - out
     - 36
     - flash address held by the reported slot before the request
   * - ``rsp_free``
     - out
     - 1
     - the bucket as read, before any write, has an invalid slot
   * - ``rsp_corrected``
     - out
     - 1
     - a single-bit error was corrected in a word that the request read
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain outputs
   * - ``bist_mode``
     - in
     - 1
     - memory BIST mode, static
   * - ``bist_done``
     - out
     - 1
     - the bank's controller is done
   * - ``bist_fail``
     - out
     - 8
     - bit m: ``u_mem{m}`` failed

The operations and the slot layout are in the specification, section Table organisation. A slot
whose state is anything but 1 counts as invalid. Every response reports one slot and gives that
slot's old contents, so a WRITE returns the item that it replaced and an EVICT the item that it
evicted.

.. list-table:: Bank responses
   :header-rows: 1
   :widths: 40 25 35

   * - Response
     - ``rsp_slot``
     - ``rsp_fp``, ``rsp_faddr``
   * - MATCH
     - first matching slot at or above ``req_slot``
     - its fingerprint and flash address
   * - NOMATCH, bucket not full
     - first invalid slot
     - its old contents
   * - NOMATCH, bucket full
     - 0
     - 0
   * - DONE to a WRITE
     - ``req_slot``
     - the item replaced
   * - DONE to an INSERT or KICK
     - the invalid slot written
     - its old contents
   * - FULL
     - 0
     - 0
   * - EVICT
     - ``req_slot``
     - the evicted item
   * - UNCORRECTABLE
     - undefined
     - undefined, and ``rsp_free`` is undefined too

A ``req_slot`` of ``SLOTS`` or more selects no slot to start from, so a PROBE with it finds no
match, and a WRITE to it reports DONE and writes nothing. An UNCORRECTABLE response writes
nothing.

A request on ``req_*`` in cycle t is on ``rsp_*`` in cycle t+6 when the queue is empty. The bank
holds an 8-entry queue and sends ``req_credit`` pulses. After ``rst_n`` rises at the bank, it
clears its table (256 cycles) and returns no credit until then. The first credit comes 259 cycles
after the release, the other 7 initial credits follow one a cycle, and after that the bank returns
one credit per request that it dequeues. The bank forwards nothing from a write to a later read
of the same bucket, so the sender must not have a read and a write of one bucket in the bank at
the same time. The scoreboard's bucket ordering guarantees that.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Where
     - Requests
     - Outcome
   * - same key
     - a put or delete with any other operation
     - take effect and return results in acceptance order
   * - same key
     - two gets
     - both see the same contents, results in either order
   * - same bucket, different keys
     - two operations sharing either index, not both gets
     - take effect and return results in acceptance order
   * - different buckets
     - any
     - order free
   * - any
     - a bad request and any other key
     - order free
   * - kick chain
     - an undispatched operation whose buckets meet the item in hand's pair
     - waits for the chain, older or younger, then finds the item in its new place or in the stash
   * - kick chain
     - an operation accepted while a put's chain runs, on that put's own buckets
     - waits for the put's result
   * - stash
     - a put needing a chain while another chain runs, or two puts needing one in the same cycle
     - one chain runs and the other put is parked, then searched again when that chain ends,
       giving INSERTED, UPDATED or TABLE_FULL
   * - stash
     - a put with both buckets full, no chain running, no free stash entry
     - TABLE_FULL, table unchanged
   * - bank
     - requests of several lanes for one bank
     - round-robin, order free, only the latency grows
   * - key-buffer macro
     - an ingest write and a verify read in one cycle
     - the read goes first and the write waits in its queue, results unaffected
   * - key-buffer macro
     - a nearly full write queue
     - the writes go first and verify waits while the queue stays nearly full (``fl_rsp_ready``
       low). ``key_ready`` does not fall. Results are unaffected and no queue overflows.
   * - key-buffer word
     - a flash request for a key whose beats are still in a write queue
     - the request waits until they are written, so verify compares the key as accepted
   * - flash id
     - a second request for an id
     - not sent until the last beat of the first has been taken
   * - flash id
     - beats of different ids
     - may interleave in any way, each compared with the key of its id
   * - flash id
     - a beat for an id with no request outstanding, such as one owed from before a core reset or
       one for a match that still waits in a queue
     - taken, dropped and counted in FLASH_DROPPED (table in section Flash back-end)
   * - AHB
     - an access during either reset, or a reset during an access
     - table Access behaviour

Some examples, with key k absent at first:

- put(k, A) and get(k) back to back: the get waits for the put. Results INSERTED (A), then HIT (A).
- put(k, A), then put(k, B): INSERTED (A), then UPDATED (A), and k now maps to B.
- get(k), get(k) after k was stored at A: both HIT (A), in either order.
- put(k, A), delete(k), get(k): INSERTED (A), DELETED (A), MISS, in that order.
- A get of z waits behind an older put on one of z's buckets. A younger put starts a chain that
  evicts z into its hand. The get waits for the chain although it is older, and returns HIT with
  z found in its other bucket or the stash.
- A put of p starts a chain and places p in its primary bucket at the first displacement. A get of
  p accepted while the chain runs waits for the put, and returns HIT after the put's INSERTED.


Ports during a reset
====================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Ports
   * - ``rst_n`` low
     - ``key_ready``, ``res_valid``, ``fl_req_valid`` and ``fl_rsp_ready`` low from the second
       ``clk`` edge after ``rst_n`` falls (section Flash back-end). A key cut short is
       discarded and the sender starts again with ``key_first``. An offered result or flash
       request is withdrawn. Operations in flight end without a result.
   * - after ``rst_n`` rises
     - beats owed from before are taken and dropped, no flash request until ``fl_idle`` has been
       seen, ``key_ready`` low until the tables are clear
   * - ``hresetn`` low
     - the AHB port as in table Access behaviour, every other port runs on
