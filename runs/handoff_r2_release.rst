Hand-off 2: both levels from the release run
=============================================

``make handoff THREADS=4`` ran in the clean checkout of the release run (commit 9c82aa2) after
``make signoff`` with ``--release`` had passed at both levels and every own check had passed. It
took 2 minutes and wrote 31 files and the manifest (5,638 bytes) into ``build/handoff/``. The
manifest's head gives the commit and both verdicts:

.. code-block:: text

   # Hand-off of hix_top, built from commit 9c82aa2ee37ada025cce778750921b564964955e (clean at the time)
   # hix_bank: sign-off PASS, every check run; its 48 inputs under build, constraints, rtl unchanged since
   # hix_top: sign-off PASS, every check run; its 53 inputs under build, constraints, rtl unchanged since

The files, with their sizes in bytes:

.. code-block:: text

      26624910  hix_bank/hix_bank.gds
         32506  hix_bank/hix_bank.lef
       1790372  hix_bank/hix_bank.v
      28875588  hix_bank/hix_bank_FF.spef
      28875588  hix_bank/hix_bank_SS.spef
      28875588  hix_bank/hix_bank_TT.spef
         86742  hix_bank/hix_bank_bist.sdc
        526325  hix_bank/hix_bank_fast.lib
         86742  hix_bank/hix_bank_func.sdc
         13138  hix_bank/hix_bank_pins.txt
          1758  hix_bank/hix_bank_scan.txt
        145914  hix_bank/hix_bank_scan_cells.txt
         87205  hix_bank/hix_bank_shift.sdc
        517375  hix_bank/hix_bank_slow.lib
        520397  hix_bank/hix_bank_typical.lib
     191089474  hix_top/hix_top.gds
        116392  hix_top/hix_top.lef
      18970277  hix_top/hix_top.v
     200507755  hix_top/hix_top_FF.spef
     200507755  hix_top/hix_top_SS.spef
     200507755  hix_top/hix_top_TT.spef
        343957  hix_top/hix_top_bist.sdc
          4658  hix_top/hix_top_bist.txt
       1749987  hix_top/hix_top_fast.lib
        343957  hix_top/hix_top_func.sdc
         44599  hix_top/hix_top_pins.txt
          5419  hix_top/hix_top_scan.txt
       2285901  hix_top/hix_top_scan_cells.txt
        346638  hix_top/hix_top_shift.sdc
       1766443  hix_top/hix_top_slow.lib
       1778525  hix_top/hix_top_typical.lib

The same target had also run in the record run's checkout (commit fcc5508). Compared by checksum,
every file of the two hand-offs is equal except the GDS and SPEF files, and those differ only in
their time stamps (the SPEF's ``*DATE`` line, and the dates of the GDS library and cell records,
which were compared with the dates left out). The three SPEF files of a level are equal, because the kit has one set of extraction rules. The
top's timing models differ by corner, as each was written in a session of its own (the clock to
``res_valid`` rises in 686 to 1,035 ps at SS, 483 to 793 ps at TT and 370 to 659 ps at FF over
the load table). Nothing of the hand-off is committed. The files were not read by a tool of the
chip level, so the views are checked only as far as ``make handoff`` itself checks them.
