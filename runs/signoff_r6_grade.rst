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

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout builds the 1.11 GHz part and the
grade side by side and signs off all four levels. Its run and outcome are added here when it
ends.
