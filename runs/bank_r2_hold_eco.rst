Bank route 2: hold ECO after routing and a narrower scan input budget
======================================================================

Bank route 1 missed hold at the fast corner by 1.1 ps in the flow's extraction, and by 1.5 ps in
sign-off's, on the head of scan chain 0:

.. code-block:: text

   scan_in[0] (in)                                   0.1351
   hold6499/Y .. hold6501/Y, input82/Y               0.1865
   u_mem0.read_pending$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
   u_mem0.read_pending$_DFF_P_/CLK                   0.1713
   library hold time                       0.0088    0.1880
                                                    -0.0015   slack (VIOLATED)

The head flop is clocked 37 ps after the mean arrival that the port budget counts from, so its
input needs about 54 ps of wire and buffers at FF. The same four buffers take 131 ps at SS, where
the 700 ps input budget left the path 9.4 ps of setup slack. The window was too narrow for one
more buffer at both corners, and the stock hold repair gave the end up (RSZ-0064). Run on the
routed wires, it then spent 42 buffers on other paths and cost 30 ps of setup.

We made two changes. The bank's ``scan_in`` budget is now 600 ps in the capture modes, which still
leaves the top 300 ps for its wiring from the die edge, and is the only constraint that changed.
After detailed routing, ``flow/scripts/route_eco.tcl`` extracts the routed wires and puts one
buffer in front of each end that misses hold by the ECO margin (4 ps), where the end's setup
slack is at least 30 ps, then reroutes only the nets it touched. With the new budget the repair at
global routing already closes the chain heads, so the ECO finds nothing to do on the bank
(``route_eco.tcl: extracted worst hold 11.3 ps, setup 25.9 ps``). On route 1's database it put in
the two buffers and routed them with no DRC marker.

=====================================  ===================  ===================
Bank, routed                           Route 1              Route 2
=====================================  ===================  ===================
Setup WNS, slow, flow extraction       +5.2 ps              +25.7 ps
Hold WNS, fast, flow extraction        -1.1 ps              +11.3 ps
Setup WNS, sign-off, every mode        +3.9 ps              +34.2 ps
Hold WNS, sign-off, every mode         -1.5 ps              +11.1 ps
Router DRC markers                     0                    0
Cells                                  14,897               15,264
Cell area                              2,353.5 um2          2,375.5 um2
Utilization                            64.5%                64.6%
=====================================  ===================  ===================

Sign-off's whole run of the bank on route 2 (the bank's figures in runs/signoff.csv) passes every
check: static drop 0.69% against 1.0%, 60.4 mW at SS on the workload, clock latency 270 ps and
skew 35 ps among the bank's registers, DRC, LVS, gate simulation from four starts, 99.2% of lines
and 98.0% of branches, and 90% and 95% of the mutants. The layout does not depend on the thread
count: the routed reports were the same at four, six and eight threads.

The ECO's setup floor of 30 ps is a guess that has not been needed on either level yet.
