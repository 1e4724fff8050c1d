=====================
Zonda-HIX integration
=====================

Zonda-HIX comes to the chip as one hard block, ``hix_top``, with four placed copies of the
``hix_bank`` partition inside it. The chip sees a 501.12 x 250.56 um rectangle with signal pins on
three edges, a supply mesh on M9, two asynchronous clocks and two resets. Everything inside,
partitions included, is routed and signed off as one block, so the chip only has to meet the
block's boundary. This page tells you what that boundary asks for. What the ports and registers do
is in the Zonda-HIX interface, and how the engine works is in the Zonda-HIX specification.

Figures below come from the run record Sign-off 4, whole sign-off runs of the bank (route 2) and
of release 1.1's ECO top (top route 4 with the ECO) in every mode from clean checkouts, and from
the project's own checks on the same layouts. They are the 1.11 GHz part's, and section Release
1.3 gives the 1.25 GHz grade's. They are at SS (0.63 V, 100 C) unless the row says otherwise. Where no run
measures a figure, the page says "to be measured". Releases 1.1 and 1.2 change the top by ECOs,
and the sections below say what each changes for the chip.


Release 1.3: the 1.25 GHz grade
===============================

Release 1.3 offers the block in two speed grades with the same function (release 1.2's, ID
0x48495803), the same ports, pins, pin order, outline and supply straps, and the same LEF
abstract but for the SLVT implant layers among the obstructions. A chip can take either grade
without a change to its floorplan or its wiring to the block. The hand-off of each grade is built
the same way (section Hand-off), the 1.11 GHz part's into ``build/handoff`` and the grade's into
``build/1g25/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 1.11 GHz part (release 1.2)
     - 1.25 GHz grade
   * - ``clk`` period in func and bist
     - 0.900 ns
     - 0.800 ns
   * - port budgets outside the block
     - key stream 405 ps, results 360 ps, flash 495 ps, AHB 1.25 ns, others 450 ps
     - the same, others 400 ps
   * - ``rst_n`` low for at least
     - 16 ``clk`` cycles (14.4 ns)
     - 17 ``clk`` cycles (13.6 ns)
   * - setup and hold slack of the block at sign-off
     - +16.3 ps and +6.1 ps
     - +3.8 ps and +4.8 ps (flat with the partitions: +8.2 ps and +5.4 ps)
   * - power on the workload at SS
     - 323.0 mW
     - 346.4 mW
   * - power in BIST at SS
     - 317.9 mW
     - 340.4 mW
   * - static drop, top's share, func and BIST
     - 1.12% and 1.12% on ``VDD``
     - 1.22% and 1.22% on ``VDD``
   * - static drop, partition's share, func and BIST
     - 0.69% and 0.91% on ``VDD``
     - 0.40% and 0.60% on ``VDD``
   * - SLVT cells
     - none
     - 133 of the top's 126,462 cells (0.1%), 1 of each partition's 16,203
   * - clock insertion, worst flop or macro, and skew (flat, SS)
     - 495.1 ps and 76.9 ps
     - 473.9 ps and 54.7 ps

Power in BIST was measured for the first time in this release, on both grades (run record Power
and drop in BIST mode). The grade draws 7% more on the workload and in BIST, mostly in the macros,
whose power scales with the clock. A chip that holds ``rst_n`` low for 17 ``clk`` cycles
or more serves both grades (the Zonda-HIX specification, section Speed grade). The grade's timing
margins are smaller than the 1.11 GHz part's, and its flash inputs are the tightest of its paths.


Release 1.2
===========

Release 1.2 is release 1.1 with one functional change, made by a second ECO on the routed 1.1 top
(run record Top ECO 2). A flash response beat now belongs to its id's request only from the cycle
after the request's transfer on ``fl_req_*`` until the last beat. Every other beat is taken,
dropped and counted in FLASH_DROPPED, also one for an id whose match still waits inside the
engine, and a beat offered in the very cycle of the transfer. Releases 1.0 and 1.1 took such a
beat as the response of the waiting match, so a get of a stored key could miss when the back-end
sent a stray beat. A back-end that only answers transferred requests sees no difference. ID reads
0x48495803. Nothing else in the register map, the ports, the modes, scan or BIST changes, and the
counters clear on read as in 1.1. The Zonda-HIX interface, section Flash back-end, gives every
case.

One statement of the interface is corrected, with no change to the logic. Under key-buffer pressure
``fl_rsp_ready`` can fall for several cycles in a row, where the interface of 1.0 and 1.1 said one
cycle. The Zonda-HIX interface, section Flash back-end, gives the bound. A back-end that holds
a beat on ``fl_rsp_valid`` until it is taken, as the handshake requires, sees no difference.

For the chip the block is the same rectangle with the same pins, pin order, outline and supply.
The ECO adds seven flops and one clock gate in the front, which join a top scan chain (that chain
is seven flops longer; the scan description of the hand-off follows it) and the clock tree at an
existing leaf. The constraints of 1.2 are ``constraints/hix_top_eco2.sdc``, which are those of 1.1
unchanged.

The hand-off's timing models are new in 1.2. They carry the block's on-chip variation, give each
input a capacitance range whose lower end matches our flat timing into the real port wire, time
``rst_n`` against its bound as the block does, and come in func and bist versions. Read back in a
chip floorplan in func and bist at SS and FF, no port reads more slack at the chip than flat timing
of the block shows, beyond 1 ps of rounding. Section Hand-off below says how to use them, and the
margins that remain.


Release 1.1
===========

Release 1.1 is release 1.0 with one functional change, made by an ECO on the routed top (run
record Top ECO 1). ID reads 0x48495802, and ECC_CORRECTED, ECC_UNCORRECTABLE and FLASH_DROPPED
clear when they are read (Zonda-HIX interface, section AHB registers). Software that polled the
1.0 counters for their total must now add up what it reads. Nothing else in the register map,
the ports, the modes, scan or BIST changes.

For the chip the block is the same rectangle. Sign-off compared the ECO top with the 1.0 layout
and found no change in the ports, pin shapes, pin order, outline or clock tree, and no start cell
moved except two resized registers inside the spine. The hand-off's LEF, pin order file and scan
chains are therefore those of 1.0 in content. The timing models, netlists, SPEF and GDS are new,
and come from the ECO top.

The constraints of 1.1 are ``constraints/hix_top_eco1.sdc``: those of 1.0 and one more exception
in shift mode, the hold of the functional crossing from the register index into the counters,
like the one that 1.0 already has for the read word. The hand-off's SDC of each mode is written
from it. The hand-off adds ``hix_top_budgets.txt``, the port budgets of every mode as a table.

The hand-off's views were read back as a chip would use them (``make handoff-readback``, Layout
flow notes, section Hand-off): the LEF's pins agree with the netlist's ports and the pin order
file, and the boundary timing of the LEF and Liberty in an empty chip floorplan, with the budgets
as external delays, was compared with flat timing of the routed top at SS and FF. Chip clocks must
be propagated for that comparison: with ideal clocks the timer removes the block's whole clock
insertion from the model. In release 1.1 the differences over 10 ps were listed as known misses of
the read-back; release 1.2's models leave none (section Release 1.2).


Outline and pins
================

The die is 501.12 um wide and 250.56 um high. The four partitions (184.52 x 119.88 um each) fill
the west and east halves, and the block's own logic sits in a 122.14 um spine down the middle.
Signal pins sit on the west, south and east edges. The north edge has none.

.. list-table::
   :header-rows: 1
   :widths: 10 42 9 12 27

   * - Edge
     - Interfaces
     - Pins
     - Layers
     - Where along the edge
   * - west
     - key stream (194), results (58)
     - 252
     - M4, M6
     - about 40 um either side of the die's centre line, over the west channel
   * - east
     - flash request (44), flash response (146)
     - 190
     - M4, M6
     - about 40 um either side of the die's centre line, over the east channel
   * - south
     - AHB (86), scan (145), BIST (3), ``clk`` and ``hclk``, ``rst_n`` and ``hresetn``
     - 238
     - M5, M7
     - across the spine, from about 215 to 310 um

Pins alternate between the two layers of their edge. The exact order, with each pin's offset,
layer and interface, is in the pin order file of the hand-off. For example, on the south edge
``clk`` is on M5 and ``hclk`` on M7, both close to the middle of the die.

The block routes signals on M2 to M7, and its abstract covers M1 to M7 over the whole die. M8
holds the block's own supply mesh, so the abstract gives its straps as obstructions one by one.
M9 carries only the supply pins. The chip may route on M8 and M9 between those straps, but
nowhere else over the block.


Supply
======

``VDD`` and ``VSS`` are pins on M9, vertical straps 1.6 um wide that alternate across the whole
width and run the full height of the die. The LEF and the pin order file give every strap. The
chip must feed these straps from its own bumps or mesh. Our drop analysis holds every M9 strap at
the rail along its full length, so the chip's own drop up to the straps is not part of the figures
below and comes on top of them.

The block draws 322.8 mW on the sustained workload at SS, of which each partition takes 60.6 mW,
so each rail carries about 512 mA at 0.63 V. The macros' power rests on an assumed 4 mW for every
256x128 SRAM and 3 mW for every register file, which sign-off adds to what their models give, and
the activity comes from a simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Budget
     - Measured
     - State
   * - static drop, both levels together
     - 2.5% (15.8 mV)
     - at most 1.81% on ``VDD``, 1.65% on ``VSS``
     - met
   * - static drop, top's share
     - 1.5% (9.5 mV)
     - 1.12% on ``VDD``, 0.97% on ``VSS``
     - met
   * - static drop, partition's share
     - 1.0% (6.3 mV)
     - 0.69% on ``VDD``, 0.68% on ``VSS``
     - met
   * - current per rail, workload, SS
     -
     - 512 mA (322.8 mW)
     - estimate
   * - peak current per rail
     -
     - to be measured
     -
   * - current per rail in BIST, SS
     -
     - 505 mA (317.9 mW), 540 mA in the 1.25 GHz grade (340.4 mW)
     - estimate

Sign-off's power and drop analyses are static, and take their activity from the workload run or,
in the BIST-mode runs of release 1.3, from the bench's BIST run. The own checks measure no current,
so the peak current is still to be measured.

The two shares add, because a partition's current passes through the top's grid first. No run has
measured both levels in one analysis, so the total is the sum of each level's worst point, which
can only overstate it. The top's worst points are the
two context register files in the spine. Where a partition's current enters the top's grid, at the
partition's centre, the top's drop is 0.65% on ``VDD`` and 0.84% on ``VSS``. The grid over the
partitions is shaped for that entry, with the M9 straps pitched at 10.952 um so that a ``VDD`` and
a ``VSS`` strap stand 1.3 um either side of every partition's centre (the Zonda-HIX
specification, section Floorplan).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Clock
     - Rate
     - Pin
     - Reaches
   * - ``clk``
     - 1.11 GHz (0.900 ns), 1.25 GHz (0.800 ns) in the grade, 100 MHz in shift
     - south edge, M5, near the middle
     - every flop and macro of both levels
   * - ``hclk``
     - 400 MHz (2.500 ns), 100 MHz in shift
     - south edge, M7, next to ``clk``
     - the AHB side only, near the south edge

The two clocks are asynchronous to each other in func and bist. Every crossing inside goes
through a synchronizer or a held word, so the chip needs no relation between them. In shift both
must carry the same 100 MHz tester clock, in phase.

The block's clock tree starts at its ``clk`` pin. Inside a partition the tree adds 270 ps on
average from the partition's own clock pin (193 ps at TT, 150 ps at FF).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Insertion delay from the block's pin, func mode
     - SS
     - TT
     - FF
   * - ``clk``, mean over the top's own registers
     - 402 ps
     - 285 ps
     - 219 ps
   * - ``clk``, worst flop or macro of both levels
     - 464 ps
     - to be measured
     - 267 ps
   * - ``clk``, skew across both levels
     - 48 ps
     - to be measured
     - at most 48 ps
   * - ``hclk``, mean over the AHB side's registers
     - 136 ps
     - 94 ps
     - 71 ps

The means come from sign-off's timing of the top, at every corner. The worst insertion and the
skew come from the own checks, which time both levels flat at SS and FF only, so these two are
still to be measured at TT. The checks report the worst skew over both corners, which is at SS.

The port budgets below count from the mean clock arrival at the block's registers, not from the
clock pin. A neighbour that sends to or takes from the block must therefore see its own clock at
the same time as our registers do. In practice the chip's tree must reach the block's ``clk`` pin
earlier than the neighbours' flops by our mean arrival at SS (402 ps). For example, if the key stream's
sender is clocked that long after the point where the chip's tree branches to our pin, a key beat
leaving it gets the 405 ps that the budget gives the outside, less the skew between the two trees.
The Liberty models of the hand-off carry the same insertion in their arcs (the clock tree path of
each clock pin, at each corner), so the chip's timing shows any mismatch directly.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 13 44 43

   * - Reset
     - Assertion and release
     - Minimum length
   * - ``rst_n``
     - asserted asynchronously, released through the block's synchronizer on ``clk``
     - 16 ``clk`` cycles (14.4 ns), with ``clk`` running; 17 cycles (13.6 ns) in the 1.25 GHz grade
   * - ``hresetn``
     - synchronous to ``hclk``, released on an ``hclk`` edge as AHB-Lite does
     - 2 ``hclk`` cycles (5 ns), with ``hclk`` running

The two resets are independent. They may be asserted and released in any order and may overlap in
any way, and the block needs no order of release between them. After ``rst_n`` rises, the AHB side
answers core registers with ERROR for a few cycles after the release, or with OKAY there when
``hresetn`` was released close to it, and with OKAY later than 5 ``hclk`` cycles after it, and
``key_ready`` stays low while the partitions clear their tables and until ``fl_idle`` has been seen
high. The Zonda-HIX interface gives the figures (table Access behaviour and section Key stream). A
core reset alone drops every operation in flight without a result, so the front-end must expect to
send again. It does not reset the flash back-end, which may keep answering through it.
``bist_mode`` may change only while ``rst_n`` is low.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 64

   * - Mode
     - ``bist_mode``
     - ``scan_en``
     - Clocks and what runs
   * - func
     - 0
     - 0
     - ``clk`` at 1.11 GHz and ``hclk`` at 400 MHz, the engine runs
   * - bist
     - 1
     - 0
     - ``clk`` at speed, the five BIST controllers test all 38 macros
   * - shift
     - 0
     - 1
     - ``clk`` and ``hclk`` both at 100 MHz, in phase, the 72 chains shift

The mode pins are ``bist_mode``, ``scan_en``, ``scan_in[71:0]``, ``scan_out[71:0]``,
``bist_done`` and ``bist_fail``, all on the south edge. ``bist_mode`` is static, and the block's
constraints hold it and ``scan_en`` by case analysis in the capture modes.

**Shift.** Chains 0 to 7 belong to the top and are 2,779 to 2,780 flops long. Chains 8 to 71 run
through the partitions, 16 each (``u_bank{k}`` has chains 8+16k to 23+16k), and are 185 to 186
flops long. Chain 0 starts with the ``hclk`` flops and continues into ``clk`` flops through one
lockup latch. The scan description of the hand-off gives each chain's ends, length, inversions
and the latch's place, and the scan cell list gives every flop in shift order.

**BIST.** Hold ``rst_n`` low with ``bist_mode`` high, then release ``rst_n``. ``bist_done`` rises
2,568 ``clk`` cycles later (the bench's BIST run), and ``bist_fail`` rises with it if any macro
failed. The BIST status registers then give the failing macro. The BIST description of the hand-off
lists, for each of the 38 macros, the register and bit that holds its result. Leaving BIST takes a
core reset, which clears the results.


Port budgets
============

Each budget is the delay outside the block, as an input or output delay against the mean clock
arrival. Minimum delays are 0. The block keeps the rest of the period for itself, so a key pin,
for example, has 495 ps from the port to its first register. Every port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF in the constraints. The partition's rows are the
budgets that the top was built against, inside the block, and are given here for flat timing.

.. list-table::
   :header-rows: 1
   :widths: 11 37 10 12 12 18

   * - Level
     - Ports
     - Direction
     - Budget
     - Clock
     - Modes
   * - top
     - ``key_*``
     - in
     - 405 ps
     - ``clk``
     - func, bist
   * - top
     - ``key_ready``
     - out
     - 405 ps
     - ``clk``
     - func, bist
   * - top
     - ``res_*``
     - out
     - 360 ps
     - ``clk``
     - func, bist
   * - top
     - ``res_ready``
     - in
     - 360 ps
     - ``clk``
     - func, bist
   * - top
     - ``fl_req_ready``, ``fl_rsp_*`` but ``fl_rsp_ready``, ``fl_idle``
     - in
     - 495 ps
     - ``clk``
     - func, bist
   * - top
     - ``fl_req_valid``, ``fl_req_id``, ``fl_req_faddr``, ``fl_rsp_ready``
     - out
     - 495 ps
     - ``clk``
     - func, bist
   * - top
     - ``ahb_*`` inputs, ``hresetn``
     - in
     - 1.25 ns
     - ``hclk``
     - func, bist
   * - top
     - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1.25 ns
     - ``hclk``
     - func, bist
   * - top
     - ``bist_done``, ``bist_fail``
     - out
     - 450 ps
     - ``clk``
     - func, bist
   * - top
     - ``scan_in[71:1]``
     - in
     - 450 ps
     - ``clk``
     - func, bist
   * - top
     - ``scan_in[0]``
     - in
     - 1.25 ns
     - ``hclk``
     - func, bist
   * - top
     - ``scan_out[71:0]``
     - out
     - 450 ps
     - ``clk``
     - func, bist
   * - top
     - ``rst_n``
     - in
     - at most 900 ps to the synchronizer, no hold check
     - none
     - all
   * - top
     - every input but ``rst_n`` and ``bist_mode``, every output
     - both
     - 5 ns
     - ``clk``, or ``hclk`` for the AHB port and ``hresetn``
     - shift
   * - partition
     - ``req_*`` but ``req_credit``, ``rst_n``
     - in
     - 495 ps
     - ``clk``
     - func, bist
   * - partition
     - ``rsp_*``, ``req_credit``
     - out
     - 495 ps
     - ``clk``
     - func, bist
   * - partition
     - ``scan_in[15:0]``
     - in
     - 600 ps
     - ``clk``
     - func, bist
   * - partition
     - ``scan_out[15:0]``
     - out
     - 700 ps
     - ``clk``
     - func, bist
   * - partition
     - ``bist_done``, ``bist_fail[7:0]``
     - out
     - 450 ps
     - ``clk``
     - func, bist
   * - partition
     - every input but ``bist_mode``, every output
     - both
     - 5 ns
     - ``clk``
     - shift

``bist_mode`` and ``scan_en`` have no budget in func and bist, where case analysis holds them. In
shift ``scan_en`` has half the period like every other input.


Hand-off
========

``make handoff`` writes the files below into ``build/handoff`` for the 1.11 GHz part and into
``build/1g25/handoff`` for the 1.25 GHz grade, one folder for each level, and for each part a
manifest that lists every file with its size, checksum, the commit it was built from and the step
that wrote it, and gives each level's sign-off verdict. It builds no layout. It takes the routed
layouts and sign-off's parasitics as they stand, and stops if one is missing or if a layout,
netlist, constraint or RTL file has changed since sign-off judged it. How each file is made and
checked is in the Layout flow notes, section Hand-off.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - File (``<level>`` is ``hix_top`` or ``hix_bank``)
     - Contents
     - Built from
   * - ``<level>.gds``
     - the level streamed with the platform's layer map. The top holds the partition's GDS and has
       one top cell. The SRAMs are empty cells, because the kit has abstracts only
     - the GDS that sign-off's DRC and LVS read, checked and copied unchanged
   * - ``hix_top.lef``
     - abstract with every pin's layer and shape, obstructions over the die on M1 to M7, the M8
       straps as obstructions, supply pins on M9
     - the routed top database
   * - ``hix_bank.lef``
     - the partition's abstract, obstructions on M1 to M6, supply pins on M6
     - the routed bank database, as the top was built with it
   * - ``hix_top_slow.lib``, ``_typical``, ``_fast``
     - timing model of the block at SS, TT and FF in func mode, with the block's on-chip
       variation in every arc
     - the routed top with sign-off's parasitics of the corner and the partition's model of the
       same corner, one corner and mode a session, finished from flat timing of the same session
   * - ``hix_top_bist_slow.lib``, ``_typical``, ``_fast``
     - the same in bist mode
     - as the func models
   * - ``hix_bank_slow.lib``, ``_typical``, ``_fast``
     - timing model of the partition
     - the routed bank with the flow's own extraction, as the top was built with it
   * - ``<level>.v``
     - routed netlist. ``hix_top.v`` instantiates ``hix_bank`` four times and needs ``hix_bank.v``
     - the routed database of each level
   * - ``<level>_SS.spef``, ``_TT``, ``_FF``
     - parasitics of each corner
     - sign-off's extraction of each level
   * - ``<level>_func.sdc``, ``_bist``, ``_shift``
     - the level's constraints of each mode, with the port budgets tied to a named register near
       the mean clock arrival
     - the committed constraints, read on the routed database with sign-off's SS and FF parasitics
   * - ``<level>_pins.txt``
     - every signal pin's edge, offset, layer, size and interface, then every supply strap
     - the routed DEF
   * - ``<level>_scan.txt``, ``<level>_scan_cells.txt``
     - shift protocol, and each chain's ends, length, inversions and lockup latch, then every
       chain's cells in shift order
     - the routed netlists of both levels
   * - ``hix_top_bist.txt``
     - BIST procedure, cycle count, and the register and bit of each macro's result
     - the RTL and the bench's BIST run in sign-off
   * - ``hix_top_budgets.txt``
     - every port's budget in each mode: clock, edge, maximum and minimum external delay,
       reference register and its clock arrival, driving cell and load
     - the constraints as the router reads them on the routed top with sign-off's parasitics

A few things about these files are worth knowing before you use them.

- The timing models cover func and bist. Use the SDC of shift on the netlist and SPEF for that
  mode.
- The models already carry the block's on-chip variation (the constraints' 0.95 and 1.05, and 0.90
  and 1.10 on the SRAMs). Keep the chip's own derates off the ``hix_top`` instance, or its paths are
  derated twice.
- Each input pin has a capacitance range. Its upper end is the whole port net, and its lower end
  is the load at which ``BUFx4_ASAP7_75t_R``, the budgets' driving cell, has the delay that our
  flat timing shows into the real port wire. Your timer must take the lower end for early timing,
  as ours does, or long port wires read hold slack that is not there (21 ps at ``key_data[74]`` at
  SS with the whole net). A driver weaker than that buffer only adds pessimism.
- The recovery arc of ``rst_n`` counts from the pin without the block's clock insertion, so the
  900 ps bound with ``-ignore_clock_latency`` reads at the chip as it does in the block. Timed
  against ``clk`` instead, ``rst_n`` reads the insertion (about 365 ps at SS) as pessimism.
- Clocks must be propagated. The clock tree path arcs of the models carry no derates and serve
  ideal clocks only, which the models do not support.
- Read back against flat timing of the routed top, no port reads more slack at the chip than in
  the block, beyond 0.2 ps. Outputs read up to 25.5 ps less at SS (13.2 ps at FF), because the
  block's own timing takes clock reconvergence pessimism off against the budget's reference
  register, and long port wires read up to 22.5 ps less setup and 15.0 ps less hold slack at SS.
  Hand-off, section Pessimism that remains, gives every class of port.
- The SRAMs have a typical timing view only, which the constraints derate by 10% either way. Every
  figure that involves an SRAM read or write, at any corner, is therefore an estimate.
- The models leave out path exceptions that end on a pin or a clock, such as the bounds on the
  clock crossings. Those lie inside the block, so the models can only be stricter than the
  constraints.
- The kit has one set of extraction rules, so the three SPEF files of a level hold the same
  parasitics. The corners differ only in their libraries.
- The models and the SDC set no source latency. The chip adds its own up to the clock pins.
- The GDS carries the top's soft placement blockages on layer 31/0, which the platform's
  streaming adds outside its layer map. It has no meaning in the kit and can be dropped.
- The library cells that both levels use appear in the top's GDS with every shape twice, because
  the flow's merge reads them from the platform and again from the partition's GDS. The geometry
  is the same.
- The M9 straps reach 9 nm past the south and north die edges in the GDS. The LEF holds them to
  the outline.
- The netlists, SPEF, SDC and timing models name the cells of the ASAP7 libraries, RVT and LVT,
  and the two SRAM abstracts ``fakeram_256x128`` and ``fakeregfile_64x64``.


What is signed off and what is open
===================================

Both levels of release 1.1 passed their whole sign-off runs in every mode and corner (SIGNOFF
PASS with the record and the release bars, run record Sign-off 4), from clean checkouts, and the
own checks passed on the same layouts. The table below gives those figures. Both levels of the
1.25 GHz grade passed theirs with the record and the release bars from clean checkouts, beside a
release run of the 1.11 GHz part's levels (run record Sign-off 7), and every own check of both
parts passed on the same layouts. Section Release 1.3 gives their figures.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Item
     - Measured
     - State
   * - partition, whole run
     - setup +34.2 ps (SS), hold +11.1 ps (FF), static drop 0.69% on ``VDD`` and 0.68% on
       ``VSS`` against 1.0%, 60.6 mW
     - PASS
   * - block, whole run
     - setup +16.3 ps (SS), hold +8.2 ps (FF), static drop 1.12% on ``VDD`` and 0.97% on ``VSS``
       against 1.5%, 322.8 mW, 990 lookups per 1,000 cycles in the bench
     - PASS
   * - flat timing of both levels
     - setup +16.3 ps, hold +8.2 ps, clock insertion at most 464 ps, skew 48 ps, SRAM setup slack
       351.6 ps
     - met
   * - DRC, LVS, gate-level simulation
     - no DRC marker in the windows that sign-off's deck ran on (266 of the block's 1,326 in each
       of three draws, 798 in all, and 46 of the partition's 228), LVS by
       tracing metal and vias to the cell pins (the kit has no LVS deck), every bench run on the
       synthesized and routed netlists of both levels
     - met, DRC on a sample
   * - scan chains and scan shift of all 72 chains
     - every chain shifts its pattern in simulation of the routed netlists, also with either clock
       tree 292 ps late (top chains of 2,779 to 2,780 flops, partition chains of 185 to 186)
     - met. The simulation has no cell delays, so hold along the chains rests on shift-mode timing
   * - reset
     - no control output unknown after reset, and the run with ``rst_n`` held high fails as it must
     - met
   * - BIST of all 38 macros
     - 2,568 cycles against 30,000, and the bench sees the whole March C- sequence at the pins of
       each 256x128 SRAM (not at the two register files)
     - met
   * - peak current, insertion at TT
     - not measured
     - open

Sign-off does not check whether the levels' budgets match each other, and the macros' DRC and LVS
cover only their abstracts, since the kit has no layout inside them. The timing, power and drop
figures that involve an SRAM rest on its typical view and on an assumed power, so they are
estimates.
