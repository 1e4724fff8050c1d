Hand-off 4: release 1.2, built from sign-off 5's record run
==========================================================

``make handoff`` and ``make handoff-readback`` at ``THREADS=4`` with ``HOME`` unset, in the record
run's clean checkout (c144d5e, ``/work/rec12b``), on the ECO 2 top and the bank as that run built
and signed them off. The hand-off ended with its manifest, and the read-back passed:

.. code-block:: text

   rule: chip slack minus flat slack at most 1.0 ps at every port, check, corner and mode
   Timing: 5116 port checks compared in func, bist at slow, fast, 308 without a timed path on
   either side, 0 on one side only, 2 clock ports not compared (clk, hclk)
     func slow: largest optimism +0.22 ps at fl_rsp_data[89] setup, largest pessimism -39.37 ps at scan_out[4] hold
     func fast: largest optimism +0.08 ps at key_faddr[27] hold, largest pessimism -20.84 ps at scan_out[1] hold
     bist slow: largest optimism +0.22 ps at fl_rsp_data[89] setup, largest pessimism -39.37 ps at scan_out[4] hold
     bist fast: largest optimism +0.08 ps at key_faddr[27] hold, largest pessimism -20.84 ps at scan_out[1] hold
   READBACK PASS

No port of the 1.2 models reads more slack at the chip than flat timing of the ECO 2 database by
more than the 1 ps of rounding, and ``flow/handoff_misses.txt`` lists no timing miss. The largest
pessimism is at the scan outputs and ``ahb_hrdata`` (24.6 ps at SS), where flat timing takes clock
reconvergence pessimism off against the budget's reference register and the chip cannot. The
per-class figures of the hand-off description (section Pessimism that remains) come from release
1.1's database and were not rewritten from this run. The release run's hand-off is still to come.
