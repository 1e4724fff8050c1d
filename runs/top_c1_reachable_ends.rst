Top clock tree 1: repair that closes every end within reach
============================================================

The top was placed on the current constraints, whose merged mode gives ``scan_en`` and
``bist_mode`` the whole period, on a new netlist (86,191 to 87,510 cells from synthesis as the RTL
moved) and, for this first trial, on the bank's views from its clock tree stage. Placement nearly
met on ideal clocks, against -138.7 ps in top placement 3. The test-pin trees no longer show up.

After the clock tree the top missed by 50 ps on 437 ends. Most of them were ports whose capture
register or clock gate is clocked well before the mean arrival that the port budgets count from.
Four kinds stood out:

=====================================================================  =========  ==================
Worst path                                                             Slack      Cause
=====================================================================  =========  ==================
``fl_rsp_valid`` to ``u_front.u_verify.u_gate_rsp.u_icg/ENA``          -50.2 ps   RTL
``res_ready`` to ``u_core.g_entry[63].u_entry.state_q[1]``             -48.7 ps   RTL
``u_front.u_flash_req.fl_req_faddr[12]`` to ``fl_req_faddr[12]``       -35.7 ps   layout
``scan_in[0]`` to ``u_ahb.u_slave.state[1]/SI`` (hclk)                 -35.6 ps   constraint
=====================================================================  =========  ==================

The flash address output is a plain register driving a pin 190 um away through the east channel,
and it was left on four BUFx2 repeaters. Setup repair follows the worst end, stops once that end
cannot meet, and so left some 287 failing ends that were within reach. The repair settings that
only the router has now live in a hook (``tools/repair_settings.tcl``), sourced through
``HIX_REPAIR_HOOK`` at placement, after the clock tree and before global routing. At the top,
``HIX_CLOSE_REACHABLE = 1`` has the repair go on and close every end that it can.

==================================  ===============  ===============
Top, bank views of the tree stage   Worst end only   Every end in reach
==================================  ===============  ===============
Placed WNS (ideal clocks)           -3.2 ps          +12.0 ps
Placed TNS                          -3.2 ps          0
Tree WNS                            -50.2 ps         -58.5 ps
Tree TNS                            -2,709 ps        -725 ps
Tree hold WNS                       +2.6 ps          +6.0 ps
Cell area after the tree            15,495.6 um2     15,512.7 um2
Repair time after the tree          53 s             271 s
==================================  ===============  ===============

The worst end got a little worse because the repair spent nothing more on it. What is left is
RTL and constraint work, listed in top route 1. Note that the ``scan_in[0]`` path needs no layout
change: it enters an hclk flop at the head of chain 0, and its 450 ps input delay on clk counts the
clock's mean latency (445 ps) into the arrival, while the clk to hclk bound of 900 ps ignores clock
latency. It can only meet once that port is timed on hclk.
