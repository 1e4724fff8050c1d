=============
Design review
=============

Before design work started, the plan was given with the requirements to reviewers who had no part
in it. They worked concrete cases through it (area and pin counts against the floorplan, budgets
across boundaries and corners, the clock and power plans, the design's own hazards) and reported
only faults that they could show with a failing case. The plan was then fixed. A second reading of
the fixed plan found S1 and S2.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A get of z waits behind an older put on one of z's buckets. A younger put's kick chain evicts
       z into its hand. Under the age rule the get never waits for the chain, misses z, and a put
       of z would then store it twice.
     - high
     - Every undispatched operation whose buckets meet the in-hand pair waits for the chain,
       whatever its age, decided again whenever the pair changes. The chain waits only for
       dispatched operations.
     - the protocol models ``ordering_ops`` and ``ordering_pipeline``, the case file
       ``chain_order``, and ``kick`` (the same three operations)
   * - R2
     - With ingest first at the key buffer, verify gets 1 - x/4 of the cycles at rate x, so hits
       cap near 800 lookups per 1,000 cycles.
     - high
     - Verify reads first. Ingest writes wait in a short queue per macro.
     - ``workload`` (lookups per 1,000 cycles, with the hit fraction above one half)
   * - R3
     - A registered ``key_ready`` lets a key in one cycle after the last id was taken, and the
       free list hands out an id in use.
     - medium
     - ``key_ready`` is registered from the next cycle's free count.
     - ``ahb`` (``res_ready`` low until 64 operations are in flight), and the free-list assertion
       ``a_id_free_on_alloc`` in every run
   * - R4
     - The 8-cycle probe assertion fails under contention (a third probe to one bank returns at
       cycle 9 or later).
     - low
     - Assert 8 cycles only for probes that lost no arbitration and met an empty queue. Record the
       others.
     - the probe latency assertion ``a_probe_latency`` in every run, and the workload's latency
       record
   * - R5
     - The 252 west pins do not fit the 12 um channel mouth (250 M4 and 187 M6 tracks), and the
       partitions own M1 to M6 along the rest of the edge.
     - high
     - A 5 um top-level strip on the west and east edges. Pins spread 40 um either side of each
       channel and turn into it on M3, M5 and M7.
     - the floorplan check (``check-floorplan``) in CI, and top global route overflow
   * - R6
     - Correction, 8 compares and selection take about 1,020 ps against about 820 ps in one cycle
       at SS. BIST on 8 macros at once needs 1,024 capture bits, not 512.
     - medium-high
     - The probe uses all 8 cycles, correction in cycle 5 and compares in cycle 6. 1,024 capture
       bits.
     - timing of the placed and routed ``hix_bank``, and ``a_probe_latency``
   * - R7
     - With MY for NE and R180 for SE, those copies have their pins at the die edge, about 110 um
       from the centre, and insertion reaches the 640 ps cap.
     - medium
     - SW R0, NW MX, NE R180, SE MY. The partition tree is budgeted at 360 ps.
     - the floorplan check (``check-floorplan``) in CI, and the clock latency check
       (``check-clock-latency``)
   * - R8
     - A core reset alone leaves the back-end owing beats. A reissued id meets an old response and
       verify compares it with the new key.
     - high
     - New input ``fl_idle``. No flash request after a core reset until it has been seen, and beats
       for ids with no request outstanding are dropped and counted.
     - ``reset_core`` (flash model answering through ``rst_n``), and ``reset_both``
   * - R9
     - Behind a reset synchronizer, the AHB slave is still in reset in the first cycle after
       ``hresetn`` and drops a transfer started there.
     - medium
     - ``hresetn`` is the direct synchronous reset of the ``hclk`` flops.
     - ``reset_ahb`` and ``reset_core`` (NONSEQ in the first cycle after each reset), and ``ahb``
   * - R10
     - Registered test pins stop case analysis, leave the collars live in func mode and make the
       bank chains shift two cycles late. ``scan_en`` held by case analysis leaves its tree
       untimed.
     - medium
     - Test pins are buffered, never registered. ``scan_en`` is a timed input in shift mode.
     - sign-off timing in all three modes at both levels, and the scan shift simulation
   * - R11
     - A gated group that changes only on events that are off in reset keeps its power-up state
       (the free list), so ``key_ready`` is unknown after reset.
     - medium
     - The clock-gate enable includes the domain's reset.
     - the four-state reset check (``xcheck``)
   * - S1
     - Nothing stalls for the key buffer's write queues. With one-beat keys on macro ``id[1:0]``,
       the free list hands out 32, 36, .. 60 while verify reads 0, 4, .. 28, all on macro 0, and
       its queue overflows.
     - high
     - A nearly full write queue takes priority and holds verify for that cycle. An assertion
       checks that no queue overflows.
     - ``workload`` and ``cases``, with the overflow assertion ``a_write_queue_overflow`` in
       every run
   * - S2
     - The plan did not say whether flash responses for different ids may interleave.
     - medium
     - They may. Beat count and match state are kept per id, and the flash model interleaves at
       random.
     - ``workload``, ``long_keys`` and ``collisions``


Throughput change
=================

The change that shortens the id lifetime (Zonda-HIX specification, section Throughput) was given
with the specification to a reviewer who had no part in it. The reviewer worked cases through the
changed RTL and reported only faults that could be shown with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 49 9 17 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - ``hix_core_rr`` grants the lowest requester in every cycle rather than the next one after the
       last winner, because its start mask keeps the positions below the winner. With four requests
       held and ``advance`` high it grants 0 in eight cycles out of eight. The results, verify issue,
       lanes and stash all use it. In the ``workload`` run, with the results picking in every cycle,
       ids 59 to 63 stay done and unpicked for up to 321 cycles while lower ids pass them. With the
       flash model answering at once, id 45 waits 1,530 cycles and one get's result comes 2,597
       cycles after its key. The picker is older than the change, which did not make this worse.
     - medium
     - The start mask keeps the positions above the winner. The workload's worst result latency
       falls from 380 to 214 cycles.
     - the assertion ``a_round_robin`` in every picker and every run, which failed the
       ``workload`` run on the old picker


Counter ECO
===========

The change of release 1.1 (counters that clear on read, Zonda-HIX interface, section AHB
registers) was given with its specification and RTL patch to a reviewer who had no part in it.
The reviewer drove the AHB block alone over 25 ``hclk`` phases and three seeds in every case that
the specification's table of counter reads names, and reported only faults shown with a failing
case.

.. list-table::
   :header-rows: 1
   :widths: 5 49 9 17 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A read of ECC_CORRECTED raises its request, ``hresetn`` is low at the next ``hclk`` edge, and
       at that edge the bus offers a NONSEQ read of ECC_UNCORRECTABLE with ``ahb_hready`` high. The
       slave loads the request index from any taken address phase, so the index moves to 0x018
       under the request, and when the next ``clk`` edge comes 0.7 ns or more after the request the
       core samples and clears ECC_UNCORRECTABLE, which no read took: 40 events lost in the
       failing run. A master that drives IDLE during reset never does this.
     - medium
     - The index loads only outside ``hresetn``.
     - the unit bench ``hix_tb_ahb_unit``, test ``redirect`` (nine offsets in every one of 25
       phases; ``make eco-unit``), which fails in all 25 phases without the fix


Flash response ECO
==================

The change of release 1.2 (a flash beat is a response only once its request has left the port,
Zonda-HIX interface, section Flash back-end) was given with its specification and RTL patch to a
reviewer who had no part in it. The reviewer aimed stray beats at every queue a match can wait in,
at the port with ``fl_req_ready`` low or toggling, at the transfer cycle and the cycle after a last
beat, and core resets at twelve phases of a request and its response, on the RTL in the simulator,
and reported only faults shown with a failing case. No fault of the RTL change was found: every
case that the cycle in which a beat is taken decides behaves as the table says, with
FLASH_DROPPED exact. Three findings are gaps in the specification, and one is in the release.

.. list-table::
   :header-rows: 1
   :widths: 5 49 9 17 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The release's bench patch was still empty when the patch was reviewed, so the 1.2 bench was
       1.1's: five of its twelve runs fail on the 1.2 ID, and it passes on the 1.1 RTL, since its
       flash model never aims a stray at a waiting id.
     - high (release)
     - The 1.2 bench patch: ID, stray beats at waiting ids and at the port's request.
     - the bench runs of release 1.2 (ECO 2 notes, section Bench), which fail on the 1.1 RTL
   * - F2
     - Request 41 is transferred while ``fl_rsp_ready`` is low for a key-buffer write, and a stray
       for id 41 is offered in that cycle. The stray is held and taken in the next cycle, as beat
       0 of the response, and the get of the stored key misses. The specification said a beat
       offered in the transfer cycle is dropped.
     - low (specification)
     - The rule counts the cycle in which a beat is taken; the table gives the held-over beat.
     - ``flash_ready_low``, which transfers eight requests in cycles with ``fl_rsp_ready`` low
       and offers their beat 0 in that cycle
   * - F3
     - A stray offered in the cycle in which ``rst_n`` falls, or in the next, is taken at once and
       never counted, and a request can be transferred in those cycles, because the reset reaches
       the ports through a distribution register (as in releases 1.0 and 1.1).
     - low (specification)
     - The specification gives the second ``clk`` edge for the ports and the uncounted beat.
     - ``flash_reset_fall``, eight resets with strays and owed beats in those two cycles
   * - F4
     - ``fl_rsp_ready`` rises in the fourth ``clk`` cycle after ``rst_n`` rises, not the third: the
       release passes two synchronizer stages, the distribution register and the ready register.
     - low (specification)
     - The specification says fourth.
     - the specification's wording (open)
   * - F5
     - Under bursts of key-buffer reads in ``flash_ready_low`` (seed 1), ``fl_rsp_ready`` was low
       for three cycles in a row 13 times and for two cycles twice, never for one. The
       specification said a nearly full write queue holds the port for one cycle.
     - low (specification)
     - The specification gives the cycles in which the ready is low: while a queue stays nearly
       full, which takes the reads already under way and can last several cycles while ingest
       keeps pushing. The interface bounds it: high again at most 8 cycles after the last key
       beat is taken.
     - the specification's wording; the bench prints the longest run and does not check it

F5 was found by the bench test ``flash_ready_low``, written after the review, and not by the
reviewer.
