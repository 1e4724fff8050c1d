Sign-off 4: release 1.1, the bank and the ECO top
=================================================

Two runs of ``make signoff`` for release 1.1, each from a clean checkout placed beside the
project's own, so that the locked limits were found and ``lock`` ran. Each built both levels from
the RTL to GDS in an empty build folder, checked the rebuilt 1.0 top against the release's
checksums, ran the ECO on it (``runs/top_e1_counter_eco.rst``), signed off the bank and then the
ECO top in ``func``, ``bist`` and ``shift``, and ran every own check on the ECO top's database and
parasitics, the ECO's equivalence and its unit benches.

Record run
----------

Commit a68ffd2, ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` with ``HOME`` unset. The rebuilt 1.0 routed netlists and DEFs of both levels matched the release's
checksums (``eco/eco1/start.sha256``), and the ECO ended as in the development runs: setup
+10.2 ps and hold +7.6 ps by the flow's extraction, 438 cells added, 304 removed.

.. code-block:: text

   SIGNOFF PASS hix_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 728 s
         note: placement: frozen.except allows 306 changes
   PASS  slack        63 of 63 items passed, 1157 s
   PASS  ir           2 of 2 items passed, 1805 s
   PASS  rtl          7 of 7 items passed, 2473 s
         note: not a full proof: 10 of 68085 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 3094 s
   PASS  drc          3 of 3 items passed, 3668 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS hix_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (sign-off 3)
     - ECO top
   * - Setup, every mode and corner
     - +16.3 ps
     - +16.3 ps
   * - Hold, every mode and corner
     - +8.2 ps
     - +8.2 ps
   * - Static drop, VDD and VSS
     - 1.12%, 0.97%
     - 1.12%, 0.97%
   * - Power, workload at SS
     - 322.7 mW
     - 322.8 mW
   * - Placed cells, cell area
     - 117,943, 17,469 um2
     - 118,077, 17,478 um2
   * - Exceptions, excepted ends
     - 12, 317
     - 13, 812
   * - Coverage, lines and branches
     - 98.6%, 97.8%
     - 98.6%, 97.8%
   * - Mutants, all and control
     - 96.7%, 95%
     - 96.7%, 95%
   * - Lookups per 1,000 cycles
     - 990
     - 990

The worst setup and hold paths are those of 1.0, away from the ECO. The one new exception, the
shift-mode hold of the counters' inputs from the register index, names the counters' 96 data pins
and three clock-gate enables. Sign-off counts 812 excepted ends against 317 for 1.0; this run did
not break that figure down further. The ECO's frozen figures met
their bounds: 438 cells added (at most 455), 304 removed (449), 7 resized (135), 2 moved (135),
1,117 nets rerouted (1,136). Ports, pins, pin order, outline and the clock tree had no change. The
mutant draw's two survivors are those of 1.0. The counter's saturation branch is the one new line
that the bench does not reach, since no run can count to 2^32 at the ports; the unit bench covers
it.

The own checks on the ECO top then passed:

.. code-block:: text

   PASS clock-latency: insertion delay at most 464.4 ps (func/SS, u_kbuf_mem0.u_macro/clk; limit 640),
        skew at most 48.4 ps (func/SS; limit 120)
   PASS flat-timing: worst setup 16.3 ps (func/SS), worst hold 8.2 ps (func/FF)
   PASS clock-slew: worst clock-tree slew 84.3 ps (func/SS)
   PASS slvt-share, partition-floorplan, scan-chains, sram-collars
   PASS sram-slack: worst setup slack on SRAM paths 351.6 ps in func/SS (at least 90 ps)
   PASS cell-count: counted 179,133 placed cells (4 x 15,264 bank + 118,077 top)
   PASS scan-shift: 72 of 72 chains shift their pattern with no unknown after their length
   reset check: pass; rst_n held high: FAIL, expected FAIL
   EQUIVALENCE PASS: hix_front, hix_core, hix_xbar, hix_mbist, hix_top (patched synthesis)
   EQUIVALENCE PASS: hix_top against hix_top.v (ECO netlist against the patched synthesis)
   EQUIVALENCE PASS: hix_top against start.v (ECO netlist against 1.0, changed pins cut)
   hix_tb_counters: 1 of 1 runs passed
   hix_tb_ahb_unit: 275 of 275 runs passed

DRC draws
---------

Sign-off's DRC checks a sample of windows. Besides the record run's draw, two runs of ``--only
drc`` on the same ECO top drew others (``--seed 2`` and ``--seed 3``, each with its own ``--out``).
``eco/drc_windows.py`` lists the windows that each run checked, from the window files it left:

.. code-block:: text

   record run (a68ffd2):  266 windows, 23.6% of the die;  40 meet the changed area, 74.4% of it
   --seed 2:              266 windows, 23.8% of the die;  41 meet the changed area, 79.0% of it
   --seed 3:              266 windows, 23.3% of the die;  43 meet the changed area, 78.9% of it
   all three together:    798 windows, 36.1% of the die; 124 meet the changed area, 97.9% of it

All three passed (``PASS drc 3 of 3 items``, 3,668 s, 4,906 s and 4,148 s), with no wire, via,
pin or cell of the database missing from the GDS. The changed area is the box that holds every
added, resized and removed cell (x 214.2 to 249.0 um, y 0.4 to 97.1 um); each draw gives it far
more than its share of the die's windows. A window's extent is taken from its shapes, to within
a wire or cell that crosses its edge. The seeded runs read the development checkout's ECO top,
whose netlist and DEF are identical to the record run's. Two thirds of the die, and 2% of the
changed area, were in none of the three draws.

Release run
-----------

Commit cdf3dff (the record's figures committed), ``make signoff THREADS=10
SIGNOFF_FLAGS=--release`` with ``HOME`` unset. It rebuilt the same layouts:
the 1.0 top matched the release checksums again, and the ECO top's routed netlist and DEF are
identical to the record run's. Both levels passed with the release bars, their figures equal to
the record's.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hix_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 341 s
   PASS  rtl          7 of 7 items passed, 1904 s
   PASS  mutants      2 of 2 items passed, 2508 s
   PASS  drc          3 of 3 items passed, 2856 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS hix_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The own checks, the ECO's three equivalence proofs and the unit benches passed after it with the
record run's figures (insertion 464.4 ps, skew 48.4 ps, flat setup +16.3 ps and hold +8.2 ps,
276 unit runs).

Run times, from the files' dates: in the record run the layout of both levels took 8 minutes,
the ECO 3, the bank's sign-off 10 and the ECO top's 61, and the own checks, proofs and unit
benches 6, 88 minutes in all; the release run took 6, 2, 7, 48 and 5 minutes, 67 in all, with
the machine less loaded. Only one top sign-off ran at a time.

Not checked here: sign-off's DRC ran on samples of windows (above); its RTL equivalence of the top
left 10 compare points of the kick unit to random simulation; the 1.0 top's own sign-off was not
run again in this release.
