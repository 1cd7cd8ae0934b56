include = "signoff/ild_queue.limits.toml"
design = "designs/ild_queue.json"

[vars]
layout = "build/ild_queue/route/results/asap7/ild_queue/base"

[files]
synth = "build/ild_queue/synth/ild_queue.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ild_queue.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ild_queue.shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["models/fakeregfile_32x46.sv"]

# The top's own bench beside the locked one, so that the draw meets its cases. It takes
# the rest of the top from the locked bench's list.
[[extra_bench]]
top = "ild_own_tb"
files = [
  "rtl/ild_sync.sv", "rtl/ild_reset_sync.sv", "rtl/ild_length_decode.sv", "rtl/ild_lane.sv",
  "rtl/ild_exit_map.sv", "rtl/ild_chain_marks.sv", "rtl/ild_bank_tail.sv", "rtl/ild_lane_bank.sv",
  "rtl/ild_fetch_capture.sv", "rtl/ild_dispatch.sv", "rtl/ild_resolver.sv",
  "rtl/ild_carry_decoder.sv", "rtl/ild_core_regs.sv", "rtl/ild_apb_regs.sv", "rtl/ild_top.sv",
  "tests/bench/ild_own_tb.sv"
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
input_ns = [0.030, 0.250]

[[timing.port]]
name = ["bank_wr_*"]
modes = ["func"]
input_ns = [0.040, 0.400]

[[timing.port]]
name = ["inj_enable", "inj_thread", "inj_byte*"]
modes = ["func"]
input_ns = [0.055, 0.400]

[[timing.port]]
name = ["redirect_valid*"]
modes = ["func"]
input_ns = [0.0, 0.720]

[[timing.port]]
name = ["redirect_offset*"]
modes = ["func"]
input_ns = [0.035, 0.830]

[[timing.port]]
name = ["dec_ready"]
modes = ["func"]
input_ns = [-0.010, 0.650]

[[timing.port]]
name = ["dec_valid", "dec_tid", "dec_count*", "dec_data*", "dec_parity*", "dec_start*", "dec_end*"]
modes = ["func"]
output_ns = [-0.010, 0.480]

[[timing.port]]
name = ["credit_return*", "level*", "perr_*", "done_*"]
modes = ["func"]
output_ns = [0.0, 0.850]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [-0.010, 0.250]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.010, 0.380]

# Shift budgets, a fifth of the tester period, with the functional hold budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.030, 2.0]

[[timing.port]]
name = ["bank_wr_*"]
modes = ["shift"]
input_ns = [0.040, 2.0]

[[timing.port]]
name = ["inj_enable", "inj_thread", "inj_byte*"]
modes = ["shift"]
input_ns = [0.055, 2.0]

[[timing.port]]
name = ["dec_valid", "dec_tid", "dec_count*", "dec_data*", "dec_parity*", "dec_start*", "dec_end*"]
modes = ["shift"]
output_ns = [-0.010, 2.0]

# Shift budgets of the ports wired to the top's pins
[[timing.port]]
name = ["redirect_valid*"]
modes = ["shift"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = ["redirect_offset*"]
modes = ["shift"]
input_ns = [0.035, 2.25]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [-0.010, 2.25]

[[timing.port]]
name = ["dec_ready"]
modes = ["shift"]
input_ns = [-0.010, 2.25]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-0.010, 2.25]

# Sequence bit 0 is the chunk's parity, which the writing bank already fixes
[[allow]]
what = "unread_input"
names = ["bank_wr_seq[0]", "bank_wr_seq[6]", "bank_wr_seq[12]", "bank_wr_seq[18]"]
reason = "bit 0 of a chunk's sequence number is its parity, and each bank writes only its own parity's macro set"
