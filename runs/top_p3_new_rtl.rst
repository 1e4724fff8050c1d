Top placement 3: the RTL of the afternoon drop
==============================================

The same floorplan and settings as top placement 2, on a new top netlist (88,810 cells and 20,472
registers from synthesis) and on bank views written after the SRAM clock pin fix. The floorplan
check passes (eight chains of 2,558 and 2,559 flops, 45 hclk flops ahead of the lockup latch).

Nearly all of the miss is now on test pins under the merged flow mode:

============================================================  =========  =========  ============
Endpoints                                                     Count      WNS (ps)   TNS (ps)
============================================================  =========  =========  ============
``scan_en`` and ``bist_mode`` trees, partition scan pins      1,950      -138.7     -49,302
Functional paths                                              63         -111.2     -918
============================================================  =========  =========  ============

The partition scan outputs are among them. A bank's ``scan_out`` leaves through the buffer that
drove its tie cell, sized for the bank's own 5 fF port load, and the top puts about 17 fF on it on
the way to the south edge:

.. code-block:: text

   u_bank1/scan_out[0] (hix_bank)               17 fF  647 ps slew   303
   rebuffer11383/Y (BUFx3_ASAP7_75t_L)                               385
   rebuffer1628/Y (BUFx6f_ASAP7_75t_L)                               458
   scan_out[24]                                                      -67   slack (VIOLATED)

The functional misses moved with the RTL. The core paths from ``res_ready`` now meet, and the worst
is the hash, where the last product of the final multiply runs through ten full adders to the
alternate bucket index:

.. code-block:: text

   u_front.u_hash.u_final_mul.product[52]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     73
   _097179_/CON (FAx1_ASAP7_75t_R)                                           208
   ...
   _148236_/CON (FAx1_ASAP7_75t_R)                                           789
   u_front.u_hash.hash_idx2[0]$_DFF_P_/D                                     939
                                                                  -111   slack (VIOLATED)

==========================================  ===============  ===============
                                            Placement 2      Placement 3
==========================================  ===============  ===============
Setup WNS, slow                             -133.0 ps        -138.7 ps
Setup TNS, slow                             -28,281 ps       -50,221 ps
Functional WNS                              -52.8 ps         -111.2 ps
Functional TNS                              -5,663 ps        -918 ps
Functional endpoints                        326              63
Hold WNS (ideal clocks)                     +6.1 ps          -3.4 ps
Edges over adjusted capacity                2                1
Edges over the free tracks                  0                0
Cells                                       96,454           100,033
Cell area                                   15,207.5 um2     15,526.4 um2
Utilization outside the partitions          57.4%            58.3%
==========================================  ===============  ===============

The hash path needs a pipeline stage between the final product and the alternate-bucket offset,
and the flow mode needs budgets for ``scan_en``, ``bist_mode`` and the partition scan pins that
leave room for the trees inside the partitions. Until both land, the top's placed WNS stays near
-140 ps, against the -45 ps goal.
