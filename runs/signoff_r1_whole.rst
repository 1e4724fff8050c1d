Sign-off 1: whole runs of both levels in every mode
===================================================

``signoff run`` was run whole on ``hix_bank`` and then on ``hix_top``, each in ``func``,
``bist`` and ``shift``, twice: first on the layouts of bank route 1 and of top route 1's RTL
(routed again with the hold ECO), then on bank route 2 and top route 2, built from a clean
checkout by ``make signoff``. The first pair of runs decided most of the changes of route 2.

First runs
----------

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Level, check
     - What failed
     - Change
   * - bank slack
     - hold -1.5 ps at FF on ``scan_in[0]``, the head of chain 0
     - bank route 2
   * - bank coverage and mutants
     - 79.8% of branches, 60% and 45% of mutants: the bank was judged by the workload run alone, which never enters BIST
     - every bench run now judges the bank
   * - bank gatesim
     - ``bist_fault`` and ``ahb`` planted no fault, because the gate-level bank renames its macros (``u_u_mem5.u_macro``)
     - the macro models match the pattern's parts in order
   * - top structure
     - the scan lockup latch, and 36 AHB inputs that are not decoded (``hsize``, ``htrans[0]``, ``hwdata``)
     - listed under ``[[allow]]`` with reasons
   * - top crossings
     - 163 crossings with no entry: the handshake synchronizers, the core reset into ``hclk`` and the two held words
     - one ``[[crossing]]`` each
   * - top slack
     - setup -50.5 ps on ``scan_in[0]`` into an ``hclk`` flop, shift-mode hold -103.6 ps at the AHB outputs and -96.9 ps on the crossings into ``clk``, and the listed port paths
     - top route 2
   * - top ir
     - 5.1% on VDD and 4.9% on VSS at ``u_ctx_mem1``, against 1.5%
     - top route 2's grid

Second runs
-----------

.. code-block:: text

   SIGNOFF PASS hix_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
   faults, record
   SIGNOFF FAIL hix_top (not signed off): 26 passed; failed: slack, levels, record; open: goals

The bank passes every check; the run with ``--record`` wrote its row of ``runs/signoff.csv``.
The top's first run of the second pair failed slack only because ``signoff/pending`` still listed
the top's old setup miss, which nothing matched any more, and the row is gone. Its ``levels``
found no run of the bank on its GDS, because the bank's run with ``--record`` replaced the bank's
folder while the top's run was going. That also left the partitions' power out of the top's drop
analysis, which therefore read 1.23% (78.6 mW in all) and passed. The top's run with ``--record``
on the same layout, with the bank's run in place, reads the drop with the partitions' power
(320 mW in all):

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 1.919 % (at most 1.5), 12.1 mV at u_bank1 (97.227, 190.779)
         fail drop/VSS: 1.9679 % (at most 1.5), 12.4 mV at u_bank3 (403.893, 59.373)

That run ends with the top's rows written to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL hix_top (not signed off): 27 passed; failed: ir; open: goals; not applicable:
   frozen, antenna, rebuilt, faults, record

The ``ir`` row of ``signoff/pending`` was added after it; with it, a run on this layout should end
OPEN, which has not been run.
The worst points are the partitions' centres, where each partition's 60 mW enters the top's grid.
Away from them the top's own cells and macros read at most 1.17% on VDD and 1.23% on VSS. The
grid over the partitions (M7 at 5.4 um, joined to the partitions' M6 pins) has not been reinforced
yet, and ``signoff/pending`` lists the miss. ``goals`` stays open on the workload's 926 lookups per
1,000 cycles against 950, which ``signoff/pending`` lists too.

=====================================  ===================  ===================
Figure (SS unless noted)               hix_bank             hix_top
=====================================  ===================  ===================
Setup slack, worst mode                +34.2 ps             +34.5 ps
Hold slack, worst mode and corner      +11.1 ps             +8.3 ps
Static drop, worst rail                0.69% (limit 1.0)    1.97% (limit 1.5)
Power on the workload                  60.4 mW              78.7 mW
Clock latency, own registers           270 ps               409 ps
Clock skew, own registers              35 ps                34 ps
Lines and branches covered             99.2%, 98.0%         98.8%, 97.6%
Mutants caught, all and control        90%, 95%             93.3%, 95%
Placed cells                           15,264               115,920
DRC, LVS, gate simulation              pass                 pass
=====================================  ===================  ===================

The own checks of ``make own-checks`` on the same layouts, with flat sessions of both levels and
each copy's SPEF read under its instance:

.. code-block:: text

   PASS clock-latency: insertion delay at most 478.6 ps (func/SS, u_kbuf_mem0.u_macro/clk;
        limit 640), skew at most 59.4 ps (func/SS; limit 120), 32549 sinks of which 40 macro clock pins
   PASS flat-timing: worst setup 34.5 ps (bist/SS, u_kbuf_mem0.u_macro/wd_in[42]), worst hold
        7.3 ps (func/SS, u_front/u_verify.rsp_data[77]$_DFF_P_/D)
   PASS clock-slew: worst clock-tree slew 132.8 ps (func/SS) against Liberty's 320 ps
   PASS slvt-share: SLVT hix_bank 0.0%, hix_top 0.0%, all levels 0.0% (limit 32%)
   PASS partition-floorplan: hix_bank utilization at the floorplan 62.8%; plain channels 10.78 um
   PASS scan-chains: hix_bank 16 of 16 chains, 185 to 186 flops; hix_top 8 of 8 chains, 2583 to 2584 flops
   PASS sram-collars: one collar mux on every macro input, read data to one capture flop
   PASS sram-slack: worst setup slack on SRAM paths 272.7 ps in func/SS (at least 90 ps)
   PASS cell-count: counted 176,976 placed cells (4 x 15,264 bank + 115,920 top), 64% of 275,000
   PASS scan-shift: 72 of 72 chains shift their pattern with no unknown after their length
   reset check: pass, and the run with rst_n held high fails as it must

The utilization check first could not run after ``make signoff``, which wrote no floorplan DEF of
the bank; the check now writes it. Neither sign-off nor the own checks time the hierarchy with
the top's and the bank's clock trees balanced against each other beyond the flat sessions above,
and sign-off's DRC ran on a sample of windows (266 of the top's 1,326), as it does by default.
