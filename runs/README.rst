Layout runs
===========

Each row is a run of the layout flow that decided something, and its record beside this file gives
the paths, the cause and the change that followed. Timing is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 30 ps of setup uncertainty, on ideal clocks at placement and on the built
tree after clock tree synthesis. Hold is the worst of both corners. Global-route figures are the
router's estimates, and routed figures come from extraction with the SPEF read for each corner.
Overflow counts global-route edges with more wires than free tracks, from a trial global route up
to the tree stage and from the flow's own global route after it, and the count over the adjusted
capacity follows in brackets. DRC counts the router's markers after detailed routing. Utilization
is cells and macros over the core, and at the top it counts only the area outside the partitions.

======================================  ========  =========  ========  =========  ========  ==========  =====  =======  ============  =====
Run                                     Level     Stage      WNS (ps)  TNS (ps)   Hold      Overflow    DRC    Cells    Cell area     Util.
======================================  ========  =========  ========  =========  ========  ==========  =====  =======  ============  =====
`bank_p1_scan_sizing.rst`_              hix_bank  placement  -30.9     -111.5     +5.2      0 (635)            13,809   2,187.5 um2   63.9%
`bank_p2_chain_order.rst`_              hix_bank  placement  -75.6     -79.8      +5.3      0 (577)            13,724   2,192.0 um2   64.0%
`bank_p3_outline.rst`_                  hix_bank  placement  +10.7     0          +8.1      0 (26)             13,613   2,213.7 um2   63.8%
`bank_c1_clock_tree.rst`_               hix_bank  tree       +4.2      0          +10.0     0 (57)             15,591   2,421.1 um2   64.8%
`bank_c2_sram_clock_pins.rst`_          hix_bank  tree       +21.3     0          +10.0     0 (44)             14,204   2,291.1 um2   64.2%
`bank_p4_chain_ends.rst`_               hix_bank  placement  +39.9     0          +2.2      0 (575)            13,561   2,216.0 um2   63.8%
`bank_c3_skew_bound.rst`_               hix_bank  tree       +0.7      0          -4.8      0 (639)            14,144   2,279.8 um2   64.1%
`bank_r1_route.rst`_                    hix_bank  routed     +5.2      0          -1.1      0 (338)     0      14,897   2,353.5 um2   64.5%
`top_p1_first_place.rst`_               hix_top   placement  -189.9    -98,828    +5.0      1 (2,451)          96,400   15,276 um2    57.6%
`top_p2_channels.rst`_                  hix_top   placement  -133.0    -28,281    +6.1      0 (2)              96,454   15,208 um2    57.4%
`top_p3_new_rtl.rst`_                   hix_top   placement  -138.7    -50,221    -3.4      0 (1)              100,033  15,526 um2    58.3%
`top_c1_reachable_ends.rst`_            hix_top   placement  +12.0     0          +0.4      0 (3)              93,844   14,833.5 um2  56.4%
`top_c1_reachable_ends.rst`_            hix_top   tree       -58.5     -725       +6.0      0 (8)              100,743  15,512.7 um2  58.2%
`top_c2_clock_tree.rst`_                hix_top   placement  +2.1      0          +6.1      0 (10)             92,830   14,750.9 um2  56.2%
`top_c2_clock_tree.rst`_                hix_top   tree       -73.3     -6,530     +5.0      0 (28)             99,050   15,382.4 um2  57.9%
`top_r1_route.rst`_                     hix_top   routed     -63.6     -553.5     +4.8      0 (23)      0      114,937  16,775.3 um2  61.7%
`bank_r2_hold_eco.rst`_                 hix_bank  routed     +25.7     0          +11.3     0 (627)     0      15,264   2,375.5 um2   64.6%
`top_r2_port_registers.rst`_            hix_top   placement  +17.2     0          +0.5                         92,531   14,695.3 um2  56.0%
`top_r2_port_registers.rst`_            hix_top   routed     +28.7     0          +7.9      0 (4)       0      115,920  16,731.7 um2  61.5%
`top_r3_partition_supply.rst`_          hix_top   routed     +26.7     0          +9.1      0 (6)       0      114,656  16,641.9 um2  61.3%
`top_r4_throughput.rst`_                hix_top   routed     +10.8     0          +7.5      0 (22)      0      117,943  17,469.3 um2  63.5%
`top_e1_counter_eco.rst`_               hix_top   ECO        +10.2     0          +7.6                  0      118,077  17,477 um2    63.5%
`top_e2_flash_eco.rst`_                 hix_top   ECO 2      +9.4      0          +5.9                  0      118,691  17,533 um2    63.7%
======================================  ========  =========  ========  =========  ========  ==========  =====  =======  ============  =====

The first two bank rows are the 204.66 x 108 um floorplan, the others the 184.52 x 119.88 um one.
Top placements 1 to 3 ran under the earlier merged-mode budgets, whose test-pin trees made most of
their miss. From bank placement 4 and top clock tree 1 on, the netlists come from the current RTL
and constraints, and the top from top clock tree 2 on is timed by the routed bank's views. The ECO
rows are top route 4 changed by release 1.1's ECO, and that layout changed again by release 1.2's
ECO 2, each timed by the flow's extraction after its last repair round; their overflow is not
reported, since only the changed nets were routed again.

.. _bank_p1_scan_sizing.rst: bank_p1_scan_sizing.rst
.. _bank_p2_chain_order.rst: bank_p2_chain_order.rst
.. _bank_p3_outline.rst: bank_p3_outline.rst
.. _bank_c1_clock_tree.rst: bank_c1_clock_tree.rst
.. _bank_c2_sram_clock_pins.rst: bank_c2_sram_clock_pins.rst
.. _bank_p4_chain_ends.rst: bank_p4_chain_ends.rst
.. _bank_c3_skew_bound.rst: bank_c3_skew_bound.rst
.. _bank_r1_route.rst: bank_r1_route.rst
.. _top_p1_first_place.rst: top_p1_first_place.rst
.. _top_p2_channels.rst: top_p2_channels.rst
.. _top_p3_new_rtl.rst: top_p3_new_rtl.rst
.. _top_c1_reachable_ends.rst: top_c1_reachable_ends.rst
.. _top_c2_clock_tree.rst: top_c2_clock_tree.rst
.. _top_r1_route.rst: top_r1_route.rst
.. _bank_r2_hold_eco.rst: bank_r2_hold_eco.rst
.. _top_r2_port_registers.rst: top_r2_port_registers.rst
.. _top_e1_counter_eco.rst: top_e1_counter_eco.rst
.. _top_e2_flash_eco.rst: top_e2_flash_eco.rst
.. _top_r3_partition_supply.rst: top_r3_partition_supply.rst
.. _top_r4_throughput.rst: top_r4_throughput.rst

Both levels are routed to GDS: ``make final-bank`` and ``make final-top``, with ``grt-*`` to judge a
global route first, and ``make signoff`` builds both from a clean checkout and runs the sign-off
command and the own checks on them. Route 2 of the bank and route 4 of the top meet setup and hold
in every mode and corner, with no router DRC marker. Pictures are in ``img/``: the placed levels of
route 1 (``hix_bank_place.png``, ``hix_top_place.png``), the routed bank of route 2 and top of
route 4 with M3 and M4 (``hix_bank_final.png``, ``hix_top_final.png``), small copies of those
(``hix_bank_small.png``, ``hix_top_small.png``), and the top's static drop maps of routes 2 and 3
(``hix_top_drop_r2.png``, ``hix_top_drop_r3.png``).

`signoff_r1_whole.rst`_ records the whole sign-off runs of both levels in every mode and the own
checks on the same layouts. The bank passes sign-off. The top misses its static drop limit at the
partitions' centres (1.97% against 1.5%) and the workload goal of 950 lookups per 1,000 cycles
(926 measured), and passes the other checks.

.. _signoff_r1_whole.rst: signoff_r1_whole.rst

`signoff_r5_eco2.rst`_ records the record and release runs of release 1.2 (ECO 2 top), its excepted ends and
DRC draws, `handoff_r4_eco2.rst`_ the hand-off built from the record run and `handoff_r5_release.rst`_
those built from the release runs.

.. _signoff_r5_eco2.rst: signoff_r5_eco2.rst
.. _handoff_r4_eco2.rst: handoff_r4_eco2.rst
.. _handoff_r5_release.rst: handoff_r5_release.rst

`signoff_r2_whole.rst`_ records the whole runs after the grid and throughput changes, where the
bank passed and the top's runs did not end. `signoff_r3_release.rst`_ records the record run that
passed at both levels and the release runs of release 1.0. `handoff_r1_bank.rst`_ and
`handoff_r2_release.rst`_ list the hand-off files with their sizes.

.. _signoff_r2_whole.rst: signoff_r2_whole.rst
.. _signoff_r3_release.rst: signoff_r3_release.rst
.. _handoff_r1_bank.rst: handoff_r1_bank.rst
.. _handoff_r2_release.rst: handoff_r2_release.rst

1.25 GHz grade
--------------

The grade is release 1.2 laid out afresh at 0.8 ns (``make GRADE=1g25 BUILD=build/1g25 ...``). Its
runs share the columns above, with the flow's own timing, and sign-off's figures are in the records.

======================================  ========  =========  ========  =========  ========  =======  ============  =====
Run                                     Level     Stage      WNS (ps)  TNS (ps)   Hold      Cells    Cell area     Util.
======================================  ========  =========  ========  =========  ========  =======  ============  =====
`grade_p1_first_place.rst`_             hix_bank  placement  -57.3     -517.0     +2.6      14,941   2,284.2 um2   64.2%
`grade_p1_first_place.rst`_             hix_bank  tree       +1.5      0          +10.0
`grade_p1_first_place.rst`_             hix_top   placement  -53.5     -1,857     +0.7      96,640   15,583.9 um2  58.4%
`grade_p1_first_place.rst`_             hix_top   tree       -64.8     -5,830     +2.3      106,720  16,723.5 um2  61.5%
`grade_b1_bank_grid.rst`_               hix_bank  routed     +13.5     0          +9.4      17,180   2,531.6 um2   65.3%
`grade_t2_port_regions.rst`_            hix_top   placement  +19.7     0          +0.4      97,328   15,665.2 um2  58.7%
`grade_t2_port_regions.rst`_            hix_top   tree       -21.3     -184.8     +5.2      106,936  16,577.4 um2  61.1%
`grade_t2_port_regions.rst`_            hix_top   global     -16.7     -142.2     +0.8      126,355  18,298.5 um2  65.8%
`grade_t3_route_eco.rst`_               hix_top   routed     +0.1      0          +1.5      126,124  18,280.6 um2  65.7%
======================================  ========  =========  ========  =========  ========  =======  ============  =====

The last row is the route ECO's own reading, with the constraints read again on the routed layout.
The flow's final report, which then kept the tree stage's constraints, read -5.9 ps and +4.1 ps on
the same layout (run Grade top route). Since 75cd210 the final report reads the constraints again
on a routed layout, as the route ECO and sign-off do, and gives -1.5 ps (TNS -5.1 ps) and +9.6 ps
with the flow's extraction, where sign-off reads +3.8 ps and +4.8 ps with its own (sign-off 7).
`power_bist.rst`_ records power and drop in BIST mode of both parts, `signoff_r6_grade.rst`_ the
grade's sign-off, own checks and proofs in the working build, and `handoff_r6_grade.rst`_ its
hand-off and read-back. `signoff_r7_release.rst`_ records the record and release runs of release
1.3 from clean checkouts, and the hand-off of both parts built from the release run.

.. _grade_p1_first_place.rst: grade_p1_first_place.rst
.. _grade_b1_bank_grid.rst: grade_b1_bank_grid.rst
.. _grade_t2_port_regions.rst: grade_t2_port_regions.rst
.. _grade_t3_route_eco.rst: grade_t3_route_eco.rst
.. _power_bist.rst: power_bist.rst
.. _signoff_r6_grade.rst: signoff_r6_grade.rst
.. _handoff_r6_grade.rst: handoff_r6_grade.rst
.. _signoff_r7_release.rst: signoff_r7_release.rst

RTL freeze
----------

The RTL is frozen as of the commit that added skid buffers to the flash request and result ports
(top route 2). From then on an RTL change needs a reason from a report, a review or a failing
test, written in its commit message.

The top's RTL changed twice after the freeze: for the workload goal that sign-off 2 left open, and
for design review finding T1 (top route 4). Both reasons are in the commit messages.
