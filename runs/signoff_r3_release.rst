Sign-off 3: record and release runs of both levels
===================================================

Two runs of ``make signoff``, each from a clean checkout placed beside the project's own, so that
the locked limits were found and ``lock`` ran. Both built the levels from the RTL to GDS in an
empty build folder (bank route 2 and top route 4 again, since synthesis and layout run at a fixed
thread count) and judged them in ``func``, ``bist`` and ``shift``, the bank's run first so that
the top's ``levels`` and ``ir`` read it. Only one run of the top went at a time, because two side
by side had reached the machine's memory limit in sign-off 2.

Record run
----------

Commit fcc5508, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. The layout of both levels took
7 minutes, the bank's sign-off 9 and the top's 62, most of it DRC (3,732 s).

.. code-block:: text

   SIGNOFF PASS hix_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        63 of 63 items passed, 629 s
         note: timed by the project's Liberty views as given, not flat: hix_bank
   PASS  ir           2 of 2 items passed, 1676 s
   PASS  rtl          7 of 7 items passed, 1804 s
         note: not a full proof: 10 of 68085 compare points rest on 20000 random cycles
         (u_core.u_kick.other[10], u_core.u_kick.other[8], u_core.u_kick.other[9] and 7 more)
   PASS  mutants      2 of 2 items passed, 3325 s
         note: survivor 18 (all): rtl/hix_core_rr.sv:49: u_core.g_lane[2].u_lane.u_pick.advance
         stuck at 1 in 'advance && any', in the logic of u_core.g_lane[2].u_lane.u_pick.start_mask
         note: survivor 101 (control): rtl/hix_core_entry.sv:211: the case match for
         'if (rsp_hit) begin' stuck at 0, in the logic of u_core.g_entry[22].u_entry.parked_d
   PASS  drc          3 of 3 items passed, 3732 s
         note: the deck ran on 266 of the die's 1326 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS hix_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures went into ``runs/signoff.csv`` (commit 5ed4997), replacing those of route 2.
The bank's rows did not change.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top figure
     - Route 2 record
     - Route 4 record
     - Change
   * - setup slack
     - +34.5 ps
     - +16.3 ps
     - -18.2 ps
   * - hold slack
     - +8.3 ps
     - +8.2 ps
     - -0.1 ps
   * - lookups per 1,000 cycles
     - 926
     - 990
     - +64
   * - worst result latency
     - 348 cycles
     - 199 cycles
     - -149
   * - power, workload at SS
     - 320.3 mW
     - 322.7 mW
     - +2.4 mW
   * - synthesized cells
     - 87,352
     - 89,269
     - +1,917

The own checks ran after both sign-off runs, on their netlists and parasitics, and all passed:

.. code-block:: text

   PASS clock-latency: insertion delay at most 464.4 ps (func/SS, u_kbuf_mem0.u_macro/clk;
        limit 640), skew at most 48.4 ps (func/SS; limit 120), 34114 sinks of which 40 macro clock pins
   PASS flat-timing: worst setup 16.3 ps (func/SS), worst hold 8.2 ps (func/FF)
   PASS clock-slew: worst clock-tree slew 84.3 ps (func/SS) against Liberty's 320 ps
   PASS slvt-share: SLVT hix_bank 0.0%, hix_top 0.0%, all levels 0.0% (limit 32%)
   PASS partition-floorplan: hix_bank utilization at the floorplan 62.8%; plain channels 10.78 um
   PASS scan-chains: hix_bank 16 of 16 chains, 185 to 186 flops; hix_top 8 of 8 chains, 2779 to 2780
   PASS sram-collars: one collar mux on every macro input, read data to one capture flop
   PASS sram-slack: worst setup slack on SRAM paths 351.6 ps in func/SS (at least 90 ps)
   PASS cell-count: counted 178,999 placed cells (4 x 15,264 bank + 117,943 top)
   PASS scan-shift: 72 of 72 chains shift their pattern with no unknown after their length,
        with clk and then hclk 292 ps late
   reset check: pass

Bench change between the runs
-----------------------------

The record run's mutant runs left six survivors, four in the bank (two slot decoder compares, the
BIST data value, and ``c4_valid``'s reset) and two at the top (above). The bench gained two runs,
``ecc_columns`` and ``ecc_pairs``, and a March C- check at the SRAM models' pins (commit ae0aa30,
``tb/README.rst``). A mutant run of the bank alone on that bench caught three of its four:

.. code-block:: text

   4,all,caught,test=ecc_pairs,"rtl/hix_secded_decode.sv:47: u_correct.g_slot[3].u_decode.syndrome[0] stuck at 0 ..."
   15,all,caught,test=bist,"rtl/hix_mbist.sv:87: u_mbist.step_value inverted in 'if (rst) begin' ..."
   19,all,caught,test=ecc_columns,"rtl/hix_secded_decode.sv:47: u_correct.g_slot[2].u_decode.syndrome[3] inverted ..."
   99,control,survived,,"rtl/hix_bank.sv:191: u_queue.rst stuck at 0 as the condition of 'c4_valid <= 1'b0;' ..."

The remaining three survivors cannot be seen at the ports or at the macro pins (specification,
section Known misses). The workload and BIST figures did not move.

Release runs
------------

The first release run (``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout
of ae0aa30) stopped in the bank's sign-off when the machine's disk filled up with the build
folders of earlier runs, which were then removed. Its second try reached the end of the bank's
run and failed one item:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 35 s
         fail bench/runs: 14 runs (at most 12)
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL hix_bank (not signed off): 28 passed; failed: design; not applicable: frozen,
   antenna, rebuilt, levels, faults

The mutant run of the bank had not included ``design``, so the limit of twelve bench runs was
first seen here. Every other check of the bank passed with the release bars, ``record`` among
them. The top's part of that run was stopped, since its ``design`` check reads the same bench.
Commit 9c82aa2 chains the two ECC runs into one test after ``long_keys`` (``+test=long_keys,ecc``),
each part from its own reset, which brings the bench back to twelve runs with the same phases. A
mutant run of the bank on it passed ``design`` (14 of 14) and caught survivors 4 and 19 with
``test=long_keys,ecc`` and 15 with ``test=bist_fault``, for 100% of all and 95% of control.

The release run at 9c82aa2 (``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
checkout) built the same layouts as the record run: the routed netlists of both levels and the
top's DEF are identical to those of fcc5508. The layout took 6 minutes, the bank's sign-off 9
and the top's 61.

.. code-block:: text

   PASS  design       14 of 14 items passed, 36 s
   PASS  mutants      2 of 2 items passed, 490 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hix_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  design       14 of 14 items passed, 116 s
   PASS  slack        63 of 63 items passed, 1206 s
   PASS  ir           2 of 2 items passed, 1200 s
   PASS  mutants      2 of 2 items passed, 3325 s
   PASS  drc          3 of 3 items passed, 3681 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS hix_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels passed with the release bars. Their figures equal the record run's (setup +34.2 and
+16.3 ps, hold +11.1 and +8.2 ps, 60.6 and 322.7 mW, 990 lookups per 1,000 cycles). Coverage
did not move with the new bench (bank 99.2% of lines and 98.0% of branches, top 98.6% and
97.8%). The mutant scores are 100% of all and 95% of control for the bank, and 96.7% and 95% for
the top, whose survivors are the two of the record run.

The own checks ran after both sign-off runs and passed, with the figures of the record run:

.. code-block:: text

   PASS clock-latency: insertion delay at most 464.4 ps (func/SS, u_kbuf_mem0.u_macro/clk;
        limit 640), skew at most 48.4 ps (func/SS; limit 120)
   PASS flat-timing: worst setup 16.3 ps (func/SS), worst hold 8.2 ps (func/FF)
   PASS clock-slew: worst clock-tree slew 84.3 ps (func/SS)
   PASS slvt-share, partition-floorplan, scan-chains, sram-collars, cell-count (178,999)
   PASS sram-slack: worst setup slack on SRAM paths 351.6 ps in func/SS (at least 90 ps)
   PASS scan-shift: 72 of 72 chains shift their pattern with no unknown after their length,
        with clk and then hclk 292 ps late
   reset check: pass

``make handoff`` then built the integrator's files in the same checkout (hand-off 2).

CI ran on 9c82aa2 from a clean checkout with ``HOME`` unset and passed all 19 steps in 17
minutes, while the release run went on beside it.

Not checked here: sign-off's DRC ran on a sample of windows (46 of the bank's 228, 266 of the
top's 1,326), its RTL equivalence of the top left 10 compare points of the kick unit to random
simulation, and the macros' DRC and LVS cover only their abstracts.
