Grade bank routes 1 and 2: the M5 straps at 2.7 um, and the SRAM collars kept
===============================================================================

The grade's bank was routed with the slack-driven SLVT swap on. Placement repair left the
``c5_bucket`` cone 38 ps short, and the swap put 25 cells (0.17%) on SLVT, after which the tree,
global and detailed routing met setup. Sign-off passed every check but one:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 726 s
           fail drop/VDD: 1.1024 % (at most 1), 6.94 mV at clkbuf_leaf_4_clk (175.446, 86.13)

The 1.11 GHz bank drops 0.69% (4.3 mV), spread over the core. The grade's power is only 5% higher
(64.0 against 60.6 mW), and its average drop is the same (0.16 mV), so the miss was local. The tree
had put a BUFx12f leaf buffer beside the BUFx12f that clocks ``u_mem0``, both in the narrow row
segment east of the macro, where the M1 and M2 rails reach an M5 strap only every 5.4 um. In the
1.11 GHz bank the macro's buffer stood there alone and dropped 3.1 mV.

The grade's bank grid therefore has its M5 straps at 2.7 um (``HIX_BANK_M5_PITCH`` in the grade's
settings; the M6 straps and pins are unchanged, which sign-off's frozen check confirms). The rerun
needed no SLVT: the swap found nothing to do after any repair, and the routed bank met setup by
13.5 ps in the flow.

==========================  ==========  ==========  ========  ========  =====  ======  ======
Bank run                    Setup (ps)  Hold (ps)   IR VDD    IR VSS    SLVT   Power   Cells
==========================  ==========  ==========  ========  ========  =====  ======  ======
M5 at 5.4 um (flow)         +13.9       +10.4       1.10%     0.79%     0.17%  63.8    16,864
M5 at 2.7 um (sign-off)     +36.6       +9.5        0.52%     0.45%     0%     64.0    17,180
==========================  ==========  ==========  ========  ========  =====  ======  ======

Power is sign-off's in mW, with the workload at 0.8 ns. The second run's sign-off (29 checks) failed
only ``record``, since the grade had no recorded figures yet. The drop at the 1.11 GHz part's pitch
was read from that first run's sign-off, and its setup and hold from the flow's final report.

Route 2: the collars kept
-------------------------

The own SRAM-collar check then failed on the routed bank:

.. code-block:: text

   FAIL sram-collars: ... 192 pins fail: hix_bank u_mem0.u_macro/wd_in[9] first logic cell remap7593
   (OA21x2_ASAP7_75t_L) has no bist_mode select; ... hix_bank u_mem2.u_macro/rd_out[36] 2 loads behind
   buffers

Under the tighter period the repair had rebuilt cones that reach the macros' pins: one OA21 cell
now fed ``wd_in[9]`` of three macros in place of each macro's collar mux. The 1.11 GHz bank,
repaired under less pressure, kept the collars. The grade's bank repair now keeps synthesis's logic
and pins from its first repair on (``set_opt_config -keep_logic``, through ``HIX_KEEP_LOGIC`` in
the grade's settings), and sizing, buffering and the SLVT swap do the rest.

The other 186 failing pins were read data of ``u_mem2``, ``u_mem6`` and ``u_mem3``, each joined by
synthesis at 0.8 ns to two pins of its capture register's enable cell (``rd_out[36]`` to A2 and A3
of ``_18425_``). That is one cell in front of one flop and no test logic, so the check now counts
load cells rather than pins. It still fails when one of the two pins is moved to another cell
(Layout checks, section Seen to fail). The bank still met setup without the swap, at +8.3 ps in the flow, and its
collars passed the check. Its one SLVT cell (an AND2x6) came out of placement's repair, not the
swap.

==========================  ==========  ==========  ======  ======
Bank run                    Setup (ps)  Hold (ps)   SLVT    Cells
==========================  ==========  ==========  ======  ======
route 1, M5 at 2.7 um       +13.5       +9.4        0%      17,180
route 2, logic kept         +8.3        +10.6       0.01%   16,203
==========================  ==========  ==========  ======  ======

Both rows are the flow's final report. Sign-off's figures of route 2 are in the record of sign-off 6.

.. image:: img/hix_bank_1g25_small.png
   :width: 600
