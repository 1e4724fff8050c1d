Bank route 1: global and detailed routing to GDS
================================================

The bank went on from the clock tree of bank clock tree 3 through global routing, detailed routing,
filler cells, the final report and the GDS merge (``make final-bank``). Global routing was judged
first. The router found no edge short of tracks in the end. The 338 edges over the adjusted
capacity all had free tracks, and the tightest gcell, in the logic column between ``u_mem2`` and
``u_mem1``, was filled to 110% of what detailed routing can use, with 1.1% of the die over 100%.

Setup met at global routing, and hold missed only at the heads of the scan chains, where a scan input
has 700 ps of its 900 ps outside the bank. The repair at this stage aims at the 10 ps hold margin of
the bank, cannot reach it on five ends without losing setup, and takes the buffers of those ends
back, so they stay at -6.4 ps:

.. code-block:: text

   scan_in[6] (in)                                   149.03
   rsp_valid$_SDFF_PP0_/SI (SDFHx2_ASAP7_75t_L)      193.04
   rsp_valid$_SDFF_PP0_/CLK                          184.27
   library hold time                       7.15      199.42
                                                     -6.38   slack (VIOLATED)

The same path had 29 ps of setup slack at the slow corner, enough for the few picoseconds that
hold needs. A second hold pass after it (``POST_GLOBAL_ROUTE_TCL``, ``flow/scripts/grt_post.tcl``) aims at a
smaller margin and takes only what setup leaves. At zero it closed four of the five ends, and
extraction then moved them by up to 1.5 ps, so the pass now aims at 3 ps.

Detailed routing finished clean after five iterations (1,352 markers in the first, 0 from the fifth
on) in about 4 seconds on 4 threads, with 242,511 um of wire and 166,718 vias. The ASAP7 platform
has no metal fill rules, so the finish stage copies the routed database and the GDS merge adds the
cell layouts. The SRAMs have no layout and stay empty boxes (``GDS_ALLOW_EMPTY``).

===================================  ===========  ===========  ===========  ===========
                                     Global       Global       Routed,      Routed,
                                     route, no    route, pass  pass at 0    pass at 3
                                     second pass  at 0 ps      (SRAM leaf   (final)
                                                               copies)
===================================  ===========  ===========  ===========  ===========
Setup WNS, slow                      +0.5 ps      +0.6 ps      +4.2 ps      +5.2 ps
Setup TNS                            0            0            0            0
Hold WNS, fast                       -6.4 ps      -5.8 ps      +2.2 ps      -1.1 ps
Hold TNS                             -14.2 ps     -5.9 ps      0            -1.1 ps
Router DRC markers                   n/a          n/a          0            0
Cells                                14,868       15,051       15,051       14,897
Cell area                            2,359.9 um2  2,375.6 um2  2,375.6 um2  2,353.5 um2
Utilization                          64.5%        64.6%        64.6%        64.5%
===================================  ===========  ===========  ===========  ===========

Figures at global route are the router's own estimates; routed figures come from extraction, with
the SPEF read for each corner on its own.

The final hold miss is ``scan_in[0]`` into ``u_mem0.read_pending``, the head of chain 0, whose clock
branch has no clock gate while the mean-arrival reference pin sits behind one. The two branches
scale differently between the corners, and at the fast corner the head flop is clocked 17 to 42 ps
after the reference. Setup on the same path has 13 ps at global route, not enough for the hold
delay at the slow corner's price. The window is a matter of the scan input budget, and is reported
with the open items.

The routed netlist (``6_final.v``), with the SRAM clock buffers of bank clock tree 3, was proved
equal to the RTL by ``tools/equiv.sh`` with ``scan_en`` held at 0, as the placed one is by
``make equiv-layout-hix_bank``.

The views for the top (LEF and Liberty at slow, typical and fast, one corner a session) are now
written from this routed database with its SPEF. Their clock tree delay is 230 to 284 ps at the slow
corner and 126 to 162 ps at the fast one for a sharp edge. The flow's own drop analysis at the end
of the run reads 4.1% on VDD and 3.6% on VSS with its default activity, against 1.0% budgeted for a
partition. It was not looked into further in this run.
