include = "signoff/kampala_bdt.limits.toml"
design = "design.json"

[vars]
kit = "build/kit"
results = "build/kampala_bdt"

[files]
synth = "$results/1_synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
from = ["u_register_port.address_pin", "u_register_port.write_data_pin", "u_register_port.write_pin", "u_core_registers.access_read_data"]
reason = "the held address, write flag and write data are taken in clk_core after the synchronized request, and the read data in clk_reg after the synchronized acknowledge"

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
workload = "test=workload"
# the traffic part of the run, after the trees and map are loaded
from_ns = "traffic_from_ns"
to_ns = "traffic_to_ns"
# the south and north ends of every M7 strap, where the chip grid continues,
# as the power grid stage lists them in reports/supply_feeds.txt
sources.VDD = [
  ["M7", 5.968, 0.272], ["M7", 5.968, 153.088],
  ["M7", 11.088, 0.272], ["M7", 11.088, 153.088],
  ["M7", 16.208, 0.272], ["M7", 16.208, 153.088],
  ["M7", 21.328, 0.272], ["M7", 21.328, 153.088],
  ["M7", 26.448, 0.272], ["M7", 26.448, 153.088],
  ["M7", 31.568, 0.272], ["M7", 31.568, 153.088],
  ["M7", 36.688, 0.272], ["M7", 36.688, 153.088],
  ["M7", 41.808, 0.272], ["M7", 41.808, 153.088],
  ["M7", 46.928, 0.272], ["M7", 46.928, 153.088],
  ["M7", 52.048, 0.272], ["M7", 52.048, 153.088],
  ["M7", 57.168, 0.272], ["M7", 57.168, 153.088],
  ["M7", 62.288, 0.272], ["M7", 62.288, 153.088],
  ["M7", 67.408, 0.272], ["M7", 67.408, 153.088],
  ["M7", 72.528, 0.272], ["M7", 72.528, 153.088],
  ["M7", 77.648, 0.272], ["M7", 77.648, 153.088],
  ["M7", 82.768, 0.272], ["M7", 82.768, 153.088],
  ["M7", 87.888, 0.272], ["M7", 87.888, 153.088],
  ["M7", 93.008, 0.272], ["M7", 93.008, 153.088],
  ["M7", 98.128, 0.272], ["M7", 98.128, 153.088],
  ["M7", 103.248, 0.272], ["M7", 103.248, 153.088],
  ["M7", 108.368, 0.272], ["M7", 108.368, 153.088],
  ["M7", 113.488, 0.272], ["M7", 113.488, 153.088],
  ["M7", 118.608, 0.272], ["M7", 118.608, 153.088],
  ["M7", 123.728, 0.272], ["M7", 123.728, 153.088],
  ["M7", 128.848, 0.272], ["M7", 128.848, 153.088],
  ["M7", 133.968, 0.272], ["M7", 133.968, 153.088],
  ["M7", 139.088, 0.272], ["M7", 139.088, 153.088],
  ["M7", 144.208, 0.272], ["M7", 144.208, 153.088],
  ["M7", 149.328, 0.272], ["M7", 149.328, 153.088],
  ["M7", 154.448, 0.272], ["M7", 154.448, 153.088],
  ["M7", 159.568, 0.272], ["M7", 159.568, 153.088],
  ["M7", 164.688, 0.272], ["M7", 164.688, 153.088],
  ["M7", 169.808, 0.272], ["M7", 169.808, 153.088],
  ["M7", 174.928, 0.272], ["M7", 174.928, 153.088],
  ["M7", 180.048, 0.272], ["M7", 180.048, 153.088],
  ["M7", 185.168, 0.272], ["M7", 185.168, 153.088],
  ["M7", 190.288, 0.272], ["M7", 190.288, 153.088],
  ["M7", 195.408, 0.272], ["M7", 195.408, 153.088],
  ["M7", 200.528, 0.272], ["M7", 200.528, 153.088],
  ["M7", 205.648, 0.272], ["M7", 205.648, 153.088],
  ["M7", 210.768, 0.272], ["M7", 210.768, 153.088],
  ["M7", 215.888, 0.272], ["M7", 215.888, 153.088],
  ["M7", 221.008, 0.272], ["M7", 221.008, 153.088],
]
sources.VSS = [
  ["M7", 3.408, 0.272], ["M7", 3.408, 153.088],
  ["M7", 8.528, 0.272], ["M7", 8.528, 153.088],
  ["M7", 13.648, 0.272], ["M7", 13.648, 153.088],
  ["M7", 18.768, 0.272], ["M7", 18.768, 153.088],
  ["M7", 23.888, 0.272], ["M7", 23.888, 153.088],
  ["M7", 29.008, 0.272], ["M7", 29.008, 153.088],
  ["M7", 34.128, 0.272], ["M7", 34.128, 153.088],
  ["M7", 39.248, 0.272], ["M7", 39.248, 153.088],
  ["M7", 44.368, 0.272], ["M7", 44.368, 153.088],
  ["M7", 49.488, 0.272], ["M7", 49.488, 153.088],
  ["M7", 54.608, 0.272], ["M7", 54.608, 153.088],
  ["M7", 59.728, 0.272], ["M7", 59.728, 153.088],
  ["M7", 64.848, 0.272], ["M7", 64.848, 153.088],
  ["M7", 69.968, 0.272], ["M7", 69.968, 153.088],
  ["M7", 75.088, 0.272], ["M7", 75.088, 153.088],
  ["M7", 80.208, 0.272], ["M7", 80.208, 153.088],
  ["M7", 85.328, 0.272], ["M7", 85.328, 153.088],
  ["M7", 90.448, 0.272], ["M7", 90.448, 153.088],
  ["M7", 95.568, 0.272], ["M7", 95.568, 153.088],
  ["M7", 100.688, 0.272], ["M7", 100.688, 153.088],
  ["M7", 105.808, 0.272], ["M7", 105.808, 153.088],
  ["M7", 110.928, 0.272], ["M7", 110.928, 153.088],
  ["M7", 116.048, 0.272], ["M7", 116.048, 153.088],
  ["M7", 121.168, 0.272], ["M7", 121.168, 153.088],
  ["M7", 126.288, 0.272], ["M7", 126.288, 153.088],
  ["M7", 131.408, 0.272], ["M7", 131.408, 153.088],
  ["M7", 136.528, 0.272], ["M7", 136.528, 153.088],
  ["M7", 141.648, 0.272], ["M7", 141.648, 153.088],
  ["M7", 146.768, 0.272], ["M7", 146.768, 153.088],
  ["M7", 151.888, 0.272], ["M7", 151.888, 153.088],
  ["M7", 157.008, 0.272], ["M7", 157.008, 153.088],
  ["M7", 162.128, 0.272], ["M7", 162.128, 153.088],
  ["M7", 167.248, 0.272], ["M7", 167.248, 153.088],
  ["M7", 172.368, 0.272], ["M7", 172.368, 153.088],
  ["M7", 177.488, 0.272], ["M7", 177.488, 153.088],
  ["M7", 182.608, 0.272], ["M7", 182.608, 153.088],
  ["M7", 187.728, 0.272], ["M7", 187.728, 153.088],
  ["M7", 192.848, 0.272], ["M7", 192.848, 153.088],
  ["M7", 197.968, 0.272], ["M7", 197.968, 153.088],
  ["M7", 203.088, 0.272], ["M7", 203.088, 153.088],
  ["M7", 208.208, 0.272], ["M7", 208.208, 153.088],
  ["M7", 213.328, 0.272], ["M7", 213.328, 153.088],
  ["M7", 218.448, 0.272], ["M7", 218.448, 153.088],
]
