Grade top placement 2: port registers in the channel mouths
=============================================================

Grade placement 1 showed the top's misses to be port paths that lose about 65 ps to the clock tree's
variation and the rest to 190 um of channel between the east pins and the spine. The flash request
and response registers, their clock gates and ``fl_idle_seen`` now start in the east channel mouth,
25 um from the die edge, and the key port and header registers with their two clock gates in the
west one (``flow/scripts/port_regions.tcl``, before the first global placement). The regions took
four runs to get right, each read at placement and after the tree:

================================  ===========  ==========  ===========  ==========
Run                               Place (ps)   TNS         Tree (ps)    TNS
================================  ===========  ==========  ===========  ==========
A: registers alone                -204.6       -6,149
B: registers and port logic       -62.5        -2,013      -35.3        -230
C: B with port buffers            -126.7       -9,339
D: C, regions dissolved           +19.7        0           -21.3        -185
================================  ===========  ==========  ===========  ==========

- A: the logic between ``fl_req_ready`` and its registers also reads spine state, and the placer
  left it in the spine. The ready went 190 um west and back, and the output inverter and port
  buffer of ``fl_req_faddr`` stood in the spine too.
- B: the script also takes the cells between the region's ports and its registers, both ways (the
  forward cone of the ports met with the backward cone of the registers, and the reverse). The
  decoded id halves (``rsp_select_*``) then fed the per-id lookup from 190 um away (18 stages,
  -62.5 ps). Run B's top was placed against the 1.11 GHz bank's views.
- C: with the grade bank's views, the flow's port buffers, which are made after the regions, could
  not stand in them, and one of them sat at the spine (``input234`` at x 310 um for a pin at
  501 um). The port buffers now join their region after global placement
  (``port_region_buffers.tcl``). Legalization then drove the repair's buffers out of the regions,
  up to 164 um (DPL max displacement).
- D: the regions only steer global placement, and are removed once the port buffers have joined
  them. The rest of the flow keeps the cells where they stand.

At global routing, run D missed by 16.7 ps (TNS -142 ps on 29 endpoints), with no overflow (17 gcell
edges over the adjusted capacity, all with free tracks). The worst classes were the top's scan
inputs into ``u_bank1`` (3 stages, already SLVT, -16.7 ps) and ``fl_req_ready`` into its registers.
That was within the 5% at which detailed routing starts.

After detailed routing the top missed by 44.5 ps (TNS -4,744 ps), with every failing class a flash
input path, and hold at +4.1 ps:

=====  =====  ======  =====  =====  ==========  ==================================================
Count  Worst  Stages  Cell   Skew   Vt mix      Class
=====  =====  ======  =====  =====  ==========  ==================================================
21     -44.5  7       190.9  -83.3  29/22/49/0  fl_req_ready -> u_front/u_flash_req.fl_req_faddr
67     -33.0  6       199.5  -82.3  85/15/0/0   fl_rsp_data -> u_front/u_verify.rsp_data
=====  =====  ======  =====  =====  ==========  ==================================================

The routed clock reaches the mouth registers about 70 ps earlier than the tree's estimate did
(``rsp_data[23]`` at 393 ps against the budget's 474 ps, and 461 against 510 at global routing), so
the hold repair before routing had padded these short inputs for a later clock. ``rsp_data[23]``
ran through six BUFx2 hold buffers (180 ps at SS) and kept +43.6 ps of hold at FF. That is run
Grade top route 1.
