Hand-off 6: the 1.25 GHz grade
==============================

``make handoff-1g25`` packed the grade's views from the layouts in ``build/1g25`` and the record
runs of sign-off 6 (``build/signoff/hix_bank_1g25``, ``build/signoff/hix_top_1g25``), at commit
3b18763 with the records of this file and two documents not yet committed, and ``make
readback-1g25`` read the top's views back. The 1.11 GHz part's hand-off was not built again: its
layouts are release 1.2's, whose hand-off 5 stands (run record Hand-off 5).

The read-back passed with no port over the 1 ps bound:

.. code-block:: text

   Timing: 5116 port checks compared in func, bist at slow, fast, 308 without a timed path on either
   side, 0 on one side only, 2 clock ports not compared (clk, hclk)
     func slow: largest optimism +0.23 ps at fl_rsp_data[72] hold, largest pessimism -28.41 ps at ahb_hrdata[20] hold
     func fast: largest optimism +0.17 ps at fl_rsp_data[72] hold, largest pessimism -15.09 ps at fl_req_faddr[2] hold
     bist slow: largest optimism +0.23 ps at fl_rsp_data[72] hold, largest pessimism -28.41 ps at ahb_hrdata[20] hold
     bist fast: largest optimism +0.17 ps at fl_rsp_data[72] hold, largest pessimism -15.09 ps at fl_req_faddr[2] hold
   Misses: 0 open, 0 known
   READBACK PASS

The pin order files of both levels, comment lines aside, equal those of the 1.11 GHz part's
hand-off in the working build. The bank's LEF differs from the 1.11 GHz bank's only by the SLVT
implant layers among its obstructions.

Manifest, as ``make handoff-1g25`` wrote it (``build/1g25/handoff/manifest.txt``), without its
checksums:

.. code-block:: text

   hix_bank/hix_bank.gds                29290364  gds
   hix_bank/hix_bank.lef                   32604  views
   hix_bank/hix_bank.v                   1869378  netlist
   hix_bank/hix_bank_FF.spef            30196678  spef
   hix_bank/hix_bank_SS.spef            30196678  spef
   hix_bank/hix_bank_TT.spef            30196678  spef
   hix_bank/hix_bank_bist.sdc              83554  sdc
   hix_bank/hix_bank_fast.lib             520150  views
   hix_bank/hix_bank_func.sdc              83554  sdc
   hix_bank/hix_bank_pins.txt              13138  pins
   hix_bank/hix_bank_scan.txt               1758  scan
   hix_bank/hix_bank_scan_cells.txt       145914  scan
   hix_bank/hix_bank_shift.sdc             83997  sdc
   hix_bank/hix_bank_slow.lib             504819  views
   hix_bank/hix_bank_typical.lib          509125  views
   hix_top/hix_top.gds                 202041846  gds
   hix_top/hix_top.lef                    116512  lef
   hix_top/hix_top.v                    19697390  netlist
   hix_top/hix_top_FF.spef             215621673  spef
   hix_top/hix_top_SS.spef             215621673  spef
   hix_top/hix_top_TT.spef             215621673  spef
   hix_top/hix_top_bist.sdc               336311  sdc
   hix_top/hix_top_bist.txt                 4672  bist
   hix_top/hix_top_bist_fast.lib         1780072  liberty
   hix_top/hix_top_bist_slow.lib         1770801  liberty
   hix_top/hix_top_bist_typical.lib      1784968  liberty
   hix_top/hix_top_budgets.txt            233962  budgets
   hix_top/hix_top_fast.lib              1779920  liberty
   hix_top/hix_top_func.sdc               336311  sdc
   hix_top/hix_top_pins.txt                44599  pins
   hix_top/hix_top_scan.txt                 5407  scan
   hix_top/hix_top_scan_cells.txt        2286344  scan
   hix_top/hix_top_shift.sdc              346227  sdc
   hix_top/hix_top_slow.lib              1770715  liberty
   hix_top/hix_top_typical.lib           1784809  liberty
