Bank clock tree: the trial that makes the top's views
=====================================================

The top is timed by views of the bank written from the clock tree stage, so the bank went one stage
past placement. The SRAM clock pins come off the clock net before the tree is built and join the
leaf net of their own read-capture register after it (``cts_pre.tcl``, ``cts_post.tcl``). The tree
is estimated on M5. After the tree, the SDC is read again with ``::clock_tree_built`` set, so the
port budgets count from the mean arrival at the registers, and setup and hold are repaired with a
10 ps hold margin.

The first try, on the 204.66 x 108 um floorplan, ended at -9.0 ps setup and -41.6 ps hold. The hold
misses all ran from ``bist_mode`` to the SRAM inputs through the collar muxes:

.. code-block:: text

   Startpoint: bist_mode (input port clocked by clk)
   Endpoint: u_mem1.u_macro (rising edge-triggered flip-flop clocked by clk)   -41.65   slack (VIOLATED)

``bist_mode`` is a static pin, held by case analysis in every sign-off mode, and only the merged flow
mode gives it a minimum input delay of 0. On the current floorplan and netlist the repair met it, but
the flow spends hold buffers on a path that never toggles in use.

==================  ================  ================
                    First try         Current
==================  ================  ================
Die                 204.66x108        184.52x119.88
Setup WNS, slow     -9.0 ps           +4.2 ps
Setup TNS, slow     -25.7 ps          0
Hold WNS            -41.6 ps          +10.0 ps
Hold buffers        3,787             1,932
Clock buffers       193               174
Cells               16,782            15,591
Utilization         66.3%             64.8%
==================  ================  ================

Most hold buffers sit on SRAM inputs, whose hold time the macros need at every corner. The tree
was built without a skew bound, and its insertion delay against the 360 ps partition budget has not
been measured yet. The views (LEF, and Liberty at the slow, fast and typical corners) are written
one corner a session from an SDC without ``set_driving_cell``.
