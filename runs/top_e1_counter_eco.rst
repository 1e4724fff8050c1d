Top ECO 1: counters that clear on read
======================================

Release 1.1 changes the top by an ECO on the routed database of release 1.0 (top route 4, as the
release run built it): ECC_CORRECTED, ECC_UNCORRECTABLE and FLASH_DROPPED clear when read, and ID
reads 0x48495802. ``eco/eco1/README.rst`` describes the stage and its files; this record gives
what the runs showed. Commands: ``make eco-top`` (the stage), ``make eco-except``, ``make
equiv-eco``, ``make eco-unit``, and sign-off of ``signoff/hix_top_eco1.toml``.

Start
-----

The ECO begins by checking the rebuilt 1.0 routed top and bank against the release's checksums
(``eco/eco1/start.sha256``). The routed netlist of the top (sha256 ``390219e9...``) is the one of
the release's hand-off, and its DEF ``dcd1009f...``, bank netlist ``dae2c06a...`` and bank DEF
``55ed75d6...`` are those of the release run at 9c82aa2. Every ECO run of this record started
from files that passed that check.

Synthesis of the patched copy gave the same 22,237 registers with the same names. The 105 pins
listed in ``registers.txt`` have new cones of 433 cells, against 408 in the start's synthesized
cones, reading 135 boundary nets (118 register outputs and 17 ports).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 48

   * - Run
     - Setup (ps)
     - Hold (ps)
     - What it showed
   * - start, flow extraction
     - +10.8
     - +7.5
     - release 1.0 as routed; the counters' data pins had 126 to 161 ps of setup slack
   * - first RTL patch, one repair on estimated wires
     - -17.6
     - +7.5
     - a first try, with only the start cells dont-touch and global-route estimates on every net,
       had repaired all over the die (1,161 buffers, 1,062 resizes); with the start's nets
       dont-touch too and their extracted wires kept, repair added 3 buffers and 2 hold buffers,
       but the counters stayed short
   * - repair margin 30 ps
     - +6.9
     - +7.5
     - met, but a review fault (E1) changed the patch and the resynthesized cones came out slower
   * - E1 fix, one repair (margin 30, then 60, then more area allowed)
     - -15.7 to -17.8
     - +7.6
     - the all-ones prefix of each count built as a chain of OR gates; the counters' gated clock
       arrives 68 ps earlier than the step registers', after pessimism removal
   * - clear ahead of the adder
     - -21.9
     - +7.6
     - shorter clk path, but the index crossing (900 ps bound) then ran through the adder; undone
   * - E1 fix, repair rounds on routed wires
     - +10.2
     - +7.6
     - one round of repair on the extracted wires after the first route met setup (the final run)

The first sign-off of the ECO top failed only hold in ``shift`` (-131 ps at SS, 48 to 96 ends),
from the register index on ``hclk`` to the counters' data pins on ``clk``. Release 1.0 exempts the
same kind of functional crossing into the read word, because ``scan_en`` holds every flop on SI in
shift. ``constraints/hix_top_eco1.sdc`` sources the 1.0 constraints unchanged and adds that
exception for the counters and their clock gates.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0
     - ECO top
     - Bound
   * - Setup, flow extraction, func SS
     - +10.8 ps
     - +10.2 ps
     -
   * - Hold, flow extraction
     - +7.5 ps
     - +7.6 ps
     -
   * - Cells added (sign-off ``frozen``)
     -
     - 438
     - 455
   * - Cells removed
     -
     - 304
     - 449
   * - Cells resized
     -
     - 7
     - 135
   * - Cells moved
     -
     - 2
     - 135
   * - Nets rerouted
     -
     - 1,117
     - 1,136

The bounds are derived in ``signoff/hix_top_eco1.toml`` from the synthesized cones: the new cones
and one repair buffer for every 20 of their cells; the start's cones with a tenth more for layout's
buffers; only boundary drivers resized and only resized cells moved; and the cones' and
boundaries' nets twice over for the router's neighbours. The 438 added cells are the 433 cone
cells, four slew buffers and one hold buffer. The 7 resized cells are step registers and counter
bits at the boundary, two of which moved by a few sites to fit their larger size. The frozen
ports, pins, pin order, outline and clock tree show no change. The ECO stage took about four
minutes from the patched synthesis to the GDS.

.. image:: img/hix_top_eco1_area.png
   :width: 300

The changed area (``make runs/img/hix_top_eco1.png``, drawn by ``eco/eco_picture.py`` from the two
DEFs): added cells red, resized blue, removed ones as black outlines where they stood. The new
cells sit beside the AHB block at x = 214 to 249 um, with a few port buffers and hold cells
along the south edge.

Equivalence
-----------

``make equiv-eco`` passed all three proofs on the final ECO: the patched synthesis against the
patched RTL (four units and the top's own logic), the ECO's routed netlist against the patched
synthesis, and the ECO's routed netlist against 1.0's with the 105 changed pins cut alike in both.
The last one ended NOT-EQUIVALENT when the pin of ``ahb_hrdata[1]`` was left uncut.

Not checked here
----------------

The timing of the ECO in the flow's own extraction and in sign-off agree on the worst path only;
no per-path comparison was made. The ECO's repair may change the clock tree for a near miss, and
sign-off's ``clock_tree`` item is what shows that it did not.
