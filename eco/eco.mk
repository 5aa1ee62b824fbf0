# ECO 1 (release 1.1), included from the Makefile
#
# The patches apply to a copy of the 1.0 sources under build/eco1/src, which
# is synthesized as the equivalence reference. The edit script then runs as the
# change of the post-route stage on a copy of the routed and repaired 1.0
# database, followed by the final stage, the GDS and the hand-off views. The
# layout rules are those of the 1.0 flow, run by a second make with the ECO's
# folders, so that no stamp or view of 1.0 is touched.

eco_dir := build/eco1
eco_src := $(eco_dir)/src
eco_patches := eco/rtl.patch eco/model.patch eco/bench.patch
eco_design := eco/design.json
eco_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(eco_design)"))["files"]))')
eco_netlist := $(eco_dir)/synth/$(top).v
eco_final := $(eco_dir)/final

# patched copy
$(eval $(call content_stamp,eco1-src,$(rtl) model/btb_model.sv $(wildcard tb/*.sv tb/*.py tb/macros/*.v tb/cells/*.v) $(wildcard $(eco_patches))))

$(eco_src)/.patched: $(stamps)/eco1-src.sum
	rm -rf $(eco_src)
	mkdir -p $(eco_src)
	cp -r rtl model tb $(eco_src)/
	for patch in $(wildcard $(eco_patches)); do \
	  patch -p1 -s -d $(eco_src) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco1-src eco1-synth eco1-equivalence eco1 eco1-handoff eco1-handoff-views eco1-signoff
eco1-src: $(eco_src)/.patched

# the 1.0 flow's rules with the ECO's folders; the 1.0 route stage and the
# platform are taken as they are
eco1_make = $(MAKE) --no-print-directory stamps=$(eco_dir)/stamps rtl="$(eco_rtl)" \
  synth_dir=$(eco_dir)/synth netlist=$(eco_netlist) equiv_dir=$(eco_dir)/equivalence \
  LAYOUT_DIR=$(eco_dir) LAYOUT_NETLIST=$(eco_netlist) ECO_CHANGES=eco/edit.tcl final_dir=$(eco_final) \
  HANDOFF_SIGNOFF=build/signoff/btb_eco1 HANDOFF_VIEWS=views/eco1 \
  -o $(eco_dir)/route/$(top).odb -o $(platform)/.made

eco1-synth: eco1-src | $(platform)/.made
	$(eco1_make) synth

eco1-equivalence: eco1-synth
	$(eco1_make) equivalence

# the routed and repaired 1.0 database is the start
ifneq ($(LAYOUT_DIR),$(eco_dir))
$(eco_dir)/route/$(top).odb: build/$(top)/eco/$(top).odb
	@mkdir -p $(@D)
	cp $< $@
endif

eco1: eco1-synth $(eco_dir)/route/$(top).odb
	$(eco1_make) final

eco1-handoff: eco1
	$(eco1_make) handoff

eco1-handoff-views: eco1
	$(eco1_make) handoff-views

# the project's own checks on the ECO's layout and patched copy
eco1_checks := scan-shift clock-report vt-share check-floorplan-final check-eco handoff-checks
.PHONY: $(addprefix eco1-,$(eco1_checks)) eco1-xprop eco1-bench-configs
$(addprefix eco1-,$(eco1_checks)): eco1-%: eco1
	$(eco1_make) $*

# the clock report judged again on its last logs
.PHONY: eco1-clock-report-judge
eco1-clock-report-judge:
	$(eco1_make) clock-report-judge

eco1-xprop: eco1-src
	DESIGN_JSON=$(eco_design) XPROP_OUT=$(eco_dir)/xprop $(XPROP_RUN)

eco1-bench-configs: eco1-src
	DESIGN_JSON=$(eco_design) $(MAKE) --no-print-directory bench_work=build/bench-work-eco1 bench-configs-one-design

# make bench-configs runs the patched copy after 1.0
bench-configs: eco1-bench-configs
