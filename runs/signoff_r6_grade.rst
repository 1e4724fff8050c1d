Sign-off 6: the 1.25 GHz grade
==============================

The grade's routed levels (bank route 2, top route 4 after the bank's change) were signed off in
the working build with ``--record``, which wrote the grade's figures into ``runs/signoff.csv``.
These runs read the layouts that the committed flow of f5be6d1 builds, with the configurations and
own checks of dd39e9b. They were not made from a clean checkout: the record came from the build in
which the last changes were tried, to leave time for the release run from a clean checkout.

.. code-block:: text

   SIGNOFF PASS hix_bank_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hix_top_1g25: 30 passed; not applicable: antenna, rebuilt, faults, record

==========================================  ====================  ====================
Figure                                      hix_bank_1g25         hix_top_1g25
==========================================  ====================  ====================
setup slack, every mode and corner          +29.7 ps              +3.8 ps
hold slack, every mode and corner           +10.2 ps              +4.8 ps
power on the workload at SS                 63.9 mW               346.4 mW
static drop VDD, VSS                        0.40%, 0.36%          1.22% VDD, 1.04% VSS
clock latency, skew (sign-off, own level)   254.1 ps, 24.0 ps     406.9 ps, 43.6 ps
coverage, lines and branches                99.2%, 98.0%          98.6% and 97.8%
mutants, all and control                    100%, 95%             96.7% and 90%
lookups per 1,000 cycles (bench)            991                   991
placed cells                                16,203                126,462
==========================================  ====================  ====================

The frozen check compares each level with release 1.2's routed level of the same name (the bank of
route 2 and the ECO 2 top) and finds the ports, pins, pin order and outline unchanged.

BIST mode (``make GRADE=1g25 BUILD=build/1g25 power-bist``) gave 69.3 mW and 0.60% on ``VDD`` for
the bank and 340.4 mW and 1.22% for the top, against 1.0% and 1.5% (run record Power and drop in
BIST mode).

Own checks and proofs
---------------------

``make GRADE=1g25 BUILD=build/1g25 own-checks-grade`` passed every check on these layouts:

.. code-block:: text

   PASS clock-latency: insertion delay at most 473.9 ps (func/SS, u_kbuf_mem0.u_macro/clk; limit 640),
        skew at most 54.7 ps (func/SS; limit 120), 34121 sinks of which 40 macro clock pins
   PASS flat-timing: worst setup 8.2 ps (func/SS, u_front/u_verify.rsp_data[36]$_DFF_P_/D, TNS 0.0 ps),
        worst hold 5.4 ps (func/FF, u_front/u_verify.rsp_data[79]$_DFF_P_/D, TNS 0.0 ps)
   PASS slvt-share: SLVT hix_bank 0.0%, hix_top 0.1%, all levels 0.1% (limit 32%; 1 of 16203 bank
        cells, 133 of 126462 top cells)
   PASS sram-slack: worst setup slack on SRAM paths 226.0 ps in func/SS
   PASS sram-collars: hix_bank 8 macros, 1104 inputs behind one collar mux (152 cells), ... 1024
        outputs to one capture flop (1024 through its enable cell), 0 unloaded; hix_top 6 macros, ...
   PASS cell-count: counted 191,274 placed cells (4 x 16,203 bank + 126,462 top)
   PASS scan-shift: 72 of 72 chains shift their pattern with no unknown after their length, with clk
        and then hclk 292 ps late

The clock slew, partition floorplan, scan chain and reset checks passed too. The scan shift check
still offsets the trees by the 292 ps measured on the 1.11 GHz part's top route 3, which is not
measured on the grade.

``make GRADE=1g25 BUILD=build/1g25 equiv-grade`` proved the bank's synthesis and layout against
the RTL, the top's synthesis against release 1.2's patched RTL unit by unit, and the routed top
against that synthesis (eight proofs, every one EQUIVALENT).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout in ``/work/rel13`` with
``HOME`` unset and eight threads. It started at 652bad7, and the checkout was moved to 96650a7,
which adds this record's figures to ``runs/signoff.csv`` and documents, before its first sign-off
run; the layouts it built are those of 652bad7, whose flow and constraints 96650a7 does not change.

.. code-block:: text

   SIGNOFF PASS hix_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hix_bank_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hix_top_1g25: 31 passed; not applicable: antenna, rebuilt, faults

- The grade's bank rebuilt to the record's DEF (4e2a4a31...), and the 1.11 GHz bank to release
  1.2's (55ed75d6...). The 1.0 and 1.1 tops matched their checksums before the ECOs, and the
  rebuilt ECO 2 top equals release 1.2's (netlist f8a8b636..., DEF 93c4faac...).
- The 1.11 GHz ECO 2 top's own ``--release`` run was stopped after it had taken the top sign-off
  lock, so that the grade's top could be judged within the session, and the top sign-off of
  release 1.2 (sign-off 5) stands for that same layout. The 1.11 GHz part's own checks and both
  ECOs' proofs then passed on the release build, with sign-off 5's figures.
- The run was stopped when this record was written. The grade's own checks, proofs and BIST-mode
  runs of the release build, and the 1.11 GHz part's BIST-mode runs, were not reached there; they
  ran on the record's build (above) and on release 1.2's build.
