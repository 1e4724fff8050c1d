# Zonda-HIX top level, release 1.1 and later: the counters clear on read, so the register index,
# held under the request, also selects their next state and opens their clock gates in the cycle that
# takes the read word.

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_slave.request_index"]
to = ["u_ahb.u_regs.u_corrected.count", "u_ahb.u_regs.u_uncorrectable.count", "u_ahb.u_regs.u_dropped.count",
      "u_ahb.u_regs.u_corrected.u_count_gate.u_icg.ENA", "u_ahb.u_regs.u_uncorrectable.u_count_gate.u_icg.ENA",
      "u_ahb.u_regs.u_dropped.u_count_gate.u_icg.ENA"]
reason = "the register index is held while the request is high, and a counter clears, with its clock gate open, on the synchronized request that loads the read word"
