LAYOUT_DIR ?= build/btb
LAYOUT_NETLIST ?= $(or $(netlist),build/btb/synth/btb.v)
LAYOUT_SDC ?= constraints/btb_func.sdc
LAYOUT_PLATFORM ?= $(or $(platform),build/platform/asap7)
LAYOUT_ENV = NETLIST=$(LAYOUT_NETLIST) SDC_FUNC=$(LAYOUT_SDC) LAYOUT_DIR=$(LAYOUT_DIR) \
  PLATFORM_DIR=$(wildcard $(LAYOUT_PLATFORM))
LAYOUT_SETTINGS = flow/settings.tcl

.PHONY: floorplan place ci-place place-picture eco

floorplan: $(LAYOUT_DIR)/floorplan/btb.odb
place: $(LAYOUT_DIR)/place/btb.odb $(LAYOUT_DIR)/reports/place.txt
place-picture: $(LAYOUT_DIR)/reports/placed.png

# fails on open endpoints, unmatched constraints, bad macros or open supplies
ci-place: $(LAYOUT_DIR)/global_place/btb.odb
	$(LAYOUT_ENV) CHECK_STAGE=global_place $(PNR_RUN) -log $(LAYOUT_DIR)/global_place/check.log flow/check_place.tcl

# each stage is redone when the content of its script, the settings, the
# constraints or the database of the stage before it changes
layout_inputs = $(LAYOUT_SETTINGS) $(wildcard constraints/*.sdc) tools/tools.mk

$(eval $(call content_stamp,floorplan,flow/floorplan.tcl $(layout_inputs) $(LAYOUT_NETLIST),$(LAYOUT_NETLIST) $(if $(platform),$(platform)/.made)))

$(LAYOUT_DIR)/floorplan/btb.odb: $(stamps)/floorplan.sum
	@mkdir -p $(@D)
	$(LAYOUT_ENV) $(PNR_RUN) -log $(@D)/floorplan.log flow/floorplan.tcl

# stage, script, previous stage
define layout_stage
$$(eval $$(call content_stamp,$(1),flow/$(2).tcl $$(layout_inputs) $(LAYOUT_DIR)/$(3)/btb.odb,$(LAYOUT_DIR)/$(3)/btb.odb))

$(LAYOUT_DIR)/$(1)/btb.odb: $(stamps)/$(1).sum
	@mkdir -p $$(@D)
	$$(LAYOUT_ENV) $$(PNR_RUN) -log $$(@D)/$(1).log flow/$(2).tcl
endef

$(eval $(call layout_stage,taps,taps,floorplan))
$(eval $(call layout_stage,power_grid,power_grid,taps))
$(eval $(call layout_stage,scan_swap,scan_swap,power_grid))
$(eval $(call layout_stage,global_place,global_place,scan_swap))
$(eval $(call layout_stage,scan_stitch,scan_stitch,global_place))
$(eval $(call layout_stage,place,detail_place,scan_stitch))

$(LAYOUT_DIR)/global_place/btb.def $(LAYOUT_DIR)/place/btb.def: %.def: %.odb

$(LAYOUT_DIR)/reports/place.txt: flow/report.tcl $(LAYOUT_DIR)/place/btb.odb
	@mkdir -p $(@D)
	$(LAYOUT_ENV) REPORT_STAGE=place $(PNR_RUN) -log $(@D)/place.log flow/report.tcl

$(LAYOUT_DIR)/reports/placed.png: flow/picture.tcl $(LAYOUT_DIR)/place/btb.def
	@mkdir -p $(@D)
	@test -n "$(LAYOUT_VIEW_RUN)" || { echo "LAYOUT_VIEW_RUN names no viewer for the picture" >&2; exit 1; }
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) PICTURE_DEF=$(LAYOUT_DIR)/place/btb.def PICTURE=$@ \
	  $(LAYOUT_VIEW_RUN) -log $(@D)/picture.log flow/picture.tcl

# clock tree, routing and hand-off
.PHONY: clock-report

$(eval $(call layout_stage,cts,cts,place))

cts: $(LAYOUT_DIR)/cts/btb.odb

$(eval $(call layout_stage,route,route,cts))

route: $(LAYOUT_DIR)/route/btb.odb

# post-route repair and changes on the extracted routes
# ECO_CHANGES names Tcl files of edits that the stage applies before its repair.
ECO_CHANGES ?=
$(eval $(call content_stamp,eco,flow/eco.tcl $(layout_inputs) $(LAYOUT_DIR)/route/btb.odb $(ECO_CHANGES),$(LAYOUT_DIR)/route/btb.odb))

$(LAYOUT_DIR)/eco/btb.odb: $(stamps)/eco.sum
	@mkdir -p $(@D)
	$(LAYOUT_ENV) ECO_CHANGES="$(ECO_CHANGES)" $(PNR_RUN) -log $(@D)/eco.log flow/eco.tcl

eco: $(LAYOUT_DIR)/eco/btb.odb

$(eval $(call layout_stage,final,final,eco))

$(LAYOUT_DIR)/final/btb.def: $(LAYOUT_DIR)/final/btb.odb

$(LAYOUT_DIR)/final/btb.gds: flow/gds.py $(LAYOUT_DIR)/final/btb.def
	$(PYTHON_EXE) flow/gds.py $(LAYOUT_PLATFORM) $(LAYOUT_DIR)/final/btb.def $@ 2>&1 | tee $(@D)/gds.log

final: $(LAYOUT_DIR)/final/btb.odb $(LAYOUT_DIR)/final/btb.gds

# clock latency, skew and port registers at every mode and corner
# A level's skew miss, if any, is listed in signoff/pending under the name of
# its make target, clock-report for release 1.0 and PREFIX-clock-report for the
# level of sign-off configuration btb_PREFIX; clock-report-judge judges the last
# run's logs again against CLOCK_REPORT_PENDING.
CLOCK_REPORT_PENDING ?= signoff/pending
clock_report_level = $(patsubst btb_%,%,$(filter-out btb,$(notdir $(HANDOFF_SIGNOFF))))
clock_report_key = $(if $(clock_report_level),$(clock_report_level)-)clock-report
clock_report_env = CLOCK_REPORT_KEY=$(clock_report_key) CLOCK_REPORT_PENDING=$(CLOCK_REPORT_PENDING)

clock-report: $(LAYOUT_DIR)/final/btb.def
	@test -n "$(LAYOUT_VIEW_RUN)" || { echo "LAYOUT_VIEW_RUN names no timer for the clock report" >&2; exit 1; }
	$(LAYOUT_ENV) $(clock_report_env) $(LAYOUT_VIEW_RUN) -no_splash flow/clock_report.tcl

.PHONY: clock-report-judge
clock-report-judge:
	@test -n "$(LAYOUT_VIEW_RUN)" || { echo "LAYOUT_VIEW_RUN names no timer for the clock report" >&2; exit 1; }
	$(LAYOUT_ENV) $(clock_report_env) CLOCK_REPORT_REJUDGE=1 $(LAYOUT_VIEW_RUN) -no_splash flow/clock_report.tcl

# timing and cell counts of the final layout
.PHONY: final-report
final-report: $(LAYOUT_DIR)/reports/final.txt

$(LAYOUT_DIR)/reports/final.txt: flow/report.tcl $(LAYOUT_DIR)/final/btb.odb
	@mkdir -p $(@D)
	$(LAYOUT_ENV) REPORT_STAGE=final $(PNR_RUN) -log $(@D)/final.log flow/report.tcl

# hold cells by the endpoints they delay, and endpoints near the hold margin by class
.PHONY: hold-report
hold-report: $(LAYOUT_DIR)/final/btb.odb flow/hold_report.tcl
	@mkdir -p $(LAYOUT_DIR)/reports
	$(LAYOUT_ENV) REPORT_STAGE=final $(PNR_RUN) -log $(LAYOUT_DIR)/reports/hold_final.log flow/hold_report.tcl
	grep '^hold report' $(LAYOUT_DIR)/reports/hold_final.log > $(LAYOUT_DIR)/reports/hold_final.txt

# the ECO stage's report: timing met at both corners after the repair, no router marker
.PHONY: check-eco
check-eco: $(LAYOUT_DIR)/eco/btb.odb
	python3 flow/check_eco.py $(LAYOUT_DIR)/reports/eco.txt
