include = ["signoff/pdcch_top.limits.toml", "signoff/pdcch_top_bumps.toml"]
design = "designs/pdcch_top.json"

[files]
synth = "build/pdcch_top/synth/pdcch_top.v"
def = "build/pdcch_top/final.def"
gds = "build/pdcch_top/final.gds"

[[macro]]
name = "pdcch_slice"
lef = "build/pdcch_slice/views/pdcch_slice.lef"
gds = "build/pdcch_slice/final.gds"
lib = { slow = "build/pdcch_slice/views/pdcch_slice_slow.lib", typical = "build/pdcch_slice/views/pdcch_slice_typical.lib", fast = "build/pdcch_slice/views/pdcch_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Budgets that the specification leaves open: scan ports in functional mode and the other ports in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[mode]]
name = "func"
sdc = ["constraints/pdcch_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdcch_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's flops become scan flops after the floorplan and are stitched after global placement"
