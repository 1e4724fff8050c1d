Bank clock tree 3: skew bound and SRAM clock buffers
====================================================

The first tree of the bank reached its sinks in 138 to 374 ps with 236 ps of skew, because the tree
builder spends skew on data paths when nothing bounds it. The bound is an option of the tree
builder itself, so it lives in a hook beside the tool set (``tools/cts_skew.tcl``), which the flow's
``cts_pre.tcl`` sources through ``HIX_CTS_HOOK``. ``HIX_CLOCK_SKEW`` in the level's configuration
gives the bound: 60 ps for the bank, half of the 120 ps allowed across the hierarchy.

With the bound the tree builder balanced the registers closely, at 286 to 294 ps by its own
estimate. The SRAMs then came back on the leaf net of their nearest wrapper flop, as before, and spoiled it.
A ``fakeram_256x128`` clock pin is 25 fF, as heavy as twenty flops, and some leaves were BUFx2:

.. code-block:: text

   clkbuf_leaf_24_clk/Y (BUFx2_ASAP7_75t_R)     27.85 fF  140.02   383.46
   u_mem7.u_macro/clk (fakeram_256x128)                     6.01   389.46

``cts_post.tcl`` now gives each SRAM clock pin a BUFx12f of its own. Its input is the parent net of
the leaf buffer that clocks the nearest wrapper flop, and it stands 2 um outside the macro at the
clock pin, so the macro is clocked about when its capture register is. Two earlier versions were
tried on the way: a copy of the leaf buffer placed by the flop (the wire to the pin, 40 um for
``u_mem7``, cost 32 ps), and the same copy at the pin (the small leaf masters were still slow).

Latencies are read by ``report_clock_latency`` at each corner with the 5% derates, so the spread
holds their 10% difference too.

====================================  ===============  ===============  ===============
                                      Clock tree 2     Bound, SRAMs     Bound, SRAM
                                      (no bound)       on leaf nets     buffers (routed)
====================================  ===============  ===============  ===============
Latency, slow                         138 to 374 ps    253 to 390 ps    228 to 310 ps
Latency, fast                         not read         139 to 210 ps    124 to 176 ps
Latest sink, slow                     register         ``u_mem7``       register
Setup WNS                             +21.3 ps         -7.2 ps          +5.2 ps
Hold WNS                              +10.0 ps         -5.7 ps          -1.1 ps
====================================  ===============  ===============  ===============

The last column is the routed and extracted bank of bank route 1. Without derates its sinks lie
between 240 and 295 ps at the slow corner (56 ps apart) and between 130 and 167 ps at the fast one.
The Liberty view gives the top a ``max_clock_tree_path`` of 284 ps for a sharp clock edge at the
slow corner, under the 360 ps planned for a partition. The tree builder kept well inside its own
60 ps at the registers (9 ps by its estimate), and legalizing, repair and routing added the rest.

Note that the clock gates are reached up to 165 ps before the last register, as in any gated tree.
``report_clock_skew`` counts that against the gates' enable paths, not against the registers.
