Bank placement 1: scan flops left unsized
=========================================

The first placement of ``hix_bank`` used a 204.66 x 108 um die with 12.96 um logic columns between
the SRAM pairs, started at 62.0% and missed setup by 31 ps at the slow corner. Every failing path
started at a read-capture register of one SRAM and ended at the uncorrectable-word flags of cycle 6:

.. code-block:: text

   u_mem2.rdata[87]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)   12.60 fF  199.93 ps slew  161.42 ps
   ...
   c6_uncorrectable[5]$_DFF_P_/D                                    -30.94   slack (VIOLATED)

The capture registers stand beside their macro, the ECC logic beside the spine-facing edge, so each
one drives a long wire. The scan swap makes them ``SDFHx1``, and the platform lists ``SDF*`` as
don't-use, so repair could neither size them up nor down. We now pass our own don't-use list to the
flow (``flow/flow.mk``), with the scan flops left free. The synthesis script still keeps them out,
because the swap is done by the layout flow.

====================  ===========  ===========
                      Before       After
====================  ===========  ===========
Setup WNS, slow       -30.9 ps     -75.6 ps
Setup TNS, slow       -111.5 ps    -79.8 ps
Hold WNS              +5.2 ps      +5.3 ps
Cells                 13,809       13,724
Cell area             2,187.5 um2  2,192.0 um2
Edges over capacity   635          577
====================  ===========  ===========

The capture paths closed, and a new worst path appeared at ``scan_out[0]``: see bank placement 2.
Overflow counts global-route edges over the adjusted capacity. Every one still had free tracks.
