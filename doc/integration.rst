=================
Integration notes
=================

Zonda-HIX is delivered as one hard block, ``hix_top``, which contains four placed copies of the
``hix_bank`` partition. These notes give the chip team what it needs at the block's boundary. The
ports and registers are specified in the Zonda-HIX interface, and the design in the Zonda-HIX
specification.


Clocks and resets
=================

``clk`` (1.11 GHz) and ``hclk`` (400 MHz) are asynchronous to each other and enter at the middle
of the south edge. The block's tree gives about 550 ps of insertion delay from ``clk`` to every
flop and macro, under the specification's cap of 640 ps. The port budgets below are measured
from the clock at the neighbours' flops, so the chip must give the front-end and flash neighbours
an insertion delay matched to ours. A path across the boundary then sees only the skew between
the two trees.

In shift mode the chip must drive the same 100 MHz tester clock, in phase, on both ``clk`` and
``hclk``. Both clocks must run while their reset is low, because the flops are reset
synchronously.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Reset
     - Assertion and release
     - Minimum length
   * - ``rst_n``
     - asserted asynchronously, released through the block's synchronizer on ``clk``
     - 16 ``clk`` cycles (14.4 ns)
   * - ``hresetn``
     - as AHB-Lite, released on an ``hclk`` edge
     - 2 ``hclk`` cycles (5 ns)

The resets are independent and may overlap in any way. A core reset alone empties the index and
drops every operation in flight without a result, so the front-end must expect to resend. It does
not reset the flash back-end. The back-end must drive ``fl_idle`` high only when it owes no
response beat, and it may keep answering through and after a core reset, since the block drops
and counts stale beats. ``bist_mode`` may change only while ``rst_n`` is low.


Port budgets
============

The budgets are the external input and output delays. Minimum delays are 0. Every port is driven
by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF in the block's constraints.

.. list-table::
   :header-rows: 1
   :widths: 28 18 14 40

   * - Interface
     - Ports
     - Budget
     - Clock
   * - key stream
     - ``key_*``
     - 405 ps
     - ``clk``
   * - flash back-end
     - ``fl_*``
     - 495 ps
     - ``clk``, far neighbour
   * - results
     - ``res_*``
     - 360 ps
     - ``clk``
   * - AHB-Lite
     - ``ahb_*``
     - 1.25 ns
     - ``hclk``
   * - scan, BIST
     - ``scan_*``, ``bist_*``
     - 50% of the period
     - tester clock in shift mode (``bist_mode`` is static)

The block keeps the rest of each cycle for itself, for example 495 ps from a key pin to its first
register.


Pin sides
=========

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 38

   * - Edge
     - Ports
     - Pins
     - Layers and place
   * - west
     - key stream, results
     - 252
     - M4 and M6, within about 40 um of the west channel at the die's centre line
   * - east
     - flash back-end
     - 190
     - M4 and M6, within about 40 um of the east channel at the die's centre line
   * - south
     - AHB, scan, BIST, ``clk``, ``hclk``, ``rst_n``, ``hresetn``
     - 238
     - M5 and M7, across the spine at the middle of the edge

The block routes signals up to M7 and carries power on M8 and M9, with its supply sources on a
regular M9 bump array. The exact pin order of each edge is in the pin order view.


Hand-off views
==============

The hand-off views and their paths are not final yet. Today the Makefile builds only the views of
the bank that the top's own layout uses, with ``make views-bank``: its LEF abstract and its
Liberty timing models at the slow, fast and typical corners, each written in a session of its
own. They are written under ``build/hix_bank/views`` from the bank's layout database. Nothing of
``hix_top`` is a view yet, since the top has only been placed.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - View
     - Contents
     - State
   * - LEF
     - abstract of ``hix_bank``, pins, blockages and supply pins
     - built, ``build/hix_bank/views/hix_bank.lef``
   * - Liberty
     - timing model of ``hix_bank`` at the slow, fast and typical corners, func mode
     - built, ``build/hix_bank/views/hix_bank_slow.lib`` and its ``_fast`` and ``_typical`` twins
   * - LEF
     - abstract of ``hix_top``
     - to come, with the routed top
   * - Liberty
     - timing model of ``hix_top`` at each corner (SS for setup, FF for hold), func mode, with
       SRAM arcs from the typical-only model, derated
     - to come, with the routed top
   * - GDS
     - ``hix_top`` with its four partitions merged, the SRAM macros as empty cells because the kit
       has abstracts only
     - to come, with the routed top
   * - netlist
     - Verilog of the routed design, hierarchical, scan chains stitched
     - to come, with the routed top
   * - SPEF
     - extracted parasitics of the top and of the partition, per corner, for flat timing across
       both levels
     - to come, with the routed top
   * - SDC
     - one per mode (func, bist, shift), clocks ``clk`` and ``hclk`` in every mode
     - the constraints of each level exist, the hand-off copies are to come
   * - pin order
     - the pins of each edge in order, with layer and position
     - to come

The layout runs table gives the history behind the measured figures.


Estimates
=========

These figures are estimates and should be treated as such by the chip team.

- Every timing figure that involves an SRAM read or write, because the macros have a typical view
  only, derated by 10% for the slow corner.
- The static IR drop, which rests on assumed macro power (4 mW per 256x128 macro and 3 mW per
  register file).
- The insertion delay of about 550 ps until it is measured on the flat layout. The top has no
  clock tree yet.

The die (501.12 x 250.56 um) and partition (184.52 x 119.88 um) sizes are no longer estimates.
They were set from the first synthesis, which gave about 13,600 placed cells per partition and
about 100,000 at the top (the Zonda-HIX specification, section Cell counts).

The GDS holds no layout inside the macros, so its DRC and LVS are those of a block with
black-box memories.
