include = "signoff/bishamon_frontend.limits.toml"
design = "designs/bishamon_frontend.json"

[files]
synth = "build/bishamon_frontend/synth.v"
odb = "build/bishamon_frontend/6_final.odb"
gds = "build/bishamon_frontend/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bishamon_frontend.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bishamon_frontend.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[allow]]
what = "unread_input"
names = ["in_data[96]", "in_data[97]", "in_data[98]", "in_data[99]", "in_data[100]", "in_data[101]", "in_data[102]", "in_data[103]", "in_data[104]", "in_data[105]", "in_data[106]", "in_data[107]", "in_data[108]", "in_data[109]", "in_data[110]", "in_data[111]", "in_data[112]", "in_data[113]", "in_data[114]", "in_data[115]", "in_data[116]", "in_data[117]", "in_data[118]", "in_data[119]", "in_data[120]", "in_data[121]", "in_data[122]", "in_data[123]", "in_data[124]", "in_data[125]", "in_data[224]", "in_data[225]", "in_data[226]", "in_data[227]", "in_data[228]", "in_data[229]", "in_data[230]", "in_data[231]", "in_data[232]", "in_data[233]", "in_data[234]", "in_data[235]", "in_data[236]", "in_data[237]", "in_data[238]", "in_data[239]", "in_data[240]", "in_data[241]", "in_data[242]", "in_data[243]", "in_data[244]", "in_data[245]", "in_data[246]", "in_data[247]", "in_data[248]", "in_data[249]", "in_data[250]", "in_data[251]", "in_data[252]", "in_data[253]", "in_data[352]", "in_data[353]", "in_data[354]", "in_data[355]", "in_data[356]", "in_data[357]", "in_data[358]", "in_data[359]", "in_data[360]", "in_data[361]", "in_data[362]", "in_data[363]", "in_data[364]", "in_data[365]", "in_data[366]", "in_data[367]", "in_data[368]", "in_data[369]", "in_data[370]", "in_data[371]", "in_data[372]", "in_data[373]", "in_data[374]", "in_data[375]", "in_data[376]", "in_data[377]", "in_data[378]", "in_data[379]", "in_data[380]", "in_data[381]", "in_data[480]", "in_data[481]", "in_data[482]", "in_data[483]", "in_data[484]", "in_data[485]", "in_data[486]", "in_data[487]", "in_data[488]", "in_data[489]", "in_data[490]", "in_data[491]", "in_data[492]", "in_data[493]", "in_data[494]", "in_data[495]", "in_data[496]", "in_data[497]", "in_data[498]", "in_data[499]", "in_data[500]", "in_data[501]", "in_data[502]", "in_data[503]", "in_data[504]", "in_data[505]", "in_data[506]", "in_data[507]", "in_data[508]", "in_data[509]"]
reason = "bits 96 to 125 of each lane word carry no field of any operation and are ignored (interface specification, Operation word)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# PORT BUDGETS
[[timing.port]]
name = ["in_valid", "in_data"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["in_ready"]
output_ns = [-0.030, 0.500]
load_ff = 10

[[timing.port]]
name = ["rst_n", "req_credit", "ret_valid", "ret_data", "out_credit"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["req_valid", "req_data", "ret_credit", "out_valid", "out_data"]
output_ns = [-0.030, 0.300]
load_ff = 10

[[timing.port]]
name = ["clk", "scan_en", "scan_in"]
input_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out"]
output_ns = [-0.030, 0.550]
load_ff = 10
