include = ["signoff/pmc_tile.limits.toml", "signoff/pmc_tile.sources.toml"]
design = "designs/pmc_tile.json"

[files]
synth = "build/pmc_tile/1_synth.v"
odb = "build/pmc_tile/6_final.odb"
gds = "build/pmc_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pmc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmc_tile_shift.sdc"]

# The shift mode keeps the functional budgets of the specification on the data ports.
[[timing.port]]
name = "acc*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pass_in*"
modes = ["shift"]
input_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pass_out*"
modes = ["shift"]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The host drives the register port from its own reg_clk flops, so each side takes half the period.
[[timing.port]]
name = "reg_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clk", "rst_n"]
driver = "BUFx2_ASAP7_75t_R"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by a two-flop synchronizer in every clock that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_reg", "u_reg_file.acknowledge_reg", "u_reg_port.reg_ack_reg", "u_reg_file.initialized_reg"]
modes = ["func"]
reason = "four-phase request and acknowledge levels of the register port, reg_ack returned into clk for the write replay after a core reset, and the core's initialized level into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_addr*", "u_reg_port.hold_write*", "u_reg_port.hold_wdata*"]
modes = ["func"]
reason = "held address and data, captured in clk only while the synchronized request is up"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data*"]
modes = ["func"]
reason = "read data, held in clk while the acknowledge level is up and captured in reg_clk after its synchronizer"

[[allow]]
what = "constant_output"
names = ["reg_rdata[15]", "reg_rdata[31]"]
reason = "bit 15 and bit 31 read as zero at every address of the register map, the identification value included (Interface, section Registers)"

[[macro]]
name = "pmc_slice"
lef = "build/pmc_slice/pmc_slice.lef"
gds = "build/pmc_slice/6_final.gds"
lib = { slow = "build/pmc_slice/pmc_slice_ss.lib", typical = "build/pmc_slice/pmc_slice_tt.lib", fast = "build/pmc_slice/pmc_slice_ff.lib" }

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
