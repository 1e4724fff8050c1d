Sign-off 7: release 1.3 from clean checkouts
============================================

Two runs from clean checkouts of commit 75cd210, each in a build folder that started empty, with
``HOME`` unset and eight threads for sign-off (synthesis and layout run at four whatever the
count), on a machine on which nothing of the project had been built before:

- the release run, ``make signoff SIGNOFF_FLAGS=--release``, which builds and signs off all four
  levels of release 1.3 and runs every own check, proof and BIST-mode run of both parts;
- a record run of the grade, ``make layout-1.2`` beside ``make signoff-1g25 WAIT_FOR_1_2=1
  SIGNOFF_FLAGS=--record`` (the 1.11 GHz part's record is sign-off 5's).

A top sign-off held 12 to 15 GB of memory when it was read. The record run's top lock was linked
to the release run's, so that the two runs' top sign-offs and BIST-mode top runs went one at a
time.

An earlier record run of the grade, from a clean checkout of 45ae1d4 on the machine that built
sign-off 6, also passed both grade levels (29 and 30 checks), rewrote ``runs/signoff.csv`` with
the values that it already held and passed the own checks and proofs. That machine was replaced
while the run's last BIST-mode run was going, and its logs and build went with it, so this record
gives no excerpt of that run.

Release run
-----------

``make signoff`` ended with status 0 after 272 minutes (13:22 to 17:54). About 70 of them were
the record run's top sign-off, which held the shared lock between the release run's grade top and
its BIST-mode top runs; the release run alone would have taken about 200.

.. code-block:: text

   SIGNOFF PASS hix_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hix_bank_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hix_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS hix_top_1g25: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       21 of 21 items passed      (each bank)
   PASS  record       22 of 22 items passed      (each top)

Every recorded figure was met at every level. The routed netlists and DEF have these checksums.
The 1.11 GHz ones are release 1.2's, as the ECO stages check them. The grade's equal the record
run's below, and those read on sign-off 6's build and on the earlier record run's, which were not
written down in a record before:

=========================================  ==============  ==============
Routed level                               netlist         DEF
=========================================  ==============  ==============
1.11 GHz bank                              dae2c06a...     55ed75d6...
1.0 top (start of ECO 1)                   390219e9...     dcd1009f...
1.1 top, ECO 1 (start of ECO 2)            aaf56f29...     16d62725...
1.2 top, ECO 2                             f8a8b636...     93c4faac...
grade bank                                 5bfcdb65...     4e2a4a31...
grade top                                  5fa8d6d1...     85c7ea8e...
=========================================  ==============  ==============

The run drew the layout pictures again as it built the levels, and its checkout stayed clean:
``runs/img/hix_bank_1g25_final.png`` and ``runs/img/hix_top_1g25_final.png`` (the grade's routed
levels with M3 and M4), their small copies and the placed pictures are byte for byte the committed
ones.

The ECO stages checked the rebuilt 1.0 and ECO 1 tops and the bank against the released
checksums (``sha256sum --check``, every file OK) before each ECO started from them.

Sign-off's figures (worst over modes and corners; power on the workload at SS):

==========================  ==============  ==============  ==============  ==============
Figure                      hix_bank        hix_top_eco2    hix_bank_1g25   hix_top_1g25
==========================  ==============  ==============  ==============  ==============
period                      0.900 ns        0.900 ns        0.800 ns        0.800 ns
setup slack                 +34.2 ps        +16.3 ps        +29.7 ps        +3.8 ps
hold slack                  +11.1 ps        +6.1 ps         +10.2 ps        +4.8 ps
power                       60.6 mW         323.0 mW        63.9 mW         346.4 mW
static drop VDD, VSS        0.69%, 0.68%    1.12%, 0.97%    0.40%, 0.36%    1.22%, 1.04%
lines, branches             99.2%, 98.0%    98.6%, 97.8%    99.2%, 98.0%    98.6%, 97.8%
mutants, control            100%, 95%       96.7%, 95%      100%, 95%       96.7%, 90%
lookups per 1,000 cycles    990             988             991             991
placed cells                15,264          118,691         16,203          126,462
==========================  ==============  ==============  ==============  ==============

Own checks, proofs and BIST-mode runs
-------------------------------------

The 1.11 GHz part's own checks on the ECO 2 top passed with sign-off 5's figures:

.. code-block:: text

   PASS clock-latency: insertion delay at most 495.1 ps (func/SS, u_front/u_flash_req.sent_id[3]$_DFF_P_/CLK;
        limit 640), skew at most 76.9 ps (func/SS; limit 120), 34121 sinks of which 40 macro clock pins
   PASS flat-timing: worst setup 16.3 ps (func/SS, u_front/u_hash.u_lane0_mul.product[63]$_DFF_P_/D, TNS 0.0 ps),
        worst hold 5.7 ps (func/SS, u_front/u_verify.rsp_data[34]$_DFF_P_/D, TNS 0.0 ps)
   PASS slvt-share: SLVT hix_bank 0.0%, hix_top 0.0%, all levels 0.0% (limit 32%; 0 of 15264 bank cells,
        0 of 118691 top cells)
   PASS sram-slack: worst setup slack on SRAM paths 349.9 ps in func/SS
   PASS cell-count: counted 179,747 placed cells (4 x 15,264 bank + 118,691 top), 65% of the 275,000 estimate
   PASS scan-shift: 72 of 72 chains shift their pattern with no unknown after their length, with clk and
        then hclk 292 ps late (hix_top chains of 2779 to 2786 flops, hix_bank chains of 185 to 186 flops)

The clock slew, partition floorplan, scan chain and SRAM collar checks passed too, both ECOs'
proofs gave EQUIVALENT, and the unit benches passed.

The grade's own checks (``own-checks-grade``) passed with sign-off 6's figures:

.. code-block:: text

   PASS clock-latency: insertion delay at most 473.9 ps (func/SS, u_kbuf_mem0.u_macro/clk; limit 640),
        skew at most 54.7 ps (func/SS; limit 120), 34121 sinks of which 40 macro clock pins
   PASS flat-timing: worst setup 8.2 ps (func/SS, u_front/u_verify.rsp_data[36]$_DFF_P_/D, TNS 0.0 ps),
        worst hold 5.4 ps (func/FF, u_front/u_verify.rsp_data[79]$_DFF_P_/D, TNS 0.0 ps)
   PASS clock-slew: worst clock-tree slew 101.3 ps (func/SS, u_kbuf_mem0_u_macro_clk_buffer/A) ...
   PASS slvt-share: SLVT hix_bank 0.0%, hix_top 0.1%, all levels 0.1% (limit 32%; 1 of 16203 bank cells,
        133 of 126462 top cells)
   PASS partition-floorplan: hix_bank utilization at the floorplan 63.0% (target 62 +/- 2, ...);
        plain channels u_bank0/u_bank1 10.78 um, u_bank2/u_bank3 10.78 um (at most 12 um) ...
   PASS scan-chains: hix_bank 16 of 16 chains, 185 to 186 flops (2961 scan flops); hix_top 8 of 8
        chains, 2780 to 2781 flops (22242 scan flops)
   PASS sram-collars: hix_bank 8 macros, 1104 inputs behind one collar mux (152 cells), ... hix_top 6
        macros, 708 inputs behind one collar mux (708 cells), ... 0 unloaded
   PASS sram-slack: worst setup slack on SRAM paths 226.0 ps in func/SS (into a macro,
        u_front/u_keybuf.g_macro[0].wdata[102]$_DFF_P_/QN to u_kbuf_mem0.u_macro/wd_in[102]; at least 90 ps)
   PASS cell-count: counted 191,274 placed cells (4 x 16,203 bank + 126,462 top), 70% of the 275,000 estimate
   PASS scan-shift: 72 of 72 chains shift their pattern with no unknown after their length, with clk
        and then hclk 292 ps late (hix_top chains of 2780 to 2781 flops, hix_bank chains of 185 to 186
        flops, 5690 cycles)

``equiv-grade`` proved the bank's synthesis and layout against the RTL, the top's synthesis
against release 1.2's patched RTL unit by unit (``hix_front``, ``hix_core``, ``hix_xbar``,
``hix_mbist``, ``hix_top``), and the routed top against that synthesis: eight proofs, each
EQUIVALENT.

BIST mode (``power-bist`` of each part, the bench's ``bist`` run as the workload, sign-off with
``--only power,ir``, so its verdict is PARTIAL by design):

=============================  =========  ============  ==========  ==========  ============
Level and mode                 Period     Power (mW)    Drop VDD    Drop VSS    Limit
=============================  =========  ============  ==========  ==========  ============
1.11 GHz bank, BIST            0.9 ns     64.8          0.91%       0.76%       1.0%
1.11 GHz top, BIST             0.9 ns     317.9         1.12%       0.97%       1.5%
1.25 GHz bank, BIST            0.8 ns     69.3          0.60%       0.57%       1.0%
1.25 GHz top, BIST             0.8 ns     340.4         1.22%       1.04%       1.5%
=============================  =========  ============  ==========  ==========  ============

These are the figures of the run record Power and drop in BIST mode, to the hundredth of a
percent and the tenth of a milliwatt.

Record run
----------

The grade's record run started at 13:57, beside the release run, and its top sign-off waited for
the release run's two top sign-offs (the shared lock above).

.. code-block:: text

   SIGNOFF PASS hix_bank_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hix_top_1g25: 30 passed; not applicable: antenna, rebuilt, faults, record
   N/A   record       19 figures were written to runs/signoff.csv, not compared      (bank)
   N/A   record       20 figures were written to runs/signoff.csv, not compared      (top)

It wrote ``runs/signoff.csv`` with the values that the file already held from sign-off 6 (no
change in the checkout). Its layouts equal the release run's by the checksums above, its 1.11 GHz
layouts too (``make layout-1.2`` ended with status 0), and its own checks, the eight proofs of
``equiv-grade`` and its BIST-mode runs (69.3 and 340.4 mW, 0.60% and 1.22% on ``VDD``) passed with
the release run's figures. ``make signoff-1g25`` ended with status 0 at 18:17, and the checkout
stayed clean.

Hand-off 7
----------

``make handoff-1.2`` and ``make handoff-1g25`` packed both parts' views in the release run's build
(42 manifest lines each, 178 s and 255 s at four threads), and ``make readback-1.2`` and ``make
readback-1g25`` passed:

.. code-block:: text

   1.11 GHz part
   Timing: 5116 port checks compared in func, bist at slow, fast, 308 without a timed path on either
   side, 0 on one side only, 2 clock ports not compared (clk, hclk)
     func slow: largest optimism +0.22 ps at fl_rsp_data[89] setup, largest pessimism -39.37 ps at scan_out[4] hold
     func fast: largest optimism +0.08 ps at key_faddr[27] hold, largest pessimism -20.84 ps at scan_out[1] hold
   Misses: 0 open, 0 known
   READBACK PASS

   1.25 GHz grade
   Timing: 5116 port checks compared in func, bist at slow, fast, 308 without a timed path on either
   side, 0 on one side only, 2 clock ports not compared (clk, hclk)
     func slow: largest optimism +0.23 ps at fl_rsp_data[72] hold, largest pessimism -28.41 ps at ahb_hrdata[20] hold
     func fast: largest optimism +0.17 ps at fl_rsp_data[72] hold, largest pessimism -15.09 ps at fl_req_faddr[2] hold
   Misses: 0 open, 0 known
   READBACK PASS

The bist lines repeat the func ones. These are hand-offs 5 and 6's figures. The pin order files of
the two parts, comment lines aside, are equal at both levels.
