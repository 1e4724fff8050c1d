Hand-off 1: the bank's views from sign-off 2
============================================

``make handoff-hix_bank`` ran in the clean checkout of sign-off 2 (commit 1f61737), after the
bank's run with ``--record`` had passed, and wrote these files into ``build/handoff/hix_bank/`` in
13 seconds. The top's part (``make handoff-hix_top``) and the manifest of ``make handoff`` need
the top's completed sign-off run, which had not ended when this record was written, so they were
not run on this release. The three SPEF files are equal, because the kit has one set of
extraction rules.

.. code-block:: text

       26624910  hix_bank.gds
          32506  hix_bank.lef
        1790372  hix_bank.v
       28875588  hix_bank_FF.spef
       28875588  hix_bank_SS.spef
       28875588  hix_bank_TT.spef
          86742  hix_bank_bist.sdc
         526325  hix_bank_fast.lib
          86742  hix_bank_func.sdc
          13138  hix_bank_pins.txt
           1758  hix_bank_scan.txt
         145914  hix_bank_scan_cells.txt
          87205  hix_bank_shift.sdc
         517375  hix_bank_slow.lib
         520397  hix_bank_typical.lib
