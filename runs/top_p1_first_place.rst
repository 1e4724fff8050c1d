Top placement 1: first placement with the bank's views
======================================================

The top uses a 501.12 x 250.56 um die (2.00:1). The four bank copies sit two by two around a
122.14 um spine, with 10.78 um channels between the north and south copies and 4.97 um pin strips
along the west and east edges. The key buffer SRAMs stand at the north end of the spine and the
context SRAMs in its middle. The top started at 51.5% of the area outside the partitions (cells
and spine SRAMs) and reached 57.6% after placement and repair.

Placement missed setup by 190 ps, with 4,206 failing endpoints. Sorting them by kind:

=============================================  =========  =========  ============
Endpoints                                      Count      WNS (ps)   TNS (ps)
=============================================  =========  =========  ============
``scan_en`` and ``bist_mode`` trees             3,806      -189.9     -82,763
Functional paths                               400        -136.3     -16,065
=============================================  =========  =========  ============

The first group is the merged flow mode. It gives ``scan_en`` and ``bist_mode`` a 450 ps input delay
at the top pins, and the bank's views ask for ``scan_en`` by 507 ps and ``bist_mode`` by 42 to 53 ps
at the partition pins, since the bank spends its own budget on the trees inside. The 20,756 scan
enables at the top alone need a tree of about 380 ps. In sign-off these pins are held by case
analysis or timed at 10 ns, so this group is a constraint matter.

The worst functional path was a dispatch lane fed by the kick chain state, 17 cells deep with two
long wires:

.. code-block:: text

   u_core.u_kick.state[1]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L)                 54.8
   rebuffer2564/Y (BUFx6f_ASAP7_75t_L)              fanout 15                  157.5
   ...
   load_slew17070/Y (BUFx2_ASAP7_75t_L)             14.5 fF                    900.4
   u_core.g_lane[3].u_lane.out_fp[13]$_DFFE_PP_/D                             974.5
                                                                    -136.3   slack (VIOLATED)

The trial global route found 2,451 edges over the adjusted capacity, nearly all in the two
channels, and one edge with more wires than tracks (GRT-9014). The placer had filled the channels
with spine logic, so the flash and key wires crossed a crowded strip. See top placement 2.
