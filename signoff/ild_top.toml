include = "signoff/ild_top.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/ild_top/route/results/asap7/ild_top/base"
bank_views = "build/ild_lane_bank/route/views"
bank_layout = "build/ild_lane_bank/route/results/asap7/ild_lane_bank/base"
queue_views = "build/ild_queue/route/views"
queue_layout = "build/ild_queue/route/results/asap7/ild_queue/base"

# The supply is fed over the VDD and VSS pins, which are the 34 M9 straps of each net.
# The chip's grid connects to the macro there, and the top's share of the drop is
# counted from them (the integration notes, section Power), so no other sources are given.
[files]
synth = "build/ild_top/synth/ild_top.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ild_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ild_top.shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "ild_lane_bank"
lef = "$bank_views/ild_lane_bank.lef"
gds = "$bank_layout/6_final.gds"
report = "build/signoff-ild_lane_bank-full/report.json"
lib = { slow = "$bank_views/ild_lane_bank_slow.lib", typical = "$bank_views/ild_lane_bank_typical.lib", fast = "$bank_views/ild_lane_bank_fast.lib" }

[[macro]]
name = "ild_queue"
lef = "$queue_views/ild_queue.lef"
gds = "$queue_layout/6_final.gds"
report = "build/signoff-ild_queue-full/report.json"
lib = { slow = "$queue_views/ild_queue_slow.lib", typical = "$queue_views/ild_queue_typical.lib", fast = "$queue_views/ild_queue_fast.lib" }

# The top's own bench and the counters' bench, beside the locked one
[[extra_bench]]
top = "ild_own_tb"
files = ["tests/bench/ild_own_tb.sv"]
plusargs = ["+test=all +seed=1"]

[[extra_bench]]
top = "ild_perrs_tb"
files = ["tests/bench/ild_perrs_tb.sv"]
plusargs = ["+test=all +seed=1"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and functional mode holds scan_en and test_mode low"

# Scan ports, idle in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

# Shift budgets, a fifth of the tester period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, asserted at any time and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "the reset pins are held released by the tester while the chains shift"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address*", "u_apb.request_clear*"]
reason = "held by the APB side while its request is up, and sampled by the core when it starts on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.control*", "u_apb.request*"]
reason = "control bits and the register request, each through a two-flop synchronizer in the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.read_data*"]
reason = "loaded by the core only when it starts a request and kept out of the core reset, so it holds from the acknowledge until the next start, which needs the request to fall first, also across a core reset; captured by the APB side on the rising edge of the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.acknowledge*"]
reason = "the acknowledge, through a two-flop synchronizer in the APB domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.rst_out_n*"]
to = ["u_apb.u_core_alive_sync.*"]
reason = "the core reset state, through the two-flop synchronizer u_apb.u_core_alive_sync in the APB domain, whose output releases core_alive"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.rst_out_n*"]
gated_by = ["u_apb.u_core_alive_sync.q*"]
reason = "the core reset sets u_apb.core_reset_flag at once, and the first pclk edge after its release clears it; the flag reaches core_alive through the two-flop u_apb.u_core_reset_flag_sync, which the output of u_apb.u_core_alive_sync holds clear while it shows the reset"

# The run scan's spans that reach past the buffer cover position 30, which never
# passes, so their pass bit is constant zero and these arms cannot be taken
[[coverage.exclude]]
module = "ild_carry_decoder"
text = ["span_stop[k + 1][p] = span_pass[k][p] ? 5'd30 : span_stop[k][p];",
        "span_w[k + 1][p] = span_pass[k][p] ? 1'b0 : span_w[k][p];"]
reason = "a span with p + 2^k past the 30-byte buffer includes position 30, whose pass bit is zero, so span_pass is constant zero there"

# Registers are word aligned, and only CTRL and CLEAR take write data
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB registers are 32-bit words at word addresses, so paddr[1:0] select nothing, and the only written fields are CTRL bits 1:0, 9:8 and 19:16 and CLEAR bit 0; the other write-data bits are reserved and ignored, as the interface specification gives"
