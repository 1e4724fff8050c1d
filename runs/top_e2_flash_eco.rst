Top ECO 2: a flash beat is a response only once its request has left the port
============================================================================

Release 1.2 changes the top by a second ECO, on the routed database of release 1.1 (top route 4
with ECO 1): an id is outstanding from its request's transfer on the port, every other beat is
dropped and counted, and ID reads 0x48495803. ``eco/eco2/README.rst`` describes the change and
``eco/README.rst`` the shared stage; this record gives what the runs showed. Commands: ``make
eco-top-eco2``, ``make eco-except-eco2``, ``make equiv-eco2`` and sign-off of
``signoff/hix_top_eco2.toml``.

Start
-----

The ECO begins by checking the rebuilt 1.1 routed top against the release's checksums
(``eco/eco2/start.sha256``: netlist ``aaf56f29...``, DEF ``16d62725...``), which ECO 1 in turn
rebuilt from a 1.0 top that matched ``eco/eco1/start.sha256``. After the ECO stage became one
script for both ECOs, ECO 1 was run again from the rebuilt 1.0 top in a scratch folder and gave
the same netlist and DEF, so the shared script leaves release 1.1 as released. Every ECO 2 run of
this record started from the checked 1.1 top.

Synthesis of the patched copy gave 22,244 registers: the 22,237 of 1.1 with their names, and the 7
new flops. The cones of the 321 changed pins and the 8 new cells hold 1,269 cells, against 1,184
in the start's synthesized cones, and read 372 boundary nets (352 register outputs, 19 ports and
the clock).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - Run
     - Setup (ps)
     - Hold (ps)
     - What it showed
   * - start, flow extraction
     - +10.2
     - +7.6
     - release 1.1 as routed
   * - flags set from ``fl_req_ready`` in the transfer's cycle, three repair rounds
     - -488.1
     - +6.3
     - the port's ready, arriving at 934 ps of a 1,240 ps capture, went through the id decode and
       the beat counts (1.2 ns of logic); 1,199 cells added
   * - ready on the last gate of each flag, beat count restarted by the last beat
     - -304.4 to -308.1
     - +7.0
     - 64 loads 200 um from the port; the last gates had been placed by every pin they touch and
       sat 40 um from their flags
   * - the same, new cells placed from their drivers, dont-use list applied
     - -427.3 (round 1)
     - +5.3
     - repair chained BUFx5 repeaters along the 200 um; stopped
   * - transfer registered behind a new clock gate, gate on the nearest register's leaf
     - -40.1 (estimated, first repair)
     - +7.8
     - the new flops clocked from a late leaf launched 160 ps after their capture flags
   * - the same, gate on the leaf of the nearest existing gate
     - -110.6 (estimated)
     - +7.6
     - the valid flag, which captures the ready, then had too early an edge
   * - gate on the leaf of ``fl_req_valid``, which its flops read
     - +5.0
     - +6.1
     - met after one repair round on the routed wires (-9.4 ps after the first route)
   * - the same, gate sized for its seven flops (ICGx3, the final run)
     - +9.4
     - +5.9
     - met after one repair round (-13.1 ps after the first route); the worst path is now one the
       ECO did not touch (``u_core/g_lane[3].u_lane.out_fp[11]``)

A first sign-off try of the final layout failed ``parasitics``, ``power`` and ``ir`` on the 18 nets
of the new flops: the stage had named them with bare brackets, where the database holds the
brackets of every other register below a unit escaped, so the DEF and the netlist disagreed on
their names. The stage now escapes them; the layout was rebuilt, with the same figures, and
``parasitics`` passed. The same try failed ``clocks`` on port skew: the valid flag captures
``fl_req_ready``, and behind its clock gate its edge comes 61.5 ps after the mean of the port
registers (limit 45 ps). A second try with the flag listed under ``[[timing.offset]]`` then
showed why it was late: the ICGx1 gate drove its seven flops with 75.4 ps of clock slew at TT, over
the 60 ps limit. The stage now gives a new gate one drive step for every three flops. As ICGx3
the gate brings the flops' edge 27.7 ps earlier in the flow's extraction, about 34 ps after the
mean of the port registers, within the limit, so the offset was dropped again, and the ready's
path from the port still has +46.9 ps. The first try also failed ``goals`` on ``nets_rerouted`` (4,135 against a first bound of 3,282):
sign-off counts every net whose wires changed, twice the 2,097 that the stage routed again itself,
and the bound now allows a repair buffer's net on each net of the cones, as ``cells_added`` does.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - ECO 2 top
     - Bound
   * - Setup, flow extraction, func SS
     - +10.2 ps
     - +9.4 ps
     -
   * - Hold, flow extraction
     - +7.6 ps
     - +5.9 ps
     -
   * - Cells added (ECO record)
     -
     - 1,727
     - 2,589
   * - Cells removed
     -
     - 1,113
     - 1,302
   * - Cells resized
     -
     - 41
     - 372
   * - Cells moved
     -
     - 19
     - 372
   * - Nets rerouted (ECO record)
     -
     - 2,155
     - 5,280

The bounds are derived in ``signoff/hix_top_eco2.toml`` from the synthesized cones: the new cones
and one repair buffer on each of the 1,320 nets that they read or drive, since the cones fan out
from single registers to all 64 ids; the start's cones with a tenth more for layout's buffers;
only boundary drivers resized and only resized cells moved; and every net of the cones and of
their buffers twice over for the router's neighbours. The 1,727 added cells are the 1,269 cone
cells and 458 repair and hold buffers, most of them from the first repair's slew and wire fixes.
The 19 moved cells are resized boundary registers of the verify unit and the request port (id
selects, beat counts, one outstanding flag, two ``fl_req_id`` bits), moved by a few sites.

New flops
---------

=================================  ===========  =======================  ============================
Register                           Cell         Clock                    Scan chain
=================================  ===========  =======================  ============================
``u_front/u_flash_req.sent_valid``  SDFHx1      ``u_gate_sent`` GCLK     top chain through
``u_front/u_flash_req.sent_id[5:0]``                                     ``u_core/u_stash.held_fp``,
                                                                         between ``held_fp[10]`` and
                                                                         ``held_fp[11]``
``u_front/u_flash_req.u_gate_sent``  ICGx3      ``clknet_leaf_356_clk``  scan enable from the nearest
                                                (leaf of ``fl_req_valid``)  scan flop
=================================  ===========  =======================  ============================

In the flow's extraction ``clknet_leaf_356_clk`` reaches the gate at 441.0 ps and the gate's seven
flops at 496.6 ps (clock slew 49.8 ps at SS), against 433.4 ps at ``fl_req_id`` (behind the send register's gate) and 439.4
ps at ``fl_req_valid``. Sign-off's ``frozen`` check lists the seven flops and the gate as the only
new sinks of the clock tree, under ``except`` in ``signoff/hix_top_eco2.frozen.toml``
(``make eco-except-eco2``).

.. image:: img/hix_top_eco2_area.png
   :width: 400

The changed area (``make runs/img/hix_top_eco2.png``): added cells red, resized blue, removed ones
as black outlines. Most of the new logic sits on the old verify cones, right of the centre column
(x = 270 to 310 um, y = 150 to 215 um). The new flops and their gate sit at x = 277 to 289 um, y =
125 to 136 um. The repair buffers of the ready run along y = 128 um from the port, and the ID bit's
cone sits in the AHB block near the south edge.

Equivalence
-----------

``make equiv-eco2`` passed all three proofs: the patched synthesis against the patched RTL, the
ECO's routed netlist against the patched synthesis, and the ECO's routed netlist against 1.1's
with the 321 changed pins cut alike in both (with ``scan_en`` held at 0, so the re-stitched chain
is left to the scan checks). The last proof ended INCONCLUSIVE, and so failed, when the pin of
``outstanding[17]`` was left uncut.

Not checked here
----------------

No per-path comparison of the flow's timing with sign-off's was made.
