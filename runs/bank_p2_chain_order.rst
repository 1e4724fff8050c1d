Bank placement 2: scan chain tails and setup repair at placement
================================================================

With the capture registers fixed, the worst path ran from the last flop of chain 0 to its scan
output. The flow mode times the scan outputs with a 450 ps output delay, and that flop stood by
``u_mem6`` at the west end of the block, about 165 um from the pin:

.. code-block:: text

   u_mem6.rdata[44]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)       99.90    99.90
   load_slew3610/Y (BUFx2_ASAP7_75t_R)                      112.99   278.12
   load_slew3611/Y (BUFx2_ASAP7_75t_R)                      109.63   387.76
   ...
   scan_out[0] (out)                                                 495.64
   -450.00  output external delay                           -75.64   slack (VIOLATED)

Two changes followed. The stitch script now turns a chain round when that brings its last flop
nearer its ``scan_out`` pin, because the scan input has slack to spare and the output does not.
The stock flow repairs only slew and load after global placement and leaves setup to the clock tree
stage, so the placed database was never judged after a setup repair. ``POST_RESIZE_TCL`` now runs
a setup repair on ideal clocks (``flow/scripts/place_repair.tcl``).

====================  ===========  ===========
                      Before       After
====================  ===========  ===========
Setup WNS, slow       -75.6 ps     +28.5 ps
Setup TNS, slow       -79.8 ps     0
Hold WNS              +5.3 ps      +5.4 ps
Cells                 13,724       13,194
Cell area             2,192.0 um2  2,155.6 um2
Utilization           64.0%        63.8%
Edges over capacity   577          277
====================  ===========  ===========

Note that this run also picked up a new netlist of the bank (11,588 cells from synthesis instead of
11,410), so part of the gain is not ours to claim.
