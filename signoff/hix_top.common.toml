# Zonda-HIX top level: macros and exceptions shared by every release and speed grade

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan"

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset is asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_slave.request", "u_ahb.u_cdc.acknowledge"]
reason = "four-phase request and acknowledge between hclk and clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst"]
reason = "the core's registered reset enters hclk through a two-flop synchronizer, so core registers answer ERROR while it is high"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_slave.request_index"]
to = ["u_ahb.u_cdc.read_word"]
reason = "the register index is held while the request is high, and the read word loads on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_cdc.read_word"]
to = ["u_ahb.u_slave.ahb_hrdata"]
reason = "the read word is held while the acknowledge is high, and hrdata loads on the synchronized acknowledge"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch that joins the hclk flops of scan chain 0 to its clk flops, added by the layout flow"

[[allow]]
what = "unread_input"
names = ["ahb_hsize*", "ahb_htrans[0]", "ahb_hwdata*"]
reason = "writes are accepted and ignored, and the size and the transfer type's low bit are not decoded"
