Bank placement 4: chain ends at the scan pins
==============================================

This run took the current RTL (11,388 cells and 2,961 registers from synthesis) and the merged-mode
budgets that give ``scan_in`` and ``scan_out`` 700 ps at the partition edge. That leaves the bank
200 ps of the period for a scan port, less 30 ps of setup uncertainty and the clock derates.

The first clock tree on the old chain order missed on both scan ports. A chain started or ended
wherever its run of the Hilbert curve did, so the port wire crossed the block:

.. code-block:: text

   u_mem3.rdata[85]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)        303.15
   output182/Y (BUFx12f_ASAP7_75t_L)                          445.28
   scan_out[1] (out)                                          453.72
   -700.00  output external delay                    -7.22   slack (VIOLATED)

   scan_in[14] (in)  ->  u_mem4.rdata[74]$_DFFE_PP_/SI        -5.69   slack (VIOLATED, hold, fast)

The hold miss is the same window seen from the other side. With the first flop far from the pin,
the path needs a long buffered wire for setup, and the repair cannot then add the delay that hold
asks for.

``scan_stitch.tcl`` now takes, for every chain, the clk flop nearest its ``scan_out`` pin as the last
flop and the one nearest its ``scan_in`` pin as the first, and cuts the rest of the curve into runs
as before. Each run is turned to start at the end nearer its first flop. The chain that the hclk
flops head (at the top) keeps them in front. Lengths still differ by one flop at most (16 chains of
185 and 186 flops).

==================================  ===============  ===============
Clock tree stage, slow and fast     Old chain ends   Ends at the pins
==================================  ===============  ===============
Setup WNS                           -7.2 ps          +0.1 ps
Setup TNS                           -11.2 ps         0
Hold WNS                            -5.7 ps          -1.4 ps
Cells                               14,098           14,140
==================================  ===============  ===============

The placed database on the new order reads +39.9 ps of setup slack on ideal clocks (13,561 cells,
2,216.0 um2, 63.8% of the core). Its trial global route has 575 edges over the adjusted capacity,
against 26 on the old netlist, and all of them have free tracks. The tightest gcell is in the logic
column between ``u_mem2`` and ``u_mem1``, not at the pins.

The hold window on the scan inputs did not close at this stage. It is followed in bank route 1.
