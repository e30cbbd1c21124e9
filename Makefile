# dmas_slice: physical flow from synthesis to global routing

THREADS ?= 8

# Speed grade: 1g0 is dmas_slice as released at 941 ps, 1g2 the 1.2 GHz
# grade dmas_slice_1g2 at 833 ps. Each has its own design description,
# sign-off configuration, build folder and hand-off views; the grade's flow
# settings are in flow/grade_1g2.tcl, and every one of them defaults to the
# released flow.
GRADE ?= 1g0
ifeq ($(GRADE),1g0)
FLOW_DIR ?= build/flow
DESIGN_JSON ?= design.json
CONFIG := signoff/dmas_slice.toml
HANDOFF_VIEWS ?= views
GRADE_SETTINGS :=
else ifeq ($(GRADE),1g2)
FLOW_DIR ?= build/flow_1g2
DESIGN_JSON ?= design_1g2.json
CONFIG := signoff/dmas_slice_1g2.toml
HANDOFF_VIEWS ?= views_1g2
GRADE_SETTINGS := flow/grade_1g2.tcl
# The grade's ECO reroutes only what it changes, which its own check shows
ECO_DIFF := 1
else
$(error GRADE is 1g0 or 1g2, not $(GRADE))
endif
SIGNOFF_DIR := build/signoff/$(GRADE)
CHECK_ODB ?= $(FLOW_DIR)/place/place.odb
PYTHON ?= python3
OPENROAD ?= openroad -no_init -exit
YOSYS ?= yosys

DESIGN_TOP := $(shell $(PYTHON) scripts/design_info.py $(DESIGN_JSON) top)
RTL_FILES := $(shell $(PYTHON) scripts/design_info.py $(DESIGN_JSON) files)
RTL_INC := $(shell $(PYTHON) scripts/design_info.py $(DESIGN_JSON) inc)
RTL_DEFINES := $(shell $(PYTHON) scripts/design_info.py $(DESIGN_JSON) defines)
CORE_PERIOD_PS := $(shell $(PYTHON) scripts/design_info.py $(DESIGN_JSON) period_ps)
export THREADS GRADE FLOW_DIR DESIGN_TOP RTL_FILES RTL_INC RTL_DEFINES CORE_PERIOD_PS

COMMON := flow/settings.tcl flow/common.tcl $(GRADE_SETTINGS)

.PHONY: synth floorplan pdn scan place groute ci-flow check-floorplan FORCE

synth: $(FLOW_DIR)/synth/synth.v
floorplan: $(FLOW_DIR)/floorplan/floorplan.odb
pdn: $(FLOW_DIR)/pdn/pdn.odb
scan: $(FLOW_DIR)/scan/scan.odb
place: $(FLOW_DIR)/place/place.odb
groute: $(FLOW_DIR)/groute/groute.odb

# What CI runs: through global placement, then the floorplan rules
ci-flow: $(FLOW_DIR)/place/global.odb
	$(MAKE) check-floorplan CHECK_ODB=$<

check-floorplan:
	@mkdir -p $(FLOW_DIR)
	@CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) |^     |check-floorplan:|ERROR' $(FLOW_DIR)/check_floorplan.log; exit $$status

# A stage reruns when the content of its inputs changes. Each stamp holds
# the checksums of its stage's files and of the stage before it.
$(FLOW_DIR)/%/inputs.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/synth/inputs.md5: $(DESIGN_JSON) $(RTL_FILES) flow/settings.tcl flow/synth.tcl scripts/cell_count.py
$(FLOW_DIR)/floorplan/inputs.md5: $(FLOW_DIR)/synth/inputs.md5 $(COMMON) flow/floorplan.tcl constraints/func.sdc
$(FLOW_DIR)/pdn/inputs.md5: $(FLOW_DIR)/floorplan/inputs.md5 $(COMMON) flow/pdn.tcl
$(FLOW_DIR)/scan/inputs.md5: $(FLOW_DIR)/pdn/inputs.md5 $(COMMON) flow/scan.tcl
$(FLOW_DIR)/place/global.md5: $(FLOW_DIR)/scan/inputs.md5 $(COMMON) flow/global_place.tcl flow/lane_regions.tcl constraints/func.sdc
$(FLOW_DIR)/place/inputs.md5: $(FLOW_DIR)/place/global.md5 $(COMMON) flow/place.tcl
$(FLOW_DIR)/groute/inputs.md5: $(FLOW_DIR)/place/inputs.md5 $(COMMON) flow/groute.tcl flow/images.tcl

$(FLOW_DIR)/place/global.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Stages, each with its log and run time
define run_stage
	@echo "$(1): running, log in $(2)"
	@start=$$(date +%s); $(3) > $(2) 2>&1 || { grep -E 'ERROR|Error' $(2) | tail -n 20; exit 1; }; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

$(FLOW_DIR)/synth/synth.v: $(FLOW_DIR)/synth/inputs.md5
	$(call run_stage,synth,$(@D)/synth.log,$(YOSYS) -c flow/synth.tcl)
	$(PYTHON) scripts/cell_count.py $(@D)/synth_stat.json --top $(DESIGN_TOP) | tee $(@D)/cell_count.rst

$(FLOW_DIR)/floorplan/floorplan.odb: $(FLOW_DIR)/floorplan/inputs.md5 $(FLOW_DIR)/synth/synth.v
	$(call run_stage,floorplan,$(@D)/floorplan.log,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_DIR)/pdn/pdn.odb: $(FLOW_DIR)/pdn/inputs.md5 $(FLOW_DIR)/floorplan/floorplan.odb
	$(call run_stage,pdn,$(@D)/pdn.log,$(OPENROAD) flow/pdn.tcl)

$(FLOW_DIR)/scan/scan.odb: $(FLOW_DIR)/scan/inputs.md5 $(FLOW_DIR)/pdn/pdn.odb
	$(call run_stage,scan,$(@D)/scan.log,$(OPENROAD) flow/scan.tcl)

$(FLOW_DIR)/place/global.odb: $(FLOW_DIR)/place/global.md5 $(FLOW_DIR)/scan/scan.odb
	$(call run_stage,global placement,$(@D)/global.log,$(OPENROAD) flow/global_place.tcl)

$(FLOW_DIR)/place/place.odb: $(FLOW_DIR)/place/inputs.md5 $(FLOW_DIR)/place/global.odb
	$(call run_stage,place,$(@D)/place.log,$(OPENROAD) flow/place.tcl)

$(FLOW_DIR)/groute/groute.odb: $(FLOW_DIR)/groute/inputs.md5 $(FLOW_DIR)/place/place.odb
	$(call run_stage,groute,$(@D)/groute.log,$(OPENROAD) flow/groute.tcl)
	$(call run_stage,pictures,$(@D)/images.log,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/images.tcl)

include flow/backend.mk

# Checks on every landing, and the full sign-off
SIGNOFF ?= signoff
CHECKS := lock,design,bench,mutants,coverage

.PHONY: test function function-grades check-copies check-eco-diff early own-checks check-handoff signoff

# The grades differ in their design description (core period and RTL
# defines), so each grade's function checks run; the flow checks run on the
# grade that GRADE names.
test: function-grades check-copies check-eco-diff ci-flow early

function-grades:
	$(MAKE) function GRADE=1g0
	$(MAKE) function GRADE=1g2

# Formal proofs that the 1.2 GHz grade's register copies keep the 1.0 function
check-copies:
	$(PYTHON) scripts/check_copies.py --threads 4

# The incremental ECO's own check, on a case it must pass and one it must fail
ECO_CASES := tests/cases/eco_diff
check-eco-diff:
	$(PYTHON) scripts/eco_diff.py --before $(ECO_CASES)/before.def --after $(ECO_CASES)/after_good.def --rerouted $(ECO_CASES)/rerouted_nets.txt
	@if $(PYTHON) scripts/eco_diff.py --before $(ECO_CASES)/before.def --after $(ECO_CASES)/after_bad.def \
	  --rerouted $(ECO_CASES)/rerouted_nets.txt; then echo "check-eco-diff: the bad case passed"; exit 1; \
	  else echo "check-eco-diff: the bad case fails, as it must"; fi

function:
	$(SIGNOFF) run $(CONFIG) --only $(CHECKS) --out $(SIGNOFF_DIR)/function

early: ci-flow
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/place/global.odb --out $(SIGNOFF_DIR)/early

# Distinct sign-off DRC windows over the default draw and the extra draws
# (signoff run CONFIG --only drc --seed N --out $(SIGNOFF_DIR)/drc_sN), with
# the map of the windows not drawn; fails below DRC_MIN windows
PYTHON_EXE ?= python3
DRC_MIN ?= 249
DRC_DRAWS ?= build/signoff/$(basename $(notdir $(CONFIG)))/drc $(sort $(wildcard $(SIGNOFF_DIR)/drc_s*/drc))
.PHONY: drc-windows
drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --min $(DRC_MIN) $(DRC_DRAWS)

# The kit's cell LEFs in every flavour, for the loop cones' pin directions
CELL_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The project's own checks of what the sign-off command does not measure
own-checks: $(FLOW_DIR)/final/final.gds
	$(PYTHON) scripts/scan_shift_sim.py --chains $(FLOW_DIR)/stitch/scan_chains.txt --odb $(FLOW_DIR)/final/final.odb
	$(PYTHON) scripts/four_state_sim.py --design $(DESIGN_JSON)
	$(PYTHON) scripts/four_state_sim.py --design $(DESIGN_JSON) --odb $(FLOW_DIR)/final/final.odb
	$(PYTHON) scripts/slvt_share.py $(FLOW_DIR)/final/final.def --lef $(CELL_LEFS)
	$(MAKE) check-floorplan CHECK_ODB=$(FLOW_DIR)/final/final.odb
ifeq ($(ECO_DIFF),1)
	$(PYTHON) scripts/eco_diff.py --before $(FLOW_DIR)/route/route.def --after $(FLOW_DIR)/final/final.def \
	  --rerouted $(FLOW_DIR)/eco/rerouted_nets.txt
endif
	$(MAKE) check-handoff

# The committed hand-off views, read as the top level reads them
check-handoff:
	$(PYTHON) scripts/check_handoff.py --lef $(HANDOFF_VIEWS)/$(DESIGN_TOP).lef \
	  --ss $(HANDOFF_VIEWS)/$(DESIGN_TOP)_SS.lib --ff $(HANDOFF_VIEWS)/$(DESIGN_TOP)_FF.lib \
	  --arrivals $(HANDOFF_VIEWS)/$(DESIGN_TOP)_SS_arrival.json --arrivals $(HANDOFF_VIEWS)/$(DESIGN_TOP)_FF_arrival.json \
	  --signoff $(CONFIG)

signoff: views own-checks
	$(SIGNOFF) run $(CONFIG)
