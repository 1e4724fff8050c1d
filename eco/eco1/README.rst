ECO 1: counters that clear on read
==================================

Release 1.1 is release 1.0 with one functional change to the top, made on the routed 1.0 database
the way a block owner makes a late change after sign-off. ECC_CORRECTED, ECC_UNCORRECTABLE and
FLASH_DROPPED clear when they are read, and ID reads 0x48495802. The interface document, section
AHB registers, gives the new behaviour and the outcome of every case in which a read meets
something else on the same counter. The bank is not touched.

The RTL and the bench of 1.0 stay exactly as they are, so that make still rebuilds the 1.0
database. The change lives here:

====================  ==========================================================================
file                  contents
====================  ==========================================================================
``rtl.patch``         the RTL change, against ``rtl/``
``bench.patch``       the bench change, against ``tb/``
``registers.txt``     the registers and clock gates whose next state the RTL change alters
``eco.tcl``           the ECO stage on the routed database
``start.sha256``      checksums of release 1.0's routed netlists and DEF, which the ECO starts from
====================  ==========================================================================

``make eco-src`` applies both patches to a copy of ``rtl/`` and ``tb/`` under
``build/hix_top_eco1/src``, and the ECO's sign-off configuration and design file name that copy.

RTL change
----------

A counter is cleared in the ``clk`` cycle in which the core register handshake loads the read
word (``word_load`` in the clock-domain crossing, passed to the registers as ``register_sample``).
Its next value is then that cycle's step, so the events of the sampling cycle start the next count.
The counter's clock gate opens for the clear too. A write passes register index 0 to the core,
which names no core register, so that a write can never clear a counter. ``HIX_ID_VALUE`` becomes
0x48495802. No register is added or removed, and every register keeps its name.

The registers whose next state changes are listed in ``registers.txt``: the 96 counter bits, the
three counter clock gates, the four bits of the request index and bits 0 and 1 of ``ahb_hrdata``
(the only bits in which the two ID values differ). The equivalence of the unchanged logic below
shows that the list is complete.

ECO stage
---------

``make eco-top`` runs these steps, each on the result of the one before:

#. ``eco-start``: the rebuilt 1.0 routed top and bank must match ``start.sha256``.
#. ``eco-synth``: synthesis of the patched copy, with the same script, constraints and thread count
   as 1.0.
#. ``eco-cones`` (``eco/eco_cones.py``): the fan-in cones of the listed registers' data pins and
   clock-gate enables in the new netlist, back to register outputs and ports. Each boundary is
   named by its register and pin or by its port, so the ECO script finds it by query in the routed
   database, where gate and net names differ from synthesis.
#. ``eco.tcl`` on the routed 1.0 database: disconnect the listed pins, build the new cones (cells
   and nets named ``eco1_*``), sweep the old logic that no longer drives anything, place each new
   cell at the mean of the cells it connects to, remove the fill and legalize the new cells with
   every start cell locked, repair with every start cell and net set dont-touch and locked except
   the drivers of the boundary nets, reroute the nets whose pins changed (incremental global route,
   then detailed route), fill, connect the supplies, extract and write the database.
#. The flow's own final report and GDS steps on that database, into ``build/hix_top_eco1/final``.

The layout scripts, constraints and settings of 1.0 are used as they are. The ECO repairs setup
with a margin of 30 ps, because the new cone of the counters is deeper than the old one and its
wires are only estimated during repair: a first run without the margin read 17.6 ps worse after
routing than repair had left it.

``make eco-except`` writes ``signoff/hix_top_eco1.frozen.toml`` from the ECO's record: the start
cells that the sweep removed and the boundary drivers that repair resized. The file is committed,
so a run that changes any other start cell fails the frozen placement check.

Equivalence
-----------

``make equiv-eco`` runs three proofs:

- the patched synthesis against the patched RTL, one kept unit at a time and then the top's own
  logic, as for 1.0;
- the ECO's routed netlist against the patched synthesis;
- the ECO's routed netlist against 1.0's, with the 105 listed pins of both cut to new inputs of
  the same names (``eco/cut_endpoints.py``). This covers all the logic that the ECO was to leave as
  it was. With the pin of ``ahb_hrdata[1]`` left uncut, the proof ends NOT-EQUIVALENT, as it must.

Sign-off also runs its own ``equiv`` (against the patched synthesis) and ``rtl`` (against the
patched RTL) on the ECO top.
