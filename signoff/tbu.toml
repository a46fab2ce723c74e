# Top level: the spine and four hardened slices

include = ["signoff/tbu.limits.toml", "signoff/tbu_power.toml"]
design = "designs/tbu.json"

# The clock audit of the top reads some 95,000 cells with every slice's view and took over
# 20 minutes a mode, so every tool gets three times its usual time.
patience = 3

# The routed layout that the checks read. The last ECO round reads sign-off's extraction of the
# routed top before finishing (-D layout=build/tbu/5_route, with --only parasitics).
[vars]
layout = "build/tbu/6_final"

[files]
synth = "build/tbu/1_2_yosys.v"
def = "$layout.def"
gds = "build/tbu/6_final.gds"

# Bus inputs that the register bridge has no use for
[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "the slave answers every single access on its own and grants no protection levels, so burst type and protection do not matter to it, and HTRANS bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register has a field above bit 15 (the interface's register map), so synthesis drops the upper half of the held write data"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The slice's views are written from its own layout, one corner a session.
[[macro]]
name = "tbu_slice"
lef = "build/tbu_slice/views/tbu_slice.lef"
gds = "build/tbu_slice/6_final.gds"
lib = { slow = "build/tbu_slice/views/tbu_slice_slow.lib", typical = "build/tbu_slice/views/tbu_slice_typical.lib", fast = "build/tbu_slice/views/tbu_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tbu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tbu_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the spine's five chains are stitched after a first global placement, so the RTL leaves the spine's scan_in open and ties its scan_out low"

# Resets
# Both resets are released through reset_sync in clk_core, which has no test-mode path around
# its two flops.
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_core_reset_sync.meta_n"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and released through u_core_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_hreset_sync.meta_n"]
modes = ["func"]
reason = "synchronous to hclk only; enters clk_core through u_hreset_sync"

# Register bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.request_toggle"]
stages = 3
reason = "request toggle into clk_core through sync_3ff, one stage more than the hresetn synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.acknowledge_toggle"]
reason = "acknowledge toggle into hclk through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.held_address", "u_ahb_bridge.held_write", "u_ahb_bridge.held_wdata"]
reason = "held stable from the request toggle until the acknowledge; read in clk_core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.response_data", "u_ahb_bridge.response_error"]
reason = "written in clk_core before the acknowledge toggles; read in hclk only after the synchronized acknowledge"

# Ports that the limits name in shift mode only. Scan ports carry test data only while shifting,
# so in functional mode they keep 5% of the period outside (a chain runs from a slice's last flop
# across the die to the west edge), and hresetn 50% of the hclk period, as the AHB bus.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 5]
output_pct = [0, 5]

[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_pct = [0, 50]
