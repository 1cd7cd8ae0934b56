include = "signoff/ild_lane_bank.limits.toml"
design = "designs/ild_lane_bank.json"

[vars]
layout = "build/ild_lane_bank/route/results/asap7/ild_lane_bank/base"

[files]
synth = "build/ild_lane_bank/synth/ild_lane_bank.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ild_lane_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ild_lane_bank.shift.sdc"]

# The top's own bench beside the locked one, so that the draw meets its cases. It takes
# the rest of the top from the locked bench's list.
[[extra_bench]]
top = "ild_own_tb"
files = [
  "rtl/ild_sync.sv", "rtl/ild_reset_sync.sv", "rtl/ild_regfile_set.sv", "rtl/ild_queue_write.sv",
  "rtl/ild_queue_read.sv", "rtl/ild_window_align.sv", "rtl/ild_decode_out.sv", "rtl/ild_queue.sv",
  "rtl/ild_fetch_capture.sv", "rtl/ild_dispatch.sv", "rtl/ild_resolver.sv",
  "rtl/ild_carry_decoder.sv", "rtl/ild_core_regs.sv", "rtl/ild_apb_regs.sv", "rtl/ild_top.sv",
  "models/fakeregfile_32x46.sv", "tests/bench/ild_own_tb.sv"
]
plusargs = ["+test=all +seed=1"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and functional mode holds scan_en and test_mode low"

# Outside drive and load, as at the top
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Partition budgets, derived in the budget document
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["in_seq*", "in_epoch*", "la_data*"]
modes = ["func"]
input_ns = [0.0, 0.580]

[[timing.port]]
name = ["la_valid", "la_seq*", "la_epoch*"]
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["in_data*", "in_parity*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["epoch_now*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["in_valid"]
modes = ["func"]
input_ns = [0.0, 0.800]

[[timing.port]]
name = ["mate_stall"]
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["ent_valid", "ent_seq*", "ent_offset*"]
modes = ["func"]
input_ns = [0.0, 0.730]

[[timing.port]]
name = ["map_valid", "map_seq*", "map_epoch*", "map_exit*"]
modes = ["func"]
output_ns = [0.0, 0.820]

[[timing.port]]
name = ["stop", "stall", "rw_req", "tail_count*", "wr_*"]
modes = ["func"]
output_ns = [0.0, 0.850]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [-0.055, 0.250]
output_ns = [-0.020, 0.320]

# Shift budgets, a fifth of the tester period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Shift budgets of the ports wired to the top's pins
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [-0.055, 2.25]
output_ns = [-0.020, 2.25]
