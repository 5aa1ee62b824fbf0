HANDOFF_DIR ?= $(or $(LAYOUT_DIR),build/btb)/handoff
STA_EXE ?= sta

handoff_final := $(or $(LAYOUT_DIR),build/btb)/final
handoff_corners := SS TT FF
handoff_modes := func shift
handoff_constraints := $(notdir $(wildcard constraints/*.sdc))
handoff_model_sdc := $(or $(LAYOUT_DIR),build/btb)/handoff_sdc
handoff_libs := $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/lib/btb_$(mode)_$(corner).lib))
handoff_log_dir := $(or $(LAYOUT_DIR),build/btb)/reports/handoff

.PHONY: handoff handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc handoff-check

handoff: handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc $(HANDOFF_DIR)/MANIFEST

handoff-gds: $(HANDOFF_DIR)/gds/btb.gds
handoff-lef: $(HANDOFF_DIR)/lef/btb.lef
handoff-lib: $(handoff_libs) $(handoff_log_dir)/check.txt
handoff-netlist: $(HANDOFF_DIR)/netlist/btb.v $(HANDOFF_DIR)/netlist/btb.pg.v
handoff-spef: $(HANDOFF_DIR)/spef/btb.spef
handoff-sdc: $(addprefix $(HANDOFF_DIR)/sdc/,$(handoff_constraints))
handoff-check: $(handoff_log_dir)/check.txt

# the final stage writes these beside its database
$(handoff_final)/btb.v $(handoff_final)/btb.pg.v $(handoff_final)/btb.spef: $(handoff_final)/btb.odb

# copies of the final layout
$(HANDOFF_DIR)/gds/btb.gds: $(handoff_final)/btb.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/netlist/%.v: $(handoff_final)/%.v
	@mkdir -p $(@D)
	cp $< $@

# ASAP7 has one set of extraction rules, so one SPEF serves every corner
$(HANDOFF_DIR)/spef/btb.spef: $(handoff_final)/btb.spef
	@mkdir -p $(@D)
	cp $< $@

# constraints as committed
# btb_func.sdc and btb_shift.sdc source their neighbours from their own folder,
# and btb_common.sdc sources the port budget helper at /opt/signoff/sdc.tcl by
# its full path, so the integrator's timer must see that file at the same place.
$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# abstract
$(HANDOFF_DIR)/lef/btb.lef: flow/handoff.tcl flow/settings.tcl $(handoff_final)/btb.odb
	@mkdir -p $(@D) $(handoff_log_dir)
	$(LAYOUT_ENV) HANDOFF_VIEW=abstract HANDOFF_DIR=$(HANDOFF_DIR) $(PNR_RUN) -log $(handoff_log_dir)/abstract.log flow/handoff.tcl

# constraints of the timing views
# The drivers of the inputs are taken out. The timing model would count the
# driving cell, from the slow library at every corner, into each of its arcs.
$(handoff_model_sdc)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	! grep -n set_driving_cell $@

# timing views, one session for each mode and corner
define handoff_timing
$(HANDOFF_DIR)/lib/btb_$(1)_$(2).lib: flow/handoff.tcl flow/settings.tcl $(handoff_final)/btb.odb $(handoff_final)/btb.spef \
  $(addprefix $(handoff_model_sdc)/,$(handoff_constraints))
	@mkdir -p $$(@D) $(handoff_log_dir)
	$$(LAYOUT_ENV) HANDOFF_VIEW=timing HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_SDC_DIR=$(handoff_model_sdc) $$(PNR_RUN) -log $(handoff_log_dir)/btb_$(1)_$(2).pnr.log flow/handoff.tcl
endef
$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(eval $(call handoff_timing,$(mode),$(corner)))))

# every view loads, and the faster corner gives the earlier output
$(handoff_log_dir)/check.txt: flow/handoff_check.tcl $(handoff_libs)
	@mkdir -p $(@D)
	CHECK_LIBS="$(handoff_libs)" CHECK_DIR=$(@D) $(STA_EXE) -no_init -no_splash -exit flow/handoff_check.tcl | tee $@.part
	mv $@.part $@

# commit and checksums of what went out
$(HANDOFF_DIR)/MANIFEST: handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc
	{ echo "commit $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo ' with uncommitted changes')"; \
	  echo "layout $$(sha256sum $(handoff_final)/btb.odb | cut -d' ' -f1)  $(handoff_final)/btb.odb"; \
	  cd $(HANDOFF_DIR) && find gds lef lib netlist spef sdc -type f | sort | xargs sha256sum; } > $@
