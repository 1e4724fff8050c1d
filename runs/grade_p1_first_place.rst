Grade placement 1: release 1.2 at 0.8 ns, as 1.2 is built
===========================================================

The first run of the 1.25 GHz grade changed nothing but the period. Both levels were synthesized
from release 1.2's patched RTL with the grade's constraints, placed with release 1.2's floorplan,
pin, macro and grid scripts and settings, and taken through the clock tree. The top was placed
against the 1.11 GHz bank's views, which have the same pins. The worst hundred setup endpoints at
SS come from ``make paths-LEVEL HIX_STAGE=...``, one path per endpoint, grouped by start and end
unit.

Bank
----

At placement the bank missed by 57.3 ps on 19 endpoints (TNS -517 ps). Every failing endpoint
starts at the one register ``c5_bucket[8]``, whose select fans out over the 128 read bits before
the syndrome tree, and ends on the syndrome counters and the corrected code.

=====  ======  ======  =====  ====  ===============================
Count  Worst   Stages  Cell   Wire  Class
=====  ======  ======  =====  ====  ===============================
8      -57.3   24      712.4  58.3  c5_bucket -> c6_uncorrectable
8      -45.1   23      703.2  57.6  c5_bucket -> c6_corrected
80     -6.5    20      642.5  61.8  c5_bucket -> c6_code
=====  ======  ======  =====  ====  ===============================

After the clock tree, whose repair also moves the tree's edges a little, the bank met setup at
+1.5 ps with hold at +10.0 ps, with no SLVT. The bank needed no change beyond the grade's.

Top
---

At placement the top missed by 53.5 ps (TNS -1,857 ps) in 27 classes. After the clock tree it missed
by 64.8 ps (TNS -5,830 ps), and all 18 classes among the worst hundred endpoints were port paths:

=====  =====  ======  =====  =====  ======  ==========================================================
Count  Worst  Stages  Cell   Wire   Skew    Class
=====  =====  ======  =====  =====  ======  ==========================================================
1      -64.8  4       154.8  47.4   -166.0  key_valid -> u_front/u_ingest.u_gate_port.u_icg
6      -64.6  7       199.9  47.0   -67.1   fl_req_ready -> u_front/u_flash_req.fl_req_id
8      -64.3  5       153.4  72.5   -61.5   fl_rsp_id -> u_front/u_verify.rsp_select_low
36     -64.2  7       198.3  45.8   -67.8   fl_req_ready -> u_front/u_flash_req.fl_req_faddr
10     -64.2  1       61.2   127.0  -63.4   fl_rsp_data -> u_front/u_verify.rsp_data
11     -54.0  4       177.7  83.6   -62.8   u_front/u_flash_req.fl_req_faddr -> fl_req_faddr
6      -55.1  3       97.5   54.5   -317.2  scan_in -> u_bank1/scan_in
=====  =====  ======  =====  =====  ======  ==========================================================

Skew is capture less launch latency, and for a port the launch is the register that the budget
counts from. The flash port registers are clocked at about the mean, and the -65 ps is the clock
tree's 5% variation over about 390 ps of insertion that the port and the register do not share,
which 1.11 GHz paid too but out of 100 ps more. The rest of the loss is distance: the flash pins
stand on the east die edge, 190 um of channel from the spine where the port registers were placed,
and the flash inputs keep only 305 ps inside. The key port's clock gates are clocked 150 to 170 ps
ahead of their flops, because each gates a register bank spread along the spine's west edge.

The core's 17-stage lane paths that set 1.2's margin met after the tree, and no failing path was
the gated-branch imbalance of the lane clock gates that 1.11 GHz had. So the first change is the
placement of the port registers (run Grade top placement 2), with SLVT swapped in where slack still
asks for it.

.. image:: img/hix_top_1g25_place.png
   :width: 600

The picture is of the last placement of the grade (run Grade top placement 2).
