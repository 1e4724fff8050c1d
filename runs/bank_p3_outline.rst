Bank placement 3: outline for the top's 2:1 die
===============================================

The top synthesized to 89,786 cells and 14,560 um2 after the scan swap, well over the 35,000 cells
that the floorplan was planned for, so its spine must be wider than 85 um. With the 204.66 x 108 um
bank the die would have been about 2.5:1. We kept the bank at 62% and made it taller and narrower
instead: the logic columns beside the SRAM pairs went from 12.96 to 9.72 um, and the die became
184.52 x 119.88 um. Two copies and a 10.8 um channel then give a die 250.56 um high, and a 2:1
outline leaves a 122 um spine. The derivation is in ``flow/hix_bank/config.mk``.

A column of 9.72 um leaves 7.56 um rows between the macro halos. They get a tap at each end from
the end caps, so no cell is more than 3.8 um from a tap, and the early sign-off run passed the tap
rule on all 13,613 cells.

====================  ===========  ===========
                      Before       After
====================  ===========  ===========
Die                   204.66x108   184.52x119.88
Utilization, start    62.0%        61.8%
Setup WNS, slow       +28.5 ps     +10.7 ps
Setup TNS, slow       0            0
Hold WNS              +5.4 ps      +8.1 ps
Cells                 13,194       13,613
Cell area             2,155.6 um2  2,213.7 um2
Edges over capacity   277          26
====================  ===========  ===========

The floorplan check passes on this database (every item, 16 chains of 185 and 186 flops), and
``signoff run --early`` gives SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc
passing. The picture is ``runs/img/hix_bank_place.png``.
