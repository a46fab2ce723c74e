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

# Slice budgets
# In functional mode the spine's side of a crossing is at least half the core period, and in
# shift 30% of the shift period. The slice's constraints give each port group its own split.
# Minimum delays are at most 0, but for the rows: their spine registers change no earlier than
# 78.8 ps after the slice's mean edge at FF in run release-2, and less the 20 ps margin of the
# budgets that leaves 58.8 ps, which is 8.6% of the core period and 0.58% of the shift period.
# The first entry of each mode allows that to every input, and the next holds the others to 0.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [8.6, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["rst_core_n", "ing_valid", "ing_data*", "ing_param*", "fsl_fetch_ready", "fsl_rd_valid", "fsl_wr_ready",
  "fsl_landed", "lvl_ready", "tsr_ready", "rfr_ready", "run_in*", "scan_en", "scan_in*", "test_mode"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.58, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["rst_core_n", "ing_valid", "ing_data*", "ing_param*", "fsl_fetch_ready", "fsl_rd_valid", "fsl_wr_ready",
  "fsl_landed", "lvl_ready", "tsr_ready", "rfr_ready", "run_in*", "scan_en", "scan_in*", "test_mode"]
modes = ["shift"]
input_pct = [0, 30]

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
