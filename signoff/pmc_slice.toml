include = ["signoff/pmc_slice.limits.toml", "signoff/pmc_slice.sources.toml"]
design = "designs/pmc_slice.json"

[files]
synth = "build/pmc_slice/1_synth.v"
odb = "build/pmc_slice/6_final.odb"
gds = "build/pmc_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pmc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmc_slice_shift.sdc"]

# The slice link budgets start at half the period and move once the tile's wires are measured.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "pmc_bond_array"
lef = "views/pmc_bond_array.lef"
lib = { slow = "views/pmc_bond_array_ss.lib", typical = "views/pmc_bond_array_tt.lib", fast = "views/pmc_bond_array_ff.lib" }
model = ["models/pmc_bond_array.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains by placement"
