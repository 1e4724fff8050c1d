Hand-off
========

``hix_top`` goes to the chip as one hard block, described by the views that ``make handoff``
writes into ``build/handoff``. Release 1.1 takes the top from the routed ECO
(``build/hix_top_eco1/final``) and from that ECO's own sign-off (``build/signoff/hix_top_eco1``),
and the partition from release 1.0, since the ECO leaves the partitions as they are. The files
inside keep the names ``hix_top.*``, because the design is still ``hix_top``. ``make handoff
HANDOFF_TOP=hix_top`` builds the views of release 1.0 from ``build/hix_top/final`` instead. The
BIST description reads the RTL beside the layout, which is the patched copy in
``build/hix_top_eco1/src/rtl`` for the ECO and ``rtl`` for release 1.0. ``HANDOFF_TOP_RTL`` points
it elsewhere.

What each file holds is in the Zonda-HIX integration page, section Hand-off. This section covers
the two things that came with release 1.1: the budget table of the top's ports, and the read-back
that loads the views the way a chip integrator does and compares them with the routed top.


Port budgets
------------

``hix_top_budgets.txt`` gives every port of the top, in every mode, the external delays and the
driver or load that the block was built and signed off against. It is written by
``flow/scripts/budgets.tcl``, one router session a mode on the routed database with sign-off's SS
and FF parasitics, and put together by ``scripts/handoff_budgets.py``. The session does not parse
the SDC. It lets the router read ``constraints/hix_top.sdc`` as sign-off does and notes each
constraint command with the objects that the router found, so the reference registers are those
that ``at_mean_arrival`` picked on this layout.

The file has three tables, each line starting with its kind:

=========  ============================================================================
Kind       Fields
=========  ============================================================================
clock      mode, name, period, waveform, port, setup and hold uncertainty
reference  mode, clock, reference register pin, corner, early and late arrival
port       name, direction, mode, clock, clock edge, max and min delay, reference,
           driving cell, load, notes
=========  ============================================================================

Times are in ps and loads in fF. A port without a budget says why in its notes: ``case 0`` for a
pin held by case analysis, ``clock clk`` for a clock port, an exception such as
``max_delay 900 from port (ignore_clock_latency)`` for ``rst_n``, or ``supply``. A port with none
of these is written as ``unconstrained``.

Each delay counts from the clock's arrival at the reference register, so a chip that times from
the clock port must move it by that arrival. An input's max delay takes the late arrival and its min
delay the early one. An output's max delay gives up the early arrival and its min delay the late
one. For example, on release 1.0 at SS ``key_valid`` has 405 ps against ``clk``, whose reference
register sees the clock at 368.2 ps early and 435.8 ps late. The chip therefore sets 840.8 ps as
the max input delay and 368.2 ps as the min, both against its own ``clk`` at the block's pin.


Read-back
---------

``make handoff-readback`` runs after ``make handoff`` and builds nothing of the hand-off. It
writes ``build/handoff-readback/report.txt`` and fails if a session does not finish, if a file is
missing or has a line that it does not understand, or if any miss is not listed as known. It runs
three router sessions of ``flow/scripts/readback.tcl`` (about 10 s in all at ``THREADS=4``) and
``scripts/handoff_readback.py``, which writes the chip's netlist and constraints first and then
checks.

**Chip level.** A netlist ``hix_chip`` instantiates ``hix_top`` once as ``u_hix`` and ties every
port to a chip port of the same name. One session for each of SS and FF reads the technology LEF,
the block's LEF and the block's Liberty model of that corner, makes a die 20 um wider than the
block on every side and places ``u_hix`` at (20, 20) as FIRM. The func budgets become the chip's
port delays, moved by the reference arrivals of the corner as above, with the same clocks,
uncertainty, driving cell, load, case analysis and port exceptions. The clocks are propagated.
With an ideal clock the timer takes the model's clock tree path off the block's clock pin again
(364 ps early and 434 ps late at SS), as if the block had no tree.

**Flat.** One session times the routed top (``build/hix_top_eco1/final/hix_top.odb``) with
sign-off's SS and FF parasitics and ``constraints/hix_top.sdc`` in func mode. For every signal
port and both corners it writes the worst setup and hold slack over the paths from an input or to
an output, as does the chip side. The two sides are compared port by port, and the report lists
every port group with its worst slack on each side and the port of the largest difference.

**Pins.** The chip session also writes the pins of the LEF as the router read them. They are
compared with the ports of the hand-off's netlist (names, directions and bus widths), with the
pins of both Liberty models, and with the pin order file. For the pin order file each signal pin
must have the edge, offset, layer, size and direction of its one LEF shape, to 1.5 nm, and every
supply strap must be a supply pin shape of the LEF with the same net, layer, centre and width.

A miss has a key, such as ``timing key_ready slow setup``, ``pins scan_in``, ``order key_first``,
``liberty key_valid`` or ``supply VDD``. ``flow/handoff_misses.txt`` lists known misses as
``KEY: REASON``, where a ``*`` in the key stands for any text. A known miss is still printed with
its reason, and an entry that matched nothing is printed too.


Tolerance
~~~~~~~~~

A port passes when its worst slack on the chip is within 10 ps of the flat one, about 1% of the
``clk`` period. Three effects set what a model can reach, and all three were seen on release 1.0:

- The models carry no on-chip variation. The router writes them without the constraints' derates
  of 0.95 and 1.05, so a clock-to-output arc is about 5% shorter than the late flat path and
  longer than the early one. For ``res_valid`` at SS the arc is 737.1 ps, and the flat path from
  the ``clk`` pin is 773.6 ps, which is 736.8 ps times 1.05.
- The flat timing takes clock reconvergence pessimism off between a launching register and the
  reference register of an output's budget (17.7 ps for ``res_valid`` at SS). The chip cannot see
  the block's tree and takes nothing off.
- An input pin of a model has its port wire as a lumped capacitance (30.3 fF on
  ``key_data[74]``), so the chip's driving cell is slower into it than into the routed wire.

Together the first two leave most outputs up to 23 ps better on the chip than flat at SS, and the
third moves some inputs with long port wires by up to 22 ps either way. Those ports are open misses, not known ones, because
each changes what the chip may spend at that port.


Seen to fail
~~~~~~~~~~~~

Each check was run once on a damaged input, through ``make handoff-readback HANDOFF=...
READBACK=...`` on a copy of the hand-off that held the damaged file, or through the script alone.

=================  ====================================================  ===========================================
Check              Damaged input                                         Result
=================  ====================================================  ===========================================
pins               LEF with ``key_valid`` renamed ``kex_valid``          ``pins key_valid``, ``pins kex_valid``,
                                                                         ``order`` misses of both
pins               LEF with ``scan_in[71]`` renamed ``scan_in[72]``      ``bus scan_in has [72:0] with 72 bits in
                                                                         the LEF and [71:0] in the netlist``
order              pin order file with ``key_first`` and ``key_last``    ``order key_first``, ``order key_last``:
                   swapped                                               offset, layer and size against the LEF
supply             LEF with one ``VDD`` strap 2 um east                  ``supply VDD`` strap in the pin order file
                                                                         only, and in the LEF only
liberty            FF model with ``key_first`` renamed                   ``liberty key_first``, ``liberty key_frist``
timing             SS model with the late clock-to-output arc of         ``timing bist_fail slow setup``: chip slack
                   ``bist_fail`` 100 ps longer                           100 ps lower, -93.2 ps against flat
session            FF model cut short                                    ``STEP FAILED: chip_fast`` and ``CANNOT
                                                                         RUN`` on the missing pin list
budgets table      a port row with extra fields                          ``not understood``, before any session
inputs             no budget table                                       ``is missing; make handoff first``
known misses       an entry without a reason                             ``is not KIND KEY: REASON``
budgets            notes with a ``load`` line that lost its value        ``not understood``
budgets            bist notes without the port ``key_first``             ``delay of key_first, which is no port``
budgets            notes without the FF arrival of ``hclk``'s reference  ``has no arrival at some corner``
budgets            notes with an input delay written as an output one    ``is an input but has an output delay``
budgets session    a ``clk`` budget whose reference register is on       ``no max check of clk ends at the
                   ``hclk``                                              reference register``
=================  ====================================================  ===========================================
