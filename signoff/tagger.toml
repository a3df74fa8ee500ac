include = ["signoff/tagger.limits.toml", "flow/tagger/power_sources.toml"]
design = "designs/tagger.json"
patience = 4

[files]
synth = "build/tagger/synth.v"
odb = "build/tagger/repair.odb"
gds = "build/tagger/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tagger/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tagger/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "djt_engine"
lef = "build/engine/djt_engine.lef"
gds = "build/engine/final.gds"
lib = { slow = "build/engine/djt_engine_slow.lib", typical = "build/engine/djt_engine_typical.lib", fast = "build/engine/djt_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "u_engine_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow; the RTL ties the scan ports. The engines' scan inputs are driven by the top's chains only in the layout, and with scan_en at 0 an engine ignores them"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
reason = "reset pins, asynchronous at the pins, each sampled by a two-flop synchronizer"

[[allow]]
what = "unread_input"
names = ["trk0_data[47]", "trk0_data[48]", "trk0_data[49]", "trk0_data[50]",
         "trk1_data[47]", "trk1_data[48]", "trk1_data[49]", "trk1_data[50]"]
reason = "the engine word keeps pt shifted right by four (interface specification, Track trim and sector), so the four low bits of pt, track word bits 50 to 47, are never read"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_reg.bridge_req", "u_hub.bridge_ack", "u_hub.bridge_busy"]
reason = "request, acknowledge and busy levels of the register bridge, each sampled by a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "reset"
from = ["u_hub.core_rst_n"]
reason = "the core's reset state, sampled by the register side's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_reg.bridge_we", "u_bridge_reg.bridge_wdata", "u_bridge_reg.bridge_addr"]
reason = "held by the register side from its request until the acknowledge; the core copies them once its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_hub.bridge_rdata"]
reason = "held by the core from its acknowledge until the request falls; the register side copies it once its synchronized acknowledge rises"
