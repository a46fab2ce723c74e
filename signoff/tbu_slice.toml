# One slice, hardened and placed four times

include = "signoff/tbu_slice.limits.toml"
design = "designs/tbu_slice.json"

[files]
synth = "build/tbu_slice/1_2_yosys.v"
def = "build/tbu_slice/6_final.def"
gds = "build/tbu_slice/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tbu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tbu_slice_shift.sdc"]

# Slice budgets: half the core period on each side of a slice port, 30% of the shift period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice holds no reset synchronizer or test mux; test_mode stays a port so that the slice's ports match the top's scan wiring"

[[allow]]
what = "unread_input"
names = ["ing_data[148]", "ing_data[149]", "ing_data[150]", "ing_data[151]", "ing_data[152]", "ing_data[153]"]
reason = "the channel field of a tile's first beat; the spine reads it to choose the parameters, and the slice gets those on ing_param"
