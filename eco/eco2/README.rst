ECO 2: a flash beat is a response only once its request has left the port
=========================================================================

Release 1.2 is release 1.1 with one functional change to the top, made as a second ECO on the
routed 1.1 database. Release 1.1 marked an id outstanding when its verify request arrived in the
front's flash request queue, so a beat for that id took the place of the response while the
request still waited in the queue or behind ``fl_req_ready``. The get then missed, and the real
response was dropped in its place. Now an id is outstanding from its request's transfer on the
port, and every other beat is dropped and counted in FLASH_DROPPED. ID reads 0x48495803. The
interface document, section Flash back-end, gives the outcome wherever a beat can meet a request
of its id. The bank is not touched.

===================  ==========================================================================
file                 contents
===================  ==========================================================================
``rtl.patch``        the RTL change, against ``rtl/`` with ECO 1's RTL patch applied
``bench.patch``      the bench change, against ``tb/`` with ECO 1's bench patch applied
``registers.txt``    the registers whose next state the change alters, and the new ones
``settings.tcl``     settings of the ECO stage
``start.sha256``     checksums of release 1.1's routed netlist and DEF, which the ECO starts from
===================  ==========================================================================

The shared rules and scripts are described in the ECO notes (``eco/README.rst``).


RTL change
----------

The front now registers each transfer on the flash request port: ``sent_valid`` is
``fl_req_valid & fl_req_ready`` and ``sent_id`` the port's id, one cycle later, behind a clock gate
of their own (``u_gate_sent``, open while a request is on the port or ``sent_valid`` is set, and
for the reset). Verify takes this register as the start of the id's request, where it took the
queue's arrival before, so the outstanding flag and beat count of the id are set in the cycle after
the transfer. Verify's logic is unchanged. A beat offered in the cycle of the transfer itself is
looked up before the flag is set, and is dropped.

A first version set the flags straight from ``fl_req_ready`` in the transfer's own cycle, with no
new register. The ready comes from the port 200 um away with 495 ps of the 900 ps cycle already
spent outside, and the ECO could not close that path to 64 flags (-304 ps after three repair
rounds, even with the ready on the last gate in front of each flag), so the transfer is
registered. Seven flops and one clock gate are new; no register is removed or renamed.

``registers.txt`` lists the 64 outstanding flags and 256 beat-count bits whose next state now
comes from the new register, the new flops and gate, and bit 0 of ``ahb_hrdata`` (the only bit in
which 0x48495802 and 0x48495803 differ).


ECO stage
---------

``make eco-top-eco2`` runs the shared ECO stage on the rebuilt 1.1 top, after checking it against
``start.sha256``. The cones of the 321 changed registers and the 8 new cells come from the
patched synthesis: 1,269 new cone cells, 1,184 cells in the start's synthesized cones and 372
boundary nets (352 register outputs, 19 ports and the clock).

``settings.tcl`` changes two things from ECO 1's defaults. New cells start at the mean of the
drivers they read and the registers they feed, leaving out the ports and the loads of boundary
nets: the cones read the reset, whose loads span the die, and the first version's last gates,
placed by every pin they touched, sat 40 um from their flags. And the flow's dont-use list applies
to repair, which ECO 1 ran without (ECO 1's repair used seven cells of the list: three
``INVxp33``, two ``NOR2xp33``, one ``NAND2xp5`` and one ``HB1xp67``).

The new clock gate hangs on ``clknet_leaf_356_clk``, the leaf of ``fl_req_valid``, which its flops
read, and drives the seven flops directly as an ICGx3. The flops are stitched into the top chain that passes
``u_core/u_stash.held_fp[10]`` and ``held_fp[11]``, between those two.


Bench
-----

Release 1.2 changes which flash beats the engine takes as a response. A request is outstanding
from the cycle after its transfer on ``fl_req_*`` to the cycle in which its last beat is taken,
and every other beat is dropped and counted in FLASH_DROPPED, also a beat for an id whose match
still waits in the engine and a beat offered in the transfer cycle itself (the interface
specification, section Flash back-end). ID reads 0x48495803. The 1.1 testbench is locked, so its
changes for 1.2 are a patch to ``tb/`` in ``bench.patch``, on top of ECO 1's bench patch. ``make
eco-src`` applies both in ``build/hix_top_eco2/src``, and sign-off takes the runs from
``ECO2_BENCH_RUNS`` in ``scripts/design_json.py``. Everything below was written from the
specification, and the patched RTL was read only to make the bad copies of the last table.

Stray beats
~~~~~~~~~~~

The flash model can send a stray beat, for an id with no request outstanding, at any time and
under traffic, also while ``fl_rsp_ready`` is low. A stray carries random data, length and
``fl_rsp_last``, so a stray that the engine takes as a response makes the get miss. The id of a
random stray is drawn when it is first offered, half the time among ids 0 to 15, where the free
list keeps the live ids. It is never an id that the model owes or the id of the request that the
next edge transfers, and while a stray is offered the model holds back a request of its id with
``fl_req_ready`` low. Some runs also hold requests back, at random and in bursts of up to 60
cycles.

Three placements next to a request are made on purpose, because they sit on the edges of the
outstanding window:

- a stray for the id in the cycle of the request's transfer, which must be dropped, with beat 0
  in the next cycle, the first in which the request is outstanding
- a stray for the id while its request is on the port with ``fl_req_ready`` low, in the cycle
  before the transfer
- a stray for the id in the cycle after its last beat was taken

Beat 0 of every other response comes 24 cycles or more after the transfer. The model counts the
beats that the engine must drop since the last core reset (the strays and the beats of requests
sent before the reset), and the FLASH_DROPPED checks under traffic compare the bench's sum of the
counter reads with that count.

Key-buffer pressure and the first edges of a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three rows of the outcome table need more than stray beats. Two of them depend on the key-buffer
write queues, which fill only while verify keeps reading one macro. Verify reads beat b of id i
from macro ``i[1:0] ^ b[1:0]``, so the flash model can steer its reads. It parks a set of gets of
four-beat keys, each response stopped just before its one beat on the chosen macro, and then sends
those beats one a cycle. Writes to that macro then stay queued for as long as the burst lasts.

- **Beat 0 held over a low ready.** Three puts of 240 to 255 bytes are taken during the burst, so
  the queue reaches three entries and ``fl_rsp_ready`` falls. A get's request waits on the port
  for that cycle, is transferred in it, and its real beat 0 is offered in the same cycle and held
  until taken. The get must hit, and FLASH_DROPPED must stay 0.
- **Request behind a key-buffer write.** A get of a key with exactly two beats on the macro is
  sent as the burst starts, so both writes are still queued when its match reaches the front. A
  stray for its id comes when the request would have been sent. A stray takes no key-buffer read,
  so one write goes through in that cycle and the other holds the request until the burst ends.
  The same get is first run alone, which gives its request's latency from the key's last beat.
  The request must not be sent before the burst's last beat on the macro, it must come at least
  4 cycles later than alone, FLASH_DROPPED must count the stray and the get must hit. The queue
  itself is not visible at the ports, so this timing is what the bench counts as a wait.

The third row is the reset. In the cycle in which ``rst_n`` falls and in the next one the model
offers a stray, the next beat of a response it owes, or nothing, in eight combinations (every one
but nothing in both cycles). The engine takes each of these beats and loses it without a count. The model's drop
count restarts at the fifth edge of the reset, after those two edges, so FLASH_DROPPED after the
reset must equal the owed beats and strays that come later, with none of the lost ones.

A key with three or more beats on the macro does not hold its request for long. Its third write
fills the queue, which is then drained while ``fl_rsp_ready`` is low. Under the bursts the ready
never fell for a single cycle, where the specification then gave one cycle for each queue that
reaches three entries. With a trace of ``flash_ready_low`` (seed 1) it was low 13 times for three
cycles and twice for two. The specification now gives the cycles in which the ready is low (design
review, section Flash response ECO, F5). The bench prints the longest run of low cycles and does
not check it.

Runs
~~~~

Sign-off allows twelve runs, so the six new tests are chained after existing ones, each from its
own reset, and ``counter_sums`` gained flash traffic in place.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Change for 1.2
   * - ``long_keys,ecc,counter_sums``
     - ``counter_sums`` now also gets stored keys in clean buckets, which hit and send flash
       requests. From the second of its four rounds, ``fl_req_ready`` is low in 20% or 50% of
       the cycles, with bursts in two rounds, and all three placements are mixed in with the
       random strays (about 600 strays in all). After each round FLASH_DROPPED must add up to the
       model's count exactly, and no read may run ahead of it.
   * - ``collisions,flash_waiting,flash_edges,flash_ready_low,flash_write_wait``
     - New test ``flash_waiting``. With ``fl_req_ready`` held low, 1 to 12 gets of stored keys in
       bank 0 take ids 0 upwards, and a stray comes for the newest id once the matches have
       settled. By the queue sizes of the specification it meets a request on the port, in the
       port's skid entry or the flash request queue, in the verify request register, a match in
       the bank's verify queue or one that probes again behind the full queue. Then 32 gets in
       four banks and 25 gets that include a stash match, with a stray for every id. Every get
       must hit once the requests flow, and FLASH_DROPPED must count every stray.

       New test ``flash_edges``. 24 stored keys of 1 to 16 beats are read one at a time, three
       times: with a stray in each transfer cycle and beat 0 in the next, with a stray on the
       held request, another in the transfer cycle and beat 0 after it, and with a stray after
       each last beat. Each placement must happen for every get, every get must hit, and
       FLASH_DROPPED must read 24, 72 and 96 in all after the three passes. Then 300 gets under
       traffic with the placements at random, requests held back and random strays.

       New test ``flash_ready_low``. Eight gets of stored keys of 1 to 16 beats, two on each
       macro, behind 24 parked responses. Each request must be transferred in a cycle with
       ``fl_rsp_ready`` low with its beat 0 offered in that cycle, every get must hit, and
       FLASH_DROPPED must read 0 after each.

       New test ``flash_write_wait``. Six gets of keys of 5 to 11 beats, each alone and then as
       id 52 behind 52 parked responses, with a stray for id 52 while its request waits. Every
       request must wait, every stray must come before its request and every get must hit.
   * - ``reset_core,flash_reset,flash_reset_fall``
     - New test ``flash_reset``. Six core resets with nothing owed, each with a stray offered in
       the cycle in which ``rst_n`` rises or in the next. ``fl_rsp_ready`` must rise at the
       fourth ``clk`` edge after ``rst_n`` rises, and FLASH_DROPPED must read 1. Then a reset
       while a slow back-end owes about 40 responses, some of them partly sent, with strays
       during the reset and for 380 cycles after it, which keep ``fl_idle`` low past the table
       clear. FLASH_DROPPED must count the old beats and the strays exactly, and later gets that
       reuse the ids of the cut responses must hit.

       New test ``flash_reset_fall``. Eight core resets at a random phase, each with three
       requests owed and nothing of them sent, and the planned beats in the first two cycles.
       Every planned beat must be taken, FLASH_DROPPED must be exact after each reset, and 200
       later gets with strays must hit.
   * - ``reset_ahb``
     - The 17 dropped beats before each ``hresetn`` are now strays sent while the traffic runs.

Wherever it is read, ID must be 0x48495803, ``key_ready`` must stay low after a core reset until
``fl_idle`` has been high, and the watchdog allows 40,000 cycles for each test of a chain
(60,000 for the workload, cases and BIST tests). The bench description (Top-level testbench,
sections How it works and Runs) is updated in the patch too.

Every run passes on the patched RTL, in 11.7 seconds for all twelve in Verilator, and in the
bench step of sign-off. The longest are ``cases`` (2.1 s),
``collisions,flash_waiting,flash_edges,flash_ready_low,flash_write_wait`` (2.0 s) and
``long_keys,ecc,counter_sums`` (1.8 s). The bench counts the three new cases in their own tests,
as follows in the quick run (sign-off's run gave the same counts, with 45 low-ready cycles).
``reset_core`` also takes beats in the first two cycles of its resets, since its traffic runs
through them, but it neither plans nor counts them.

=====================  ==========================================================================
test                   cases met
=====================  ==========================================================================
``flash_ready_low``    8 of 8 requests transferred with ``fl_rsp_ready`` low and beat 0 offered
                       in that cycle, all 8 beats taken later as beat 0, 46 cycles with the ready
                       low, at most 3 in a row
``flash_write_wait``   6 of 6 requests held behind a key-buffer write, 23 to 29 cycles later than
                       alone, each with a stray for its id while it waited
``flash_reset_fall``   12 beats taken in the two cycles after ``rst_n`` fell (3 strays and 3
                       owed beats in the first cycle, 3 and 3 in the second, over 8 resets)
=====================  ==========================================================================

Failing case on 1.1
~~~~~~~~~~~~~~~~~~~

The 1.1 testbench still passes all its runs on the 1.1 RTL. The 1.2 bench on the 1.1 RTL fails,
because 1.1 marks an id outstanding when its verify request reaches the flash request queue and
takes a stray for that id as the response. The first case of ``flash_waiting`` already misses,
a single get held on the port with a stray for id 0::

    BENCH FAIL 6212.925 ns: get tag 5866 len 12 idx1 6f0 idx2 2b1 fp 0f75 faddr 000000000: got MISS 000000000, expected HIT 50dc25127
    1 gets held, a stray for id 0: 0 of 1 gets hit

``counter_sums`` misses in the same way, and the ID checks of ``ahb``, ``bist``, ``bist_fault``,
``reset_ahb`` and ``reset_both`` read 0x48495802. Run alone on 1.1, ``flash_write_wait`` fails too,
because 1.1 takes the stray that meets a request waiting behind a key-buffer write as its
response, and the get misses. ``flash_ready_low`` and ``flash_reset_fall`` pass on 1.1, which
already took a held-over beat 0 as the response and lost the beats at the fall of ``rst_n``.

Bad copies
~~~~~~~~~~

We made hand-edited copies of the patched RTL outside the project and ran the twelve runs on each
of them with the bench's default seed, and the three flash runs again with the seed that
sign-off uses. With no edit every run passes. The last column names the first check that failed
in the flash runs. The first ten copies were run on the bench before ``flash_ready_low``,
``flash_write_wait`` and ``flash_reset_fall`` were added. The last four were run on the final
bench, all twelve runs in the simulator with seed 1.

.. list-table::
   :header-rows: 1
   :widths: 22 30 22 26

   * - Copy
     - Change
     - Runs that fail
     - First check that fails
   * - ``rel11``
     - the 1.1 RTL
     - ``counter_sums``, ``flash_waiting``, the five runs that read ID, and with the default
       seed ``reset_core,flash_reset``
     - ``flash_waiting``, one get held: MISS
   * - ``flag_in_transfer``
     - the id is outstanding from the transfer cycle itself
     - ``counter_sums``, ``flash_edges``
     - ``flash_edges``, stray in the transfer cycle: MISS
   * - ``flag_late``
     - the id is outstanding from the second cycle after the transfer
     - ``counter_sums``, ``flash_edges``
     - ``flash_edges``, stray in the transfer cycle: MISS (beat 0 dropped)
   * - ``no_ready``
     - the transfer register takes ``fl_req_valid`` alone
     - eight runs
     - the design's assertion of one request per id
   * - ``no_ready_first``
     - a request counts as transferred in its first cycle on the port, ready or not
     - ``counter_sums``, ``flash_waiting``, ``flash_edges``
     - ``flash_waiting``, one get held: MISS, then the FLASH_DROPPED checks of the later cases
       and ``flash_edges``, stray on the held request: MISS
   * - ``count_kept``
     - the beat count is not restarted by a new request
     - seven runs, also tests of 1.0
     - the first get or put that verifies a reused id
   * - ``transfer_uncounted``
     - a beat in the transfer cycle is dropped but not counted
     - ``counter_sums``, ``flash_edges``
     - ``flash_edges``: FLASH_DROPPED 0, expected 24, and then 72, 96 and under traffic
   * - ``ready_low_after_transfer``
     - ``fl_rsp_ready`` low in the cycle after each transfer
     - ``flash_edges``
     - ``flash_edges``: "24 of 24 requests met a stray in their transfer cycle and 0 beat 0 in
       the next"
   * - ``ready_low_after_hold``
     - ``fl_rsp_ready`` low after the first cycle of a held request
     - ``flash_edges``
     - ``flash_edges``: "24 of 24 requests met a stray just before their transfer, 0 one in it"
   * - ``ready_low_after_last``
     - ``fl_rsp_ready`` low in the cycle after a last beat
     - ``flash_edges``
     - ``flash_edges``: beat 0 late after a stray with ``fl_rsp_last``, then "0 of 24 responses
       met a stray in the cycle after their last beat"
   * - ``held_over_dropped``
     - a beat offered with ``fl_rsp_ready`` low in its request's transfer cycle is dropped when
       it is taken
     - the ``collisions`` run alone
     - ``flash_ready_low``: no result for the one-beat probe, whose only beat was dropped, then
       FLASH_DROPPED 1 where 0 is expected, and MISS for the longer probes
   * - ``no_write_wait``
     - a request does not wait for the key-buffer writes of its key
     - the ``collisions`` run alone
     - ``flash_write_wait``: "flash request of id 52 sent 24 cycles after its key, while verify
       still read macro 0 in every cycle", then MISS (the old key-buffer word is compared), and
       "0 of 6 requests waited"
   * - ``fall_counted``
     - a beat taken at the first or second edge after ``rst_n`` falls is counted once the reset
       ends
     - the ``reset_core`` run alone
     - ``reset_core``: FLASH_DROPPED one above the stale beats (an owed beat taken at the
       second edge), then ``flash_reset_fall`` after each reset
   * - ``fall_counted_stray``
     - as ``fall_counted``, but only for a stray taken at the first edge
     - the ``reset_core`` run alone
     - ``flash_reset_fall``: FLASH_DROPPED one above the model's count after the resets with a
       stray in the first cycle

The three copies that lower ``fl_rsp_ready`` break the rule that the ready is low only for key
buffer pressure, and they show that the placement checks fail when a placement cannot be made.
Only ``no_ready`` is caught by the design's own assertion rather than by the bench, so
``no_ready_first`` makes the same fault in a form that the assertion does not see. Note that
``fall_counted`` is also caught by ``reset_core``, whose traffic runs through the fall of
``rst_n``, but only ``flash_reset_fall`` catches the stray that ``fall_counted_stray`` counts.
``no_write_wait`` fails no other test, which confirms that nothing before ``flash_write_wait``
made a request wait for a key-buffer write.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant runs on the final bench catch 29 of 30 mutants drawn over all modules (four
more were proved equivalent and replaced) and 19 of 20 in control logic, against bars of 26 and
14, the same figures as before the three last tests. Nine of them sit in the flash request block,
the key-buffer control and verify, among them a stuck bit of the registered transfer id, the
lookup of the outstanding flags and a write-queue slot flag, and all nine are caught. The two
survivors are the ones that the specification already lists as unobservable (section Known
misses). One lets the picker of lane 2 move its start while its lane is stalled, which changes
only the order of picks within the lane, and that order is free. The other holds an entry's
parked flag on a bank response, which changes nothing because an entry waits either for a bank
response or for a local event, never for both.

Coverage reaches 98.6% of the RTL's lines (1,450 of 1,470) and 97.8% of its branches (538 of
550), also unchanged. None of the lines or branches not reached is in the flash request block,
the key-buffer control or verify.
