include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -o pipefail -ec

top := btb
platform := build/platform/asap7
stamps := build/$(top)/stamps
synth_dir := build/$(top)/synth
netlist := $(synth_dir)/$(top).v
equiv_dir := build/$(top)/equivalence

rtl := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sdc := $(wildcard constraints/*.sdc)

.PHONY: all platform synth equivalence early versions clean FORCE

all: synth

# content stamps
# $(stamps)/NAME.sum holds the sums of its files and is rewritten only when
# one of them changes. Stages depend on the sum, so they are redone when the
# content of an input changes and not when only its date does.
define content_stamp
$(stamps)/$(1).sum: FORCE $(3)
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.$$$$$$$$.new; \
	if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; echo "inputs of $(1) changed"; fi
endef

FORCE:

# platform copy
$(eval $(call content_stamp,platform,flow/platform.sh))

$(platform)/.made: $(stamps)/platform.sum
	sh flow/platform.sh $(platform)
	touch $@

platform: $(platform)/.made

# synthesis
$(eval $(call content_stamp,synth,design.json flow/platform.sh $(rtl) $(sdc) $(SYNTH_TOOL_FILES)))

$(netlist): $(stamps)/synth.sum | $(platform)/.made
	mkdir -p $(synth_dir)
	$(SYNTH_RUN) $(platform) $(synth_dir) constraints/btb_func.sdc $(rtl) 2>&1 | tee $(synth_dir)/synth.log

synth: $(netlist)

# equivalence of the netlist with the RTL
$(eval $(call content_stamp,equivalence,$(netlist) $(rtl) $(EQUIV_TOOL_FILES),$(netlist)))

$(equiv_dir)/passed: $(stamps)/equivalence.sum
	rm -f $@
	$(EQUIV_RUN) $(equiv_dir) $(netlist) $(synth_dir)/stages $(platform) $(rtl)
	touch $@

equivalence: $(equiv_dir)/passed

# constraints and taps on the synthesized netlist
early: $(netlist)
	signoff run signoff/$(top).toml --early $(netlist) --out build/signoff-early-synth -j 4

# layout
# flow/layout.mk gives the rules of these stages. It may use netlist,
# platform, stamps, content_stamp and the variables of tools/tools.mk.
layout_stages := floorplan place cts route eco final
.PHONY: $(layout_stages)
-include flow/layout.mk
ifeq ($(wildcard flow/layout.mk),)
$(layout_stages):
	@echo "$@: flow/layout.mk is missing" >&2; exit 1
endif
-include flow/handoff.mk
-include flow/docs.mk
-include tb/bench.mk
-include eco/eco.mk
-include grade/grade.mk
-include eco2/eco2.mk
-include spares/spares.mk
-include eco3/eco3.mk

# placed netlist and its equivalence with the RTL
placed_dir := build/$(top)/place
$(placed_dir)/$(top).v: $(placed_dir)/$(top).odb flow/write_netlist.tcl
	NETLIST_STAGE=place $(PNR_RUN) -log $(placed_dir)/write_netlist.log flow/write_netlist.tcl

.PHONY: equivalence-placed check-floorplan
equivalence-placed: $(placed_dir)/$(top).v
	$(EQUIV_RUN) build/$(top)/equivalence-placed $< $(synth_dir)/stages $(platform) $(rtl)

# floorplan and scan targets on the placed layout
lef_dir = $(platform)/lef
check-floorplan: $(placed_dir)/$(top).def
	python3 flow/check_floorplan.py $< --floorplan-sizes build/$(top)/floorplan/sizes.txt \
	  --lef $(lef_dir)/asap7sc7p5t_28_L_1x_220121a.lef $(lef_dir)/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(lef_dir)/asap7sc7p5t_28_SL_1x_220121a.lef $(lef_dir)/fakeram_256x128.lef $(lef_dir)/fakeram_256x64.lef

# README picture of the routed layout
# the current release's layout: release 1.5
.PHONY: layout-picture
layout-picture: eco3 flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/eco3/final/$(top).def PICTURE=doc/layout.png PICTURE_ROUTING=1 PICTURE_RESOLUTION=0.4 \
	  $(LAYOUT_VIEW_RUN) flow/picture.tcl

# four-state run after reset
.PHONY: xprop
xprop:
	$(XPROP_RUN)

versions:
	@$(SYNTH_VERSION)
	@$(PNR_VERSION)
	@$(SIM_VERSION)
	@$(EQUIV_VERSION)

clean:
	rm -rf build/$(top)

# scan shift, Vt share and floorplan on the final layout
final_dir := build/$(top)/final
.PHONY: scan-shift vt-share check-floorplan-final signoff

scan-shift: $(final_dir)/$(top).def
	SIM_RUN="$(SIM_RUN)" sh tools/scan_shift.sh $(final_dir)/$(top).v $< $(dir $(final_dir))scan_shift

vt-share: $(final_dir)/$(top).def
	python3 flow/vt_share.py $<

check-floorplan-final: $(final_dir)/$(top).def
	python3 flow/check_floorplan.py $< --floorplan-sizes build/$(top)/floorplan/sizes.txt \
	  --lef $(lef_dir)/asap7sc7p5t_28_L_1x_220121a.lef $(lef_dir)/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(lef_dir)/asap7sc7p5t_28_SL_1x_220121a.lef $(lef_dir)/fakeram_256x128.lef $(lef_dir)/fakeram_256x64.lef

# every level's clock report judged again on its last logs, with its row in
# signoff/pending and with the row removed or stale
.PHONY: clock-report-pending-levels
clock-report-pending-levels:
	failed=0; for level in btb eco1 1ghz eco2 spares eco3; do \
	  bash tests/clock_report_pending.sh --judge $$level || failed=1; done; exit $$failed

# sign-off and the project's own checks on a full rebuild
# Every check runs even after a failure, and the target fails at the end if any did.
signoff_checks := scan-shift xprop clock-report vt-share check-floorplan check-floorplan-final check-eco handoff-checks bench-configs

signoff: final handoff eco1-handoff 1ghz-handoff eco2-handoff spares-handoff eco3-handoff
	bash flow/signoff_levels.sh $(signoff_checks) $(addprefix eco1-,$(eco1_checks)) eco1-xprop \
	  $(addprefix 1ghz-,$(grade_checks)) 1ghz-xprop $(addprefix eco2-,$(eco2_checks)) eco2-xprop \
	  eco2-bench-configs eco2-bench-900 eco2-clear-bench eco2-timing-900 \
	  $(addprefix spares-,$(spares_checks)) spares-xprop spares-check spares-compare spares-bench-900 spares-timing-900 \
	  $(addprefix eco3-,$(filter-out clock-report,$(eco3_checks))) eco3-clock-report-pending eco3-xprop \
	  eco3-bench-configs eco3-bench-900 eco3-reclaim-bench eco3-netlist-bench eco3-timing-900 eco3-check-spares eco3-metal-only
