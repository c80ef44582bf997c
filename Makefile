DESIGN := kampala_bdt
THREADS ?= 8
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
TESTS := workload reset registers backpressure burst edges neighbors stop stall crossing

export DESIGN THREADS PLATFORM KIT RESULTS SDC_FILE TECH_LEF CELL_LEFS MACRO_LEFS LIBERTY_SLOW LIBERTY_FAST RTL_FILES

include tools/tools.mk

.PHONY: all kit synth floorplan pdn place scan detail cts groute route eco finish final picture \
        equiv equiv-synth equiv-detail layers layers-case model sim ci signoff early clean FORCE
.DELETE_ON_ERROR:

all: final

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
FLOW_COMMON := flow/common.tcl $(wildcard flow/settings.tcl flow/checks.tcl) $(SDC_FILE) $(TECH_LEF)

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
$(eval $(call stage,cts,$(RESULTS)/7_cts.odb,$(RESULTS)/6_detail.odb $(FLOW_TIMING)))
$(eval $(call stage,groute,$(RESULTS)/8_groute.odb,$(RESULTS)/7_cts.odb $(FLOW_TIMING)))
$(eval $(call stage,route,$(RESULTS)/9_route.odb,$(RESULTS)/8_groute.odb $(FLOW_TIMING)))
$(eval $(call stage,eco,$(RESULTS)/10_eco.odb,$(RESULTS)/9_route.odb $(FLOW_TIMING)))
$(eval $(call stage,finish,$(RESULTS)/final.odb,$(RESULTS)/10_eco.odb $(FLOW_TIMING)))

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
PICTURES := 2_floorplan 3_pdn 6_detail final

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

# the whole sign-off on the final layout, then every own check; all of them
# run before the verdict
signoff: $(RESULTS)/final.gds
	@failed=0; $(SIGNOFF) || failed=1; \
	for check in checks layers check-reset; do $(MAKE) --no-print-directory $$check || failed=1; done; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(RESULTS)/final.v || failed=1; \
	test $$failed = 0

# own checks of the targets that sign-off does not measure, on the final
# design and the sign-off run's parasitics
.PHONY: checks check-floorplan check-vt check-clock checks-bad

VT_DESIGN ?= $(RESULTS)/final.def
CLOCK_DEF ?= $(RESULTS)/final.def
CLOCK_PARASITICS ?= $(BUILD)/signoff/$(DESIGN)/parasitics
CLOCK_CORNERS := SS FF

checks: check-floorplan check-vt check-clock

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --results $(RESULTS)

check-vt:
	$(PYTHON) scripts/check_vt.py $(VT_DESIGN)

# both corners run before the verdict
check-clock:
	@mkdir -p $(LOGS)
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_PARASITICS)/$$corner.spef \
	    $(call run_layout_script,scripts/check_clock.tcl,$(LOGS)/check_clock_$$corner.log) || failed=1; \
	  grep -E "^(clock_|  latest|clock check|Error)" $(LOGS)/check_clock_$$corner.log; \
	done; test $$failed = 0

# Each bad input must fail its check. The stage cases act on the placed
# design, so the flow must have reached detailed placement.
STAGE_CASES := unmatched_constraint.sdc unconstrained_output.sdc overlapping_macro.tcl \
               floating_supply.tcl cut_macro_grid.tcl
CASES := $(RESULTS)/cases

checks-bad: $(RESULTS)/6_detail.odb
	@mkdir -p $(CASES)
	@CASE=none CASE_DATABASE=6_detail.odb CASE_PLACEMENT=legal \
	  $(call run_layout_script,scripts/check_stage_case.tcl,$(CASES)/clean.log) \
	  || { tail -20 $(CASES)/clean.log; echo "stage checks fail on the design itself"; exit 1; }
	@failed=0; for case in $(STAGE_CASES); do \
	  if CASE=tests/cases/$$case CASE_DATABASE=6_detail.odb CASE_PLACEMENT=legal \
	       $(call run_layout_script,scripts/check_stage_case.tcl,$(CASES)/$$case.log); then \
	    echo "$$case: stage checks passed, a failure was expected"; failed=1; \
	  else \
	    echo "$$case: $$(grep -h 'stage checks failed' $(CASES)/$$case.log | sed 's/.*stage checks/stage checks/')"; \
	  fi; \
	done; test $$failed = 0
	@if $(PYTHON) scripts/check_vt.py tests/cases/slvt_heavy.v > $(CASES)/slvt_heavy.log; then \
	  echo "slvt_heavy.v: SLVT check passed, a failure was expected"; exit 1; \
	else echo "slvt_heavy.v: $$(grep slvt_share_pct $(CASES)/slvt_heavy.log), SLVT check failed"; fi
	@mkdir -p $(CASES)/unpaired_link_pin
	@ln -sf $(abspath $(RESULTS)/2_floorplan.def) $(CASES)/unpaired_link_pin/2_floorplan.def
	@$(PYTHON) tests/cases/unpaired_link_pin.py $(RESULTS)/6_detail.def $(CASES)/unpaired_link_pin/6_detail.def > /dev/null
	@if $(PYTHON) scripts/check_floorplan.py --results $(CASES)/unpaired_link_pin > $(CASES)/unpaired_link_pin.log; then \
	  echo "unpaired_link_pin.py: floorplan check passed, a failure was expected"; exit 1; \
	elif grep -q "^FAIL link pin pairs" $(CASES)/unpaired_link_pin.log; then \
	  echo "unpaired_link_pin.py: $$(grep '^FAIL link pin pairs' $(CASES)/unpaired_link_pin.log)"; \
	else echo "unpaired_link_pin.py: floorplan check failed, but not on the link pins"; exit 1; fi
	@mkdir -p $(CASES)/dense_grid
	@ln -sf $(abspath $(RESULTS)/2_floorplan.def) $(CASES)/dense_grid/2_floorplan.def
	@$(PYTHON) tests/cases/dense_grid.py $(RESULTS)/6_detail.def $(CASES)/dense_grid/6_detail.def > /dev/null
	@if $(PYTHON) scripts/check_floorplan.py --results $(CASES)/dense_grid > $(CASES)/dense_grid.log; then \
	  echo "dense_grid.py: floorplan check passed, a failure was expected"; exit 1; \
	elif grep -q "^FAIL grid tracks" $(CASES)/dense_grid.log; then \
	  echo "dense_grid.py: $$(grep '^FAIL grid tracks' $(CASES)/dense_grid.log)"; \
	else echo "dense_grid.py: floorplan check failed, but not on the grid"; exit 1; fi
	@CASE_OUTPUT=$(CASES)/long_clock_root CLOCK_DEF=$(CLOCK_DEF) \
	  $(call run_layout_script,tests/cases/long_clock_root.tcl,$(CASES)/long_clock_root_build.log) \
	  || { tail -20 $(CASES)/long_clock_root_build.log; exit 1; }
	@if CLOCK_CORNER=SS CLOCK_DEF=$(CASES)/long_clock_root.def CLOCK_SPEF=$(CASES)/long_clock_root.spef \
	    $(call run_layout_script,scripts/check_clock.tcl,$(CASES)/long_clock_root.log); then \
	  echo "long_clock_root.tcl: clock check passed, a failure was expected"; exit 1; \
	else echo "long_clock_root.tcl: $$(grep 'over the limit' $(CASES)/long_clock_root.log)"; fi

# continuous integration
# Every step runs and prints its verdict and time, and the target fails if
# any failed. The flow's stages stop on their own checks (flow/checks.tcl).
.PHONY: ci-function ci-flow ci-equiv ci-early ci-floorplan ci-reset ci-scan

CI_STEPS := function flow equiv early floorplan reset scan
CI_LOGS := $(BUILD)/ci

# mutants since the bench passed, coverage since RTL freeze
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

ci-function:
	$(SIGNOFF) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_function

ci-flow: detail

ci-equiv: equiv-detail

ci-early: $(RESULTS)/6_detail.odb
	$(SIGNOFF) --early $(RESULTS)/6_detail.def --out $(BUILD)/signoff/ci_early

ci-floorplan: check-floorplan

ci-reset: check-reset

ci-scan: check-scan

ci:
	@mkdir -p $(CI_LOGS)
	@failed=0; for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_LOGS)/$$step.log 2>&1; then verdict=passed; \
	  else verdict=failed; failed=$$((failed + 1)); tail -30 $(CI_LOGS)/$$step.log; fi; \
	  echo "ci step $$step: $$verdict in $$(( $$(date +%s) - start )) s, log $(CI_LOGS)/$$step.log"; \
	done; test $$failed = 0

# own function checks: no control output is unknown after reset (four-state
# RTL), and every scan chain shifts its length and data through the netlist
.PHONY: check-reset check-scan

VERIF := $(RESULTS)/verif
SCAN_NETLIST ?= $(RESULTS)/6_detail.v
SCAN_REPORT ?= $(REPORTS)/scan_chains.rpt

check-reset:
	@mkdir -p $(VERIF)
	$(call simulate_check,kampala_reset_tb,$(RTL_FILES) $(wildcard tb/cells/*.sv tb/macros/*.sv) \
	  tb/kampala_reset_tb.sv,$(VERIF)/reset.log) || { tail -20 $(VERIF)/reset.log; exit 1; }
	$(PYTHON) scripts/check_verdict.py $(VERIF)/reset.log "RESET CHECK PASS"

check-scan: $(SCAN_NETLIST)
	@mkdir -p $(VERIF)/scan
	$(PYTHON) scripts/prepare_scan.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	  --library $(PLATFORM)/verilog/stdcell --out $(VERIF)/scan
	$(call simulate_netlist,kampala_scan_tb,$(VERIF)/scan/cells.v $(wildcard tb/macros/*.sv) $(SCAN_NETLIST) \
	  tb/kampala_scan_tb.sv -f $(VERIF)/scan/chains.f,$(VERIF)/scan.log) || { tail -20 $(VERIF)/scan.log; exit 1; }
	$(PYTHON) scripts/check_verdict.py $(VERIF)/scan.log "SCAN CHECK PASS"

clean:
	rm -rf $(KIT) $(RESULTS)

FORCE:

# hand-off views for chip integration, from the final routed database
# Each timing view is written in a session with only its own corner loaded,
# so that no view can take the delays of another. The corners are listed
# from slow to fast, the order in which the clock check compares them.
.PHONY: handoff

HANDOFF := $(RESULTS)/handoff
HANDOFF_WORK := $(RESULTS)/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_SPEF_CORNERS := SS FF
LIBERTY_TYPICAL := $(strip $(call corner_libraries,TT))
handoff_liberty_SS := $(LIBERTY_SLOW)
handoff_liberty_TT := $(LIBERTY_TYPICAL)
handoff_liberty_FF := $(LIBERTY_FAST)

# the typical parasitics come from the same extraction rules and stay out
# of the hand-off
handoff_spef = $(if $(filter $(1),$(HANDOFF_SPEF_CORNERS)),$(HANDOFF),$(HANDOFF_WORK))/$(DESIGN)_$(1).spef

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
                   $(foreach corner,$(HANDOFF_SPEF_CORNERS),_$(corner).spef)) \
                 $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc
HANDOFF_CHECKS := abstract clock $(addprefix views_,$(HANDOFF_CORNERS))
HANDOFF_STA = sta -no_init -no_splash -threads $(THREADS) -exit

handoff: $(HANDOFF_VIEWS) $(foreach check,$(HANDOFF_CHECKS),$(HANDOFF_WORK)/$(check).passed)
	@grep -h "^check " $(foreach check,$(HANDOFF_CHECKS),$(LOGS)/handoff_check_$(check).log)

# copies
$(HANDOFF)/$(DESIGN).gds: $(RESULTS)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(RESULTS)/final.odb
	@mkdir -p $(@D)
	cp $(RESULTS)/final.v $@

$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# abstract
$(HANDOFF)/$(DESIGN).lef: $(RESULTS)/final.odb flow/handoff_abstract.tcl
	@mkdir -p $(@D) $(LOGS)
	HANDOFF=$(HANDOFF) $(call run_layout_script,flow/handoff_abstract.tcl,$(LOGS)/handoff_abstract.log) \
	  || { tail -20 $(LOGS)/handoff_abstract.log; exit 1; }

# timing views and parasitics, one session a corner
$(HANDOFF_WORK)/views.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

define handoff_corner
$(HANDOFF)/$(DESIGN)_$(1).lib $(call handoff_spef,$(1)) &: $(RESULTS)/final.odb $(HANDOFF_WORK)/views.sdc flow/handoff.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK) $(LOGS)
	HANDOFF=$(HANDOFF) HANDOFF_CORNER=$(1) HANDOFF_LIBERTY="$(handoff_liberty_$(1))" \
	  HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc HANDOFF_SPEF=$(call handoff_spef,$(1)) \
	  $$(call run_layout_script,flow/handoff.tcl,$(LOGS)/handoff_$(1).log) \
	  || { tail -20 $(LOGS)/handoff_$(1).log; exit 1; }
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# checks
# The abstract is read by the place-and-route tool and the timing views and
# parasitics by the timer, each against the handed-off netlist.
$(HANDOFF_WORK)/abstract.passed: $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(TECH_LEF) \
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
