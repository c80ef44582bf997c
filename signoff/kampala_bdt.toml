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
to = ["*.first_stage*"]
modes = ["func"]
reason = "each reset pin enters its own domain through a two-flop reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["*.first_stage*"]
reason = "the register port's request, acknowledge and the core's reset state cross through sync_cell"

[[crossing]]
scheme = "qualified"
from = ["*"]
reason = "the held address, write flag and data are read in clk_core after the synchronized request, and the read data in clk_reg after the synchronized acknowledge"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after global placement"

[power]
workload = "test=workload"
# sources: the north and south ends of the M7 straps, where the chip grid
# continues, as [["M7", x, y], ...] for VDD and VSS once the grid is fixed
