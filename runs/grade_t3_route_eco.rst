Grade top route: the route ECO on the extracted wires
=====================================================

Top placement 2's run D was routed with no DRC marker and missed setup by 44.5 ps in the flow's
extraction (run Grade top placement 2). Every failing path was a flash input, padded by hold buffers
for a clock that routing then brought about 70 ps earlier. The grade's route ECO (``route_eco.tcl``
after detailed routing, grade settings only) was built up over four routes of the same placement
and tree, each read at sign-off with ``--only slack``:

======================================  ============  ===========  ==========================================
Route                                   Flow setup    Flow hold    Sign-off slack
======================================  ============  ===========  ==========================================
1: no ECO                               -44.5         +4.1         not run
2: trim at 10 ps, SLVT swap             -1.8          -0.1         setup met, hold -5.2 ps at FF (31 ends)
3: trim at 20 ps, SLVT swap             -1.8          +0.6         setup met, hold -4.2 ps at FF (18 ends)
4: route 2 with the two steps below     +0.1          +1.5         63 of 63 items met
======================================  ============  ===========  ==========================================

- Trim (``hold_trim.tcl``): on each end that fails setup, the repair's hold buffers that drive that
  end alone come off, as many as its hold slack at FF pays for with the margin to spare. Route 2
  took 293 buffers off 182 ends and routed their nets again. ``rsp_data[23]`` had run through six
  BUFx2 (180 ps at SS) with +43.6 ps of hold at FF.
- SLVT swap (``vt_swap.tcl``): the last misses take SLVT masters, which keep every footprint and pin,
  so no wire moves (39 cells in route 2, 31 in route 4).
- Route 3 kept 20 ps of hold instead of 10, since sign-off read the hold of the ``fl_req_ready``
  inputs 15 ps below the flow. Sign-off still missed hold there, by 4.2 ps, and read setup 16 to
  36 ps better than the flow on the same ends. So the difference was not the wires.
- Route 4 read the constraints again and mended hold by thresholds, and found the cause. A stage's constraints are written out with the register that the port
  budgets count from (the one nearest the mean clock arrival) fixed when they were read, after the
  tree was built. Routing moved the arrivals, and sign-off, reading the constraints on the routed
  layout, takes another register, whose clock came earlier. The grade's ECO now reads its
  constraints again on the extracted wires, as sign-off does: setup and hold at
  ``fl_req_id[4]`` then read +7.7 and -3.0 ps against sign-off's +16.4 and -4.2 ps. Hold misses are
  mended by stepping cells on the hold path from SLVT to LVT or LVT to RVT where no setup path
  through the cell falls under 2 ps (``hold_vt.tcl``: 17 steps, 27 ends mended), because a BUFx2
  costs 30 ps of setup that these ends do not have.

With route 4 the trim took 232 buffers off 180 ends and the swap 31 cells, and the routed top met
setup and hold in every mode and corner at sign-off. The 1.11 GHz part's route ECO is unchanged:
each step runs only under the grade's settings.

.. image:: img/hix_top_1g25_small.png
   :width: 600
