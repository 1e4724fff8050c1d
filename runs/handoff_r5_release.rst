Hand-off 5: release 1.2, built from sign-off 5's release runs
=============================================================

``make handoff`` and ``make handoff-readback`` at ``THREADS=4`` with ``HOME`` unset, in the clean
checkouts of both release runs (22c1371 in ``/work/rel12`` and d6b3239 in ``/work/rel12b``), on the
ECO 2 top and the bank as each run built and signed them off. The views of d6b3239 are those of
release 1.2. Each hand-off ended with its manifest of 35 files and its read-back passed:

.. code-block:: text

   handoff_manifest: 35 files listed in /work/rel12b/build/handoff/manifest.txt at d6b32394eac1 (clean)
   Timing: 5116 port checks compared in func, bist at slow, fast, 308 without a timed path on
   either side, 0 on one side only, 2 clock ports not compared (clk, hclk)
     func slow: largest optimism +0.22 ps at fl_rsp_data[89] setup, largest pessimism -39.37 ps at scan_out[4] hold
     func fast: largest optimism +0.08 ps at key_faddr[27] hold, largest pessimism -20.84 ps at scan_out[1] hold
     bist slow: largest optimism +0.22 ps at fl_rsp_data[89] setup, largest pessimism -39.37 ps at scan_out[4] hold
     bist fast: largest optimism +0.08 ps at key_faddr[27] hold, largest pessimism -20.84 ps at scan_out[1] hold
   READBACK PASS

The read-back reports of both release checkouts and of hand-off 4 (the record run's) are the same
line for line, apart from the checkout's path. Of the 35 files, 27 have the same checksum in all
three hand-offs. The other eight are the GDS and the three SPEF files of each level. The SPEF files
differ only in their ``*DATE`` line. For the GDS files, a cell-by-cell comparison of the layouts in
KLayout, run once on the two release hand-offs, found them equal for both levels, so their bytes
differ outside the layout data, such as the time stamps. Hand-off 4's GDS files were not compared
that way. The per-class pessimism of the hand-off description (section Pessimism that remains) comes
from hand-off 4 and holds for these views unchanged.

Not run: the TT models and shift mode are not read back, and no chip-level tool other than the
project's read-back has read the views.
