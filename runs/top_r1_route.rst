Top route 1: global and detailed routing to GDS
===============================================

The top went through global routing on the tree of top clock tree 2. No gcell edge was short of
tracks, 23 edges were over the adjusted capacity with free tracks, and the tightest gcell (by the
context SRAMs) was filled to 102%. The only setup misses left at global routing were the RTL and
constraint paths of top clock tree 1, so detailed routing went ahead.

At global routing the repair also buffered nets into and over the partitions to sharpen their
edges against crosstalk, which no limit of the sign-off asks for: 10,890 buffers on 9,865 nets.
We tried the same stage with those buffers left out (a flow variant, not kept):

====================================  ===============  ===============
Top at global route                   Buffers kept     Left out
====================================  ===============  ===============
Setup WNS                             -58.6 ps         -76.9 ps
Setup TNS                             -169 ps          -638 ps
Hold WNS                              +11.3 ps         +11.1 ps
Cells                                 116,178          107,603
Cell area                             16,868.9 um2     16,142.4 um2
Utilization outside the partitions    61.9%            59.9%
====================================  ===============  ===============

The buffers also shorten the port paths that cross the channels, and the area has room, so they
stay.

The first detailed route left 35 markers, all on the M8 and M9 supply mesh: the 1.6 um straps stood
0.4 um from their neighbours, and the technology asks 1 um between wires over 1 um wide on a run of
1.8 um or more:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:VDD net:VSS
           bbox = (0.0000, 5.8000) - (501.1200, 6.2000) on Layer M8

``top_pdn.tcl`` now spaces those straps 1 um apart at the same 21.6 um pitch. The top was run again
from the floorplan and routed clean: 1,137,335 vias and 855,252 um of wire, 9,235 markers in the
first iteration and none from the fifth on. The GDS merge takes the bank's GDS from its views
folder, and the SRAMs stay empty boxes.

==================================  ===============  ===============
Routed top, extracted               Mesh at 0.4 um   Mesh at 1 um
==================================  ===============  ===============
Router DRC markers                  35               0
Setup WNS, slow                     -27.9 ps         -63.6 ps
Setup TNS                           -89.8 ps         -553.5 ps
Hold WNS, fast                      +5.8 ps          +4.8 ps
Cells                               116,178          114,937
Cell area                           16,868.9 um2     16,775.3 um2
Utilization outside the partitions  61.9%            61.7%
==================================  ===============  ===============

The second run placed a little differently, and the flash request paths below moved by 30 ps.
Its 32 failing ends are these, all at ports (depth counts cells between the port and the end,
repeaters included):

==============================================================  ========  =====  ====  ==========
Path                                                            Slack     Depth  Ends  Needs
==============================================================  ========  =====  ====  ==========
``fl_req_ready`` to ``u_front.u_flash_req.u_gate_send.u_icg``   -63.6 ps  6      1     RTL
``fl_req_ready`` to ``u_front.u_flash_req.head[1]``             -50.3 ps  11     7     RTL
``fl_rsp_valid`` to ``u_front.u_verify.u_gate_rsp.u_icg``       -43.8 ps  4      1     RTL
``scan_in[0]`` to ``u_ahb.u_slave.ahb_hresp/SI`` (hclk)         -42.0 ps  1      1     constraint
``u_front.u_flash_req.fl_req_faddr[7]`` to ``fl_req_faddr[7]``  -31.4 ps  7      4     layout
``res_ready`` to ``u_core.g_entry[3].u_entry.state_q[0]``       -16.1 ps  11     13    RTL
``fl_rsp_id[2]`` to ``u_front.u_verify.rsp_select[29]``         -4.4 ps   6      5     RTL
==============================================================  ========  =====  ====  ==========

The two clock-gate paths lose about 150 ps before they start, because a gate is clocked that much
earlier than the mean arrival that the port budget counts from, and the gate needs 66 ps of setup.
``fl_req_ready`` crosses 190 um of channel on two repeaters and then drives a gate enable and the
request queue's pointers through five to seven cells. ``res_ready`` reaches all 64 scoreboard
entries through four repeaters and six cells, and the entry registers are clocked 64 ps before the
mean. A register on each of these inputs at the spine would close them. The flash address outputs
met at global routing and lost their slack in extraction. They are left for the next run.

The flow's own drop analysis at the end reads 6.1% on VDD and 5.8% on VSS with its default
activity, against 1.5% budgeted for the top. It has not been looked into. The layout equivalence
check of the top (``make equiv-layout-hix_top``) ended without an answer after 22 minutes, as the
check of the synthesized top does, so it says nothing about the layout yet.
