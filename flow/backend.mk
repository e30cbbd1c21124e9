# dmas_slice: scan stitching, clock tree, routing, GDS and hand-off views

KLAYOUT ?= klayout
# Detailed routing runs alone and takes most of the run time, so it gets
# its own pinned thread count
ROUTE_THREADS ?= 14
# Last optimization pass of the detailed router; empty for the router's own
# limit
ROUTE_END_ITER ?=
# 0 passes the routed database to the final stage without a timing repair
ECO_REPAIR ?= 1

.PHONY: stitch cts route eco final views

stitch: $(FLOW_DIR)/stitch/stitch.odb
cts: $(FLOW_DIR)/cts/cts.odb
route: $(FLOW_DIR)/route/route.odb
eco: $(FLOW_DIR)/eco/eco.odb
final: $(FLOW_DIR)/final/final.gds
views: $(FLOW_DIR)/views/views.done

$(FLOW_DIR)/stitch/inputs.md5: $(FLOW_DIR)/place/inputs.md5 $(COMMON) flow/scan_stitch.tcl
$(FLOW_DIR)/cts/inputs.md5: $(FLOW_DIR)/stitch/inputs.md5 $(COMMON) flow/cts.tcl constraints/func.sdc
$(FLOW_DIR)/route/global.md5: $(FLOW_DIR)/cts/inputs.md5 $(COMMON) flow/route.tcl
$(FLOW_DIR)/route/inputs.md5: $(FLOW_DIR)/route/global.md5 $(COMMON) flow/route.tcl
$(FLOW_DIR)/eco/inputs.md5: $(FLOW_DIR)/route/inputs.md5 $(COMMON) flow/eco.tcl flow/eco_route.tcl constraints/func.sdc
$(FLOW_DIR)/eco/vt_inputs.md5: $(FLOW_DIR)/eco/inputs.md5 $(COMMON) flow/eco_vt.tcl constraints/func.sdc
$(FLOW_DIR)/final/inputs.md5: $(FLOW_DIR)/eco/vt_inputs.md5 $(COMMON) flow/finish.tcl flow/final_pictures.tcl flow/unit_picture.tcl
$(FLOW_DIR)/views/inputs.md5: $(FLOW_DIR)/final/inputs.md5 $(COMMON) flow/views.tcl constraints/func.sdc constraints/shift.sdc

$(FLOW_DIR)/route/global.md5 $(FLOW_DIR)/eco/vt_inputs.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/stitch/stitch.odb: $(FLOW_DIR)/stitch/inputs.md5 $(FLOW_DIR)/place/place.odb
	$(call run_stage,stitch,$(@D)/stitch.log,IN_ODB=$(FLOW_DIR)/place/place.odb OUT_ODB=$@ \
	  CHAIN_FILE=$(@D)/scan_chains.txt $(OPENROAD) flow/scan_stitch.tcl)

$(FLOW_DIR)/cts/cts.odb: $(FLOW_DIR)/cts/inputs.md5 $(FLOW_DIR)/stitch/stitch.odb
	$(call run_stage,cts,$(@D)/cts.log,$(OPENROAD) flow/cts.tcl)

# Global route and detailed route are separate sessions, so detailed
# routing can start again from the repaired global route.
$(FLOW_DIR)/route/global.odb: $(FLOW_DIR)/route/global.md5 $(FLOW_DIR)/cts/cts.odb
	$(call run_stage,global route,$(@D)/global.log,ROUTE_STEP=global $(OPENROAD) flow/route.tcl)
	$(call run_stage,route pictures,$(@D)/pictures.log,ROUTE_STEP=pictures QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/route.tcl)

$(FLOW_DIR)/route/route.odb: $(FLOW_DIR)/route/inputs.md5 $(FLOW_DIR)/route/global.odb
	$(call run_stage,detailed route,$(@D)/route.log,THREADS=$(ROUTE_THREADS) ROUTE_END_ITER=$(ROUTE_END_ITER) ROUTE_STEP=detailed $(OPENROAD) flow/route.tcl)

# Timing ECO on the extracted routed block; it passes the database on
# unchanged where routed timing is within the margins.
$(FLOW_DIR)/eco/eco.odb: $(FLOW_DIR)/eco/inputs.md5 $(FLOW_DIR)/route/route.odb
	$(call run_stage,eco extraction,$(@D)/extract.log,ECO_STEP=extract $(OPENROAD) flow/eco.tcl)
	$(call run_stage,eco repair,$(@D)/repair.log,THREADS=$(ROUTE_THREADS) ROUTE_END_ITER=$(ROUTE_END_ITER) ECO_REPAIR=$(ECO_REPAIR) ECO_STEP=repair $(OPENROAD) flow/eco.tcl)
	$(call run_stage,eco route,$(@D)/route.log,THREADS=$(ROUTE_THREADS) ECO_STEP=route $(OPENROAD) flow/eco_route.tcl)

# Slew touch-up of the repaired block by threshold flavour, which needs no
# new routing; it passes the database on where nothing is near the limit.
$(FLOW_DIR)/eco/eco_vt.odb: $(FLOW_DIR)/eco/vt_inputs.md5 $(FLOW_DIR)/eco/eco.odb
	$(call run_stage,eco vt extraction,$(@D)/vt_extract.log,VT_STEP=extract $(OPENROAD) flow/eco_vt.tcl)
	$(call run_stage,eco vt swap,$(@D)/vt_swap.log,VT_STEP=swap $(OPENROAD) flow/eco_vt.tcl)

$(FLOW_DIR)/final/final.gds: $(FLOW_DIR)/final/inputs.md5 $(FLOW_DIR)/eco/eco_vt.odb
	$(call run_stage,final,$(@D)/final.log,KLAYOUT="$(KLAYOUT)" $(OPENROAD) flow/finish.tcl)
	$(call run_stage,final pictures,$(@D)/pictures.log,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/final_pictures.tcl)
	$(call run_stage,unit picture,$(@D)/unit_picture.log,PICTURE_ODB=$(@D)/final.odb PICTURE_DIR=$(@D) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/unit_picture.tcl)

# One session a corner, so each timing model sees only its own library
$(FLOW_DIR)/views/views.done: $(FLOW_DIR)/views/inputs.md5 $(FLOW_DIR)/final/final.gds
	$(call run_stage,views SS,$(@D)/views_SS.log,VIEW_CORNER=SS $(OPENROAD) flow/views.tcl)
	$(call run_stage,views FF,$(@D)/views_FF.log,VIEW_CORNER=FF $(OPENROAD) flow/views.tcl)
	cp $(FLOW_DIR)/final/final.gds $(@D)/$(DESIGN_TOP).gds
	@touch $@

# The abstract and the timing models are committed for the top level; the
# sign-off run checks them against the ones just built
.PHONY: update-views
update-views: $(FLOW_DIR)/views/views.done
	@mkdir -p $(HANDOFF_VIEWS)
	cp $(foreach file,.lef _SS.lib _FF.lib _SS_arrival.json _FF_arrival.json,$(FLOW_DIR)/views/$(DESIGN_TOP)$(file)) $(HANDOFF_VIEWS)/
