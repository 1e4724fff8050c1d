Layout runs
===========

Each row is a run of the layout flow that decided something, and its record beside this file gives
the paths, the cause and the change that followed. Timing is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 30 ps of setup uncertainty, on ideal clocks at placement and on the built
tree after clock tree synthesis. Hold is the worst of both corners. Overflow counts global-route
edges with more wires than free tracks, from a trial global route of the placed database, and the
count over the adjusted capacity follows in brackets. No run has been routed in detail yet, so no
DRC count exists. Utilization is cells and macros over the core, and at the top it counts only the
area outside the partitions.

======================================  ========  =========  ========  =========  ========  ==========  =======  ===========  =====
Run                                     Level     Stage      WNS (ps)  TNS (ps)   Hold      Overflow    Cells    Cell area    Util.
======================================  ========  =========  ========  =========  ========  ==========  =======  ===========  =====
`bank_p1_scan_sizing.rst`_              hix_bank  placement  -30.9     -111.5     +5.2      0 (635)     13,809   2,187.5 um2  63.9%
`bank_p2_chain_order.rst`_              hix_bank  placement  -75.6     -79.8      +5.3      0 (577)     13,724   2,192.0 um2  64.0%
`bank_p3_outline.rst`_                  hix_bank  placement  +10.7     0          +8.1      0 (26)      13,613   2,213.7 um2  63.8%
`bank_c1_clock_tree.rst`_               hix_bank  tree       +4.2      0          +10.0     0 (57)      15,591   2,421.1 um2  64.8%
`bank_c2_sram_clock_pins.rst`_          hix_bank  tree       +21.3     0          +10.0     0 (44)      14,204   2,291.1 um2  64.2%
`top_p1_first_place.rst`_               hix_top   placement  -189.9    -98,828    +5.0      1 (2,451)   96,400   15,276 um2   57.6%
`top_p2_channels.rst`_                  hix_top   placement  -133.0    -28,281    +6.1      0 (2)       96,454   15,208 um2   57.4%
`top_p3_new_rtl.rst`_                   hix_top   placement  -138.7    -50,221    -3.4      0 (1)       100,033  15,526 um2   58.3%
======================================  ========  =========  ========  =========  ========  ==========  =======  ===========  =====

The first two bank rows are the 204.66 x 108 um floorplan, the others the 184.52 x 119.88 um one.
At the top, most of the miss is on test pins under the merged flow mode (``scan_en``, ``bist_mode``
and the partition scan pins). The functional paths alone miss by 52.8 ps in placement 2 and by
111.2 ps in placement 3, whose netlist came from newer RTL.

.. _bank_p1_scan_sizing.rst: bank_p1_scan_sizing.rst
.. _bank_p2_chain_order.rst: bank_p2_chain_order.rst
.. _bank_p3_outline.rst: bank_p3_outline.rst
.. _bank_c1_clock_tree.rst: bank_c1_clock_tree.rst
.. _top_p1_first_place.rst: top_p1_first_place.rst
.. _top_p2_channels.rst: top_p2_channels.rst
.. _top_p3_new_rtl.rst: top_p3_new_rtl.rst
.. _bank_c2_sram_clock_pins.rst: bank_c2_sram_clock_pins.rst

Pictures of the placed levels are in ``img/`` (``hix_bank_place.png``, ``hix_top_place.png``),
drawn by OpenROAD from the DEF of each placed database.

On the last placed database of each level, the floorplan check (``make check-floorplan``) passes,
and ``signoff run --early`` gives SIGNOFF PARTIAL, with lock, placement (taps), exceptions,
constrained and sdc passing.

Not run yet
-----------

Neither level has been routed, so there is no DRC count, extraction or routed timing. The top has
not been through clock tree synthesis or hold repair, and the bank's views come from its clock
tree stage, not from a routed block. The power grids have not been checked for drop or for the via
rules at sign-off, and no scan shift simulation has been run through the stitched chains.
