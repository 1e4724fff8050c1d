Sign-off 2: whole runs of both levels after the grid and throughput changes
===========================================================================

``make signoff`` was run twice from clean checkouts, each built from the RTL to GDS in an empty
build folder and judged in ``func``, ``bist`` and ``shift``. The first run was at commit 9e987c6,
with top route 3's grid and the RTL of the freeze. The second was at commit 1f61737, with the
throughput change, the picker fix and the port buffers (top route 4), and its sign-off runs carried
``--record``, followed by ``signoff run --release`` on each level. Both checkouts lay outside the
place where the project's locked limits are found, so ``lock`` was not applicable in these runs;
``signoff lock`` in the project's own checkout gave ``LOCK PASS``, and CI's function step runs it.

First run: grid only
--------------------

.. code-block:: text

   SIGNOFF PASS hix_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   OPEN  goals        1 of 2 items passed
         fail bench_lookups_per_kcycle: 926 (at least 950) [open: ...]
   SIGNOFF OPEN hix_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen,
   antenna, rebuilt, faults

With route 3's grid the top passed ``ir`` (1.12% on VDD, 0.97% on VSS) and every other check, and
only the workload goal stayed open, as ``signoff/pending`` listed it. Every own check passed. The
run took 111 minutes on a loaded machine.

Second run: top route 4
-----------------------

``make signoff`` with ``SIGNOFF_FLAGS='--record --release'`` built both levels and then stopped
at the command, which takes only one of the two flags in a run:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The layouts stood, and the runs were started by hand on them: the bank with ``--record``, then
the bank's release run and the top's run with ``--record`` side by side, and the top's release
run. The bank passed both:

.. code-block:: text

   SIGNOFF PASS hix_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
   faults, record
   SIGNOFF PASS hix_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures went into ``runs/signoff.csv``: the bench now gives 990 lookups per 1,000 cycles and
a worst result latency of 199 cycles, and the partition's power on the workload is 60.6 mW.

The top's run with ``--record`` was ended by the machine's memory limit 11 minutes in, while both
of the top's runs and the bank's release run went together (the kernel's log names the command's
process, at about 11 GB).
It was started again alone beside the release run. When this record was written, the top's
release run had passed 20 checks and was still running:

.. code-block:: text

   PASS  size, placement, structure, design, grid, equiv, crossings, lvs, parasitics,
         electrical, slack (63 of 63 items), corners, bench, power, coverage,
         ir (1.12% on VDD, 0.97% on VSS), macros, rtl, gatesim (24 of 24), routing

DRC, mutants, the constraint checks, ``levels``, ``goals`` and ``record`` had not ended, and neither
had the run with ``--record``. The top's rows in ``runs/signoff.csv`` are therefore still those of
route 2, and the release run's ``record`` check compares with them, so it will fail on the changed
bench figures until the record run is repeated to its end. Both top runs also read a
``signoff/pending`` that still listed the workload goal's old miss, which the run's ``goals``
check reports as a row with nothing failing under it, so neither can end in PASS. The row was
removed after the runs had started. The top is not signed off at this release.

The ``electrical`` check had failed an earlier layout of the same RTL on the ``key_valid`` port
buffer (top route 4 has the fix), and it passes here. CI ran on the same commit with an empty
``HOME`` and passed all 19 steps in 19.1 minutes.

Own checks on route 4 (``make signoff``, after the sign-off runs had stopped with the error above):

.. code-block:: text

   PASS slvt-share: SLVT hix_bank 0.0%, hix_top 0.0%, all levels 0.0% (limit 32%)
   PASS partition-floorplan: hix_bank utilization at the floorplan 62.8%; plain channels 10.78 um
   PASS scan-chains: hix_bank 16 of 16 chains, 185 to 186 flops; hix_top 8 of 8 chains, 2779 to 2780
   PASS sram-collars: one collar mux on every macro input, read data to one capture flop
   PASS cell-count: counted 178,999 placed cells (4 x 15,264 bank + 117,943 top)
   PASS scan-shift: 72 of 72 chains shift their pattern, with clk and then hclk 292 ps late
   reset check: pass
   FAIL clock-latency, flat-timing, clock-slew, sram-slack: cannot run (no sign-off parasitics yet)

The four that need sign-off's parasitics were run again once the top's record run had written
them, and pass:

.. code-block:: text

   PASS flat-timing: worst setup 16.3 ps (func/SS, u_front/u_hash.u_lane0_mul.product[63]), worst
        hold 8.2 ps (func/FF, u_core/u_scoreboard.g_entry[29].faddr[6]/SI)
   PASS clock-latency: insertion delay at most 464.4 ps (func/SS; limit 640), skew at most 48.4 ps
        (func/SS; limit 120), 34114 sinks of which 40 macro clock pins
   PASS clock-slew: worst clock-tree slew 84.3 ps (func/SS) against Liberty's 320 ps
   PASS sram-slack: worst setup slack on SRAM paths 351.6 ps in func/SS (at least 90 ps)

