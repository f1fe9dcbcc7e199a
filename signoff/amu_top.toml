include = "signoff/amu_top.limits.toml"
design = "design.json"
# The constraint audits trace paths from each of the top's 2,435 ports twice. On the routed top the
# first pass took 113 minutes, most of it on the 1,318 inputs, so an audit takes about four hours.
patience = 5

[files]
synth = "build/amu_top/synth.v"
def = "build/amu_top/final.def"
gds = "build/amu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/amu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amu_top.shift.sdc"]

[[macro]]
name = "amu_bank"
lef = "build/amu_bank/handoff/amu_bank.lef"
gds = "build/amu_bank/final.gds"
lib = { slow = "build/amu_bank/handoff/amu_bank_slow.lib", typical = "build/amu_bank/handoff/amu_bank_typical.lib", fast = "build/amu_bank/handoff/amu_bank_fast.lib" }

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
reason = "the layout flow swaps in scan flops and stitches the chains; the RTL ties the spine's scan_out bits low"
