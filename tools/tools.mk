SYNTHESIS := gatesyn
PLACE_AND_ROUTE := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# synthesis
run_synthesis = $(SYNTHESIS) tools/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }

# a small module of an ECO by itself (top, source, constraints, netlist),
# from the same libraries and cell choices as the design
synthesize_module = $(SYNTHESIS) --top $(1) $(foreach library,$(LIBERTY_SLOW),--lib $(library)) --sdc $(3) --same-polarity \
    --threads $(THREADS) --dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*' --dont-use 'SDF*' --dont-use '*_ASAP7_75t_SL' \
    -o $(4) $(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }

count_cells = $(SYNTHESIS) counts $(foreach library,$(LIBERTY_SLOW),--lib $(library)) --top $(DESIGN) -o $(2) $(1) > $(LOGS)/cell_count.log 2>&1

# place and route, one flow/NAME.tcl per stage; the hook holds the options
# that only this tool takes
LAYOUT_HOOK := tools/layout_hook.tcl
ECO_HOOK := tools/eco_hook.tcl
run_layout = LAYOUT_HOOK=$(LAYOUT_HOOK) ECO_HOOK=$(ECO_HOOK) $(PLACE_AND_ROUTE) -exit -no_init -no_splash -threads $(THREADS) -log $(LOGS)/$(1).log flow/$(1).tcl > /dev/null \
    || { tail -20 $(LOGS)/$(1).log; exit 1; }

write_netlist = ODB=$(1) NETLIST=$(2) $(PLACE_AND_ROUTE) -exit -no_init -no_splash -threads $(THREADS) tools/write_netlist.tcl > $(LOGS)/$(notdir $(2)).log 2>&1

# simulation, one bench run per test
simulate = $(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS) $(addprefix -D,$(RTL_DEFINES)) $(SIM_FILES) --top $(BENCH_TOP) +test=$(1) $(SIM_ARGS) --seed 1 > $(LOGS)/sim_$(1).log 2>&1

# equivalence against the RTL, with the scan outputs left out of both sides;
# the checker refuses links and inputs in its own folder, so it runs in the
# real build folder with its inputs in in/
define prove_equal
rm -rf $(EQUIV)/$(2)
mkdir -p $(EQUIV)/$(2)/in
$(SYNTHESIS) ref --top $(DESIGN) $(foreach library,$(LIBERTY_SLOW),--lib $(library)) $(addprefix -D,$(RTL_DEFINES)) --remove-port scan_out \
    -o $(EQUIV)/$(2)/in/ref.v $(RTL_FILES) > $(EQUIV)/$(2)/ref.log 2>&1
$(PYTHON) tools/equiv_job.py --netlist $(1) --stages $(RESULTS)/synth_stages --folder $(EQUIV)/$(2) \
    --top $(DESIGN) --clocks "$(CLOCKS)" --threads $(THREADS)
cd "$$(realpath $(EQUIV)/$(2))" && $(EQUIVALENCE) --config job.yaml > check.log 2>&1 \
    || { tail -20 check.log; exit 1; }
tail -3 $(EQUIV)/$(2)/check.log
endef

# a layout-tool script outside the stages, with its output in a log
run_layout_script = $(PLACE_AND_ROUTE) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# four-state simulation of an own check's testbench (top, files, log), and of
# a netlist with the kit's cell models and timing checks off
simulate_check = $(SIMULATOR) sim $(addprefix -D,$(RTL_DEFINES)) $(2) --top $(1) --seed 1 > $(3) 2>&1
simulate_netlist = $(SIMULATOR) sim $(2) --top $(1) --seed 1 -nospecify > $(3) 2>&1
