include = "signoff/kampala_bdt_6lanes_1g2.limits.toml"
design = "designs/kampala_bdt_6lanes_1g2.json"
# the gate-level run of +test=edges+neighbors+random simulates 676 us of
# this netlist at 500 to 650 ns/s with two sign-off runs side by side, about
# the 20 minutes that a tool gets by default
patience = 3

[vars]
kit = "build/kit"
results = "build/kampala_bdt_6lanes_1g2"

[files]
synth = "$results/1_synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

# the constraints take the core period of this grade, and with it the bounds
# of the register port's crossings and of the reset pins
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "832" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "832" }

# port budgets beside the locked ones: scan ports in both modes, the drivers
# of clocks and resets, and the functional ports in shift with their
# functional budgets
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "west_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "east_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "hit_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "trig_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# macros, with the kit's LEF, GDS and Liberty
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# seven-metal stack, derived at build time from the kit
[platform]
lef = [
  "$kit/asap7_tech_m7.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset pin enters its own domain through the two-flop synchronizer of a reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level", "u_register_port.ack_level", "u_core_reset_sync.reset_stage"]
reason = "the register port's request and acknowledge levels and the core's reset state cross through sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.address_held", "u_register_port.write_data_held", "u_register_port.write_held", "u_core_registers.access_read_data"]
reason = "the address, write flag and write data are loaded into their held registers at the clk_reg edge that raises the request level and not again until a later request is taken, and clk_core copies them after the synchronized request; the read data is taken in clk_reg after the synchronized acknowledge"

# structure
[[allow]]
what = "constant_output"
names = ["west_out_data[30]", "west_out_data[31]", "west_out_data[32]", "west_out_data[33]", "west_out_data[34]", "west_out_data[35]", "west_out_data[36]", "west_out_data[37]", "west_out_data[38]", "west_out_data[39]", "west_out_data[40]", "west_out_data[41]", "west_out_data[42]", "west_out_data[43]", "west_out_data[44]", "west_out_data[45]", "west_out_data[46]", "west_out_data[47]", "west_out_data[48]", "west_out_data[49]", "west_out_data[50]", "west_out_data[51]", "west_out_data[52]", "west_out_data[53]", "west_out_data[54]", "west_out_data[55]", "west_out_data[56]", "west_out_data[57]", "east_out_data[30]", "east_out_data[31]", "east_out_data[32]", "east_out_data[33]", "east_out_data[34]", "east_out_data[35]", "east_out_data[36]", "east_out_data[37]", "east_out_data[38]", "east_out_data[39]", "east_out_data[40]", "east_out_data[41]", "east_out_data[42]", "east_out_data[43]", "east_out_data[44]", "east_out_data[45]", "east_out_data[46]", "east_out_data[47]", "east_out_data[48]", "east_out_data[49]", "east_out_data[50]", "east_out_data[51]", "east_out_data[52]", "east_out_data[53]", "east_out_data[54]", "east_out_data[55]", "east_out_data[56]", "east_out_data[57]"]
reason = "the link format sends event_end and marker_only cleared and bits 57 to 32 as 0"

[[allow]]
what = "unread_input"
names = ["west_in_data[0]", "west_in_data[1]", "west_in_data[2]", "west_in_data[3]", "west_in_data[22]", "west_in_data[23]", "west_in_data[24]", "west_in_data[30]", "west_in_data[31]", "west_in_data[32]", "west_in_data[33]", "west_in_data[34]", "west_in_data[35]", "west_in_data[36]", "west_in_data[37]", "west_in_data[38]", "west_in_data[39]", "west_in_data[40]", "west_in_data[41]", "west_in_data[42]", "west_in_data[43]", "west_in_data[44]", "west_in_data[45]", "west_in_data[46]", "west_in_data[47]", "west_in_data[48]", "west_in_data[49]", "west_in_data[50]", "west_in_data[51]", "west_in_data[52]", "west_in_data[53]", "west_in_data[54]", "west_in_data[55]", "west_in_data[56]", "west_in_data[57]", "east_in_data[0]", "east_in_data[1]", "east_in_data[2]", "east_in_data[3]", "east_in_data[22]", "east_in_data[23]", "east_in_data[24]", "east_in_data[30]", "east_in_data[31]", "east_in_data[32]", "east_in_data[33]", "east_in_data[34]", "east_in_data[35]", "east_in_data[36]", "east_in_data[37]", "east_in_data[38]", "east_in_data[39]", "east_in_data[40]", "east_in_data[41]", "east_in_data[42]", "east_in_data[43]", "east_in_data[44]", "east_in_data[45]", "east_in_data[46]", "east_in_data[47]", "east_in_data[48]", "east_in_data[49]", "east_in_data[50]", "east_in_data[51]", "east_in_data[52]", "east_in_data[53]", "east_in_data[54]", "east_in_data[55]", "east_in_data[56]", "east_in_data[57]"]
reason = "the halo keeps charge and drift[11:4] of wire[1:0] on each layer, so drift[3:0], wire[4:2], the cleared event_end and marker_only bits and the reserved bits 57 to 32 of a link word are not read"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "test-mode strap for the chip's test controller; every reset is synchronous and its synchronizer lies on the chains, so the block needs no bypass"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after global placement"

[power]
workload = "+test=workload +period_ns=0.832"
# the window of the sustained rate, whole passes in the steady state
from_ns = "rate_from_ns"
to_ns = "rate_to_ns"
# the south and north ends of every M7 strap, where the chip grid continues,
# as the power grid stage lists them in reports/supply_feeds.txt
sources.VDD = [
  ["M7", 6.288, 0.272], ["M7", 6.288, 157.408],
  ["M7", 12.048, 0.272], ["M7", 12.048, 157.408],
  ["M7", 17.808, 0.272], ["M7", 17.808, 157.408],
  ["M7", 23.568, 0.272], ["M7", 23.568, 157.408],
  ["M7", 29.328, 0.272], ["M7", 29.328, 157.408],
  ["M7", 35.088, 0.272], ["M7", 35.088, 157.408],
  ["M7", 40.848, 0.272], ["M7", 40.848, 157.408],
  ["M7", 46.608, 0.272], ["M7", 46.608, 157.408],
  ["M7", 52.368, 0.272], ["M7", 52.368, 157.408],
  ["M7", 58.128, 0.272], ["M7", 58.128, 157.408],
  ["M7", 63.888, 0.272], ["M7", 63.888, 157.408],
  ["M7", 69.648, 0.272], ["M7", 69.648, 157.408],
  ["M7", 75.408, 0.272], ["M7", 75.408, 157.408],
  ["M7", 81.168, 0.272], ["M7", 81.168, 157.408],
  ["M7", 86.928, 0.272], ["M7", 86.928, 157.408],
  ["M7", 92.688, 0.272], ["M7", 92.688, 157.408],
  ["M7", 98.448, 0.272], ["M7", 98.448, 157.408],
  ["M7", 104.208, 0.272], ["M7", 104.208, 157.408],
  ["M7", 109.968, 0.272], ["M7", 109.968, 157.408],
  ["M7", 115.728, 0.272], ["M7", 115.728, 157.408],
  ["M7", 121.488, 0.272], ["M7", 121.488, 157.408],
  ["M7", 127.248, 0.272], ["M7", 127.248, 157.408],
  ["M7", 133.008, 0.272], ["M7", 133.008, 157.408],
  ["M7", 138.768, 0.272], ["M7", 138.768, 157.408],
  ["M7", 144.528, 0.272], ["M7", 144.528, 157.408],
  ["M7", 150.288, 0.272], ["M7", 150.288, 157.408],
  ["M7", 156.048, 0.272], ["M7", 156.048, 157.408],
  ["M7", 161.808, 0.272], ["M7", 161.808, 157.408],
  ["M7", 167.568, 0.272], ["M7", 167.568, 157.408],
  ["M7", 173.328, 0.272], ["M7", 173.328, 157.408],
  ["M7", 179.088, 0.272], ["M7", 179.088, 157.408],
  ["M7", 184.848, 0.272], ["M7", 184.848, 157.408],
  ["M7", 190.608, 0.272], ["M7", 190.608, 157.408],
  ["M7", 196.368, 0.272], ["M7", 196.368, 157.408],
  ["M7", 202.128, 0.272], ["M7", 202.128, 157.408],
  ["M7", 207.888, 0.272], ["M7", 207.888, 157.408],
  ["M7", 213.648, 0.272], ["M7", 213.648, 157.408],
  ["M7", 219.408, 0.272], ["M7", 219.408, 157.408],
  ["M7", 225.168, 0.272], ["M7", 225.168, 157.408],
]
sources.VSS = [
  ["M7", 3.408, 0.272], ["M7", 3.408, 157.408],
  ["M7", 9.168, 0.272], ["M7", 9.168, 157.408],
  ["M7", 14.928, 0.272], ["M7", 14.928, 157.408],
  ["M7", 20.688, 0.272], ["M7", 20.688, 157.408],
  ["M7", 26.448, 0.272], ["M7", 26.448, 157.408],
  ["M7", 32.208, 0.272], ["M7", 32.208, 157.408],
  ["M7", 37.968, 0.272], ["M7", 37.968, 157.408],
  ["M7", 43.728, 0.272], ["M7", 43.728, 157.408],
  ["M7", 49.488, 0.272], ["M7", 49.488, 157.408],
  ["M7", 55.248, 0.272], ["M7", 55.248, 157.408],
  ["M7", 61.008, 0.272], ["M7", 61.008, 157.408],
  ["M7", 66.768, 0.272], ["M7", 66.768, 157.408],
  ["M7", 72.528, 0.272], ["M7", 72.528, 157.408],
  ["M7", 78.288, 0.272], ["M7", 78.288, 157.408],
  ["M7", 84.048, 0.272], ["M7", 84.048, 157.408],
  ["M7", 89.808, 0.272], ["M7", 89.808, 157.408],
  ["M7", 95.568, 0.272], ["M7", 95.568, 157.408],
  ["M7", 101.328, 0.272], ["M7", 101.328, 157.408],
  ["M7", 107.088, 0.272], ["M7", 107.088, 157.408],
  ["M7", 112.848, 0.272], ["M7", 112.848, 157.408],
  ["M7", 118.608, 0.272], ["M7", 118.608, 157.408],
  ["M7", 124.368, 0.272], ["M7", 124.368, 157.408],
  ["M7", 130.128, 0.272], ["M7", 130.128, 157.408],
  ["M7", 135.888, 0.272], ["M7", 135.888, 157.408],
  ["M7", 141.648, 0.272], ["M7", 141.648, 157.408],
  ["M7", 147.408, 0.272], ["M7", 147.408, 157.408],
  ["M7", 153.168, 0.272], ["M7", 153.168, 157.408],
  ["M7", 158.928, 0.272], ["M7", 158.928, 157.408],
  ["M7", 164.688, 0.272], ["M7", 164.688, 157.408],
  ["M7", 170.448, 0.272], ["M7", 170.448, 157.408],
  ["M7", 176.208, 0.272], ["M7", 176.208, 157.408],
  ["M7", 181.968, 0.272], ["M7", 181.968, 157.408],
  ["M7", 187.728, 0.272], ["M7", 187.728, 157.408],
  ["M7", 193.488, 0.272], ["M7", 193.488, 157.408],
  ["M7", 199.248, 0.272], ["M7", 199.248, 157.408],
  ["M7", 205.008, 0.272], ["M7", 205.008, 157.408],
  ["M7", 210.768, 0.272], ["M7", 210.768, 157.408],
  ["M7", 216.528, 0.272], ["M7", 216.528, 157.408],
  ["M7", 222.288, 0.272], ["M7", 222.288, 157.408],
  ["M7", 228.048, 0.272], ["M7", 228.048, 157.408],
]
