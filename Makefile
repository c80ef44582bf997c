DESIGN := kampala_bdt
THREADS ?= 4
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
PLATFORM ?= $(FLOW_HOME)/platforms/asap7

BUILD := build
KIT := $(BUILD)/kit
RESULTS := $(BUILD)/$(DESIGN)
REPORTS := $(RESULTS)/reports
LOGS := $(RESULTS)/logs
STAMPS := $(RESULTS)/stamps
EQUIV := $(RESULTS)/equiv

RTL_FILES ?= rtl/kampala_pkg.sv $(filter-out rtl/kampala_pkg.sv,$(sort $(wildcard rtl/*.sv)))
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
BENCH_FILES := tb/kampala_model.sv tb/kampala_bench_pkg.sv tb/kampala_bdt_tb.sv
SIM_FILES = $(RTL_FILES) $(wildcard tb/cells/*.sv tb/macros/*.sv) $(BENCH_FILES)
TESTS := workload reset registers backpressure burst edges neighbors

export DESIGN THREADS PLATFORM KIT RESULTS SDC_FILE TECH_LEF CELL_LEFS MACRO_LEFS LIBERTY_SLOW LIBERTY_FAST RTL_FILES

include tools/tools.mk

.PHONY: all kit synth floorplan pdn place scan detail picture equiv equiv-synth equiv-detail \
        layers layers-case model sim ci signoff early clean FORCE
.DELETE_ON_ERROR:

all: detail

# stamps
# a stamp holds the hash of its inputs' contents and is rewritten only when
# that changes, so a stage is redone for new contents and never for new dates
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo "threads $(THREADS)"; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# kit
kit: $(TECH_LEF)

$(TECH_LEF): $(STAMPS)/kit.hash
	@mkdir -p $(LOGS)
	$(PYTHON) flow/kit/derive_stack.py --platform $(PLATFORM) --out $(KIT) > $(LOGS)/kit.log
	$(PYTHON) flow/kit/check_stack.py $(KIT) >> $(LOGS)/kit.log

$(STAMPS)/kit.hash: flow/kit/derive_stack.py flow/kit/check_stack.py $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                    $(PLATFORM)/openRoad/make_tracks.tcl $(PLATFORM)/setRC.tcl FORCE
	$(stamp)

# synthesis
synth: $(RESULTS)/1_synth.v

$(RESULTS)/1_synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(LOGS) $(REPORTS)
	rm -rf $(RESULTS)/synth_stages
	$(run_synthesis)
	$(call count_cells,$@,$(REPORTS)/synth_cell_count.txt)

$(STAMPS)/synth.hash: tools/synth.tcl $(RTL_FILES) $(SDC_FILE) $(TECH_LEF) FORCE
	$(stamp)

# layout stages: NAME, result, inputs beside its script and the common ones
FLOW_COMMON := flow/common.tcl $(wildcard flow/settings.tcl) $(SDC_FILE) $(TECH_LEF)

define stage
$(1): $(2)

$(2): $(STAMPS)/$(1).hash
	@mkdir -p $(LOGS) $(REPORTS)
	$$(call run_layout,$(1))

$(STAMPS)/$(1).hash: flow/$(1).tcl $(FLOW_COMMON) $(3) FORCE
	$$(stamp)
endef

$(eval $(call stage,floorplan,$(RESULTS)/2_floorplan.odb,$(RESULTS)/1_synth.v $(wildcard flow/scan_swap.tcl)))
$(eval $(call stage,pdn,$(RESULTS)/3_pdn.odb,$(RESULTS)/2_floorplan.odb))
$(eval $(call stage,place,$(RESULTS)/4_place.odb,$(RESULTS)/3_pdn.odb))
$(eval $(call stage,scan,$(RESULTS)/5_scan.odb,$(RESULTS)/4_place.odb))
$(eval $(call stage,detail,$(RESULTS)/6_detail.odb,$(RESULTS)/5_scan.odb))

# pictures
PICTURES := 2_floorplan 3_pdn 6_detail

picture: $(foreach stage,$(PICTURES),$(REPORTS)/$(stage).png)

$(REPORTS)/%.png: $(RESULTS)/%.odb flow/picture.tcl
	@mkdir -p $(REPORTS)
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$* openroad -exit -no_init -no_splash flow/picture.tcl > $(LOGS)/picture_$*.log 2>&1

# equivalence
equiv: equiv-synth equiv-detail

equiv-synth: $(RESULTS)/1_synth.v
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
sim:
	@mkdir -p $(LOGS)
	@failed=""; for test in $(TESTS); do \
	  if $(call simulate,$$test); then echo "$$test: $$(tail -1 $(LOGS)/sim_$$test.log)"; \
	  else echo "$$test: failed, see $(LOGS)/sim_$$test.log"; failed="$$failed $$test"; fi; \
	done; test -z "$$failed"

# protocol models, outside CI; a model that runs past five minutes fails
MODELS := $(wildcard model/*.m)

model: $(foreach model,$(MODELS),$(RESULTS)/model/$(basename $(notdir $(model))).log)

$(RESULTS)/model/%.log: model/%.m
	@mkdir -p $(@D)
	rumur --threads $(THREADS) --output $(RESULTS)/model/$*.c $<
	cc -O2 -mcx16 -o $(RESULTS)/model/$* $(RESULTS)/model/$*.c -lpthread
	timeout 300 $(RESULTS)/model/$* > $@.running 2>&1 || { tail -20 $@.running; exit 1; }
	mv $@.running $@
	@tail -3 $@

# sign-off
SIGNOFF := signoff run signoff/$(DESIGN).toml -j $(THREADS) -D kit=$(KIT) -D results=$(RESULTS)

early: $(RESULTS)/6_detail.odb
	$(SIGNOFF) --early $(RESULTS)/6_detail.def

signoff:
	$(SIGNOFF)

ci: detail equiv-detail early
	$(PYTHON) scripts/check_floorplan.py --results $(RESULTS)
	$(SIGNOFF) --only lock,design,bench

clean:
	rm -rf $(KIT) $(RESULTS)

FORCE:
