ECO 1: counters that clear on read
==================================

Release 1.1 is release 1.0 with one functional change to the top, made on the routed 1.0 database
the way a block owner makes a late change after sign-off. ECC_CORRECTED, ECC_UNCORRECTABLE and
FLASH_DROPPED clear when they are read, and ID reads 0x48495802. The interface document, section
AHB registers, gives the new behaviour and the outcome of every case in which a read meets
something else on the same counter. The bank is not touched.

The RTL and the bench of 1.0 stay exactly as they are, so that make still rebuilds the 1.0
database. The change lives here:

====================  ==========================================================================
file                  contents
====================  ==========================================================================
``rtl.patch``         the RTL change, against ``rtl/``
``bench.patch``       the bench change, against ``tb/``
``registers.txt``     the registers and clock gates whose next state the RTL change alters
``eco.tcl``           the ECO stage on the routed database
``start.sha256``      checksums of release 1.0's routed netlists and DEF, which the ECO starts from
====================  ==========================================================================

``make eco-src`` applies both patches to a copy of ``rtl/`` and ``tb/`` under
``build/hix_top_eco1/src``, and the ECO's sign-off configuration and design file name that copy.

RTL change
----------

A counter is cleared in the ``clk`` cycle in which the core register handshake loads the read
word (``word_load`` in the clock-domain crossing, passed to the registers as ``register_sample``).
Its next value is then that cycle's step, so the events of the sampling cycle start the next count.
The counter's clock gate opens for the clear too. A write passes register index 0 to the core,
which names no core register, so that a write can never clear a counter. ``HIX_ID_VALUE`` becomes
0x48495802. No register is added or removed, and every register keeps its name.

The registers whose next state changes are listed in ``registers.txt``: the 96 counter bits, the
three counter clock gates, the four bits of the request index and bits 0 and 1 of ``ahb_hrdata``
(the only bits in which the two ID values differ). The equivalence of the unchanged logic below
shows that the list is complete.

ECO stage
---------

``make eco-top`` runs these steps, each on the result of the one before:

#. ``eco-start``: the rebuilt 1.0 routed top and bank must match ``start.sha256``.
#. ``eco-synth``: synthesis of the patched copy, with the same script, constraints and thread count
   as 1.0.
#. ``eco-cones`` (``eco/eco_cones.py``): the fan-in cones of the listed registers' data pins and
   clock-gate enables in the new netlist, back to register outputs and ports. Each boundary is
   named by its register and pin or by its port, so the ECO script finds it by query in the routed
   database, where gate and net names differ from synthesis.
#. ``eco.tcl`` on the routed 1.0 database: disconnect the listed pins, build the new cones (cells
   and nets named ``eco1_*``), sweep the old logic that no longer drives anything, place each new
   cell at the mean of the cells it connects to, remove the fill and legalize the new cells with
   every start cell locked, repair with every start cell and net set dont-touch and locked except
   the drivers of the boundary nets, reroute the nets whose pins changed (incremental global route,
   then detailed route), fill, connect the supplies, extract and write the database.
#. The flow's own final report and GDS steps on that database, into ``build/hix_top_eco1/final``.

The layout scripts, constraints and settings of 1.0 are used as they are. The ECO repairs setup
with a margin of 30 ps, because the new cone of the counters is deeper than the old one and its
wires are only estimated during repair: a first run without the margin read 17.6 ps worse after
routing than repair had left it.

``make eco-except`` writes ``signoff/hix_top_eco1.frozen.toml`` from the ECO's record: the start
cells that the sweep removed and the boundary drivers that repair resized. The file is committed,
so a run that changes any other start cell fails the frozen placement check.

Equivalence
-----------

``make equiv-eco`` runs three proofs:

- the patched synthesis against the patched RTL, one kept unit at a time and then the top's own
  logic, as for 1.0;
- the ECO's routed netlist against the patched synthesis;
- the ECO's routed netlist against 1.0's, with the 105 listed pins of both cut to new inputs of
  the same names (``eco/cut_endpoints.py``). This covers all the logic that the ECO was to leave as
  it was. With the pin of ``ahb_hrdata[1]`` left uncut, the proof ends NOT-EQUIVALENT, as it must.

Sign-off also runs its own ``equiv`` (against the patched synthesis) and ``rtl`` (against the
patched RTL) on the ECO top.

Bench
-----

Release 1.1 changes what a read of ECC_CORRECTED, ECC_UNCORRECTABLE and FLASH_DROPPED does. Each
read now returns the events since the previous read and clears the counter, and ID reads
0x48495802 (the interface specification, section AHB registers, subsection Event counters). The
1.0 testbench is locked, so its changes for 1.1 are a patch to ``tb/`` in ``bench.patch``. ``make
eco-src`` applies it together with the RTL patch in the copy under ``build/hix_top_eco1/src``,
and sign-off takes the runs from ``ECO_BENCH_RUNS`` in ``scripts/design_json.py``. Everything
below was written from the specification, and the patched RTL was read only to make the bad
copies of the last table.

How the counters are checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench adds up every value that it reads from a counter after the last core reset. Every check
of 1.0 that compared a counter with the bench's own count now compares that sum instead, so the
ECC checks of the ``ahb``, ``kick`` and ``ecc`` tests and the FLASH_DROPPED checks keep their
meaning. A single read still has to return exactly the events since the previous one, since
otherwise the sum goes wrong at the next check. ID is compared with the bench's own constant
0x48495802 rather than with the RTL package, so an ID left at the 1.0 value fails.

Dropped beats come from the flash model, which can send a beat for an id with nothing
outstanding. We offer such a beat only in a cycle in which ``fl_rsp_ready`` is high, and draw its
id at that point, away from every id that the model owes and from the request on the port. While
writing the sum test we found that this is not enough under traffic. The engine takes a beat for
an id whose match is still waiting for its flash request as the response to that request
(section Weaknesses below). So beats for idle ids are sent only when no operation is in flight,
or under traffic that sends no flash request at all.

Runs
~~~~

Sign-off still allows twelve runs, so the two new tests are chained after existing ones, each
from its own reset. Several 1.0 tests gained checks in place.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Change for 1.1
   * - ``long_keys,ecc,counter_sums``
     - New test ``counter_sums``. Read-path errors are planted in 32 full buckets (a single-bit
       error in 8, a double-bit error in 8). Four rounds of 500 gets in random order run at full
       rate, of stored keys behind a double-bit error and of absent keys that probe two of the
       buckets, so every get gives a known number of ECC events and none sends a flash request.
       Beats for idle ids arrive every 5 to 80 cycles. A random counter is read every few
       ``hclk`` cycles, and no sum may run ahead of the events. After each round the three sums
       must equal the events exactly (about 80 reads, 500 corrected and 1,300 uncorrectable events
       in all).
   * - ``reset_cdc,counter_sampling``
     - New test ``counter_sampling``. One beat for an idle id at each of 18 offsets around the
       start of a FLASH_DROPPED read, so that it passes through the sampling cycle. The first
       read returns the beat or not, and the second read must return the rest. The same with
       bursts of 16 gets that each give one corrected (then one uncorrectable) response, about
       one a cycle, with the read started 12 to 42 cycles into the burst. The sweep over the
       dropped beat is repeated once at the end.

       ``reset_cdc``: ``rst_n`` now falls in each ``clk`` cycle from the call of a read of
       FLASH_DROPPED holding 17 until after its acknowledge, so that it meets the read before
       its address phase, before the sampling cycle and after it (about 8 reads end with ERROR
       and 9 with 17). The read must end with ERROR or with 17, a read in the first cycle
       after the release with ERROR or 0, and a read after a few new beats with exactly those.
       Then ``hresetn`` alone, on an idle bus and in each ``hclk`` cycle of the same read, with
       the counter read in the first cycle after it. That read must return 17 when no read was
       taken, 0 after a read that completed, and 17 or 0 otherwise.
   * - ``ahb``
     - Before each ECC check, a write to each ECC counter and a read of an unaligned address
       beside it, which must leave the counts alone. The same for FLASH_DROPPED after three
       beats, then a halfword and a byte read of it, each of which must clear the whole count.
   * - ``reset_ahb``
     - FLASH_DROPPED holds 17 before each ``hresetn`` (the traffic pauses while the beats
       arrive). After a read cut short the next read must return 0 if the cut read completed,
       and otherwise 17 (not sampled) or 0 (sampled and lost).
   * - ``reset_core``
     - A FLASH_DROPPED read in the first ``hclk`` cycle after the core reset, before STATUS.
       The reads after the reset must add up to the beats that arrived after it.
   * - ``reset_both``
     - Reads of two random counters around a STATUS read just after both resets, each with
       ERROR or 0, and all three counters 0 at the end.

Every run passes on the patched RTL. The other runs are those of 1.0 with the sums in place of
single reads. The bench description (Top-level testbench, section Runs) is updated in the patch
too.

Saturation
~~~~~~~~~~

A counter saturates only after 2^32 events, which no run can reach through the ports. The unit
bench ``tb/hix_tb_counters.sv`` drives ``hix_ahb`` alone through its AHB port and its ``stat_*``
inputs, with the AHB manager of the top-level bench. It presets a counter near 0xFFFFFFFF with a
one-cycle force on the counter variable. Both clocks start every scenario on a 22.5 ns grid, on
which they return to the same phase, so a read meets the same sampling cycle each time it is
repeated. For each of 14 read positions a run from 1000 first gives the events before the
sampling cycle and from it on, and their sum must equal the events driven. The same scenario
from 0xFFFFFFFF, and from starts that reach the top one unit before, exactly in, or one unit
after the sampling cycle, must then return 0xFFFFFFFF (or the exact count) and after it exactly
the events from the sampling cycle on. It also checks counts of 1 to 4 events a cycle, a
counter that saturates with no read, and a read after the saturated read.

AHB block alone
~~~~~~~~~~~~~~~

``tb/hix_tb_ahb_unit.sv`` is the bench of the design review (Design review, section Counter ECO).
It drives ``hix_ahb`` with its own AHB driver, starts ``hclk`` at a phase given by ``+phase``
(picoseconds) and checks every OKAY read against the word that the core sampled and every counter
against a model in every ``clk`` cycle. Its tests cover random traffic with both resets, the
sampling cycle, saturation, writes and unaligned addresses, ``hresetn`` cutting a read at every
edge (also with the bus offering a transfer during the reset), ``rst_n`` at every offset around a
read, reads in the first cycle after each reset, and ``redirect``, the case of finding E1.

``make eco-unit`` runs both unit benches in the simulator on the patched copy: the saturation
bench once, and each of the eleven tests of the AHB-block bench at 25 ``hclk`` phases, 0 to
2.4 ns, 276 runs in about ten seconds. It is part of ``make signoff`` and of CI. Every run
passes; without the index fix of E1 the ``redirect`` test fails at all 25 phases.

Bad designs
~~~~~~~~~~~

We made hand-edited copies of the patched RTL outside the project and ran the twelve runs and
the unit bench on each of them. With no edit every run passes.

.. list-table::
   :header-rows: 1
   :widths: 24 36 26 14

   * - Copy
     - Change
     - Runs that fail
     - Unit bench
   * - ``no_clear``
     - a read never clears a counter
     - ``long_keys,ecc,counter_sums``, ``kick``, ``ahb``, ``reset_core``, ``reset_ahb``,
       ``reset_cdc,counter_sampling``
     - fails
   * - ``no_clear_uncorrectable``
     - a read never clears ECC_UNCORRECTABLE
     - ``long_keys,ecc,counter_sums``, ``kick``, ``reset_cdc,counter_sampling``
     - fails
   * - ``clear_late``
     - the clear acts one cycle after the sampling cycle
     - ``long_keys,ecc,counter_sums``, ``reset_core``, ``reset_cdc,counter_sampling``
     - fails
   * - ``sample_dropped``
     - a read restarts the count from 0, so the events of the sampling cycle are lost
     - ``long_keys,ecc,counter_sums``, ``reset_core``, ``reset_cdc,counter_sampling``
     - fails
   * - ``sample_dropped_corrected``
     - the same for ECC_CORRECTED alone
     - ``long_keys,ecc,counter_sums``, ``reset_cdc,counter_sampling``
     - fails
   * - ``id_unchanged``
     - ID reads 0x48495801
     - ``ahb``, ``bist``, ``bist_fault``, ``reset_ahb``, ``reset_both``
     - passes
   * - ``write_clears``
     - a write passes its register index, so it clears the counter
     - ``ahb``
     - passes
   * - ``read_clears_all``
     - a read of any core register clears FLASH_DROPPED
     - ``long_keys,ecc,counter_sums``, ``ahb``, ``reset_core``, ``reset_ahb``
     - passes
   * - ``no_reset``
     - ``rst_n`` does not clear the counters
     - ``reset_both``, ``reset_cdc,counter_sampling``
     - passes
   * - ``unaligned_maps``
     - an unaligned address reaches the register beside it
     - ``ahb``
     - passes
   * - ``wraps``
     - a counter wraps past 0xFFFFFFFF
     - none
     - fails
   * - ``saturated_restart_zero``
     - a read of a saturated counter restarts from 0
     - none
     - fails

``clear_late`` and ``sample_dropped`` lose exactly the events of the sampling cycle, and they
fail at the same places. To see which new check catches what, every test of interest was also
run alone on each copy. These lines show one failure of each new check, shortened a little::

  no_clear, counter_sums:      ECC_CORRECTED read 26 under traffic, 36 in all, more than the
                               34 events so far
  no_clear, ahb:               FLASH_DROPPED read with ahb_hsize 1: response 0 data 00000006,
                               expected 3 in the low byte
  no_clear, reset_ahb:         hresetn at cycle -1 of a read: FLASH_DROPPED read 51 after a read
                               cut short, expected 17 or 0
  no_clear, reset_cdc:         FLASH_DROPPED read right after hresetn at cycle -2: 18, expected 17
  clear_late, counter_sampling: beat at offset 10: FLASH_DROPPED read 0, 10 in all since the
                               core reset, expected 11
  clear_late, counter_sums:    round 1, 40 reads so far: ECC_CORRECTED 238, ECC_UNCORRECTABLE 666
                               and 669 UNCORRECTABLE results, expected 239, 669 and 669
  sample_dropped_corrected,    read 20 cycles into a burst: ECC_CORRECTED read 14, 79 in all
    counter_sampling:          since the core reset, expected 80
  no_clear_uncorrectable,      read 14 cycles into a burst: ECC_UNCORRECTABLE read 32, 64 in all
    counter_sampling:          since the core reset, expected 32
  write_clears, ahb:           bucket 044, one probe: ECC_CORRECTED 0, ECC_UNCORRECTABLE 0 and 0
                               UNCORRECTABLE results, expected 1, 0 and 0
  no_reset, reset_both:        counter read at 014 in the first cycles after both resets:
                               response 0 data 5ecd52a3
  no_reset, reset_cdc:         after rst_n at cycle 0: FLASH_DROPPED read 20, 20 in all since
                               the core reset, expected 3
  unaligned_maps, ahb:         AHB read of 015: got 00000001, expected 00000000
  wraps, unit bench:           40 cycles of events from 20 below the top: ECC_CORRECTED read
                               0000008b, expected ffffffff
  saturated_restart_zero,      ECC_CORRECTED delay 0 from ffffffff: reads ffffffff and 96,
    unit bench:                expected ffffffff and 100

Two checks were never seen to fail. In ``reset_cdc`` the read in the first cycle after ``rst_n``
rises always ended with ERROR, since the release takes longer to reach the AHB side. Its branch
for an OKAY read, which must return 0, is met only in ``reset_both``, where the counter reads
come a few cycles later. No copy made a counter read under traffic end with ERROR.

Weaknesses
~~~~~~~~~~

The interface specification counts a request as outstanding from its transfer on the port, and
says that any beat whose id has no request outstanding is dropped and counted. The engine
instead takes a beat for an id whose match is still waiting for its flash request as that
request's response. In an early version of ``counter_sums``, which read keys that hit, a beat
for id 48 was taken at edge 1423 and the request for id 48 was sent at edge 1424. The get
missed, though its key was stored::

  1423 flash beat id 48 len 1 last 1
  1424 flash request id 48 faddr 50dc251ad
  1448 flash beat id 48 len 16 last 1
  BENCH FAIL 1315.125 ns: get tag 590e len 16 idx1 7ee idx2 39a fp 51af faddr 000000000: got
  MISS 000000000, expected HIT 50dc251ad

Two gets missed in that run. ECC_CORRECTED ended one above the bench's count, probably from a
search that went on after the failed verify, and FLASH_DROPPED stayed right, since the late real
response was dropped in place of the early beat. A back-end that keeps to the protocol never
sends such a beat, so this matters only for a faulty one, but either the specification or the
engine should change.

The sum rule cannot be checked across a read that ``hresetn`` cuts short after the core sampled
it, or one that ``rst_n`` ends with ERROR, since the value is lost by definition. The bench
checks only that the next read returns the old value or 0.

Not tested
~~~~~~~~~~

- Saturation through the ports of ``hix_top``. The unit bench covers it at ``hix_ahb``.
- Which of the two outcomes of a read cut by ``rst_n`` after sampling (OKAY, or ERROR with the
  value lost) a given cycle gives. Both end with the counter at 0, so the bench accepts either.
- Whether a read that ``hresetn`` cut short had been sampled. The bench accepts the old value or
  0 for every cut inside the data phase, so a design that kept the count of a read cut after the
  sampling cycle would pass. On the patched RTL only the reads whose address phase met the reset
  kept their count, and every later cut either completed or lost it.
- The netlists. Only the RTL runs and the unit bench were run here.
