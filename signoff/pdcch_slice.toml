include = "signoff/pdcch_slice.limits.toml"
design = "designs/pdcch_slice.json"

[files]
synth = "build/pdcch_slice/synth/pdcch_slice.v"
def = "build/pdcch_slice/final.def"
gds = "build/pdcch_slice/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Port budgets of the slice, derived from flat timing (run record Slice port budgets from flat timing). The first
# entry is the loosest of them, and each interface tightens it to its own.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.1562]

[[timing.port]]
name = "re_*"
modes = ["func"]
input_ns = [0.0, 0.468]
output_ns = [-0.0019, 0.4475]

[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.3213]
output_ns = [-0.0354, 0.3254]

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.315]
output_ns = [-0.0045, 0.1562]

[[timing.port]]
name = "beam_*"
modes = ["func"]
input_ns = [0.0, 0.3903]

[[timing.port]]
name = "trk_*"
modes = ["func"]
output_ns = [-0.0412, 0.394]

[[timing.port]]
name = "cpe_*"
modes = ["func"]
input_ns = [0.0, 0.392]
output_ns = [-0.0457, 0.3392]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.4001]
output_ns = [-0.0325, 0.2854]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4068]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/pdcch_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdcch_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["sym_data[22]", "sym_data[23]", "sym_data[24]", "sym_data[25]", "sym_data[26]", "sym_data[27]", "sym_data[28]", "sym_data[29]", "sym_data[30]", "sym_data[31]"]
reason = "the symbol command's ten reserved bits, which the slice stores but never reads"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer to bypass and its clock gates open on scan_en, so test mode selects nothing inside it"

# The slice's own bench drives its ports directly. The top's bench sees the slice only through the spine, which
# hides its partial sums, holds cfg_wdata between writes and reads the LLR port only with llr_valid.
[[extra_bench]]
top = "pdcch_slice_tb"
files = ["tb/pdcch_slice_tb.sv"]
plusargs = ["+case=slice_sequence", "+case=slice_reset"]
