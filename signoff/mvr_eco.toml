include = ["signoff/mvr.limits.toml", "signoff/mvr.power.toml"]
name = "mvr_eco"
design = "design.json"
patience = 4

# The revision's sign-off runs from its patched copy (build/eco/src), and every path here is taken from there.
[files]
synth = "../flow/1_2_yosys.v"
odb = "../flow/final/mvr.odb"
gds = "../flow/final/mvr.gds"

[[mode]]
name = "func"
sdc = ["constraints/mvr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvr.sdc"]

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# The scan ports and the shift mode have no budget in the specification. The tester's side takes a fifth of
# the period in either mode, which the SDC writes.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sram/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sram/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; functional mode holds scan_en low"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "lockup latch of scan chain 7, between its hclk flops and its core_clk flops"

[[allow]]
what = "unread_input"
names = [
    "htrans[0]",
    "ms_data[239]", "ms_data[240]", "ms_data[241]", "ms_data[242]", "ms_data[243]", "ms_data[244]",
    "ms_data[245]", "ms_data[246]", "ms_data[247]", "ms_data[248]", "ms_data[249]", "ms_data[250]",
    "ms_data[251]", "ms_data[252]", "ms_data[253]", "ms_data[254]", "ms_data[255]",
    "nb_data[10]", "nb_data[11]", "nb_data[12]", "nb_data[13]", "nb_data[14]", "nb_data[15]",
    "nb_data[31]", "nb_data[32]", "nb_data[33]", "nb_data[34]", "nb_data[35]", "nb_data[36]",
    "nb_data[37]", "nb_data[38]", "nb_data[39]",
    "sym_data[13]", "sym_data[14]", "sym_data[15]", "sym_data[16]", "sym_data[17]", "sym_data[18]",
    "sym_data[19]", "sym_data[20]", "sym_data[21]", "sym_data[22]", "sym_data[23]", "sym_data[24]",
    "sym_data[25]", "sym_data[26]", "sym_data[27]", "sym_data[28]", "sym_data[29]", "sym_data[30]",
    "sym_data[31]", "sym_data[32]", "sym_data[33]", "sym_data[34]", "sym_data[35]", "sym_data[36]",
    "sym_data[37]", "sym_data[38]", "sym_data[39]", "sym_data[40]", "sym_data[41]", "sym_data[42]",
    "sym_data[43]", "sym_data[44]", "sym_data[45]", "sym_data[46]", "sym_data[47]", "sym_data[48]",
    "sym_data[49]", "sym_data[50]", "sym_data[51]", "sym_data[52]", "sym_data[53]", "sym_data[54]",
    "sym_data[55]", "sym_data[56]", "sym_data[57]", "sym_data[58]", "sym_data[59]", "sym_data[60]",
    "sym_data[61]", "sym_data[62]", "sym_data[63]",
]
reason = "reserved fields of the descriptor (255:239), the neighbour beat (15:10 and position A's 23:15) and the symbol record (63:13), and htrans[0], which the AHB slave does not use (Interface of mvr, Data words and AHB-Lite)"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through two-flop synchronisers on both clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_toggle", "u_ahb.ack_toggle"]
reason = "the bridge's request and acknowledge toggles, each taken through a two-flop synchroniser of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hold_addr", "u_ahb.hold_write", "u_ahb.hold_wdata"]
to = ["u_ahb.reg_addr", "u_ahb.reg_write", "u_ahb.reg_wdata"]
reason = "request words held on hclk from before the request toggle until its acknowledge; core_clk loads them when the synchronised toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.rsp_error", "u_ahb.rsp_rdata"]
to = ["u_ahb.hreadyout", "u_ahb.hresp", "u_ahb.hrdata"]
reason = "answer words held on core_clk from before the acknowledge toggle until the next request; hclk takes them when the synchronised acknowledge matches the request"

# FROZEN SINCE THE BASE
# The revision starts from the base's routed database. Its eight new flops (the mask and the flag of a waiting
# write) are new sinks on the clock tree. Five base registers whose next state the patch changes (two in u_cdf,
# three in u_desc, rd_en among them) take the patched synthesis' names (scripts/eco_patch.py pairs each with its
# patched register), so the clock_tree check of the revision's first sign-off run (r13m) saw each as removed and
# added; they stay on their leaves.
[frozen]
start = "../../flow/11_eco.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
except = [
    "u_regs.ref_mask*", "u_regs.mask_wait*",
    "u_cdf._50581_", "u_cdf._50582_", "u_cdf._51657_", "u_cdf._51658_",
    "u_desc._5991_", "u_desc._5992_", "u_desc._6003_", "u_desc._6004_", "u_desc.rd_en*", "u_desc.rd_valid*",
]
reason = "the REF_MASK register and its write-wait flag are new flops on existing core_clk leaves; five base registers whose next state the patch changes are renamed after the patched synthesis on the same leaves"

# REVISION TARGETS
[[goal]]
figure = "cells_moved"
max = 300

[[goal]]
figure = "cells_added"               # recorded only; the change is about 130 gates and seven flops

[[goal]]
figure = "bench_cycles_per_block_masked"
max = 15

[[goal]]
figure = "bench_latency_cycles_masked"
max = 32
