# Registers and clock gates whose next state the RTL patch changes or that it adds, by their names
# in the netlists without the suffix that synthesis adds.
# An id's outstanding flag and beat count start on the registered transfer.
u_front.u_verify.outstanding[*]
u_front.u_verify.beat_count[*]
# The transfer on the port, registered behind a new clock gate.
u_front.u_flash_req.sent_valid
u_front.u_flash_req.sent_id[*]
u_front.u_flash_req.u_gate_sent.u_icg
# ID: only bit 0 of 0x48495802 and 0x48495803 differs.
u_ahb.u_slave.ahb_hrdata[0]
