include = "signoff/amu_bank.limits.toml"
design = "designs/amu_bank.json"

[files]
synth = "build/amu_bank/synth.v"
def = "build/amu_bank/final.def"
gds = "build/amu_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/amu_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amu_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains; the RTL ties scan_out low"

# port budgets from the top floorplan, as derived in "Bank port budgets"
[[timing.port]]
name = "breq_*"
input_ns = [0.0, 0.270]

[[timing.port]]
name = "brsp_credit"
input_ns = [0.0, 0.270]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.270]

[[timing.port]]
name = "brsp_*"
output_ns = [-0.040, 0.230]

[[timing.port]]
name = "breq_credit"
output_ns = [-0.040, 0.230]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.780]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.260]
output_ns = [0.0, 4.260]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
