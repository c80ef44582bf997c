DESIGN := kampala_bdt
THREADS ?= 8
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# sign-off levels: the released four-lane slice, its six-lane derivative,
# ECO 1 on the layout of each, the six-lane speed grade at 1.2 GHz, and the
# speed grade with the neighbor-off bits, each with its own design file and
# build folder
LEVELS := kampala_bdt kampala_bdt_6lanes kampala_bdt_eco1 kampala_bdt_6lanes_eco1 kampala_bdt_6lanes_1g2 \
          kampala_bdt_6lanes_1g2_eco2

# An ECO level starts from the final layout of its base level, so the two
# run one after the other. In CI the two such chains and the speed grade
# with ECO 2's level, which takes the same slot, run side by side.
CHAINS := kampala_bdt,kampala_bdt_eco1 kampala_bdt_6lanes,kampala_bdt_6lanes_eco1 \
          kampala_bdt_6lanes_1g2,kampala_bdt_6lanes_1g2_eco2

# Three whole sign-off runs side by side ran this 47 GB machine out of
# memory, so sign-off and the hand-off run two chains, the speed grade ahead
# of the six-lane pair. ECO 2's level follows the four-lane pair, and its
# frozen check waits there for the speed grade's layout, which the other
# chain builds under a lock.
SIGNOFF_CHAINS := kampala_bdt,kampala_bdt_eco1,kampala_bdt_6lanes_1g2_eco2 \
                  kampala_bdt_6lanes_1g2,kampala_bdt_6lanes,kampala_bdt_6lanes_eco1

ifndef LEVEL

# Without LEVEL every target runs on each level in turn, and fails if it
# failed on any.
.DEFAULT_GOAL := all

.PHONY: model model-bad ci signoff handoff

model model-bad:
	$(MAKE) --no-print-directory LEVEL=kampala_bdt $@

# Each chain writes its own log, which is printed once both have ended. The
# kit is made first, since every level reads it.
ci: RUN_CHAINS = $(CHAINS)
signoff handoff: RUN_CHAINS = $(SIGNOFF_CHAINS)

ci signoff handoff:
	@mkdir -p build/chains
	@$(MAKE) --no-print-directory LEVEL=kampala_bdt kit
	@pids=""; for chain in $(RUN_CHAINS); do \
	  ( failed=0; for level in $$(echo $$chain | tr , ' '); do \
	      echo "level $$level: make $@"; \
	      flock build/chains/$$level.lock $(MAKE) --no-print-directory LEVEL=$$level $@ || failed=1; \
	    done; exit $$failed ) > build/chains/$@_$${chain%%,*}.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for chain in $(RUN_CHAINS); do cat build/chains/$@_$${chain%%,*}.log; done; \
	test $$failed = 0

# The bad inputs of the own checks and of the bench are made from the base
# levels' stages and sources, which the ECO levels share.
BASE_LEVELS := kampala_bdt kampala_bdt_6lanes
.PHONY: checks-bad bench-bad layers-case

# The speed grade and ECO 2's level are laid out anew, so their own layouts
# have the bad inputs of the checks as well.
LAID_OUT_LEVELS := $(BASE_LEVELS) kampala_bdt_6lanes_1g2 kampala_bdt_6lanes_1g2_eco2
checks-bad: LOOP_LEVELS := $(LAID_OUT_LEVELS)
bench-bad: LOOP_LEVELS := $(BASE_LEVELS) kampala_bdt_6lanes_1g2_eco2
layers-case: LOOP_LEVELS := $(BASE_LEVELS)

checks-bad bench-bad layers-case:
	@failed=0; for level in $(LOOP_LEVELS); do \
	  echo "level $$level: make $@"; \
	  $(MAKE) --no-print-directory LEVEL=$$level $@ || failed=1; \
	done; test $$failed = 0

Makefile tools/tools.mk: ;

%: FORCE
	@failed=0; for level in $(LEVELS); do \
	  echo "level $$level: make $@"; \
	  $(MAKE) --no-print-directory LEVEL=$$level $@ || failed=1; \
	done; test $$failed = 0

FORCE: ;

else

DESIGN_FILE_kampala_bdt := design.json
DESIGN_FILE_kampala_bdt_6lanes := designs/kampala_bdt_6lanes.json
DESIGN_FILE_kampala_bdt_eco1 := designs/kampala_bdt_eco1.json
DESIGN_FILE_kampala_bdt_6lanes_eco1 := designs/kampala_bdt_6lanes_eco1.json
DESIGN_FILE_kampala_bdt_6lanes_1g2 := designs/kampala_bdt_6lanes_1g2.json
DESIGN_FILE_kampala_bdt_6lanes_1g2_eco2 := designs/kampala_bdt_6lanes_1g2_eco2.json
DESIGN_FILE := $(DESIGN_FILE_$(LEVEL))
ifeq ($(DESIGN_FILE),)
$(error LEVEL is one of $(LEVELS))
endif
RTL_DEFINES := $(shell $(PYTHON) scripts/design_defines.py $(DESIGN_FILE))

# an ECO level's base level, whose final layout it starts from and whose
# settings it keeps, and its patch on the RTL and bench
BASE_LEVEL_kampala_bdt_eco1 := kampala_bdt
BASE_LEVEL_kampala_bdt_6lanes_eco1 := kampala_bdt_6lanes
BASE_LEVEL := $(BASE_LEVEL_$(LEVEL))

# ECO 2's level is laid out anew in the speed grade's slot, and its sign-off
# holds its ports, pins and outline to the speed grade's final layout
SLOT_LEVEL_kampala_bdt_6lanes_1g2_eco2 := kampala_bdt_6lanes_1g2
SLOT_LEVEL := $(SLOT_LEVEL_$(LEVEL))

# the neighbor-off bits of ECO 2, in its patch
OFF_BITS := $(filter kampala_bdt_6lanes_1g2_eco2,$(LEVEL))

# patches on a copy of the released RTL and bench, in order: ECO 1 at its
# levels, and ECO 1 and then the speed grade's own patch, if there is one,
# at the speed grade
PATCHES_kampala_bdt_eco1 := eco/eco1.patch
PATCHES_kampala_bdt_6lanes_eco1 := eco/eco1.patch
PATCHES_kampala_bdt_6lanes_1g2 := eco/eco1.patch $(wildcard eco/speed_1g2.patch)
PATCHES_kampala_bdt_6lanes_1g2_eco2 := $(PATCHES_kampala_bdt_6lanes_1g2) eco/eco2.patch
PATCHES := $(PATCHES_$(LEVEL))

# settings after the released slice's: the derivative's, which its ECO level
# keeps and the speed grade starts from, and then the speed grade's own
LEVEL_SETTINGS_kampala_bdt_6lanes := flow/kampala_bdt_6lanes.tcl
LEVEL_SETTINGS_kampala_bdt_6lanes_eco1 := flow/kampala_bdt_6lanes.tcl
LEVEL_SETTINGS_kampala_bdt_6lanes_1g2 := flow/kampala_bdt_6lanes.tcl flow/kampala_bdt_6lanes_1g2.tcl
LEVEL_SETTINGS_kampala_bdt_6lanes_1g2_eco2 := $(LEVEL_SETTINGS_kampala_bdt_6lanes_1g2)
LEVEL_SETTINGS := $(LEVEL_SETTINGS_$(LEVEL))

# the core period in ps, which the constraints read
CORE_PERIOD_kampala_bdt_6lanes_1g2 := 832
CORE_PERIOD_kampala_bdt_6lanes_1g2_eco2 := 832
CORE_PERIOD := $(or $(CORE_PERIOD_$(LEVEL)),1000)

BUILD := build
KIT := $(BUILD)/kit
RESULTS := $(BUILD)/$(LEVEL)
REPORTS := $(RESULTS)/reports
LOGS := $(RESULTS)/logs
STAMPS := $(RESULTS)/stamps
EQUIV := $(RESULTS)/equiv

# An ECO level's sources are the released ones with its patch applied, in
# a copy in its build folder.
SOURCE := $(if $(PATCHES),$(RESULTS)/src/)
BASE_RESULTS := $(BUILD)/$(BASE_LEVEL)
RTL_FILES ?= $(addprefix $(SOURCE),rtl/kampala_pkg.sv $(filter-out rtl/kampala_pkg.sv,$(sort $(wildcard rtl/*.sv))))
SDC_FILE := constraints/func.sdc
CLOCKS := clk_core clk_reg

# kit views
TECH_LEF := $(KIT)/asap7_tech_m7.lef
VTS := L R SL
MACROS := fakeram7_128x64 fakeram_256x128 fakeram7_64x256 fakeram7_256x32
CELL_LEFS := $(foreach vt,$(VTS),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)

corner_libraries = $(foreach vt,LVT RVT SLVT, \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(foreach macro,$(MACROS),$(PLATFORM)/lib/NLDM/$(macro).lib)
LIBERTY_SLOW := $(strip $(call corner_libraries,SS))
LIBERTY_FAST := $(strip $(call corner_libraries,FF))

# bench
BENCH_TOP := kampala_bdt_tb
BENCH_FILES := $(addprefix $(SOURCE),tb/kampala_model.sv tb/kampala_bench_pkg.sv tb/kampala_bdt_tb.sv)
BENCH_MODELS := $(addprefix $(SOURCE),$(wildcard tb/cells/*.sv tb/macros/*.sv))
SIM_FILES = $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES)
TESTS := workload reset registers backpressure burst edges neighbors stop stall held idle crossing $(if $(PATCHES),limit) \
         $(if $(OFF_BITS),off off_pair off_held off_workload)
# the bench's clock at the speed grade, from exact half periods of 416 ps
SIM_ARGS_kampala_bdt_6lanes_1g2 := +period_ns=0.832
SIM_ARGS_kampala_bdt_6lanes_1g2_eco2 := +period_ns=0.832
SIM_ARGS := $(SIM_ARGS_$(LEVEL))

export DESIGN LEVEL THREADS PLATFORM KIT RESULTS SDC_FILE TECH_LEF CELL_LEFS MACRO_LEFS LIBERTY_SLOW LIBERTY_FAST RTL_FILES \
       RTL_DEFINES LEVEL_SETTINGS BASE_RESULTS CORE_PERIOD

include tools/tools.mk

.PHONY: all kit synth floorplan pdn place scan detail cts groute route eco finish final picture \
        equiv equiv-synth equiv-detail layers layers-case model model-bad sim ci signoff early clean FORCE
.DELETE_ON_ERROR:

all: final

# stamps
# a stamp holds the hash of its inputs' contents and is rewritten only when
# that changes, so a stage is redone for new contents and never for new dates.
# Its draft has a name of its own, as levels that run side by side share the
# kit's stamp.
define stamp
@mkdir -p $(@D)
@new=$@.$$$$.new; { sha256sum $(filter-out FORCE,$^); echo "threads $(THREADS)"; } | sha256sum > $$new; \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# kit
kit: $(TECH_LEF)

$(TECH_LEF): $(KIT)/kit.hash
	@mkdir -p $(LOGS)
	$(PYTHON) flow/kit/derive_stack.py --platform $(PLATFORM) --out $(KIT) > $(LOGS)/kit.log
	$(PYTHON) flow/kit/check_stack.py $(KIT) >> $(LOGS)/kit.log

$(KIT)/kit.hash: flow/kit/derive_stack.py flow/kit/check_stack.py $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                    $(PLATFORM)/openRoad/make_tracks.tcl $(PLATFORM)/setRC.tcl FORCE
	$(stamp)

# patched sources
# The patches are applied in turn to a copy of the released sources. The copy
# is made anew when a patch or a source changes, and the stages after it go by
# the copy's contents.
ifneq ($(PATCHES),)
.PHONY: source

source: $(SOURCE)applied

$(SOURCE)applied: $(STAMPS)/source.hash
	rm -rf $(SOURCE)rtl $(SOURCE)tb
	mkdir -p $(SOURCE)
	cp -r rtl tb $(SOURCE)
	for patch in $(PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(SOURCE) < $$patch || exit 1; done
	touch $@

$(STAMPS)/source.hash: $(PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv)) FORCE
	$(stamp)

$(RTL_FILES) $(BENCH_FILES) $(BENCH_MODELS) $(SOURCE)tb/kampala_reset_tb.sv $(SOURCE)tb/kampala_scan_tb.sv: $(SOURCE)applied ;
endif

# synthesis
synth: $(RESULTS)/1_synth.v

$(RESULTS)/1_synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(LOGS) $(REPORTS)
	rm -rf $(RESULTS)/synth_stages
	$(run_synthesis)
	$(call count_cells,$@,$(REPORTS)/synth_cell_count.txt)

$(STAMPS)/synth.hash: tools/synth.tcl $(RTL_FILES) $(DESIGN_FILE) $(SDC_FILE) $(TECH_LEF) FORCE
	$(stamp)

# layout stages: NAME, result, inputs beside its script and the common ones
FLOW_COMMON := flow/common.tcl $(wildcard flow/settings.tcl flow/checks.tcl) $(LEVEL_SETTINGS) $(SDC_FILE) $(TECH_LEF) $(LAYOUT_HOOK)
FLOW_TIMING := flow/timing.tcl

define stage
$(1): $(2)

$(2): $(STAMPS)/$(1).hash
	@mkdir -p $(LOGS) $(REPORTS)
	$$(call run_layout,$(1))

$(STAMPS)/$(1).hash: flow/$(1).tcl $(FLOW_COMMON) $(3) FORCE
	$$(stamp)
endef

# the pin table of a slot that another level takes, from this level's
# floorplan
.PHONY: pin-table
pin-table: $(RESULTS)/2_floorplan.odb scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py $(RESULTS)/2_floorplan.def --level $(LEVEL) -o flow/$(LEVEL)_pins.txt

# a level that takes another level's slot reads that level's pin table
SLOT_PINS_kampala_bdt_6lanes_1g2 := flow/kampala_bdt_6lanes_pins.txt
SLOT_PINS_kampala_bdt_6lanes_1g2_eco2 := flow/kampala_bdt_6lanes_pins.txt
SLOT_PINS := $(SLOT_PINS_$(LEVEL))

ifeq ($(BASE_LEVEL),)
$(eval $(call stage,floorplan,$(RESULTS)/2_floorplan.odb,$(RESULTS)/1_synth.v $(wildcard flow/scan_swap.tcl) $(SLOT_PINS)))
$(eval $(call stage,pdn,$(RESULTS)/3_pdn.odb,$(RESULTS)/2_floorplan.odb))
$(eval $(call stage,place,$(RESULTS)/4_place.odb,$(RESULTS)/3_pdn.odb))
$(eval $(call stage,scan,$(RESULTS)/5_scan.odb,$(RESULTS)/4_place.odb))
$(eval $(call stage,detail,$(RESULTS)/6_detail.odb,$(RESULTS)/5_scan.odb))
$(eval $(call stage,cts,$(RESULTS)/7_cts.odb,$(RESULTS)/6_detail.odb $(FLOW_TIMING)))
$(eval $(call stage,groute,$(RESULTS)/8_groute.odb,$(RESULTS)/7_cts.odb $(FLOW_TIMING)))
$(eval $(call stage,route,$(RESULTS)/9_route.odb,$(RESULTS)/8_groute.odb $(FLOW_TIMING)))
$(eval $(call stage,eco,$(RESULTS)/10_eco.odb,$(RESULTS)/9_route.odb $(FLOW_TIMING) $(wildcard flow/$(LEVEL)_repeaters.txt)))
$(eval $(call stage,finish,$(RESULTS)/final.odb,$(RESULTS)/10_eco.odb $(FLOW_TIMING)))
else

# ECO level
.PHONY: base-final

# the base level's final layout, made by its own rules
$(addprefix $(BASE_RESULTS)/final,.odb .def .v): base-final ;

# The base level takes its own sources, not this level's from the environment.
# Its lock keeps a chain that builds the base level at the same time out.
base-final:
	@mkdir -p $(BUILD)/chains
	flock $(BUILD)/chains/$(BASE_LEVEL).lock env -u RTL_FILES $(MAKE) --no-print-directory LEVEL=$(BASE_LEVEL) \
	  $(BASE_RESULTS)/final.odb

# The synthesized netlist of the patched RTL, given the scan flops and chains
# of the base layout, is the netlist that the layout takes on.
$(RESULTS)/eco1_target.v $(RESULTS)/eco1_new_flops.tcl &: $(STAMPS)/eco1_target.hash
	@mkdir -p $(LOGS)
	$(PYTHON) scripts/eco_scan_target.py --base $(BASE_RESULTS)/final.v --patched $(RESULTS)/1_synth.v \
	  -o $(RESULTS)/eco1_target.v --new-flops $(RESULTS)/eco1_new_flops.tcl \
	  > $(LOGS)/eco1_target.log || { tail -5 $(LOGS)/eco1_target.log; exit 1; }

# nets of the base layout at which the send gating cuts in, by function
$(RESULTS)/eco1_cuts.txt: $(STAMPS)/eco1_cuts.hash
	@mkdir -p $(LOGS)
	$(PYTHON) scripts/eco_find_nets.py --netlist $(BASE_RESULTS)/final.v --liberty $(LIBERTY_SLOW) \
	  --spec eco/eco1_cut_nets.txt -o $@ > $(LOGS)/eco1_cuts.log || { cat $(LOGS)/eco1_cuts.log; exit 1; }

$(STAMPS)/eco1_cuts.hash: scripts/eco_find_nets.py eco/eco1_cut_nets.txt $(BASE_RESULTS)/final.v FORCE
	$(stamp)

# the readout's new logic, synthesized by itself
$(RESULTS)/eco1_readout.tcl: $(STAMPS)/eco1_readout.hash
	@mkdir -p $(LOGS)
	$(call synthesize_module,eco1_readout,eco/eco1_readout.sv,eco/eco1_readout.sdc,$(RESULTS)/eco1_readout.v)
	$(PYTHON) scripts/eco_cells_tcl.py $(RESULTS)/eco1_readout.v --prefix eco_readout_ -o $@

$(STAMPS)/eco1_readout.hash: eco/eco1_readout.sv eco/eco1_readout.sdc scripts/eco_cells_tcl.py FORCE
	$(stamp)

$(STAMPS)/eco1_target.hash: scripts/eco_scan_target.py $(BASE_RESULTS)/final.v $(RESULTS)/1_synth.v FORCE
	$(stamp)

ECO_COMMON := flow/eco1_common.tcl flow/eco1_settings.tcl $(ECO_HOOK) $(FLOW_TIMING)
$(eval $(call stage,eco1_netlist,$(RESULTS)/11_eco1_netlist.odb,$(BASE_RESULTS)/final.odb $(RESULTS)/eco1_target.v \
  $(RESULTS)/eco1_new_flops.tcl $(RESULTS)/eco1_cuts.txt $(RESULTS)/eco1_readout.tcl $(ECO_COMMON)))
$(eval $(call stage,eco1_place,$(RESULTS)/12_eco1_place.odb,$(RESULTS)/11_eco1_netlist.odb $(ECO_COMMON)))
$(eval $(call stage,eco1_route,$(RESULTS)/13_eco1_route.odb,$(RESULTS)/12_eco1_place.odb $(ECO_COMMON)))
$(eval $(call stage,eco1_finish,$(RESULTS)/final.odb,$(RESULTS)/13_eco1_route.odb $(ECO_COMMON)))
endif

# GDS, with the kit's cell layouts kept as instances
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

final: $(RESULTS)/final.gds

$(RESULTS)/final.gds: $(STAMPS)/gds.hash
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(RESULTS)/final.def --tech-lef $(TECH_LEF) \
	  --lefs $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --layers $(PLATFORM)/KLayout/asap7.lyt \
	  -o $@ > $(LOGS)/final_gds.log 2>&1 || { tail -20 $(LOGS)/final_gds.log; exit 1; }
	$(KLAYOUT_PYTHON) scripts/check_layers.py $@

$(STAMPS)/gds.hash: scripts/merge_gds.py $(RESULTS)/final.odb $(CELL_GDS) FORCE
	$(stamp)

# pictures
# The stage pictures show the routing for review. The one in the documents
# is drawn from the final design without signal routing, at the width at
# which the README shows it.
PICTURES := 2_floorplan 3_pdn 6_detail final
LAYOUT_PICTURE_kampala_bdt := doc/layout.png
LAYOUT_PICTURE_kampala_bdt_6lanes := doc/layout_6lanes.png
LAYOUT_PICTURE_kampala_bdt_eco1 := doc/layout_eco1.png
LAYOUT_PICTURE_kampala_bdt_6lanes_eco1 := doc/layout_6lanes_eco1.png
LAYOUT_PICTURE_kampala_bdt_6lanes_1g2 := doc/layout_6lanes_1g2.png
LAYOUT_PICTURE_kampala_bdt_6lanes_1g2_eco2 := doc/layout_6lanes_1g2_eco2.png
LAYOUT_PICTURE := $(LAYOUT_PICTURE_$(LEVEL))

# an ECO level's picture marks the cells that the ECO added, and a level
# with spare cells marks those
ECO_CHANGES := $(REPORTS)/eco1_changes.txt
ECO_CELLS := $(REPORTS)/eco1_cells.txt
SPARE_CELLS := $(REPORTS)/spare_cells.txt
MARKED_CELLS := $(if $(BASE_LEVEL),$(ECO_CELLS),$(if $(filter kampala_bdt_6lanes_1g2%,$(LEVEL)),$(SPARE_CELLS)))
PICTURES := $(if $(BASE_LEVEL),final,$(PICTURES))

picture: $(foreach stage,$(PICTURES),$(REPORTS)/$(stage).png) $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(RESULTS)/final.odb flow/picture.py $(MARKED_CELLS)
	$(KLAYOUT_PYTHON) flow/picture.py --def $(RESULTS)/final.def --tech-lef $(TECH_LEF) \
	  --lefs $(CELL_LEFS) $(MACRO_LEFS) --width 800 $(if $(MARKED_CELLS),--mark $(MARKED_CELLS)) \
	  -o $@ > $(LOGS)/picture_layout.log 2>&1 || { tail -20 $(LOGS)/picture_layout.log; exit 1; }
	@tail -1 $(LOGS)/picture_layout.log

$(SPARE_CELLS): $(RESULTS)/final.odb
	@mkdir -p $(REPORTS)
	sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \(spare_[^ ]*\) .*/\1/p' $(RESULTS)/final.def > $@
	@test -s $@ || { echo "no spare cell in $(RESULTS)/final.def"; exit 1; }

# the ECO's cells and nets against its start
$(ECO_CHANGES) $(ECO_CELLS) &: $(RESULTS)/final.odb $(BASE_RESULTS)/final.def scripts/eco_route_changes.py
	@mkdir -p $(REPORTS)
	$(PYTHON) scripts/eco_route_changes.py --start $(BASE_RESULTS)/final.def --final $(RESULTS)/final.def \
	  -o $(ECO_CHANGES) --cells $(ECO_CELLS)

$(REPORTS)/%.png: $(RESULTS)/%.odb flow/picture.tcl
	@mkdir -p $(REPORTS)
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$* openroad -exit -no_init -no_splash flow/picture.tcl > $(LOGS)/picture_$*.log 2>&1

# equivalence
equiv: equiv-synth $(if $(BASE_LEVEL),,equiv-detail)

equiv-synth: $(RESULTS)/1_synth.v $(if $(PATCHES),source)
	$(call prove_equal,$(RESULTS)/1_synth.v,synth)

equiv-detail: $(RESULTS)/6_detail.v
	$(call prove_equal,$(RESULTS)/6_detail.v,detail)

$(RESULTS)/6_detail.v: $(RESULTS)/6_detail.odb tools/write_netlist.tcl
	$(call write_netlist,$<,$@)

# layer check on the final GDS, and on two drawn cases, one with a shape on
# M8 that must fail and one on M7 that must pass
layers:
	$(KLAYOUT_PYTHON) scripts/check_layers.py $(RESULTS)/final.gds

layers-case:
	$(KLAYOUT_PYTHON) scripts/draw_layer_case.py M8 $(RESULTS)/cases/m8.gds
	! $(KLAYOUT_PYTHON) scripts/check_layers.py $(RESULTS)/cases/m8.gds
	$(KLAYOUT_PYTHON) scripts/draw_layer_case.py M7 $(RESULTS)/cases/m7.gds
	$(KLAYOUT_PYTHON) scripts/check_layers.py $(RESULTS)/cases/m7.gds

# bench, every test run even after one fails
sim: $(if $(PATCHES),source)
	@mkdir -p $(LOGS)
	@failed=""; for test in $(TESTS); do \
	  if $(call simulate,$$test) && grep -q '^BENCH PASS$$' $(LOGS)/sim_$$test.log; then \
	    echo "$$test: $$(tail -1 $(LOGS)/sim_$$test.log)"; \
	  else echo "$$test: failed, see $(LOGS)/sim_$$test.log"; failed="$$failed $$test"; fi; \
	done; test -z "$$failed"

# Each RTL patch of tests/cases is applied to a copy of the sources, and the
# test named with it must fail with the message given.
BENCH_CASES := $(RESULTS)/bench_cases

.PHONY: bench-bad
bench-bad:
	@failed=0; \
	bench_case() { \
	  folder=$(BENCH_CASES)/$${1%.patch}; \
	  rm -rf $$folder; mkdir -p $$folder/logs; cp -r $(SOURCE)rtl $(SOURCE)tb $$folder/; \
	  if ! patch -s -p1 -d $$folder < tests/cases/$$1; then echo "$$1: does not apply"; return 1; fi; \
	  if $(MAKE) --no-print-directory sim TESTS=$$2 LOGS=$$folder/logs \
	       RTL_FILES="$(addprefix $$folder/,$(patsubst $(SOURCE)%,%,$(RTL_FILES)))" \
	       BENCH_FILES="$(addprefix $$folder/,$(patsubst $(SOURCE)%,%,$(BENCH_FILES)))" \
	       > $$folder/sim.log 2>&1; then \
	    echo "$$1: $$2 passed, a failure was expected"; return 1; \
	  elif grep -q -- "$$3" $$folder/logs/sim_$$2.log; then \
	    echo "$$1: $$2 failed: $$(grep -m1 -- "$$3" $$folder/logs/sim_$$2.log)"; \
	  else \
	    echo "$$1: $$2 failed, but not with \"$$3\""; tail -3 $$folder/logs/sim_$$2.log; return 1; \
	  fi; \
	}; \
	port_case() { \
	  folder=$(BENCH_CASES)/$${1%.patch}; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r $(SOURCE)rtl $$folder/; \
	  if ! patch -s -p1 -d $$folder < tests/cases/$$1; then echo "$$1: does not apply"; return 1; fi; \
	  $(call simulate_check,kampala_port_tb,$(addprefix $$folder/,$(patsubst $(SOURCE)%,%,$(RTL_FILES))) $(BENCH_MODELS) \
	    tests/kampala_port_tb.sv +period_ns=8.0,$$folder/port.log); \
	  if $(PYTHON) scripts/check_verdict.py $$folder/port.log "BENCH PASS" > /dev/null; then \
	    echo "$$1: the register port bench passed, a failure was expected"; return 1; \
	  elif grep -q -- "$$2" $$folder/port.log; then \
	    echo "$$1: the register port bench failed: $$(grep -m1 -- "$$2" $$folder/port.log)"; \
	  else \
	    echo "$$1: the register port bench failed, but not with \"$$2\""; tail -3 $$folder/port.log; return 1; \
	  fi; \
	}; \
	$(BENCH_BAD_CASES) \
	test $$failed = 0

# the released cases act on the released sources, ECO 2's on its patched copy
ifneq ($(OFF_BITS),)
BENCH_BAD_CASES = \
	bench_case off_still_sends.patch off "sent with the side off" || failed=1; \
	bench_case off_halo_taken.patch off "trigger word" || failed=1; \
	bench_case off_set_while_busy.patch off "CONTROL after a write of WEST_OFF with RUN set" || failed=1; \
	bench_case pass_gap.patch off_workload "is below the goal of" || failed=1;
else
BENCH_BAD_CASES = \
	port_case port_idle_bus_taken.patch "BIN_THRESHOLD after the reset reads 00005a5a" || failed=1; \
	port_case port_ack_in_reset.patch "reg_ack is x after clk_reg edge 3 of the register reset" || failed=1; \
	bench_case scored_twice.patch workload "M hits/s is above the" || failed=1; \
	bench_case short_intake_fifo.patch held "a stalled output held at most" || failed=1; \
	bench_case late_idle.patch idle "from the third cycle after the slice went quiet, IDLE must be 1" || failed=1; \
	bench_case threshold_write_busy.patch stop "after a threshold write with events held" || failed=1;
endif

# protocol models, outside CI; a model that runs past five minutes fails
model:
	$(MAKE) -C model BUILD=$(abspath $(RESULTS))/model THREADS=$(THREADS)

# Each broken copy of the pipeline model must fail with its own message. The
# copies run on one thread, which keeps the search order and so the first
# counterexample the same in every run.
MODEL_CASES := ready_after_end idle_without_count idle_without_intake load_without_idle \
               idle_same_cycle no_e2_wait end_marks_kept vote_waits_own_memory \
               links_off_sends links_off_end_marks links_off_credits
MODEL_CASE_DIR := $(abspath $(RESULTS))/model/cases

MODEL_MESSAGE_ready_after_end := event started after RUN was cleared
MODEL_MESSAGE_idle_without_count := IDLE while an event is open or held
MODEL_MESSAGE_idle_without_intake := IDLE while an event is open or held
MODEL_MESSAGE_load_without_idle := map load meets a builder read
MODEL_MESSAGE_idle_same_cycle := IDLE still 0 three cycles after the slice stopped and drained
MODEL_MESSAGE_no_e2_wait := vote written into a bin memory that another event holds
MODEL_MESSAGE_end_marks_kept := end marks of a parity before its buffer was released
MODEL_MESSAGE_vote_waits_own_memory := liveness property "the slice can stop and drain with RUN toggling" violated
MODEL_MESSAGE_links_off_sends := edge hit after the end mark of its event
MODEL_MESSAGE_links_off_end_marks := deadlock
MODEL_MESSAGE_links_off_credits := deadlock

# the link model's cases are named for it, the others act on the pipeline model
model_of = $(if $(filter links_%,$(1)),slice_links,slice_pipeline)

define model_case
dir=$(MODEL_CASE_DIR)/$(1); rm -rf $$dir; mkdir -p $$dir; \
cp model/$(call model_of,$(1)).m $$dir/; \
if ! patch -s --fuzz=0 --no-backup-if-mismatch $$dir/$(call model_of,$(1)).m tests/cases/model_$(1).patch; then \
  echo "model_$(1).patch: does not apply to the model"; failed=1; \
elif $(MAKE) --no-print-directory -C $$dir -f $(abspath model/Makefile) BUILD=$$dir THREADS=1 \
       $$dir/$(call model_of,$(1)).log > $$dir/make.log 2>&1; then \
  echo "model_$(1).patch: no error found, an error was expected"; failed=1; \
elif grep -q 'error(s) found' $$dir/$(call model_of,$(1)).log.run \
     && grep -q -F '$(2)' $$dir/$(call model_of,$(1)).log.run; then \
  echo "model_$(1).patch: $$(grep -h -F '$(2)' $$dir/$(call model_of,$(1)).log.run | head -1 | sed 's/^[[:space:]]*//'), \
$$(grep -h 'states, .* rules fired' $$dir/$(call model_of,$(1)).log.run | sed 's/^[[:space:]]*//')"; \
else \
  echo "model_$(1).patch: failed without the expected error, see $$dir/make.log"; failed=1; \
fi;
endef

model-bad:
	@failed=0; \
	$(foreach case,$(MODEL_CASES),$(call model_case,$(case),$(MODEL_MESSAGE_$(case)))) \
	test $$failed = 0

# sign-off
SIGNOFF := signoff run signoff/$(LEVEL).toml -j $(THREADS) -D kit=$(KIT) -D results=$(RESULTS)

ifeq ($(BASE_LEVEL),)
early: $(RESULTS)/6_detail.odb
	$(SIGNOFF) --early $(RESULTS)/6_detail.def
else
early: $(RESULTS)/1_synth.v
	$(SIGNOFF) --early $(RESULTS)/1_synth.v
endif

# the whole sign-off on the final layout, then every own check; all of them
# run before the verdict (SIGNOFF_FLAGS=--release for a release, --record to
# write the figures to runs/signoff.csv)
SIGNOFF_FLAGS ?=

# the final layout of the level whose slot this one takes, which the
# frozen check compares against, made by its own rules under its lock
ifneq ($(SLOT_LEVEL),)
.PHONY: slot-final

slot-final:
	@mkdir -p $(BUILD)/chains
	flock $(BUILD)/chains/$(SLOT_LEVEL).lock env -u RTL_FILES $(MAKE) --no-print-directory LEVEL=$(SLOT_LEVEL) \
	  $(BUILD)/$(SLOT_LEVEL)/final.odb
endif

signoff: $(RESULTS)/final.gds $(if $(SLOT_LEVEL),slot-final)
	@failed=0; $(SIGNOFF) $(SIGNOFF_FLAGS) || failed=1; \
	for check in checks layers check-reset check-port; do $(MAKE) --no-print-directory $$check || failed=1; done; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(RESULTS)/final.v || failed=1; \
	test $$failed = 0

# own checks of the targets that sign-off does not measure, on the final
# design and the sign-off run's parasitics
.PHONY: checks check-floorplan check-vt check-clock checks-bad

VT_DESIGN ?= $(RESULTS)/final.def
CLOCK_DEF ?= $(RESULTS)/final.def
CLOCK_PARASITICS ?= $(BUILD)/signoff/$(LEVEL)/parasitics
CLOCK_CORNERS := SS FF

checks: check-floorplan check-vt check-clock check-links check-memory

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --results $(RESULTS) $(if $(BASE_LEVEL),--base-results $(BASE_RESULTS))

check-vt:
	$(PYTHON) scripts/check_vt.py $(VT_DESIGN)

# both corners run before the verdict
check-clock:
	@mkdir -p $(LOGS)
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_PARASITICS)/$$corner.spef \
	    $(call run_layout_script,scripts/check_clock.tcl,$(LOGS)/check_clock_$$corner.log) || failed=1; \
	  grep -E "^(clock_|port_register|  latest|clock check|Error)" $(LOGS)/check_clock_$$corner.log; \
	done; test $$failed = 0

# link paths from the mean clock arrival, both corners before the verdict
.PHONY: check-links

check-links:
	@mkdir -p $(LOGS)
	@failed=""; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_PARASITICS)/$$corner.spef \
	    $(call run_layout_script,scripts/check_links.tcl,$(LOGS)/check_links_$$corner.log) || failed="$$failed $$corner"; \
	  grep -E "^(link_|link check|Error)" $(LOGS)/check_links_$$corner.log; \
	done; \
	if test -z "$$failed"; then echo "LINK CHECK PASS at $(CLOCK_CORNERS)"; \
	else echo "LINK CHECK FAIL at$$failed, see $(LOGS)/check_links_*.log"; exit 1; fi

# the memories' setup margin at SS in the functional mode, and their hold
# margin at FF in both modes, every run before the verdict. The flow repairs
# the memory inputs to 20 ps of hold, which sign-off's extraction may read
# up to 5 ps less; the speed grade repairs them to 25 ps and keeps 20.
.PHONY: check-memory
MEMORY_CASES := func:SS func:FF shift:FF
MEMORY_HOLD_MARGIN_kampala_bdt_6lanes_1g2 := 20
MEMORY_HOLD_MARGIN_kampala_bdt_6lanes_1g2_eco2 := 20
check-memory: export MEMORY_SETUP_MARGIN := 75
check-memory: export MEMORY_HOLD_MARGIN := $(or $(MEMORY_HOLD_MARGIN_$(LEVEL)),15)

check-memory:
	@mkdir -p $(LOGS)
	@failed=""; for case in $(MEMORY_CASES); do \
	  mode=$${case%%:*}; corner=$${case##*:}; \
	  SDC_FILE=constraints/$$mode.sdc CLOCK_CORNER=$$corner CLOCK_DEF=$(CLOCK_DEF) \
	    CLOCK_SPEF=$(CLOCK_PARASITICS)/$$corner.spef \
	    $(call run_layout_script,scripts/check_memory_margin.tcl,$(LOGS)/check_memory_$${mode}_$$corner.log) \
	    || failed="$$failed $$case"; \
	  grep -E "^(memory_margin|memory margin check|Error)" $(LOGS)/check_memory_$${mode}_$$corner.log; \
	done; test -z "$$failed"

# the 20 worst endpoints of each mode, setup at SS and hold at FF, on the
# final design with the sign-off run's parasitics
.PHONY: worst-paths
WORST_MODES := func shift

worst-paths:
	@mkdir -p $(LOGS)
	@failed=0; for mode in $(WORST_MODES); do for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner WORST_MODE=$$mode WORST_COUNT=20 WORST_OUT=$(REPORTS)/worst_paths_$${mode}_$$corner.txt \
	  CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_PARASITICS)/$$corner.spef \
	    $(call run_layout_script,scripts/worst_paths.tcl,$(LOGS)/worst_paths_$${mode}_$$corner.log) || failed=1; \
	  head -1 $(REPORTS)/worst_paths_$${mode}_$$corner.txt; \
	done; done; test $$failed = 0

# the worst hold slack of each side's link outputs and inputs at FF, from
# which the integration notes derive the clock skew allowed between
# neighbors
.PHONY: link-hold

link-hold:
	@mkdir -p $(LOGS) $(REPORTS)
	CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_PARASITICS)/FF.spef \
	  $(call run_layout_script,scripts/link_hold.tcl,$(LOGS)/link_hold.log) || { tail -5 $(LOGS)/link_hold.log; exit 1; }
	@grep -E "^link_hold_ps|^link hold" $(LOGS)/link_hold.log | tee $(REPORTS)/link_hold.txt

# Each bad input must fail its check. The stage cases act on the placed
# design, so the flow must have reached detailed placement. The finish cases
# act on the final design with its clock tree built, where the input ports
# without a load are listed as unconstrained and set apart. A port that is
# read, or an output, must still fail there.
STAGE_CASES := unmatched_constraint.sdc unconstrained_output.sdc overlapping_macro.tcl \
               floating_supply.tcl cut_macro_grid.tcl
FINISH_CASES := unconstrained_output.sdc unconstrained_link_input.sdc
CASES := $(RESULTS)/cases

# database, clock tree setting, cases, log prefix
define check_stage_cases
@CASE=none CASE_DATABASE=$(1) CASE_PLACEMENT=legal $(2) \
  $(call run_layout_script,scripts/check_stage_case.tcl,$(CASES)/$(4)clean.log) \
  || { tail -20 $(CASES)/$(4)clean.log; echo "stage checks fail on the design itself"; exit 1; }
@echo "$(1): $$(grep -h '^stage checks' $(CASES)/$(4)clean.log)"
@failed=0; for case in $(3); do \
  if CASE=tests/cases/$$case CASE_DATABASE=$(1) CASE_PLACEMENT=legal $(2) \
       $(call run_layout_script,scripts/check_stage_case.tcl,$(CASES)/$(4)$$case.log); then \
    echo "$(1) $$case: stage checks passed, a failure was expected"; failed=1; \
  else \
    echo "$(1) $$case: $$(grep -h 'stage checks failed' $(CASES)/$(4)$$case.log | sed 's/.*stage checks/stage checks/')"; \
  fi; \
done; test $$failed = 0
endef

# The speed grade drives west_out_valid with a stronger cell, and its wire
# must be scaled further before the link path passes 350 ps (318 ps at 60).
SLOW_LINK_FACTOR_kampala_bdt_6lanes_1g2 := 200
SLOW_LINK_FACTOR_kampala_bdt_6lanes_1g2_eco2 := 200

checks-bad: $(RESULTS)/6_detail.odb $(RESULTS)/final.odb
	@mkdir -p $(CASES)
	$(call check_stage_cases,6_detail.odb,,$(STAGE_CASES),)
	$(call check_stage_cases,final.odb,CASE_CLOCK_TREE=1,$(FINISH_CASES),final_)
	@if $(PYTHON) scripts/check_vt.py tests/cases/slvt_heavy.v > $(CASES)/slvt_heavy.log; then \
	  echo "slvt_heavy.v: SLVT check passed, a failure was expected"; exit 1; \
	else echo "slvt_heavy.v: $$(grep slvt_share_pct $(CASES)/slvt_heavy.log), SLVT check failed"; fi
	@mkdir -p $(CASES)/unpaired_link_pin
	@ln -sf $(abspath $(RESULTS)/2_floorplan.def) $(CASES)/unpaired_link_pin/2_floorplan.def
	@$(PYTHON) tests/cases/unpaired_link_pin.py $(RESULTS)/6_detail.def $(CASES)/unpaired_link_pin/6_detail.def > /dev/null
	@if $(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --results $(CASES)/unpaired_link_pin > $(CASES)/unpaired_link_pin.log; then \
	  echo "unpaired_link_pin.py: floorplan check passed, a failure was expected"; exit 1; \
	elif grep -q "^FAIL link pin pairs" $(CASES)/unpaired_link_pin.log; then \
	  echo "unpaired_link_pin.py: $$(grep '^FAIL link pin pairs' $(CASES)/unpaired_link_pin.log)"; \
	else echo "unpaired_link_pin.py: floorplan check failed, but not on the link pins"; exit 1; fi
	@mkdir -p $(CASES)/dense_grid
	@ln -sf $(abspath $(RESULTS)/2_floorplan.def) $(CASES)/dense_grid/2_floorplan.def
	@$(PYTHON) tests/cases/dense_grid.py $(RESULTS)/6_detail.def $(CASES)/dense_grid/6_detail.def > /dev/null
	@if $(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --results $(CASES)/dense_grid > $(CASES)/dense_grid.log; then \
	  echo "dense_grid.py: floorplan check passed, a failure was expected"; exit 1; \
	elif grep -q "^FAIL grid tracks" $(CASES)/dense_grid.log; then \
	  echo "dense_grid.py: $$(grep '^FAIL grid tracks' $(CASES)/dense_grid.log)"; \
	else echo "dense_grid.py: floorplan check failed, but not on the grid"; exit 1; fi
	@mkdir -p $(CASES)/far_port_register
	@ln -sf $(abspath $(RESULTS)/2_floorplan.def) $(CASES)/far_port_register/2_floorplan.def
	@$(PYTHON) tests/cases/far_port_register.py $(RESULTS)/6_detail.def $(CASES)/far_port_register/6_detail.def > /dev/null
	@if $(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --results $(CASES)/far_port_register > $(CASES)/far_port_register.log; then \
	  echo "far_port_register.py: floorplan check passed, a failure was expected"; exit 1; \
	elif grep -q "^FAIL port registers" $(CASES)/far_port_register.log; then \
	  echo "far_port_register.py: $$(grep '^FAIL port registers' $(CASES)/far_port_register.log)"; \
	else echo "far_port_register.py: floorplan check failed, but not on the port registers"; exit 1; fi
# the speed grade's port distances and spare groups
ifneq ($(filter kampala_bdt_6lanes_1g2%,$(LEVEL)),)
	@mkdir -p $(CASES)/hit_register_at_60um
	@ln -sf $(abspath $(RESULTS)/2_floorplan.def) $(CASES)/hit_register_at_60um/2_floorplan.def
	@$(PYTHON) tests/cases/hit_register_at_60um.py $(RESULTS)/6_detail.def $(CASES)/hit_register_at_60um/6_detail.def > /dev/null
	@if $(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --results $(CASES)/hit_register_at_60um > $(CASES)/hit_register_at_60um.log; then \
	  echo "hit_register_at_60um.py: floorplan check passed, a failure was expected"; exit 1; \
	elif grep -q "^FAIL port registers" $(CASES)/hit_register_at_60um.log; then \
	  echo "hit_register_at_60um.py: $$(grep '^FAIL port registers' $(CASES)/hit_register_at_60um.log)"; \
	else echo "hit_register_at_60um.py: floorplan check failed, but not on the port registers"; exit 1; fi
	@mkdir -p $(CASES)/spare_group_missing
	@ln -sf $(abspath $(RESULTS)/2_floorplan.def) $(CASES)/spare_group_missing/2_floorplan.def
	@$(PYTHON) tests/cases/spare_group_missing.py $(RESULTS)/6_detail.def $(CASES)/spare_group_missing/6_detail.def > /dev/null
	@if $(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --results $(CASES)/spare_group_missing > $(CASES)/spare_group_missing.log; then \
	  echo "spare_group_missing.py: floorplan check passed, a failure was expected"; exit 1; \
	elif grep -q "^FAIL spare groups" $(CASES)/spare_group_missing.log; then \
	  echo "spare_group_missing.py: $$(grep '^FAIL spare groups' $(CASES)/spare_group_missing.log)"; \
	else echo "spare_group_missing.py: floorplan check failed, but not on the spare groups"; exit 1; fi
	@mkdir -p $(CASES)/spare_cell_unfixed
	@ln -sf $(abspath $(RESULTS)/2_floorplan.def) $(CASES)/spare_cell_unfixed/2_floorplan.def
	@$(PYTHON) tests/cases/spare_cell_unfixed.py $(RESULTS)/6_detail.def $(CASES)/spare_cell_unfixed/6_detail.def > /dev/null
	@if $(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --results $(CASES)/spare_cell_unfixed > $(CASES)/spare_cell_unfixed.log; then \
	  echo "spare_cell_unfixed.py: floorplan check passed, a failure was expected"; exit 1; \
	elif grep -q "^FAIL spare groups" $(CASES)/spare_cell_unfixed.log; then \
	  echo "spare_cell_unfixed.py: $$(grep '^FAIL spare groups' $(CASES)/spare_cell_unfixed.log)"; \
	else echo "spare_cell_unfixed.py: floorplan check failed, but not on the spare groups"; exit 1; fi
	@mkdir -p $(CASES)/moved_slot_pin
	@ln -sf $(abspath $(RESULTS)/2_floorplan.def) $(CASES)/moved_slot_pin/2_floorplan.def
	@$(PYTHON) tests/cases/moved_slot_pin.py $(RESULTS)/6_detail.def $(CASES)/moved_slot_pin/6_detail.def > /dev/null
	@if $(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --results $(CASES)/moved_slot_pin > $(CASES)/moved_slot_pin.log; then \
	  echo "moved_slot_pin.py: floorplan check passed, a failure was expected"; exit 1; \
	elif grep -q "^FAIL slot pins" $(CASES)/moved_slot_pin.log; then \
	  echo "moved_slot_pin.py: $$(grep '^FAIL slot pins' $(CASES)/moved_slot_pin.log)"; \
	else echo "moved_slot_pin.py: floorplan check failed, but not on the slot pins"; exit 1; fi
endif
	@CASE_OUTPUT=$(CASES)/long_clock_root CLOCK_DEF=$(CLOCK_DEF) \
	  $(call run_layout_script,tests/cases/long_clock_root.tcl,$(CASES)/long_clock_root_build.log) \
	  || { tail -20 $(CASES)/long_clock_root_build.log; exit 1; }
	@if CLOCK_CORNER=SS CLOCK_DEF=$(CASES)/long_clock_root.def CLOCK_SPEF=$(CASES)/long_clock_root.spef \
	    $(call run_layout_script,scripts/check_clock.tcl,$(CASES)/long_clock_root.log); then \
	  echo "long_clock_root.tcl: clock check passed, a failure was expected"; exit 1; \
	else echo "long_clock_root.tcl: $$(grep 'over the limit' $(CASES)/long_clock_root.log)"; fi
	@$(PYTHON) tests/cases/slow_port_clock.py $(CLOCK_PARASITICS)/SS.spef $(CASES)/slow_port_clock.spef > /dev/null
	@if CLOCK_CORNER=SS CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CASES)/slow_port_clock.spef \
	    $(call run_layout_script,scripts/check_clock.tcl,$(CASES)/slow_port_clock.log); then \
	  echo "slow_port_clock.py: clock check passed, a failure was expected"; exit 1; \
	elif grep -q "^clock check failed at SS: port register .* (west_out_valid) " $(CASES)/slow_port_clock.log; then \
	  echo "slow_port_clock.py: $$(grep -h '(west_out_valid)' $(CASES)/slow_port_clock.log)"; \
	else echo "slow_port_clock.py: clock check failed, but not on the register behind west_out_valid"; exit 1; fi
	@$(PYTHON) tests/cases/slow_link_net.py $(CLOCK_PARASITICS)/SS.spef $(CASES)/slow_link_net.spef \
	  --factor $(or $(SLOW_LINK_FACTOR_$(LEVEL)),20) > /dev/null
	@if CLOCK_CORNER=SS CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CASES)/slow_link_net.spef \
	    $(call run_layout_script,scripts/check_links.tcl,$(CASES)/slow_link_net.log); then \
	  echo "slow_link_net.py: link check passed, a failure was expected"; exit 1; \
	elif grep -q "^link_fault SS west_out_valid " $(CASES)/slow_link_net.log; then \
	  echo "slow_link_net.py: $$(grep -h '^link_fault SS west_out_valid ' $(CASES)/slow_link_net.log)"; \
	else echo "slow_link_net.py: link check failed, but not on west_out_valid"; exit 1; fi
	@$(PYTHON) tests/cases/slow_memory_net.py $(CLOCK_DEF) $(CLOCK_PARASITICS)/SS.spef $(CASES)/slow_memory_net.spef > /dev/null
	@if SDC_FILE=constraints/func.sdc CLOCK_CORNER=SS CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CASES)/slow_memory_net.spef \
	    MEMORY_SETUP_MARGIN=75 MEMORY_HOLD_MARGIN=20 \
	    $(call run_layout_script,scripts/check_memory_margin.tcl,$(CASES)/slow_memory_net.log); then \
	  echo "slow_memory_net.py: memory margin check passed, a failure was expected"; exit 1; \
	elif grep -q "^memory_margin func SS setup from_memories slack .* (u_ring_accumulator.g_bank\[1\].u_sram.u_macro/rd_out\[18\] " $(CASES)/slow_memory_net.log; then \
	  echo "slow_memory_net.py: $$(grep -h '^memory margin check' $(CASES)/slow_memory_net.log), from bin memory 1"; \
	else echo "slow_memory_net.py: memory margin check failed, but not on bin memory 1's read data"; exit 1; fi

# continuous integration
# Every step runs and prints its verdict and time, and the target fails if
# any failed. The flow's stages stop on their own checks (flow/checks.tcl).
.PHONY: ci-function ci-flow ci-equiv ci-early ci-floorplan ci-reset ci-port ci-scan ci-source ci-synth

# An ECO level's layout needs its base level's, so CI takes it only to its
# synthesized netlist: the patch applied, synthesis, the proof of that
# netlist against the patched RTL, the design and bench checks and the early
# checks on the netlist. Its mutants run in the whole sign-off run.
CI_STEPS := $(if $(BASE_LEVEL),source synth equiv function early port,$(if $(PATCHES),source) function flow equiv early floorplan reset port scan)
CI_LOGS := $(BUILD)/ci/$(LEVEL)

# mutants since the bench passed, coverage since RTL freeze; the derivative
# and the speed grade share the RTL and its bench, and run the design and
# bench checks in CI, and coverage and mutants in the whole sign-off run
CI_FUNCTION_CHECKS_kampala_bdt := lock,design,bench,coverage,mutants
CI_FUNCTION_CHECKS_kampala_bdt_6lanes := lock,design,bench
CI_FUNCTION_CHECKS_kampala_bdt_eco1 := lock,design,bench
CI_FUNCTION_CHECKS_kampala_bdt_6lanes_eco1 := lock,design,bench
CI_FUNCTION_CHECKS_kampala_bdt_6lanes_1g2 := lock,design,bench
CI_FUNCTION_CHECKS_kampala_bdt_6lanes_1g2_eco2 := lock,design,bench

ci-function: $(if $(PATCHES),source)
	$(SIGNOFF) --only $(CI_FUNCTION_CHECKS_$(LEVEL)) --out $(BUILD)/signoff/ci_function_$(LEVEL)

ci-source: source

ci-synth: $(RESULTS)/1_synth.v

ci-flow: detail

ci-equiv: $(if $(BASE_LEVEL),equiv-synth,equiv-detail)

ifeq ($(BASE_LEVEL),)
ci-early: $(RESULTS)/6_detail.odb
	$(SIGNOFF) --early $(RESULTS)/6_detail.def --out $(BUILD)/signoff/ci_early_$(LEVEL)
else
ci-early: $(RESULTS)/1_synth.v
	$(SIGNOFF) --early $(RESULTS)/1_synth.v --out $(BUILD)/signoff/ci_early_$(LEVEL)
endif

ci-floorplan: check-floorplan

ci-reset: check-reset

ci-port: check-port

ci-scan: check-scan

ci:
	@mkdir -p $(CI_LOGS)
	@failed=0; for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_LOGS)/$$step.log 2>&1; then verdict=passed; \
	  else verdict=failed; failed=$$((failed + 1)); tail -30 $(CI_LOGS)/$$step.log; fi; \
	  echo "ci step $(LEVEL) $$step: $$verdict in $$(( $$(date +%s) - start )) s, log $(CI_LOGS)/$$step.log"; \
	done; test $$failed = 0

# own function checks: no control output is unknown after reset (four-state
# RTL), and every scan chain shifts its length and data through the netlist
.PHONY: check-reset check-port check-scan

VERIF := $(RESULTS)/verif
SCAN_NETLIST ?= $(RESULTS)/6_detail.v
SCAN_REPORT ?= $(REPORTS)/scan_chains.rpt

check-reset: $(if $(PATCHES),source)
	@mkdir -p $(VERIF)
	$(call simulate_check,kampala_reset_tb,$(RTL_FILES) $(BENCH_MODELS) \
	  $(SOURCE)tb/kampala_reset_tb.sv,$(VERIF)/reset.log) || { tail -20 $(VERIF)/reset.log; exit 1; }
	$(PYTHON) scripts/check_verdict.py $(VERIF)/reset.log "RESET CHECK PASS"

# The register port through the ports, four-state: reg_ack in the power-up
# reset, and a register reset swept across a request while the free bus
# carries a write, at the level's core clock and at the slowest one that the
# interface allows. Every period runs before the verdict.
PORT_PERIODS := $(or $(patsubst +period_ns=%,%,$(filter +period_ns=%,$(SIM_ARGS))),1.0) 8.0

check-port: $(if $(PATCHES),source)
	@mkdir -p $(VERIF)
	@failed=0; for period in $(PORT_PERIODS); do \
	  $(call simulate_check,kampala_port_tb,$(RTL_FILES) $(BENCH_MODELS) tests/kampala_port_tb.sv +period_ns=$$period,$(VERIF)/port_$$period.log) \
	    || { tail -20 $(VERIF)/port_$$period.log; failed=1; }; \
	  grep -h "^register reset sweep\|^minimum register reset" $(VERIF)/port_$$period.log | sed "s/^/$$period ns: /"; \
	  $(PYTHON) scripts/check_verdict.py $(VERIF)/port_$$period.log "BENCH PASS" || failed=1; \
	done; test $$failed = 0

check-scan: $(SCAN_NETLIST)
	@mkdir -p $(VERIF)/scan
	$(PYTHON) scripts/prepare_scan.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	  --library $(PLATFORM)/verilog/stdcell --out $(VERIF)/scan
	$(call simulate_netlist,kampala_scan_tb,$(VERIF)/scan/cells.v $(filter $(SOURCE)tb/macros/%,$(BENCH_MODELS)) $(SCAN_NETLIST) \
	  $(SOURCE)tb/kampala_scan_tb.sv -f $(VERIF)/scan/chains.f,$(VERIF)/scan.log) || { tail -20 $(VERIF)/scan.log; exit 1; }
	$(PYTHON) scripts/check_verdict.py $(VERIF)/scan.log "SCAN CHECK PASS"

clean:
	rm -rf $(KIT) $(RESULTS)

# an analysis script on the level's databases, in the flow's environment
.PHONY: layout-script
layout-script:
	@mkdir -p $(dir $(LOG))
	$(call run_layout_script,$(SCRIPT),$(LOG)) || { tail -20 $(LOG); exit 1; }

FORCE:

# hand-off views for chip integration, from the final routed database
# Each timing view is written in a session with only its own corner loaded,
# so that no view can take the delays of another. The corners are listed
# from slow to fast, the order in which the clock check compares them.
.PHONY: handoff handoff-bad handoff-doc

HANDOFF := $(RESULTS)/handoff
HANDOFF_WORK := $(RESULTS)/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_SPEF_CORNERS := SS FF
HANDOFF_MODES := func shift
HANDOFF_REPORT_CORNERS := SS FF
LIBERTY_TYPICAL := $(strip $(call corner_libraries,TT))
handoff_liberty_SS := $(LIBERTY_SLOW)
handoff_liberty_TT := $(LIBERTY_TYPICAL)
handoff_liberty_FF := $(LIBERTY_FAST)

# the typical parasitics come from the same extraction rules and stay out
# of the hand-off
handoff_spef = $(if $(filter $(1),$(HANDOFF_SPEF_CORNERS)),$(HANDOFF),$(HANDOFF_WORK))/$(DESIGN)_$(1).spef

# plain constraints for each mode and corner, timing reports at SS and FF
HANDOFF_PAIRS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_REPORTS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_REPORT_CORNERS),$(HANDOFF)/timing_$(mode)_$(corner).rpt))

# static drop, from a sign-off run's ir output
SIGNOFF_OUT ?= $(BUILD)/signoff/$(LEVEL)

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
                   $(foreach corner,$(HANDOFF_SPEF_CORNERS),_$(corner).spef)) \
                 $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF)/$(pair).sdc) $(HANDOFF_REPORTS) \
                 $(HANDOFF)/ir_drop.rpt $(HANDOFF)/ir_drop.png \
                 $(HANDOFF)/derive_stack.py $(HANDOFF)/stack.diff $(HANDOFF)/layer_check.txt
HANDOFF_CHECKS := abstract clock $(addprefix views_,$(HANDOFF_CORNERS)) $(addprefix constraints_,$(HANDOFF_PAIRS)) \
                  ir stack

HANDOFF_STA = sta -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_TIMER = openroad -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_ENV = DESIGN=$(DESIGN) HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK)

# The hand-off reads the level's final layout and kit as they stand and never
# rebuilds them, because the sign-off run whose drop it reports judged exactly
# those files, and the layout stamps would call for a rebuild at another
# thread count. The views are redone when the contents change.
HANDOFF_LAYOUT := $(addprefix $(RESULTS)/final,.odb .def .v .gds) $(TECH_LEF) $(KIT)/stack.diff
HANDOFF_INPUTS := $(HANDOFF_WORK)/layout.hash

$(HANDOFF_INPUTS): FORCE
	@mkdir -p $(@D)
	@for file in $(HANDOFF_LAYOUT); do \
	  test -f $$file || { echo "$$file is missing, the hand-off of $(LEVEL) needs its final layout"; exit 1; }; \
	done
	@sha256sum $(HANDOFF_LAYOUT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

handoff: $(HANDOFF_VIEWS) $(foreach check,$(HANDOFF_CHECKS),$(HANDOFF_WORK)/$(check).passed)
	@grep -h "^check " $(foreach check,$(HANDOFF_CHECKS),$(LOGS)/handoff_check_$(check).log)
	@grep -h "^layer check" $(HANDOFF)/layer_check.txt

# copies
$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_INPUTS)
	@mkdir -p $(@D)
	cp $(RESULTS)/final.gds $@

$(HANDOFF)/$(DESIGN).v: $(HANDOFF_INPUTS)
	@mkdir -p $(@D)
	cp $(RESULTS)/final.v $@

$(HANDOFF)/derive_stack.py: flow/kit/derive_stack.py
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/stack.diff: $(HANDOFF_INPUTS)
	@mkdir -p $(@D)
	cp $(KIT)/stack.diff $@

# the layer check on the handed-off GDS, its output kept as the record
$(HANDOFF)/layer_check.txt: $(HANDOFF)/$(DESIGN).gds scripts/check_layers.py
	$(KLAYOUT_PYTHON) scripts/check_layers.py $< > $@ || { cat $@; rm -f $@; exit 1; }

# abstract
$(HANDOFF)/$(DESIGN).lef: $(HANDOFF_INPUTS) flow/handoff_abstract.tcl
	@mkdir -p $(@D) $(LOGS)
	HANDOFF=$(HANDOFF) $(call run_layout_script,flow/handoff_abstract.tcl,$(LOGS)/handoff_abstract.log) \
	  || { tail -20 $(LOGS)/handoff_abstract.log; exit 1; }

# timing views and parasitics, one session a corner
$(HANDOFF_WORK)/views.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

define handoff_corner
$(HANDOFF)/$(DESIGN)_$(1).lib $(call handoff_spef,$(1)) &: $(HANDOFF_INPUTS) $(HANDOFF_WORK)/views.sdc flow/handoff.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK) $(LOGS)
	HANDOFF=$(HANDOFF) HANDOFF_CORNER=$(1) HANDOFF_LIBERTY="$(handoff_liberty_$(1))" \
	  HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc HANDOFF_SPEF=$(call handoff_spef,$(1)) \
	  $$(call run_layout_script,flow/handoff.tcl,$(LOGS)/handoff_$(1).log) \
	  || { tail -20 $(LOGS)/handoff_$(1).log; exit 1; }
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# plain constraints
# The mode's constraints are read with at_mean_arrival on the handed-off
# netlist and parasitics, in OpenROAD as sign-off reads them, and written out
# with the port delays as numbers.
# The check then reads the plain file in a session of its own and compares
# every port's slacks. At SS and FF the same session writes the timing report.
define handoff_constraints
$(HANDOFF)/$(1)_$(2).sdc $(HANDOFF_WORK)/ports_$(1)_$(2).txt $(HANDOFF_WORK)/arrival_$(1)_$(2).txt &: \
    $(HANDOFF)/$(DESIGN).v $(call handoff_spef,$(2)) constraints/$(1).sdc flow/handoff_constraints.tcl flow/handoff_ports.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK) $(LOGS)
	$(HANDOFF_ENV) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBERTY="$(handoff_liberty_$(2))" \
	  HANDOFF_SPEF=$(call handoff_spef,$(2)) $(HANDOFF_TIMER) flow/handoff_constraints.tcl \
	  > $(LOGS)/handoff_constraints_$(1)_$(2).log 2>&1 || { tail -20 $(LOGS)/handoff_constraints_$(1)_$(2).log; exit 1; }

$(HANDOFF_WORK)/constraints_$(1)_$(2).passed $(filter $(HANDOFF)/timing_$(1)_$(2).rpt,$(HANDOFF_REPORTS)) &: \
    $(HANDOFF)/$(1)_$(2).sdc $(HANDOFF_WORK)/ports_$(1)_$(2).txt flow/handoff_timing.tcl flow/handoff_report.tcl flow/handoff_ports.tcl \
    scripts/check_handoff_report.py
	$(HANDOFF_ENV) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBERTY="$(handoff_liberty_$(2))" \
	  HANDOFF_SPEF=$(call handoff_spef,$(2)) HANDOFF_SDC=$(HANDOFF)/$(1)_$(2).sdc \
	  $(if $(filter $(2),$(HANDOFF_REPORT_CORNERS)),HANDOFF_REPORT=$(HANDOFF)/timing_$(1)_$(2).rpt) \
	  $(HANDOFF_TIMER) flow/handoff_timing.tcl > $(LOGS)/handoff_check_constraints_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(LOGS)/handoff_check_constraints_$(1)_$(2).log; exit 1; }
	$(if $(filter $(2),$(HANDOFF_REPORT_CORNERS)),$(PYTHON) scripts/check_handoff_report.py timing \
	  $(HANDOFF)/timing_$(1)_$(2).rpt >> $(LOGS)/handoff_check_constraints_$(1)_$(2).log \
	  || { tail -5 $(LOGS)/handoff_check_constraints_$(1)_$(2).log; exit 1; })
	touch $(HANDOFF_WORK)/constraints_$(1)_$(2).passed
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_constraints,$(mode),$(corner)))))

# static drop
# an ECO level keeps its base level's grid and feeds
SUPPLY_FEEDS := $(if $(BASE_LEVEL),$(BASE_RESULTS),$(RESULTS))/reports/supply_feeds.txt

$(HANDOFF)/ir_drop.rpt $(HANDOFF)/ir_drop.png &: $(HANDOFF_INPUTS) $(SUPPLY_FEEDS) signoff/$(LEVEL).toml \
    scripts/handoff_ir.py $(wildcard $(SIGNOFF_OUT)/report.json)
	@mkdir -p $(HANDOFF) $(LOGS)
	$(PYTHON) scripts/handoff_ir.py --level $(LEVEL) --signoff $(SIGNOFF_OUT) --config signoff/$(LEVEL).toml \
	  --def $(RESULTS)/final.def \
	  --feeds $(SUPPLY_FEEDS) --report $(HANDOFF)/ir_drop.rpt --picture $(HANDOFF)/ir_drop.png \
	  > $(LOGS)/handoff_ir.log 2>&1 || { tail -20 $(LOGS)/handoff_ir.log; exit 1; }

# checks
# The abstract is read by the place-and-route tool and the timing views and
# parasitics by the timer, each against the handed-off netlist.
$(HANDOFF_WORK)/abstract.passed: $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF_INPUTS) \
                                 flow/handoff_check_abstract.tcl
	@mkdir -p $(@D) $(LOGS)
	HANDOFF=$(HANDOFF) $(call run_layout_script,flow/handoff_check_abstract.tcl,$(LOGS)/handoff_check_abstract.log) \
	  || { tail -20 $(LOGS)/handoff_check_abstract.log; exit 1; }
	touch $@

$(HANDOFF_WORK)/views_%.passed: $(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN).v flow/handoff_check_views.tcl
	@mkdir -p $(@D) $(LOGS)
	HANDOFF=$(HANDOFF) HANDOFF_CORNER=$* HANDOFF_LIBERTY="$(handoff_liberty_$*)" \
	  $(if $(filter $*,$(HANDOFF_SPEF_CORNERS)),HANDOFF_SPEF=$(call handoff_spef,$*)) \
	  $(HANDOFF_STA) flow/handoff_check_views.tcl > $(LOGS)/handoff_check_views_$*.log 2>&1 \
	  || { tail -20 $(LOGS)/handoff_check_views_$*.log; exit 1; }
	touch $@

$(HANDOFF_WORK)/clock.passed: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib) \
                              flow/handoff_check_clock.tcl
	@mkdir -p $(@D) $(LOGS)
	HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(HANDOFF_STA) flow/handoff_check_clock.tcl > $(LOGS)/handoff_check_clock.log 2>&1 \
	  || { tail -20 $(LOGS)/handoff_check_clock.log; exit 1; }
	touch $@

$(HANDOFF_WORK)/ir.passed: $(HANDOFF)/ir_drop.rpt scripts/check_handoff_report.py
	@mkdir -p $(@D) $(LOGS)
	$(PYTHON) scripts/check_handoff_report.py ir $< > $(LOGS)/handoff_check_ir.log \
	  || { cat $(LOGS)/handoff_check_ir.log; exit 1; }
	touch $@

$(HANDOFF_WORK)/stack.passed: $(HANDOFF)/stack.diff scripts/check_handoff_stack.py
	@mkdir -p $(@D) $(LOGS)
	$(PYTHON) scripts/check_handoff_stack.py $< > $(LOGS)/handoff_check_stack.log \
	  || { cat $(LOGS)/handoff_check_stack.log; exit 1; }
	touch $@

# figures of the layout in the documents, from the last hand-off
handoff-doc: handoff
	$(PYTHON) scripts/handoff_tables.py --level $(LEVEL) --handoff $(HANDOFF) --work $(HANDOFF_WORK) --logs $(LOGS) \
	  --scan $(REPORTS)/scan_chains.rpt --doc doc

# Each bad input must fail its check, for the reason that it was made for.
# The constraint cases are made from the plain SS file of the last hand-off.
HANDOFF_CASES := $(RESULTS)/cases/handoff

handoff-bad: $(HANDOFF)/func_SS.sdc $(HANDOFF_WORK)/ports_func_SS.txt $(HANDOFF)/ir_drop.png
	@mkdir -p $(HANDOFF_CASES)
	@failed=0; \
	$(PYTHON) tests/cases/handoff_unconstrained_port.py $(HANDOFF)/func_SS.sdc $(HANDOFF_CASES)/unconstrained_port.sdc; \
	if $(HANDOFF_ENV) HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_LIBERTY="$(handoff_liberty_SS)" \
	     HANDOFF_SPEF=$(call handoff_spef,SS) HANDOFF_SDC=$(HANDOFF_CASES)/unconstrained_port.sdc \
	     $(HANDOFF_TIMER) flow/handoff_timing.tcl > $(HANDOFF_CASES)/unconstrained_port.log 2>&1; then \
	  echo "handoff_unconstrained_port.py: constraint check passed, a failure was expected"; failed=1; \
	elif grep -q "port trig_ready is not timed" $(HANDOFF_CASES)/unconstrained_port.log; then \
	  echo "handoff_unconstrained_port.py: $$(grep -h '^Error.*check constraints' $(HANDOFF_CASES)/unconstrained_port.log | sed 's/.*check constraints/check constraints/'), trig_ready not timed"; \
	else echo "handoff_unconstrained_port.py: constraint check failed, but not on trig_ready"; failed=1; fi; \
	cp tests/cases/handoff_timing_no_hold.rpt tests/cases/handoff_ir_no_window.rpt $(HANDOFF)/ir_drop.png $(HANDOFF_CASES)/; \
	for case in "timing handoff_timing_no_hold.rpt hold paths" "ir handoff_ir_no_window.rpt workload"; do \
	  set -- $$case; kind=$$1; file=$$2; shift 2; section="$$*"; \
	  if $(PYTHON) scripts/check_handoff_report.py $$kind $(HANDOFF_CASES)/$$file > $(HANDOFF_CASES)/$$file.log; then \
	    echo "$$file: report check passed, a failure was expected"; failed=1; \
	  elif grep -q "section '$$section' is missing" $(HANDOFF_CASES)/$$file.log; then \
	    echo "$$file: $$(tail -1 $(HANDOFF_CASES)/$$file.log), section '$$section' missing"; \
	  else echo "$$file: report check failed, but not on the $$section section"; failed=1; fi; \
	done; \
	if $(PYTHON) scripts/check_handoff_stack.py tests/cases/stack_added_line.diff > $(HANDOFF_CASES)/stack_added_line.log; then \
	  echo "stack_added_line.diff: stack diff check passed, a failure was expected"; failed=1; \
	elif grep -q ": adds " $(HANDOFF_CASES)/stack_added_line.log; then \
	  echo "stack_added_line.diff: $$(grep -h ': adds ' $(HANDOFF_CASES)/stack_added_line.log | sed 's/^ *//'), $$(tail -1 $(HANDOFF_CASES)/stack_added_line.log)"; \
	else echo "stack_added_line.diff: stack diff check failed, but not on the added line"; failed=1; fi; \
	test $$failed = 0

endif
