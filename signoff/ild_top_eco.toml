# Release 1.5: the top after the parity counter ECO on release 1.4's routed top.
# The design is the patched copy of the RTL that make eco-rtl writes.
include = "signoff/ild_top_eco.limits.toml"
design = "build/eco/design.json"
patience = 3

[vars]
layout = "build/ild_top/route/results/asap7/ild_top/eco"
start = "build/ild_top/route/results/asap7/ild_top/base"
bank_views = "build/ild_lane_bank/route/views"
bank_layout = "build/ild_lane_bank/route/results/asap7/ild_lane_bank/base"
queue_views = "build/ild_queue/route/views"
queue_layout = "build/ild_queue/route/results/asap7/ild_queue/base"

# The supply is fed over the VDD and VSS pins, which are the 34 M9 straps of each net.
# The chip's grid connects to the macro there, and the top's share of the drop is
# counted from them (the integration notes, section Power), so no other sources are given.
[files]
synth = "build/eco/ild_top/synth/ild_top.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Counters of parity errors, tested by a bench of their own beside the locked one
[[extra_bench]]
top = "ild_perrs_tb"
files = ["tests/bench/ild_perrs_tb.sv"]
plusargs = ["+test=all +seed=1"]

# Only the new cells and the nets that they join may change
# Frozen table, written by make eco-frozen from the join's list of changes
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # New sinks of the clock tree: the counters' registers, their gates and leaf buffers,
  # and the two event registers
  "u_core_regs.g_perrs*",
  "u_core_regs.perr_event*",
  "clkbuf_eco_*",
  # Core read select into read_data, superseded by the patched one (325 cells)
  "_25067_",
  "_25068_",
  "_25069_",
  "_25070_",
  "_25071_",
  "_25072_",
  "_25074_",
  "_25075_",
  "_25077_",
  "_25078_",
  "_25079_",
  "_25080_",
  "_25082_",
  "_25083_",
  "_25084_",
  "_25087_",
  "_25088_",
  "_25089_",
  "_25090_",
  "_25091_",
  "_25093_",
  "_25094_",
  "_25096_",
  "_25097_",
  "_25100_",
  "_25102_",
  "_25103_",
  "_25104_",
  "_25105_",
  "_25106_",
  "_25108_",
  "_25109_",
  "_25110_",
  "_25113_",
  "_25114_",
  "_25117_",
  "_25118_",
  "_25119_",
  "_25120_",
  "_25121_",
  "_25122_",
  "_25123_",
  "_25124_",
  "_25125_",
  "_25127_",
  "_25128_",
  "_25129_",
  "_25130_",
  "_25131_",
  "_25132_",
  "_25133_",
  "_25134_",
  "_25135_",
  "_25136_",
  "_25137_",
  "_25138_",
  "_25139_",
  "_25140_",
  "_25141_",
  "_25142_",
  "_25143_",
  "_25144_",
  "_25145_",
  "_25146_",
  "_25147_",
  "_25148_",
  "_25149_",
  "_25150_",
  "_25151_",
  "_25152_",
  "_25153_",
  "_25154_",
  "_25155_",
  "_25156_",
  "_25157_",
  "_25158_",
  "_25159_",
  "_25160_",
  "_25161_",
  "_25162_",
  "_25163_",
  "_25164_",
  "_25165_",
  "_25166_",
  "_25167_",
  "_25168_",
  "_25169_",
  "_25170_",
  "_25171_",
  "_25172_",
  "_25173_",
  "_25174_",
  "_25175_",
  "_25176_",
  "_25177_",
  "_25178_",
  "_25179_",
  "_25180_",
  "_25181_",
  "_25182_",
  "_25183_",
  "_25184_",
  "_25185_",
  "_25186_",
  "_25187_",
  "_25188_",
  "_25189_",
  "_25190_",
  "_25191_",
  "_25192_",
  "_25193_",
  "_25194_",
  "_25195_",
  "_25196_",
  "_25197_",
  "_25198_",
  "_25199_",
  "_25200_",
  "_25201_",
  "_25202_",
  "_25203_",
  "_25204_",
  "_25205_",
  "_25206_",
  "_25207_",
  "_25208_",
  "_25209_",
  "_25210_",
  "_25211_",
  "_25212_",
  "_25213_",
  "_25214_",
  "_25215_",
  "_25216_",
  "_25217_",
  "_25218_",
  "_25219_",
  "_25220_",
  "_25221_",
  "_25222_",
  "_25223_",
  "_25224_",
  "_25225_",
  "_25226_",
  "_25227_",
  "_25228_",
  "_25229_",
  "_25230_",
  "_25231_",
  "_25232_",
  "_25233_",
  "_25234_",
  "_25235_",
  "_25236_",
  "_25237_",
  "_25238_",
  "_25239_",
  "_25240_",
  "_25241_",
  "_25242_",
  "_25243_",
  "_25244_",
  "_25245_",
  "_25246_",
  "_25247_",
  "_25248_",
  "_25249_",
  "_25250_",
  "_25251_",
  "_25252_",
  "_25253_",
  "_25254_",
  "_25255_",
  "_25256_",
  "_25257_",
  "_25258_",
  "_25259_",
  "_25260_",
  "_25261_",
  "_25262_",
  "_25263_",
  "_25264_",
  "_25265_",
  "_25266_",
  "_25267_",
  "_25268_",
  "_25269_",
  "_25270_",
  "_25271_",
  "_25272_",
  "_25273_",
  "_25274_",
  "_25275_",
  "_25276_",
  "_25277_",
  "_25278_",
  "_25279_",
  "_25280_",
  "_25281_",
  "_25282_",
  "_25283_",
  "_25284_",
  "_25285_",
  "_25286_",
  "_25287_",
  "_25288_",
  "_25289_",
  "_25290_",
  "_25291_",
  "_25292_",
  "_25293_",
  "_25294_",
  "_25295_",
  "_25296_",
  "_25297_",
  "_25298_",
  "_25299_",
  "_25300_",
  "_25301_",
  "_25302_",
  "_25303_",
  "_25304_",
  "_25305_",
  "_25306_",
  "_25307_",
  "_25308_",
  "_25309_",
  "_25310_",
  "_25311_",
  "_25312_",
  "_25313_",
  "_25314_",
  "_25315_",
  "_25316_",
  "_25317_",
  "_25318_",
  "_25319_",
  "_25320_",
  "_25321_",
  "_25322_",
  "_25323_",
  "_25324_",
  "_25325_",
  "_25326_",
  "_25327_",
  "_25328_",
  "_25329_",
  "_25330_",
  "_25331_",
  "_25332_",
  "_25333_",
  "_25334_",
  "_25335_",
  "_25336_",
  "_25337_",
  "_25338_",
  "_25339_",
  "_25340_",
  "_25341_",
  "_25342_",
  "_25343_",
  "load_slew5909",
  "rebuffer1636",
  "rebuffer1647",
  "rebuffer1652",
  "rebuffer1657",
  "rebuffer1661",
  "rebuffer1706",
  "rebuffer2024",
  "rebuffer2026",
  "rebuffer2142",
  "rebuffer2143",
  "rebuffer4253",
  "rebuffer4451",
  "rebuffer4452",
  "rebuffer4454",
  "rebuffer4455",
  "rebuffer4456",
  "rebuffer4458",
  "rebuffer4460",
  "rebuffer4463",
  "rebuffer4464",
  "rebuffer4465",
  "rebuffer4467",
  "rebuffer4469",
  "rebuffer4470",
  "rebuffer4562",
  "rebuffer4564",
  "rebuffer4565",
  "rebuffer4566",
  "rebuffer4567",
  "rebuffer4568",
  "rebuffer4570",
  "rebuffer4571",
  "rebuffer4572",
  "rebuffer4603",
  "rebuffer4635",
  "rebuffer4636",
  "rebuffer4637",
  "rebuffer4682",
  "rebuffer4683",
  "rebuffer4684",
  "rebuffer4685",
  "rebuffer4752",
  "rebuffer4753",
  "rebuffer4754",
  "rebuffer4755",
  "rebuffer4756",
  "rebuffer4757",
  "rebuffer4758",
  "rebuffer4759",
  "rebuffer4760",
  "rebuffer5548",
  "rebuffer5549",
  "rebuffer5625",
  "rebuffer5639",
  "rebuffer5642",
  "rebuffer6102",
  "rebuffer6561",
  "rebuffer6562",
  "rebuffer6563",
  "rebuffer6564",
  "rebuffer6580",
  "rebuffer6590",
  "rebuffer6611",
  # APB decode behind request, apb_pready, apb_pslverr and apb_prdata, superseded (114 cells)
  "_18107_",
  "_18108_",
  "_18397_",
  "_18408_",
  "_18415_",
  "_18418_",
  "_18419_",
  "_18422_",
  "_18425_",
  "_18427_",
  "_18428_",
  "_18430_",
  "_18432_",
  "_18433_",
  "_18434_",
  "_18435_",
  "_18437_",
  "_18438_",
  "_18440_",
  "_18441_",
  "_18442_",
  "_18443_",
  "_18444_",
  "_18445_",
  "_18446_",
  "_18447_",
  "_18448_",
  "_18449_",
  "_18451_",
  "_18452_",
  "_18454_",
  "_18455_",
  "_18456_",
  "_18458_",
  "_18459_",
  "_18461_",
  "_18462_",
  "_18464_",
  "_18465_",
  "_18467_",
  "_18468_",
  "_18469_",
  "_18470_",
  "_18471_",
  "_18472_",
  "_18473_",
  "_18474_",
  "_18475_",
  "_18476_",
  "_18477_",
  "_18478_",
  "_18479_",
  "_19904_",
  "_19905_",
  "_25344_",
  "_25345_",
  "_25346_",
  "_25347_",
  "_25348_",
  "_25349_",
  "_25350_",
  "_30861_",
  "_30862_",
  "_30863_",
  "rebuffer2146",
  "rebuffer2147",
  "rebuffer2148",
  "rebuffer2149",
  "rebuffer2150",
  "rebuffer2151",
  "rebuffer2152",
  "rebuffer2154",
  "rebuffer2155",
  "rebuffer2669",
  "rebuffer4415",
  "rebuffer4765",
  "rebuffer4783",
  "rebuffer5387",
  "rebuffer5389",
  "rebuffer5390",
  "rebuffer5391",
  "rebuffer5392",
  "rebuffer5393",
  "rebuffer5394",
  "rebuffer5395",
  "rebuffer5396",
  "rebuffer5397",
  "rebuffer5398",
  "rebuffer5401",
  "rebuffer5402",
  "rebuffer5403",
  "rebuffer5404",
  "rebuffer5405",
  "rebuffer5601",
  "rebuffer6610",
  "rebuffer7064",
  "remap6623",
  "remap6624",
  "remap6627",
  "remap6628",
  "remap6629",
  "remap6630",
  "remap6643",
  "remap6644",
  "remap6653",
  "remap6654",
  "remap6655",
  "remap6657",
  "remap6658",
  "remap6964",
  "remap6965",
  "remap6966",
  "remap6968",
  "remap6969",
]
reason = "the counters' registers, gates and leaf buffers are new sinks of the clock tree, and the removed cells are exactly the start cones that the patched read select and APB decode supersede, each listed by the ECO stage's join"
# End of the frozen table

# The ECO's own targets: no start cell moves, and the logic power of the top with
# every partition stays at most 45.02 mW. The register files' 99.694 mW is the same
# in both releases, so the bound on the top's power is 45.02 + 99.694 mW.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "power_mw"
max = 144.714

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
reason = "held by the APB side while its request is up, and sampled by the core on the rising edge of the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.control*", "u_apb.request*"]
reason = "control bits and the register request, each through a two-flop synchronizer in the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.read_data*"]
reason = "held by the core while its acknowledge is up, and captured by the APB side on the rising edge of the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.acknowledge*", "u_core_reset.rst_out_n*"]
reason = "the acknowledge and the core reset state, each through a two-flop synchronizer in the APB domain"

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
