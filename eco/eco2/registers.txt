# Registers whose next state the RTL patch changes, by their names in the netlists without the
# suffix that synthesis adds.
# An id's outstanding flag and beat count start on the request's transfer on the port.
u_front.u_verify.outstanding[*]
u_front.u_verify.beat_count[*]
# ID: only bit 0 of 0x48495802 and 0x48495803 differs.
u_ahb.u_slave.ahb_hrdata[0]
