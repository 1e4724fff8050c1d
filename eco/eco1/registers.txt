# Registers and clock gates whose next state the RTL patch changes, by their names in the netlists
# without the suffix that synthesis adds.
# The counters restart on a read, and their clock gates open for it.
u_ahb.u_regs.u_corrected.count[*]
u_ahb.u_regs.u_uncorrectable.count[*]
u_ahb.u_regs.u_dropped.count[*]
u_ahb.u_regs.u_corrected.u_count_gate.u_icg
u_ahb.u_regs.u_uncorrectable.u_count_gate.u_icg
u_ahb.u_regs.u_dropped.u_count_gate.u_icg
# A write passes index 0 to the core.
u_ahb.u_slave.request_index[*]
# ID: only bits 0 and 1 of 0x48495801 and 0x48495802 differ.
u_ahb.u_slave.ahb_hrdata[0]
u_ahb.u_slave.ahb_hrdata[1]
