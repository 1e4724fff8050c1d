Top placement 2: plain channels
===============================

The channels and pin strips are meant for the wires that turn from the edge pins to the spine and
for their repeaters. ``top_macros.tcl`` now covers them with soft placement blockages, so global
placement keeps the spine logic out while repair may still put buffers there. Nothing else changed:
same netlist, die, pins and settings.

The channels emptied, the congestion went away, and the spine logic came closer together, which
also shortened the functional paths:

==========================================  ===============  ===============
                                            Placement 1      Placement 2
==========================================  ===============  ===============
Setup WNS, slow                             -189.9 ps        -133.0 ps
Setup TNS, slow                             -98,828 ps       -28,281 ps
``scan_en`` and ``bist_mode`` WNS           -189.9 ps        -133.0 ps
``scan_en`` and ``bist_mode`` endpoints     3,806            1,663
Functional WNS                              -136.3 ps        -52.8 ps
Functional TNS                              -16,065 ps       -5,663 ps
Functional endpoints                        400              326
Hold WNS (ideal clocks)                     +5.0 ps          +6.1 ps
Edges over adjusted capacity                2,451            2
Edges over the free tracks                  1                0
Cells                                       96,400           96,454
Cell area                                   15,276.2 um2     15,207.5 um2
Utilization outside the partitions          57.6%            57.4%
==========================================  ===============  ===============

The functional paths that still miss are in the RTL, not the floorplan. Each is 10 to 23 cells deep,
repair buffers included:

===================================================================  ========  =====  =====
Path                                                                 Slack     Cells  Ends
===================================================================  ========  =====  =====
``res_ready`` to ``u_core.g_entry[*].u_entry.state_q``               -52.8 ps  11     229
``u_core.g_entry[5]...state_q`` to ``u_core.u_results.u_pick``       -34.9 ps  23     28
``fl_req_ready`` to ``u_front.u_flash_req.ver_req_ready``            -34.1 ps  10     7
``u_core.u_kick.hand_fp`` to ``u_core.u_kick.other``                 -33.2 ps  19     1
``u_core.g_entry[2]...state_q`` to ``u_core.g_lane[2]...out_state``  -33.2 ps  18     53
===================================================================  ========  =====  =====

``res_ready`` has a 360 ps budget and ``fl_req_ready`` 495 ps, so logic behind them must be a few
cells at most. The kick path runs through the full adders of the alternate-bucket offset
(``fp * 0x9E37``) in one cycle.

The floorplan check passes on this database (eight chains of 2,594 and 2,595 flops, the 45 hclk
flops heading chain 0 behind the lockup latch). Nothing at the top has gone through the clock tree,
hold repair or routing yet. The picture is ``runs/img/hix_top_place.png``.
