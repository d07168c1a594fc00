include = ["signoff/mvr.limits.toml", "signoff/mvr.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/orfs/results/asap7/mvr/base/1_2_yosys.v"
odb = "build/flow/final/mvr.odb"
gds = "build/flow/final/mvr.gds"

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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through two-flop synchronisers on both clocks"
