Top route 4: the throughput change
==================================

Sign-off 2's first pair of runs (``signoff_r2_whole.rst``) left the top open on one goal only:
926 lookups per 1,000 cycles against 950. The top's RTL was changed for it after the freeze, and
this route lays that RTL out with route 3's power grid.

Cause and change
----------------

A profile of the workload run (``scripts/profile_workload.sh``, with a monitor bound into the bench
for RTL runs only) split the mean id lifetime of 69.1 cycles into stages. The largest avoidable
part was the read port of context file 0, which the lanes and the results shared: in 8,000 cycles
they wanted it together in 970, so results waited and each put's flash request sat in its lane's
dispatch register for four or more cycles. Verify issue, the flash request queue and the free list
each added an idle register stage.

Each scoreboard entry now keeps a put's new flash address, so the lanes no longer read context
file 0. A bank match with every verify queue empty goes straight to the request register, a flash
request with an empty queue goes straight to the port register, verify takes the key length at
admission, and the free list counts a return in its retire cycle. The specification's section
Throughput has the cycle table and the profile before and after. The ordering rules did not
change, and the Murphi models pass (``make model``, and the four variants fail as they must).

The change was given with the specification to a reviewer who had no part in it (design review,
section Throughput change). Its one finding, T1, was in the picker that all round-robin choices
use, older than the change: it always granted the lowest requester. It was fixed, and the new
assertion ``a_round_robin`` failed the ``workload`` run on the old picker.

=====================================  ==============  ===================  ==============
Workload run (profile)                 before          change, old picker   route 4's RTL
=====================================  ==============  ===================  ==============
Lookups per 1,000 cycles               919 to 929      988 to 992           989 to 993
Mean id lifetime, seed 1               69.1            64.8                 64.6
Puts per 1,000 cycles, table filling   496 to 506      820 to 872           849 to 859
Worst result latency, seed 1           not measured    380                  214
=====================================  ==============  ===================  ==============

The first two columns ran seeds 1 to 8, the last seeds 1 to 4.

Layout
------

The first layout of the new RTL (at commit 08236b0) met setup by 23.1 ps and hold by 6.7 ps in the
flow's reports, but sign-off's ``electrical`` check failed on it:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: key_valid

``key_valid`` now drives one gate of the free count, and the port buffering before placement left
it out, so it met logic directly. The placement step now buffers every signal input that has no
buffer of its own and holds the nets between the ports and their buffers
(``flow/scripts/port_buffers.tcl``). A first version only held the buffers that were there, and a
layout with it (commit 1980ede, stopped after routing) still had ``key_valid`` driving an AND2x4,
because the port buffering had never given that port a buffer. On this route the script added the
one buffer and held 642 nets.

=====================================  ==================  ==================
Figure (flow reports, SS and FF)       route 3             route 4
=====================================  ==================  ==================
Setup slack, func                      +26.7 ps            +10.8 ps
Hold slack                             +9.1 ps             +7.5 ps
Cells                                  114,656             117,943
Cell area                              16,641.9 um2        17,469.3 um2
Utilization outside the partitions     61.3%               63.5%
Global route overflow                  0 (6)               0 (22)
Router DRC markers                     0                   0
=====================================  ==================  ==================

The setup margin fell by 16 ps, and the worst paths remain in the spine. The sign-off figures of
this route are in ``signoff_r2_whole.rst``.
