Hand-off 3: release 1.1 views and their read-back
=================================================

``make handoff`` packed the bank and the ECO top from the layouts and sign-off runs of a sign-off
4 checkout, and ``make handoff-readback`` then read the top's views back in a session of its own,
as a chip integrator would (Layout flow notes, section Hand-off).

Both targets ran twice. First in the record run's checkout, after its sign-off, where the first try
stopped (below); then, with that fixed, in the release run's checkout moved to commit cc54e49, the
record of that run. There ``make handoff`` took 1.6 minutes and wrote 32 files and the manifest
from a clean commit, and ``make handoff-readback`` took 8 seconds and ended ``READBACK PASS``. The
two hand-offs differ only in the GDS and SPEF files, whose headers carry the date of their
stream or extraction; all other 24 files are identical, and the read-back reports are the same.

Views
-----

The hand-off holds 32 files and the manifest: the bank's 15 of release 1.0 and 17 of the ECO top,
the port budgets ``hix_top_budgets.txt`` being new. The manifest records both levels' sign-off as
PASS with every check run, and that none of the 48 and 61 inputs that sign-off read had changed
since. The top's LEF, pin order file and scan descriptions are byte for byte those of release 1.0,
as the frozen checks of sign-off lead one to expect. Its GDS, netlist, SPEF, SDC of each mode,
Liberty models and BIST table are new. The SDC of each mode is written from
``constraints/hix_top_eco1.sdc``.

A first ``make handoff`` stopped in the top's model session. That session used to read a copy of
the constraints with the ``set_driving_cell`` lines taken out, and the copy of the ECO top's
constraints could not find the 1.0 file that it sources. The session now reads the constraints
where they stand with ``set_driving_cell`` passed over (commit 6bac8f9). On the 1.0 top it gives
the release's three Liberty models, LEF and SDC byte for byte.

Read-back
---------

The chip side places the LEF in an empty floorplan 20 um larger than the block on every side,
times it with the slow and fast Liberty models and the func-mode budgets as external delays on
propagated clocks, and reports each port's worst setup and hold slack. The flat side times the
routed ECO top with sign-off's SS and FF parasitics and ``constraints/hix_top_eco1.sdc`` in func
mode. The tolerance is 10 ps on a port's worst slack.

.. code-block:: text

   Timing: 2558 port checks compared at slow, fast, 154 without a timed path on either side,
           2 clock ports not compared (clk, hclk)
   Pins: 682 LEF pins against 680 netlist ports, the Liberty models of slow, fast, and 680 pins and
         90 supply straps of the pin order file
   Misses: 0 open, 559 known
   READBACK PASS

Every pin agrees: names, directions and bus widths of the LEF, both models and the netlist, and
each pin's edge, offset, layer and size in the pin order file. The timing differences over 10 ps
fall in three classes, each listed with its cause in ``flow/handoff_misses.txt``:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Largest difference
     - Cause
   * - outputs (``scan_out``, ``res_*``, ``fl_req_*``, ``fl_rsp_ready``, ``key_ready``,
       ``ahb_hreadyout``, ``ahb_hresp``)
     - +21.7 ps (``scan_out[36]``, SS hold), +21.4 ps (``res_faddr[27]``, SS setup)
     - the models leave out the 5% derates and cannot give back clock reconvergence pessimism, so
       the chip side reads more slack than flat timing
   * - inputs (``key_data``, ``fl_rsp_data``, ``fl_rsp_id``, ``key_faddr``, ``scan_in``)
     - -22.2 ps setup and +20.9 ps hold (``key_data[74]``, SS)
     - the port's wire is one lumped pin capacitance in the model, and the early derate is left
       out
   * - ``rst_n``
     - +371 ps (SS), +199 ps (FF)
     - its 900 ps bound ignores clock latency, and the model's recovery arc already has the
       insertion taken off; the chip must keep the bound from the pin to the synchronizer

Where the chip side reads more slack, the chip must keep that margin itself; the integration page
says so. Every check of the read-back was seen to fail once on a bad copy of the views (Layout
flow notes, section Hand-off).

Not checked here: only func mode and the SS and FF models were read back; a port is compared by
its worst slack only; the chip's wires are ideal; no chip-level tool other than this session has
read the views.
