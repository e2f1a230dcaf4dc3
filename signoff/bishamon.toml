include = "signoff/bishamon.limits.toml"
design = "designs/bishamon.json"

[files]
synth = "build/bishamon/synth.v"
odb = "build/bishamon/6_final.odb"
gds = "build/bishamon/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bishamon.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bishamon.shift.sdc"]

# PARTITIONS AND MEMORIES
[[macro]]
name = "bishamon_bank"
lef = "build/bishamon_bank/bishamon_bank.lef"
gds = "build/bishamon_bank/6_final.gds"
lib = { slow = "build/bishamon_bank/bishamon_bank_SS.lib", typical = "build/bishamon_bank/bishamon_bank_TT.lib", fast = "build/bishamon_bank/bishamon_bank_FF.lib" }

[[macro]]
name = "bishamon_frontend"
lef = "build/bishamon_frontend/bishamon_frontend.lef"
gds = "build/bishamon_frontend/6_final.gds"
lib = { slow = "build/bishamon_frontend/bishamon_frontend_SS.lib", typical = "build/bishamon_frontend/bishamon_frontend_TT.lib", fast = "build/bishamon_frontend/bishamon_frontend_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chain is stitched after global placement, in series with the partitions' chains"

# PORT BUDGETS
[[timing.port]]
name = ["in_*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["clk", "scan_*"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
