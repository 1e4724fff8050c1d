ECO 2: a flash beat is a response only once its request has left the port
========================================================================

Release 1.2 is release 1.1 with one functional change to the top, made as a second ECO on the
routed 1.1 database. Release 1.1 marked an id outstanding when its verify request arrived in the
front's flash request queue, so a beat for that id took the place of the response while the
request still waited in the queue or behind ``fl_req_ready``. The get then missed, and the real
response was dropped in its place. Now an id is outstanding from its request's transfer on the
port, and every other beat is dropped and counted in FLASH_DROPPED. ID reads 0x48495803. The
interface document, section Flash back-end, gives the outcome wherever a beat can meet a request
of its id. The bank is not touched.

===================  ==========================================================================
file                 contents
===================  ==========================================================================
``rtl.patch``        the RTL change, against ``rtl/`` with ECO 1's RTL patch applied
``bench.patch``      the bench change, against ``tb/`` with ECO 1's bench patch applied
``registers.txt``    the registers whose next state the change alters, and the new ones
``settings.tcl``     settings of the ECO stage
``start.sha256``     checksums of release 1.1's routed netlist and DEF, which the ECO starts from
===================  ==========================================================================

The shared rules and scripts are described in the ECO notes (``eco/README.rst``).


RTL change
----------

The front now registers each transfer on the flash request port: ``sent_valid`` is
``fl_req_valid & fl_req_ready`` and ``sent_id`` the port's id, one cycle later, behind a clock gate
of their own (``u_gate_sent``, open while a request is on the port or ``sent_valid`` is set, and
for the reset). Verify takes this register as the start of the id's request, where it took the
queue's arrival before, so the outstanding flag and beat count of the id are set in the cycle after
the transfer. Verify's logic is unchanged. A beat offered in the cycle of the transfer itself is
looked up before the flag is set, and is dropped.

A first version set the flags straight from ``fl_req_ready`` in the transfer's own cycle, with no
new register. The ready comes from the port 200 um away with 495 ps of the 900 ps cycle already
spent outside, and the ECO could not close that path to 64 flags (-304 ps after three repair
rounds, even with the ready on the last gate in front of each flag), so the transfer is
registered. Seven flops and one clock gate are new; no register is removed or renamed.

``registers.txt`` lists the 64 outstanding flags and 256 beat-count bits whose next state now
comes from the new register, the new flops and gate, and bit 0 of ``ahb_hrdata`` (the only bit in
which 0x48495802 and 0x48495803 differ).


ECO stage
---------

``make eco-top-eco2`` runs the shared ECO stage on the rebuilt 1.1 top, after checking it against
``start.sha256``. The cones of the 321 changed registers and the 8 new cells come from the
patched synthesis: 1,269 new cone cells, 1,184 cells in the start's synthesized cones and 372
boundary nets (352 register outputs, 19 ports and the clock).

``settings.tcl`` changes two things from ECO 1's defaults. New cells start at the mean of the
drivers they read and the registers they feed, leaving out the ports and the loads of boundary
nets: the cones read the reset, whose loads span the die, and the first version's last gates,
placed by every pin they touched, sat 40 um from their flags. And the flow's dont-use list applies
to repair, which ECO 1 ran without (ECO 1's repair used seven cells of the list: three
``INVxp33``, two ``NOR2xp33``, one ``NAND2xp5`` and one ``HB1xp67``).

The new clock gate hangs on ``clknet_leaf_356_clk``, the leaf of ``fl_req_valid``, which its flops
read, and drives the seven flops directly as an ICGx3. The flops are stitched into the top chain that passes
``u_core/u_stash.held_fp[10]`` and ``held_fp[11]``, between those two.
