Top route 2: skid buffers on the ports, shift constraints and a denser grid
===========================================================================

Top route 1 missed setup on 32 port paths, and sign-off's first whole run of the top (on the
netlist of top route 1's RTL, routed again with the hold ECO of bank route 2) found three more
kinds of miss. This run takes all of them in one pass, from the RTL to GDS at four threads.

Port paths. The RTL change is described in its commit. The flash request and result ports are skid
buffers, and verify registers every flash beat, so ``fl_req_ready``, ``fl_rsp_valid``,
``fl_rsp_id`` and ``res_ready`` now meet at most three cells and no clock-gate enable before a flop.
No cycle was added (929 lookups per 1,000 cycles in the bench, as before).

Shift mode. The AHB outputs were timed against ``clk``'s mean arrival, 450 ps after ``hclk``'s,
and the functional crossings from ``hclk`` into the request synchronizer and the read word missed
hold by up to 93 ps, although ``scan_en`` keeps those flops on SI throughout shift. The AHB ports
now refer to ``hclk`` in shift, and those two crossings lose their hold check there. The chain's own
crossing through the lockup latch ends on an SI pin and stays timed. ``scan_in[0]`` feeds the
``hclk`` flops at the head of chain 0, and timed against ``clk`` it met them across the 100 ps that
the two periods leave between edges (-50 ps). It is now timed against ``hclk``.

Static drop. Sign-off read 5.1% against the top's 1.5%, worst at ``u_ctx_mem1``, whose M4 rails met
the core's M5 straps in one or two columns because a register file is only 8.36 um wide, and about
2% under the spine's logic. We tried two grids on the same netlist and compared the flow's own drop
estimate, which read 6.2% on the old grid:

===========================================================  ============  ============  ======
Grid                                                         Flow's drop   Setup WNS     DRC
===========================================================  ============  ============  ======
M5 5.4 um, M7 10.8 um, M8 and M9 21.6 um (route 1)           6.2%          -46.2 ps      0
M7 5.4 um, M8 and M9 10.8 um, M5 at 1.08 um over macros      3.1%          -52.5 ps      0
as above, and M5 at 2.7 um over the core                     1.6%          -60.4 ps      0
===========================================================  ============  ============  ======

The setup figures of that table come from the old RTL and move by noise. The last grid is kept.

=====================================  =================  =================
Top, routed                            Route 1            Route 2
=====================================  =================  =================
Setup WNS, slow, flow extraction       -63.6 ps           +28.7 ps
Setup TNS                              -553.5 ps          0
Hold WNS, fast, flow extraction        +4.8 ps            +7.9 ps
Router DRC markers                     0                  0
Cells                                  114,937            115,920
Cell area                              16,775.3 um2       16,731.7 um2
Utilization outside the partitions     61.7%              61.5%
Clock insertion, late, to any sink     484 ps             487.5 ps
Flow's static drop, VDD and VSS        6.1%, 5.8%         1.7%, 1.9%
=====================================  =================  =================

The layout gate of CI (``make gate-top``) passes on this database in every mode and corner:
setup +29.6 ps and hold +12.6 ps at SS, setup +185.6 ps and hold +8.5 ps at FF in ``func``, and
the same or better in ``bist`` and ``shift``. The placed top met setup by 17.2 ps and hold by
0.5 ps. Sign-off's figures for this layout are in the sign-off record of the same checkout.
