Top clock tree 2: balanced against the partitions on the routed bank's views
============================================================================

The top's tree was built on the views of the routed bank (bank route 1). Each view carries the
partition's own tree delay from its clock pin, 230 to 284 ps at the slow corner for a sharp edge,
and the tree builder balances the partition pins against the top's registers with that delay
counted. The skew bound is the same hook as the bank's, with the other 60 ps of the 120 ps
(``HIX_CLOCK_SKEW = 60`` in ``flow/hix_top/config.mk``).

The tree reaches the four partition pins in about 153 ps at the slow corner, so the partitions'
registers see 385 to 440 ps. The top's own registers and SRAMs were delayed to match:

=====================================  ===============  ===============  ===============
Sinks of both levels, routed top,      Slow, no derate  Fast, no derate  Slow, 5% derates
rising clock edge
=====================================  ===============  ===============  ===============
Earliest (a partition or a register)   385 ps           215 ps           365 ps
Latest (a register of the core)        461 ps           259 ps           484 ps
Spread                                 76 ps            44 ps            118 ps
Partition clock pins                   153 to 154 ps    91 to 92 ps
Key buffer SRAMs                       443 to 449 ps    254 to 255 ps
Context SRAMs                          440 ps           247 ps
=====================================  ===============  ===============  ===============

The falling edge reads a few picoseconds later (397 to 478 ps at the slow corner, 81 ps apart).

Latencies are read by ``report_clock_latency`` with the partitions' internal delay included and
the derates set to 1, from the routed and extracted top. Every sink lies under the 640 ps cap and
within 120 ps of the others. They arrive about 70 ps earlier than the 550 ps of the plan, because
the bank's own tree is 284 ps rather than 360 ps and the spine needs less delay to match it.

The SRAM clock buffers of bank clock tree 3 are shared by both levels. At the top they showed two
faults that the bank had not. The context macros have two clock pins each (``wclk``, ``rclk``), and
the second buffer took the first one's name, so the tree step stopped. Buffers are now named after
the pin too. A copy of the flop's leaf buffer was also too weak at the top, whose leaves are small.
``u_kbuf_mem0`` was clocked 92 ps after its leaf's parent and reached 507 ps, the latest sink of
the die. A BUFx12f in every case brought the key buffer SRAMs to 449 ps. The script also checks
now that the leaf hangs on the macro's own clock net through buffers alone, because a macro on a
gated leaf would lose cycles. Both levels' wrappers clock their flops on the ungated clock, so the
check never fired.

On these views the top placed at +2.1 ps on ideal clocks (92,830 cells, 56.2% of the room outside
the partitions) and missed by 73.3 ps after the tree, on the same port paths as in top clock
tree 1.

This measures the hierarchy by the partition's view. Flat timing of both levels with their own
extracted parasitics, and the skew between a partition's registers and the spine's, have not
been run.
