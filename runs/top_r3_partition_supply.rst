Top route 3: the supply grid over the partitions
================================================

Route 2 met every target of the top but the static drop: 1.92% on VDD and 1.97% on VSS against
1.5%, at the centres of the partitions. We laid route 2's grid out again from the same commit and
read sign-off's drop tables (``ir/VDD.current.csv``, ``ir/VSS.voltage.csv``) with the bank's run
in place. The figures repeated exactly (12.09 mV at ``u_bank1``, 12.40 mV at ``u_bank3``).

Where the drop came from
------------------------

Sign-off takes each partition's whole current in at the middle of each of its M6 supply pins.
Every partition has 22 pins a rail, and the 22 midpoints lie on the partition's centre column.
Summing the currents in the branches that meet those nodes gives 95.9 mA a rail for each copy,
4.36 mA a node, which is the partition's 60.4 mW at 0.63 V. The voltage table gives one point
per partition, at its centre. In silicon a pin takes its current all along its 184.5 um, so this
is a pessimistic model, but the grid can be made to carry it and we did not list it as a fault
of the command.

The core grid's nearest M7 straps stood 2.8 um west and 2.6 um east of the centre column, so each
midpoint was fed along 2.8 um of 0.288 um M6 (3.6 ohm at the command's 0.38 ohm a square). The
largest branch currents of the whole table were these M6 stubs, 2.6 mA to 3.3 mA, about 9.6 mV of
the 12.1 mV. With the stubs gone, the next parts were the M8 run from the nearest M9 source (up to
6.8 um at the 10.8 um pitch) and the M7 run from a pin row to the next M8 strap of its net (up
to 4.5 um).

.. image:: img/hix_top_drop_r2.png

Route 2's drop at every cell pin, VDD on the left and VSS on the right, dark blue at 0 and red at
9.45 mV (1.5%), drawn by ``scripts/drop_map.py`` from the run's ``ir`` folder. The partitions show
as one point each, at their centres.

Changes
-------

We judged each grid with ``signoff run signoff/hix_top.toml --only power,ir`` on its own
``--out``, after relaying the top from the floorplan's power grid stage on.

1. The partitions' macro grid got its own M7 straps (0.544 um, pitch 5.4 um), offset so that a
   VDD strap ends 0.06 um west of each centre and a VSS strap starts 0.06 um east of it. The M6
   stubs shrank to 0.34 um.
2. The M9 pitch was fitted to the distance between the two partition columns (306.666 um over 28,
   10.952 um), so that every copy sees the same M9 straps beside its centre.
3. The M9 order was set so that each net's strap stands on the side of its own M7 strap, 1.3 um
   from the centre, and M8 took the partitions' pin pitch of 5.4 um, with its offset searched by
   the grid script so that no pin row of any copy is more than 1.6 um from an M8 strap of its net.
   The top routes no signals above M7, so M8 costs no routing.

The pitches and offsets are worked out in ``flow/scripts/top_pdn.tcl`` from the partitions'
placement and their pin shapes.

========================  ================  ================  ================  ================
Static drop (SS)          route 2           change 1          changes 1, 2      route 3
========================  ================  ================  ================  ================
VDD, worst                1.92% (u_bank1)   1.45% (u_bank2)   1.22% (ctx file)  1.12% (ctx file)
VSS, worst                1.97% (u_bank3)   1.43% (u_bank0)   1.41% (u_bank0)   0.97% (ctx file)
VDD, partition centres    1.92%             1.45%             1.21%             0.65%
VSS, partition centres    1.97%             1.43%             1.41%             0.83%
Top power                 320.3 mW          320.6 mW          320.6 mW          320.3 mW
========================  ================  ================  ================  ================

Change 2 alone left the VSS strap of M9 on the VDD side of each centre, 2.5 um from the VSS M7
strap, so VSS hardly moved, and change 3 set the order right.

.. code-block:: text

   VDD.log  Worstcase IR drop: 7.08e-03 V   Percentage drop  : 1.12 %
   VSS.log  Worstcase IR drop: 6.08e-03 V   Percentage drop  : 0.97 %
   FAIL  ir  2 of 3 items passed
         fail pending/*: nothing fails under the pending row hix_top:ir: remove the row

The only failing item was the pending row itself, which is gone now. The worst points are the two
context register files in the spine (7.09 mV and 6.08 mV), which route 2 already had at 1.17% and
1.23%.

.. image:: img/hix_top_drop_r3.png

Route 3's drop on the same scale.

With the partition's own worst drop from the bank's run (0.69% on VDD, 0.68% on VSS), the two
levels add up to at most 1.81% on VDD and 1.65% on VSS against the 2.5% they share.

Layout
------

Only the power grid changed. The top routed with 6 tracks of overflow on 6 edges (none short of
tracks), no DRC marker, a worst setup slack of +26.7 ps at SS and +9.1 ps of hold, on 114,656
cells. Route 3 has not been through a whole sign-off run yet at the time of this record. The
routed layout of change 1 is the one on which the scan shift check's clock offset was measured.
