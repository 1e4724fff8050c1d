Hand-off
========

``hix_top`` goes to the chip as one hard block, described by the views that ``make handoff``
writes into ``build/handoff``. Release 1.2 takes the top from the routed ECO 2
(``build/hix_top_eco2/final``) and from that ECO's own sign-off (``build/signoff/hix_top_eco2``),
and the partition from release 1.0, since the ECOs leave the partitions as they are. The files
inside keep the names ``hix_top.*``, because the design is still ``hix_top``. ``make handoff
HANDOFF_TOP=hix_top_eco1`` builds the views of release 1.1, and ``HANDOFF_TOP=hix_top`` those of
release 1.0. The BIST description reads the RTL beside the layout, which is the patched copy in
``build/hix_top_eco2/src/rtl`` for release 1.2 and ``rtl`` for release 1.0. ``HANDOFF_TOP_RTL``
points it elsewhere.

What each file holds is in the Zonda-HIX integration page, section Hand-off. This section covers
the budget table of the top's ports, how the top's timing models are made, and the read-back that
loads the views the way a chip integrator does and compares them with the routed top.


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


Timing models
-------------

The router writes one Liberty model of the top for every corner (SS, TT and FF) and for func and
bist mode, each in a session of its own with only that corner's libraries and parasitics loaded.
With several corners loaded the fast model would get the slow delays and hide hold misses. The func
models keep the names of release 1.1 (``hix_top_slow.lib`` and so on) and the bist models are
``hix_top_bist_<corner>.lib``. Shift has no model, because its paths run at 100 MHz and the SDC of
that mode on the netlist and SPEF covers them. On release 1.1's database the bist models differ
from the func ones in the setup arc of ``key_last``, in one check arc of ``key_valid`` at TT and FF,
and in a note that ``key_ready`` carries the same signal as ``fl_rsp_ready`` in bist.

The router's models leave three things out, and ``scripts/handoff_liberty.py`` puts them back in
from figures that the same session writes from flat timing of the routed top. Nothing is tuned by
port. Every change follows one rule for all ports, and the script fails rather than guess when a
figure is missing or a table is not what it expects.

**Derates on the clock-to-output arcs.** The writer applies the constraints' derates (0.95 early and
1.05 late) to the setup and hold arcs and to the minimum period, but not to the clock-to-output
arcs. The session measures each output's arrival, early and late, rise and fall, with the derates
and again without them, and the script scales each table by the ratio of the two. On release 1.2's
database, as on 1.1's, every ratio is exactly 1.05 or 0.95, since no output path runs through an
SRAM, whose derate is 10%. Before scaling, the script checks that the writer's arc agrees with the
arrival without derates at a clock transition of 0 and the budget's load, to within 1 ps or 1%. The
arcs agreed to 1.00 ps at SS and 0.55 ps at FF on release 1.2's database (0.97 ps at SS on 1.1's),
and a model that is already derated fails that check.

**Input pin capacitance.** The model gives each input pin its whole port net as one capacitance.
On a long port wire most of that sits behind the wire's resistance, so the driver outside sees
much less of it. For example ``key_data[74]`` has 30.3 fF behind 3.2 kOhm. On release 1.1's
database, whose figures for this pin the table shows unchanged in 1.2, flat timing gives the
budget's ``BUFx4_ASAP7_75t_R`` a falling delay of 14.6 ps into that wire at SS, but a chip timer
that lumps 30.3 fF on the pin gives 44.4 ps, so the chip saw the data 30 ps later than flat timing
does and read hold slack that is not there. The timer takes the lower end of a pin's capacitance
range for early timing and the upper end for late timing. The script sets the lower end to the
lumped load at which the budget's driving cell has the early delay that flat timing shows. The
upper end stays the whole net, which is safe for setup with any driver, and is raised only where
the late delay asks for more (by 0.09 fF at most). A clock port is treated the same way, with the
early arrival at the port read off the capture clock of a setup check. The delays into lumped loads
come from a scratch session per corner that times each driving cell of the budgets into loads from
0 to 80 fF in steps of 0.25 fF, which is how a chip timer treats a model's pin.

==================  ===============  ======================  ======================
Pin                 Whole net (fF)   Lower end at SS (fF)    Lower end at FF (fF)
==================  ===============  ======================  ======================
``key_data[74]``    30.3 to 30.4     8.9 rise, 8.0 fall      5.6 rise, 5.5 fall
``key_data[49]``    38.9             25.4 rise, 21.9 fall    14.7 rise, 13.2 fall
``hclk``            13.9 to 14.6     10.5                    9.1
``clk``             2.2 to 2.7       1.6                     2.0
==================  ===============  ======================  ======================

The table gives release 1.2's models. The clock ports get the lower end of their rise range only,
since the registers capture on the rising edge, and keep the writer's fall range.

**The bound on** ``rst_n``. The constraints bound ``rst_n`` with ``set_max_delay
-ignore_clock_latency 900`` to the reset synchronizer. The writer turns that path into a recovery
arc with the block's clock insertion taken off (-326.6 ps at SS on release 1.1's database), so a
chip that sets the same bound gained the insertion, about 370 ps at SS. For every port whose budget
is such a bound, the script makes each row of the check table equal to its row at a clock transition
of 0, moved so that its first value is the bound's data delay plus the recovery margin from flat
timing (38.6 ps at SS and 24.1 ps at FF, on 1.1's database as on 1.2's). The chip then reads the
bound as the block does. A chip that times ``rst_n`` against ``clk`` instead reads the whole
insertion as pessimism, which is safe.

The clock tree path arcs of the clock pins are left as the writer gives them, without derates. They
only come into play with ideal clocks, and the models need propagated clocks anyway.


Read-back
---------

``make handoff-readback`` runs after ``make handoff`` and builds nothing of the hand-off. It
writes ``build/handoff-readback/report.txt`` and fails if a session does not finish, if a file is
missing or has a line that it does not understand, or if any miss is not listed as known. It runs
six router sessions of ``flow/scripts/readback.tcl`` (about 16 s in all at ``THREADS=4``) and
``scripts/handoff_readback.py``, which writes the chip's netlist and constraints first and then
checks.

**Chip level.** A netlist ``hix_chip`` instantiates ``hix_top`` once as ``u_hix`` and ties every
port to a chip port of the same name. One session for each of SS and FF in each of func and bist
reads the technology LEF, the block's LEF and the block's Liberty model of that corner and mode,
makes a die 20 um wider than the block on every side and places ``u_hix`` at (20, 20) as FIRM.
The budgets of the mode become the chip's port delays, moved by the reference arrivals of the
corner as above, with the same clocks, uncertainty, driving cell, load, case analysis and port
exceptions. The clocks are propagated. With an ideal clock the timer takes the model's clock tree
path off the block's clock pin again (364 ps early and 434 ps late at SS), as if the block had no
tree.

**Flat.** One session for each mode times the routed top (``build/hix_top_eco2/final/hix_top.odb``)
with sign-off's SS and FF parasitics and the constraints of that mode. For every signal port and
both corners it writes the worst setup and hold slack over the paths from an input or to an output,
as does the chip side. The report lists every port group in each mode, corner and check with its
worst slack on each side, and the ports of the largest optimism and the largest pessimism, chip
slack minus flat slack at its highest and at its lowest.

**Pins.** The chip session also writes the pins of the LEF as the router read them. They are
compared with the ports of the hand-off's netlist (names, directions and bus widths), with the
pins of every Liberty model, and with the pin order file. For the pin order file each signal pin
must have the edge, offset, layer, size and direction of its one LEF shape, to 1.5 nm, and every
supply strap must be a supply pin shape of the LEF with the same net, layer, centre and width.

A miss has a key, such as ``timing key_ready func slow setup``, ``pins scan_in``, ``order
key_first``, ``liberty key_valid`` or ``supply VDD``. ``flow/handoff_misses.txt`` lists known misses
as ``KEY: REASON``, where a ``*`` in the key stands for any text. A known miss is still printed with
its reason, and an entry that matched nothing is printed too. The list holds no entry now.


Rule
~~~~

The chip must be able to close against the models without margins of its own, so the chip side
may never read more slack than flat timing of the routed top. At every port, check, corner and mode
the chip's worst slack minus the flat one must be at most 1 ps, which allows for rounding and the
timer's interpolation. A port with a path on the flat side and none on the chip side is a miss as
well. Pessimism passes, and the report gives it by port group so that it stays in sight.

On release 1.2's database (the routed ECO 2 top with sign-off 5's parasitics, hand-off 4) the
models of this section pass in both modes at SS and FF. Of 5,116 port checks, none reads more than
0.22 ps of optimism (``fl_rsp_data[89]``, setup at SS). On release 1.1's database the same models
read at most 0.19 ps. The models of release 1.1, read back the same way, read more than 1 ps of
optimism at 1,512 port checks in each mode, up to +21.4 ps at the outputs, +20.9 ps of input hold
at ``key_data[74]`` and +371 ps at ``rst_n``, all at SS.

The flat side and the budgets load SS and FF in one session, where sign-off loads one corner a
session. The register that ``at_mean_arrival`` picks depends on the corners loaded: on release 1.2's
database, with SS alone it picks another ``clk`` register than with both. With the reference pin set
to the budget's register, SS alone gave the same hold slack at ``scan_out[4]``, ``bist_fail`` and
``scan_out[66]`` as both corners together, to 0.001 ps (the only ports tried, in one session run for
this section). Both sides of the read-back count from the budget's reference register.


Pessimism that remains
~~~~~~~~~~~~~~~~~~~~~~

The figures below are the largest pessimism (chip slack minus flat slack) of each class of ports
on release 1.2's database, from hand-off 4's read-back. They are the same in func and bist, except
at ``key_last``, whose setup at SS reads 1 ps less pessimism in bist. Release 1.1's figures are
given where they differ by more than 1 ps.

=============================  ==============  ==============  ================================
Ports                          Setup SS / FF   Hold SS / FF    Cause
=============================  ==============  ==============  ================================
data inputs                    -22.5 / -9.4    -15.0 / -8.7    port wire, see below
outputs                        -24.7 / -13.3   -25.5 / -13.0   clock reconvergence pessimism
``clk``, ``hclk``              not compared                    inside the other ports' figures
``rst_n``                      -0.2 / -0.5     no check        the driver's delay
``hresetn``                    -2.0 / -1.5     -1.5 / -2.3     the ``hclk`` pin
``scan_in``                    -6.7 / -6.1     -5.4 / -4.6     port wire, as data inputs
``scan_out``                   -39.2 / -20.8   -39.4 / -20.8   as outputs (1.1: -24.0 / -13.0
                                                               and -24.1 / -13.2)
``scan_en``, ``bist_mode``     no path                         held by case analysis
``bist_done``, ``bist_fail``   -30.2 / -16.7   -30.8 / -16.8   as outputs (1.1: -23.4 / -12.9
                                                               and -24.1 / -13.1)
=============================  ==============  ==============  ================================

**Data inputs.** The largest figures are at the longest port wires (``key_data[74]`` and
``key_data[105]``). For setup the chip lumps the whole net on the pin, so its driver is slower than
into the real wire. For hold the driver's delay is matched, but the lumped load gives a sharper
transition at the pin than flat timing has, and the model times the wire from an ideal ramp at the
pin, which reaches the first gate sooner than the driver's real waveform. Both raise the hold
arc. The same ramp lowers the setup arc, and the lumped whole net is what keeps setup safe, so
setup at an input is safe by the read-back and not by construction. The largest optimism left is
0.22 ps (``fl_rsp_data[89]``, setup at SS). Inputs with short port wires read within 2.5 ps of
flat timing.

**Outputs.** An output's budget counts from a reference register inside the block, and flat timing
takes the clock reconvergence pessimism off between the launching register and that reference.
The chip's own capture register is elsewhere, so that credit has no place at the chip, and the
chip rightly does not get it. On release 1.1's database the credit was up to 23.8 ps at SS and
12.8 ps at FF, most at ``ahb_hrdata[26]``, which launches from the ``hclk`` reference register
itself, and with the credit counted out the outputs read from 2.5 ps less to 0.3 ps more slack
than flat timing.

The ``clk`` reference moved with ECO 2. On its layout ``at_mean_arrival`` picks
``u_core/u_scoreboard.g_entry[12].fp[2]``, where release 1.1's was
``u_core/u_scoreboard.g_entry[7].wait_row[19]``, since the register nearest the mean arrival is
another one once ECO 2's eight clock sinks are in the tree. The new reference shares more of the tree with
the registers that drive ``scan_out[2]`` and ``scan_out[4]`` and with the BIST status registers. One
router session on each database, with the same parasitics and constraints as the read-back's flat
side, read the credit at SS as below. The growth of the credit matches the growth of the pessimism
at these ports to within 0.2 ps.

.. code-block:: text

   output           launching register                             credit 1.1   credit 1.2
   scan_out[2], [4] u_core/u_scoreboard.g_entry[26].idx2[4], [9]    23.3 ps      38.7 ps
   bist_done/fail   u_ahb.u_regs.bist_done, bist_fail               23.3 ps      30.1 ps
   ahb_hrdata[26]   u_ahb.u_slave.ahb_hrdata[26] (hclk reference)   23.8 ps      23.8 ps
   res_valid        u_core/u_results.res_valid                      17.7 ps      17.7 ps
   scan_out[66]     u_bank3 (partition)                             12.3 ps      12.3 ps

These figures come from a session run once for this section and not from a make target.

**Clock ports.** ``clk`` and ``hclk`` have no slack of their own. The lower end of their
capacitance range gives the chip the early clock arrival of flat timing, and the upper end the
whole net, so the launch of an output and the capture of an input hold are late. The ``hclk`` pin,
with 9.7 fF of wire, costs the inputs and ``hresetn`` on ``hclk`` 1.4 to 2.4 ps.

**rst_n.** The bound from the pin to the synchronizer reads within 0.5 ps of flat timing. The
block has no hold check on ``rst_n``.

**Drivers other than the budget's.** The lower end of an input's range is exact for the budget's
``BUFx4_ASAP7_75t_R``. A weaker driver sees more of the wire, which only adds pessimism. On eight
inputs, most of them with long port wires, the pins were also driven with ``BUFx2_ASAP7_75t_R``,
``BUFx12f_ASAP7_75t_R`` and ``BUFx24_ASAP7_75t_R`` on both sides. Hold read at most 0.85 ps more
slack at the chip than flat timing (``fl_rsp_id[4]`` at SS behind ``BUFx24_ASAP7_75t_R``), and
setup stayed pessimistic. This was one run of samples on release 1.1's database, not part of the
read-back, and was not repeated on 1.2's.


Seen to fail
~~~~~~~~~~~~

Each check was run once on a damaged input, through ``make handoff-readback HANDOFF=...
READBACK=...`` on a copy of the hand-off that held the damaged file, or through the script alone.
The rows from ``pins`` to ``budgets session`` were run on the read-back of release 1.1, before the
modes, and the code that they exercise has not changed since.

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
budgets table      a port row with extra fields                          ``not understood``, before any session
inputs             no budget table                                       ``is missing; make handoff first``
known misses       an entry without a reason                             ``is not KIND KEY: REASON``
budgets            notes with a ``load`` line that lost its value        ``not understood``
budgets            bist notes without the port ``key_first``             ``delay of key_first, which is no port``
budgets            notes without the FF arrival of ``hclk``'s reference  ``has no arrival at some corner``
budgets            notes with an input delay written as an output one    ``is an input but has an output delay``
budgets session    a ``clk`` budget whose reference register is on       ``no max check of clk ends at the
                   ``hclk``                                              reference register``
timing             SS func model with the hold arcs of ``key_valid``     ``timing key_valid func slow hold``: chip
                   2 ps lower                                            102.07 ps against flat 100.12 ps (+1.95 ps)
timing             SS func model with the late clock-to-output arcs of   ``timing res_valid func slow setup``: chip
                   ``res_valid`` 20 ps shorter                           119.60 ps against flat 117.44 ps (+2.16 ps)
timing             FF bist model without the hold arc of ``key_valid``   ``timing key_valid bist fast hold``: flat
                                                                         timing has a path and the chip none
liberty            FF func model with ``key_first`` renamed              ``liberty key_first``, ``liberty key_frist``
                                                                         (func fast), and both checks of
                                                                         ``key_first`` on the flat side only
session            FF func model cut short                               ``STEP FAILED: chip_func_fast`` and
                                                                         ``CANNOT RUN`` on the missing pin list
model finishing    the finished SS model given again as the router's     ``the early rise arc of ahb_hreadyout is
                                                                         259.50 ps where timing without derates
                                                                         gives 273.40 ps``
model finishing    figures without the late rising arrival of            ``no late rise arrival of res_valid from
                   ``res_valid`` without derates                         clk``
model finishing    figures without the bound of ``rst_n``                ``no bound of rst_n rise``
model finishing    lumped loads of another driving cell                  ``no lumped loads of BUFx4_ASAP7_75t_R/Y
                                                                         rise early``
model finishing    lumped loads cut at 25 fF                             ``the late rise delay of key_data[56] ...
                                                                         is beyond the lumped loads``
model finishing    bist figures given for func                           ``is not a figures file of mode func``
model finishing    a model without the writer's note on early groups     ``does not say which timing groups hold
                                                                         the early times``
=================  ====================================================  ===========================================
