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
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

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

[[allow]]
what = "unread_input"
names = ["beam_data[19]", "beam_data[20]", "beam_data[21]", "beam_data[22]", "beam_data[23]", "beam_data[24]", "beam_data[25]", "beam_data[26]", "beam_data[27]", "beam_data[28]", "beam_data[29]", "beam_data[30]", "beam_data[31]"]
reason = "bits 31:19 of the beam command are ignored, as the interface specification gives them"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, placed where a chain passes from one clock tree to another; each is transparent while its clock is low and lies only on the shift path"

[[allow]]
what = "constant_output"
names = ["llr_tuser[14]", "llr_tuser[15]"]
reason = "bits 15:14 of the LLR user field are zero, as the interface specification gives them"

# CROSSINGS
# Configuration and status cross between pclk and clk by four-phase handshakes; the held words are taken only
# once the synchronized request or acknowledge is seen.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_spine.u_core_reset_sync.stage", "u_spine.u_re_port_reset_sync.stage", "u_spine.u_beam.u_input.u_port_reset_sync.stage", "u_spine.u_llr.u_port_reset_sync.stage"]
modes = ["func"]
reason = "the core reset asserts the four clk-domain reset synchronizers' clear pins and is released through their five stages"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_spine.u_apb_reset_sync.stage"]
modes = ["func"]
reason = "the APB reset asserts the pclk-domain reset synchronizer's clear pins and is released through its two stages"

[[crossing]]
scheme = "reset"
from = ["u_spine.u_apb_reset_sync.stage[1]"]
to = ["u_spine.u_regs.u_commit.u_request_sync.meta"]
modes = ["func"]
reason = "the synchronized APB reset drops the commit request at once, so it reaches the request's synchronizer beside the request itself"

[[crossing]]
scheme = "reset"
from = ["presetn", "u_spine.u_apb_reset_sync.stage[1]"]
to = ["u_spine.u_regs.u_commit.u_request_sync.meta"]
modes = ["shift"]
reason = "in the shift mode test_mode passes presetn straight through its synchronizer, and the drop of the commit request reaches the request's synchronizer as in the functional mode; the tester holds presetn steady while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_regs.u_bank.request_q", "u_spine.u_regs.u_bank.status_ack_q", "u_spine.u_regs.u_commit.ack_q", "u_spine.u_regs.u_commit.armed_q", "u_spine.u_regs.u_commit.configured_q", "u_spine.u_regs.u_status.request_q"]
gated_by = ["u_spine.u_apb_reset_sync.stage[1]", "presetn"]
reason = "commit request and acknowledge, the core's armed and configured flags, and the status request and acknowledge, each through a two-flop synchronizer; the APB reset drops the commit request at once"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_regs.u_bank.gain_q", "u_spine.u_regs.u_bank.timeout_q", "u_spine.u_regs.u_bank.shift_q", "u_spine.u_regs.u_bank.g_carrier[*].carrier_value_q", "u_spine.u_regs.u_bank.g_carrier[*].g_coreset[*].coreset_value_q"]
to = ["u_spine.u_regs.u_commit.buffer_*"]
reason = "configuration words held in the pclk domain while the commit request is up, and taken into the core's buffer only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_regs.u_status.snap_*"]
to = ["u_spine.u_regs.u_bank.*"]
reason = "status snapshots held in the clk domain while the status request is up, and taken by the APB side only once the synchronized request is seen"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset synchronizer asserts at once through its clear, so the assertion reaches the registers that take the synchronized reset in the same cycle; they take it as a synchronous reset, and its release is timed from the synchronizer's last stage"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan inputs pass straight to the slices' chains, which shift only with scan_en high; functional mode holds scan_en low, as the testbench asserts"
