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
       must equal the events exactly (about 80 reads, 500 corrected, 1,300 uncorrectable and
       200 dropped events in all).
   * - ``reset_cdc,counter_sampling``
     - New test ``counter_sampling``. One beat for an idle id at each of 18 offsets around the
       start of a FLASH_DROPPED read, so that it passes through the sampling cycle. The first
       read returns the beat or not, and the second read must return the rest. The same with
       bursts of 16 gets that each give one corrected (then one uncorrectable) response, about
       one a cycle, with the read started 12 to 42 cycles into the burst. The sweep over the
       dropped beat is repeated once at the end.

       ``reset_cdc``: ``rst_n`` now falls in each of 17 ``clk`` cycles from the call of a read
       of FLASH_DROPPED holding 17, so that it meets the read before its address phase, before
       the sampling cycle and after it. The read must end with ERROR or with 17, a read in the
       first cycle after the release with ERROR or 0, and a read after a few new beats with
       exactly those. Then ``hresetn`` alone, on an idle bus and in each ``hclk`` cycle of the
       same read, with the counter read in the first cycle after it. That read must return 17
       when no read was taken, 0 after a read that completed, and 17 or 0 otherwise.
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
counter that saturates with no read, and a read after the saturated read. It is built and run
from the root of the patched copy after ``make eco-src``::

  cd build/hix_top_eco1/src
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module hix_tb_counters \
    -Mdir build/counters -o hix_tb_counters -f rtl/hix_top.f tb/macros/ICGx1_ASAP7_75t_R.v \
    tb/hix_tb_pkg.sv tb/hix_tb_ahb.sv tb/hix_tb_counters.sv
  build/counters/hix_tb_counters

Its last line is ``BENCH PASS`` or ``BENCH FAIL: N errors``. It passes on the patched RTL.

Bad designs
~~~~~~~~~~~

Each new check was seen to fail on a hand-edited copy of the patched RTL, kept outside the
project. The table gives the runs that failed and the first failure of the new checks. The
unit bench was run on every copy as well.

BAD_DESIGN_TABLE

Weaknesses
~~~~~~~~~~

The interface specification counts a request as outstanding from its transfer on the port, and
says that any beat whose id has no request outstanding is dropped and counted. The engine
instead takes a beat for an id whose match waits in a verify queue (or the flash request queue)
as that request's response. In an early version of ``counter_sums`` a beat for id 48 was taken
at edge 1423 and the request for id 48 left at edge 1424. The get then missed, and its search
went on to further slots, so ECC_CORRECTED was one above the bench's count::

  BENCH FAIL 1315.125 ns: get tag 590e len 16 idx1 7ee idx2 39a fp 51af faddr 000000000: got
  MISS 000000000, expected HIT 50dc251ad

The count of dropped beats stays right, because the real response is dropped in its place. A
back-end that keeps to the protocol never sends such a beat, so this matters only for a faulty
one, but either the specification or the engine should change.

The sum rule cannot be checked across a read that ``hresetn`` cuts short after the core sampled
it, or one that ``rst_n`` ends with ERROR, since the value is lost by definition. The bench
checks only that the next read returns the old value or 0.

Not tested
~~~~~~~~~~

- Saturation through the ports of ``hix_top``. The unit bench covers it at ``hix_ahb``.
- Which of the two outcomes of a read cut by ``rst_n`` after sampling (OKAY, or ERROR with the
  value lost) a given cycle gives. Both end with the counter at 0, so the bench accepts either.
- The netlists. Only the RTL runs and the unit bench were run here.
