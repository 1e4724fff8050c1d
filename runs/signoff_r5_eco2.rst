Sign-off 5: release 1.2, the bank and the ECO 2 top
===================================================

Runs of ``make signoff`` for release 1.2, each from a clean checkout placed beside the project's
own, so that the locked limits were found and ``lock`` ran. Each built both levels from the RTL to
GDS in an empty build folder, checked the rebuilt 1.0 top against release 1.0's checksums, ran ECO
1 on it, checked the result against release 1.1's checksums, ran ECO 2 on that
(``runs/top_e2_flash_eco.rst``), signed off the bank and then the ECO 2 top in ``func``, ``bist``
and ``shift``, and ran every own check on the ECO 2 top's database and parasitics, both ECOs'
equivalence and the unit benches. The record run at c144d5e and release runs at 22c1371 and
d6b3239 all passed. The commits from c144d5e to 22c1371 change documents, records and
``scripts/exception_ends.py``, which no make target runs. d6b3239 adds three tests to the 1.2 bench
(``flash_ready_low``, ``flash_write_wait`` and ``flash_reset_fall``, ECO 2 notes, section Bench)
and corrects the specification of ``fl_rsp_ready``, so its release run is the one that signs off
release 1.2.

First record run
----------------

Commit ceb35a7, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` with ``HOME`` unset. The bank
passed (28 checks). The ECO 2 top failed ``clocks`` on port skew alone, and the run was stopped
during the top's DRC:

.. code-block:: text

   FAIL  clocks       22 of 24 items passed, 2015 s
         fail port_skew/func/SS/clk: 0.056374 ns (at most 0.045),
              u_front/u_flash_req.sent_valid$_SDFF_PP0_/CLK at 0.459, mean 0.4026; 1 of 492 port registers over

The transfer's valid flag captures ``fl_req_ready`` behind ECO 2's own clock gate, on the leaf of
``fl_req_valid``. The flow's extraction had put its edge about 34 ps after the mean, sign-off puts
it 56.4 ps after. Its input path from the port, 200 um away, spends that later edge, so the flag is
listed under ``[[timing.offset]]`` in ``signoff/hix_top_eco2.toml`` with that reason, as the
check's listed cases allow. The unit benches of the AHB block also still expected the 1.1 ID; the
1.2 bench patch now sets the 1.2 ID there. Both changes are in c144d5e.

Record run
----------

Commit c144d5e, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` with ``HOME`` unset, in
``/work/rec12b``. The rebuilt 1.0 routed netlists and DEFs of both levels matched
``eco/eco1/start.sha256``, the rebuilt ECO 1 top matched ``eco/eco2/start.sha256`` (netlist
``aaf56f29...``, DEF ``16d62725...``), and ECO 2 ended as in the development runs: setup +9.4 ps
and hold +5.9 ps by the flow's extraction, 1,727 cells added, 1,113 removed, with a routed netlist
(``f8a8b636...``) and DEF (``93c4faac...``) identical to the development checkout's.

.. code-block:: text

   SIGNOFF PASS hix_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 256 s
         note: placement: frozen.except allows 1132 changes
         note: clock_tree: frozen.except allows 8 changes
   PASS  slack        63 of 63 items passed, 644 s
   PASS  clocks       24 of 24 items passed, 2097 s
   PASS  rtl          7 of 7 items passed, 1602 s
         note: not a full proof: 10 of 68106 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 2921 s
   PASS  drc          3 of 3 items passed, 3223 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS hix_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (sign-off 4)
     - ECO 2 top
   * - Setup, every mode and corner
     - +16.3 ps
     - +16.3 ps
   * - Hold, every mode and corner
     - +8.2 ps
     - +6.1 ps
   * - Port skew (limit 45 ps, one listed offset register)
     - 23.5 ps
     - 56.4 ps at the listed flag
   * - Static drop
     - 1.12%
     - 1.12%
   * - Power, workload at SS
     - 322.8 mW
     - 323.0 mW
   * - Placed cells
     - 118,077
     - 118,691
   * - Exceptions, excepted ends
     - 13, 812
     - 13, 812
   * - Mutants, all and control
     - 96.7%, 95%
     - 96.7%, 95%
   * - Lookups per 1,000 cycles
     - 990
     - 988
   * - Cells added, removed, resized, moved (bound)
     - 438, 304, 7, 2 (ECO 1)
     - 1,727 (2,589), 1,113 (1,302), 41 (372), 19 (372)
   * - Nets rerouted (bound)
     - 1,117 (ECO 1)
     - 4,163 (5,280)

The worst setup path is 1.1's, away from the ECO; the worst hold moved to the verify unit's
response data register (+6.1 ps), whose nets the ECO rerouted beside its cones. Sign-off counts
4,163 rerouted nets, every net whose wires changed, where the ECO's own record routed 2,155 again.
The frozen ports, pins, pin order, outline and clock tree show no change but the listed removed
and moved cells and the eight new sinks.

The own checks on the ECO 2 top, both ECOs' proofs and the unit benches then ran:

.. code-block:: text

   PASS clock-latency: insertion delay at most 495.1 ps (func/SS, u_front/u_flash_req.sent_id[3]$_DFF_P_/CLK;
        limit 640), skew at most 76.9 ps (func/SS; limit 120)
   PASS flat-timing: worst setup 16.3 ps (func/SS), worst hold 5.7 ps (func/SS)
   PASS clock-slew: worst clock-tree slew 84.3 ps (func/SS)
   PASS slvt-share, partition-floorplan, sram-collars
   PASS scan-chains: hix_top 8 of 8 chains, 2779 to 2786 flops (22242 scan flops)
   PASS sram-slack: worst setup slack on SRAM paths 349.9 ps in func/SS (at least 90 ps)
   PASS cell-count: counted 179,747 placed cells (4 x 15,264 bank + 118,691 top)
   PASS scan-shift: 72 of 72 chains shift their pattern with no unknown after their length
   reset check: pass
   EQUIVALENCE PASS (ECO 1 and ECO 2): patched synthesis, ECO netlist against it, ECO netlist against its start

The new flops set the top's worst insertion (495.1 ps, 464.4 ps in 1.1) and skew (76.9 ps, 48.4 ps
in 1.1), both within their limits. The chain that took the seven new flops is 2,786 flops long,
the others 2,779 to 2,780. Both ECOs' three proofs passed, and the unit benches passed 276 runs
(``hix_tb_counters`` 1 of 1, ``hix_tb_ahb_unit`` 275 of 275). ``make signoff`` ended with status 0
after 75 minutes: about 12 for the layout of both levels and both ECOs, 12 for the bank's
sign-off, 54 for the ECO 2 top's, and the rest for the checks, proofs and benches, overlapping.

Release runs
------------

Commit 22c1371, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` with ``HOME`` unset, from a
second clean checkout (``/work/rel12``, empty build folder). The rebuilt 1.0 levels matched
``eco/eco1/start.sha256`` and the rebuilt ECO 1 top ``eco/eco2/start.sha256``. ECO 2 gave the same
routed netlist (``f8a8b636...``) and DEF (``93c4faac...``) as the record run. Both levels passed,
with the record check comparing every recorded figure:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hix_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3185 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS hix_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Every figure of both reports equals the record run's but the bench's simulation time. The own
checks printed the same lines as in the record run (insertion 495.1 ps, skew 76.9 ps, flat setup
+16.3 ps and hold +5.7 ps, chains 2,779 to 2,786, 179,747 cells, the 72-chain shift and the reset
check), both ECOs' three proofs passed, and the unit benches passed 276 runs. ``make signoff``
ended with status 0 after 74 minutes. ``runs/signoff.csv`` holds the record run's figures, which
the release run met unchanged. The release run's DRC drew the same 266 windows as the record run,
since both used the default seed.

Commit d6b3239, the same command from a third clean checkout (``/work/rel12b``), with the bench's
three new tests. It rebuilt the same 1.0 and ECO 1 tops (both checksum checks passed) and the same
ECO 2 routed netlist and DEF. Both levels passed again, with every figure of both reports equal to
the first release run's but the bench's simulation time, the top's bench taking 16 of 16 items
with its twelve runs:

.. code-block:: text

   SIGNOFF PASS hix_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  bench        16 of 16 items passed, 1006 s
   PASS  mutants      2 of 2 items passed, 2765 s
   PASS  drc          3 of 3 items passed, 3092 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS hix_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The own checks printed the same lines again, both ECOs' proofs passed and the unit benches passed
276 runs. ``make signoff`` ended with status 0 after 73 minutes. The mutant survivors are the two
that the specification lists (the lane 2 picker and an entry's parked flag).

Excepted ends
-------------

Sign-off 4 counted 812 excepted ends for release 1.1 against 317 for 1.0 and left that
unexplained. ``scripts/exception_ends.py`` reads the timing audit that sign-off leaves for each
mode and breaks the count down by exception. Sign-off audits exceptions at SS only (the TT and FF
folders hold no audit); an exception applies alike at every corner. This run:

.. code-block:: text

   exception (line of the constraints)                 bist/SS  func/SS  shift/SS  total
   set_max_delay  hix_top.sdc:137  clk to hclk bound        34       34         0     68
   set_max_delay  hix_top.sdc:138  hclk to clk bound       133      133         0    266
   set_false_path hix_top.sdc:139  clk to hclk, hold        34       34         0     68
   set_false_path hix_top.sdc:140  hclk to clk, hold       133      133         0    266
   set_false_path hix_top.sdc:146  shift, read word         0        0        33     33
   set_max_delay  hix_top.sdc:152  rst_n bound               2        2         2      6
   set_false_path hix_top.sdc:153  rst_n, hold               2        2         2      6
   set_false_path hix_top_eco1.sdc:8  shift, counters        0        0        99     99
   all                                                     338      338       136    812

Release 1.0's audit gives 34 for each of the four crossing exceptions in func and bist, 37 in
shift, 317 in all. ECO 1 made the 96 counter bits and the three counter clock gates read the
register index, which is on ``hclk``, so the hclk-to-clk bound and its hold exception each cover 99
more ``clk`` ends in func and in bist (4 x 99), and the shift exception that ECO 1 added covers the
same 99: 317 + 396 + 99 = 812. ECO 2 adds no exception and no excepted end; its new flops are on
``clk`` and read only ``clk`` registers and ``fl_req_ready``.

DRC draws
---------

Sign-off's DRC checks a sample of windows. Besides the record run's draw, three runs of ``--only
drc`` on the development checkout's ECO 2 top, whose netlist and DEF are identical to the record
run's, drew others (``--seed 2``, ``--seed 3`` and ``--seed 4``, each with its own ``--out``). All
four passed (3,223 s, 3,387 s, 4,572 s and 3,497 s). The GDS of that checkout differs from the
record run's only in its time stamps. ``eco/drc_windows.py`` measures each draw against the box of every
changed cell (x 227.2 to 502.3 um, y -3.9 to 222.3 um, most of the die's right half, since the
ready's repair buffers run to the east edge) and against the footprints of the added, resized and
removed cells themselves (245 um2):

.. code-block:: text

   record run (c144d5e): 266 windows, 24.5% of the die; box 25.7% covered; footprints 71.6%
   --seed 2:             266 windows, 23.9% of the die; box 25.2% covered; footprints 84.5%
   --seed 3:             266 windows, 24.1% of the die; box 27.0% covered; footprints 80.8%
   --seed 4:             266 windows, 20.8% of the die; box 25.3% covered; footprints 84.3%
   all four together:   1064 windows, 41.2% of the die; box 39.5% covered; footprints 99.6%

The four draws check 99.6% of the footprints of the cells that ECO 2 added, resized or removed,
against the 97% aimed at, with three draws beyond the record run's. The area is taken as those
footprints. The wires that the ECO rerouted spread over the box, of which the draws cover 39.5%,
so most rerouted wire lies outside every checked window. The window lists are in
``runs/signoff_r5_drc_windows.txt``, written by ``eco/drc_windows.py``.

Releases 1.0 and 1.1
--------------------

Their sign-offs stay runnable by their own targets. After the second release run, ``make
signoff-1.1 THREADS=4`` in its checkout (d6b3239) and ``make signoff-1.0 THREADS=4`` in the first
release run's checkout (22c1371) ran side by side, without ``--record`` or ``--release``, on the
levels that the release runs had built. Both ended with status 0 after 124 and 123 minutes:

.. code-block:: text

   SIGNOFF PASS hix_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS hix_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS hix_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks gave release 1.1's and 1.0's figures (insertion 464.4 ps, skew 48.4 ps, flat setup
+16.3 ps and hold +8.2 ps, chains of 2,779 to 2,780 flops, 179,133 and 178,999 cells), and ECO 1's
three proofs passed. Both top runs drew the default DRC windows only.

Not checked here: sign-off's DRC ran on samples of windows (above); its RTL equivalence of the top
left 10 compare points of the kick unit to random simulation.

