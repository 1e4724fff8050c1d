ECOs on the routed top
======================

Releases after 1.0 change the top the way a block owner makes a late change after sign-off: by an
ECO on the routed database, not by a new layout. Each ECO starts from the routed top of the
release before it, so the ECOs run as a chain:

=======  =========  =====================================  ==================================
ECO      Release    Starts from                            Change
=======  =========  =====================================  ==================================
eco1     1.1        ``build/hix_top/final`` (release 1.0)  counters clear on read, ID 0x...02
eco2     1.2        ``build/hix_top_eco1/final`` (1.1)     a flash beat is a response only once
                                                           its request has left the port,
                                                           ID 0x...03
=======  =========  =====================================  ==================================

The RTL and bench of 1.0 in ``rtl/`` and ``tb/`` never change, so that make still rebuilds the 1.0
database. Each ECO keeps its own folder (``eco/eco1``, ``eco/eco2``) with an RTL patch, a bench
patch, the list of registers whose next state the patch changes (``registers.txt``) and the
checksums of the routed netlist and DEF it starts from (``start.sha256``). An ECO may add a
``settings.tcl`` for the ECO stage. ``ECOS`` in ``eco/eco.mk`` lists the ECOs in order, and
``ECO_PREVIOUS_<eco>`` names the one each starts from.


Make targets
------------

The rules in ``eco/eco.mk`` are written once and made for every ECO of the list. ``<eco>`` is
``eco1`` or ``eco2``.

=============================  =================================================================
Target                         What it does
=============================  =================================================================
``eco-src``                    the copies ``build/hix_top_<eco>/src`` of ``rtl/`` and ``tb/`` with
                               the patches of every ECO up to that one, applied in order
``eco-synth-<eco>``            synthesis of the copy, with the script, constraints and thread
                               count of 1.0
``eco-cones-<eco>``            the changed registers' cones (``eco/eco_cones.py``), against the
                               synthesis that the start was built from
``eco-start-<eco>``            the rebuilt start must match ``start.sha256``
``eco-top-<eco>``              the ECO stage on the routed start, then the flow's final report and
                               GDS, into ``build/hix_top_<eco>/final``
``equiv-<eco>``                the three proofs of the ECO (below)
``eco-except-<eco>``           ``signoff/hix_top_<eco>.frozen.toml`` from the ECO's record
``runs/img/hix_top_<eco>.png``  the layout picture with the changed cells marked
``eco-top``, ``eco-except``    the same for the last ECO, which ``make signoff`` signs off
``eco-synth``, ``eco-cones``,  the same for every ECO
``eco-start``, ``equiv-eco``
``eco-unit``                   the unit benches of the AHB block on the last ECO's copy
=============================  =================================================================

The first ECO's targets kept their release 1.1 names without the suffix; those names now act on
the last ECO, and ``make eco-top-eco1`` builds what ``make eco-top`` built in release 1.1.


ECO stage
---------

``eco/eco.tcl`` runs on the routed start in one router session. It disconnects the changed
registers' data pins and clock-gate enables, builds the new cones from the patched synthesis
(cells and nets named ``<eco>_*``), sweeps the old logic that no longer drives anything, places
each new cell, legalizes the new cells with every start cell locked, repairs with every start cell
and net set dont-touch except the drivers of the cones' boundary nets, and reroutes the nets whose
pins changed (incremental global route, then detailed route). Repair rounds on the routed and
extracted wires follow until setup is met. Fill, supplies, a last extraction and the database
close the stage, and the record of added, removed, resized and moved cells and rerouted nets goes
to ``build/hix_top_<eco>/reports/asap7/hix_top/base/eco_*.txt``.

The cone finder takes a register by its name without synthesis's suffix, since the suffix names
the kind of flop that synthesis inferred and changes with the next-state logic, and the routed top
keeps the old name. It can enter the kept units of the synthesized top (``hix_front``,
``hix_core``, ``hix_xbar``, ``hix_mbist``), whose cells the flat routed top holds under the unit's
instance name. A register or clock gate that the start lacks is added whole, with its cones.
``eco/eco_registers.tcl`` then puts it on the clock tree and the scan chains:

- A new flop goes in as its scan twin (``SDFHx*``), as the flow's scan swap makes every flop.
- A new clock gate takes the ``clk`` leaf of a register that its flops read, so that launch and
  capture share the tree down to that leaf. It drives its flops itself, with one drive step for
  every three of them, where the tree builder would have put buffers behind it.
- A new flop or gate takes the scan enable of the nearest scan flop.
- The new flops join the chain in front of the nearest ``clk`` flop whose scan input comes from
  another ``clk`` flop, so no lockup latch and no other clock lies between them. Sign-off's
  ``frozen`` check lists them as new sinks of the clock tree.

``settings.tcl`` of an ECO may set ``place_from`` and ``first_setup_margin``, or add commands such
as ``set_dont_use``. The defaults are those that ECO 1 was built with (new cells start at the mean
of every placed cell they connect to, the first repair aims 30 ps past zero, no dont-use list), so
that ECO 1 rebuilds as released.


Equivalence
-----------

``make equiv-<eco>`` runs three proofs: the patched RTL against its synthesis, unit by unit; the
ECO's routed netlist against that synthesis; and the ECO's routed netlist against its start's, with
the changed registers' data pins cut alike in both (``eco/cut_endpoints.py``), for all that the
ECO was to leave as it was. Scan is held off (``scan_en`` at 0) in all three, so the re-stitched
chain is left to the scan checks.
