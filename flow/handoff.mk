# Hand-off views

# The top's views are written beside the layout of the release at hand (TOP_LAYOUT), and the hand-off folder of an outline gathers them with the
# partition's files. Files that the layout flows write are hashed into the stamps but are no prerequisites, so that
# no target here ever starts a layout flow or rewrites a file that sign-off reads.
HANDOFF_VIEWS := $(TOP_LAYOUT)/handoff
HANDOFF_DIR := build/handoff/$(TOP_OUTLINE)
HANDOFF_CORNERS := slow:SS typical:TT fast:FF
HANDOFF_PROCESSES := $(foreach corner,$(HANDOFF_CORNERS),$(lastword $(subst :, ,$(corner))))

# Every session runs on four threads, whatever the top flow's own count
$(HANDOFF_VIEWS)/%: THREADS = 4

# Content stamps
# Arguments: the stamp's name, its prerequisites, its settings, and files that are hashed without being prerequisites.
# A missing file fails the hash, and so the target.
define handoff_stamp
$(HANDOFF_VIEWS)/stamps/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2) $(4); } | sha256sum > $$@.new || { rm -f $$@.new; echo "handoff: an input of $(1) is missing"; exit 1; }
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "stamp: handoff $(1) inputs changed"; fi
endef

# Run one session with its log, run time and peak memory
# Arguments: the script, the log's name, settings for the script, and the timer if not the router.
handoff_env = $(TOP_ENV) BUILD_DIR=$(HANDOFF_VIEWS) VIEW_DB=$(TOP_LAYOUT)/final.odb

define handoff_session
@mkdir -p $(HANDOFF_VIEWS)/logs
@echo "handoff: $(TOP_OUTLINE) $(2)"
@env $(handoff_env) $(3) /usr/bin/time -f 'handoff: $(2) took %e s, peak %M kB' -o $(HANDOFF_VIEWS)/logs/$(2).time \
	$(or $(4),$(PNR)) $(1) > $(HANDOFF_VIEWS)/logs/$(2).log 2>&1 || { tail -30 $(HANDOFF_VIEWS)/logs/$(2).log; exit 1; }
@grep '^flow:\|^slow\|^typical\|^fast' $(HANDOFF_VIEWS)/logs/$(2).log || true
@cat $(HANDOFF_VIEWS)/logs/$(2).time
endef

# The layout, hashed once for every session that reads it
$(eval $(call handoff_stamp,layout,,$(TOP_OUTLINE),$(TOP_LAYOUT)/final.odb))

# Top abstract
$(eval $(call handoff_stamp,views_lef,$(HANDOFF_VIEWS)/stamps/layout.sum flow/top/views.tcl $(TOP_COMMON),lef))
$(HANDOFF_VIEWS)/srh_top.lef: $(HANDOFF_VIEWS)/stamps/views_lef.sum
	$(call handoff_session,flow/top/views.tcl,views_lef,VIEW=lef)

# Sign-off's run of the top in this outline
# The top's parasitics in the hand-off are sign-off's own, and its timing models and constraints are made from
# them, so that they time the ports as sign-off did. The run must have read exactly the layout at hand.
TOP_SIGNOFF_DIR ?= build/signoff/srh_top$(TOP_SUFFIX)
TOP_SIGNOFF_SPEF = $(TOP_SIGNOFF_DIR)/parasitics/$(1).spef

$(HANDOFF_VIEWS)/stamps/signoff.sum: FORCE
	@mkdir -p $(@D)
	@test -s $(TOP_SIGNOFF_DIR)/report.json || { echo "handoff: no sign-off run of the top in $(TOP_SIGNOFF_DIR)"; exit 1; }
	@hash=$$(sha256sum < $(TOP_LAYOUT)/final.def | cut -d' ' -f1); \
		grep -q "\"$(TOP_LAYOUT)/final.def\": \"$$hash\"" $(TOP_SIGNOFF_DIR)/report.json || \
		{ echo "handoff: the sign-off run in $(TOP_SIGNOFF_DIR) was not made on this $(TOP_LAYOUT)/final.def"; exit 1; }
	@sha256sum $(TOP_LAYOUT)/final.def $(foreach process,$(HANDOFF_PROCESSES),$(call TOP_SIGNOFF_SPEF,$(process))) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: handoff sign-off parasitics changed"; fi

# Top timing model, one session a corner
# Each corner reads the partition's view of the same corner, from the copy that the top was laid out with.
# Arguments: the corner and its process.
define handoff_corner
$(eval $(call handoff_stamp,views_$(2),$(HANDOFF_VIEWS)/stamps/layout.sum $(HANDOFF_VIEWS)/stamps/signoff.sum flow/top/views.tcl $(TOP_COMMON) $(TOP_SDC_FUNC),$(1),$(TOP_VIEWS)/srh_pipe_$(2).lib))
$(HANDOFF_VIEWS)/srh_top_$(2).lib: $(HANDOFF_VIEWS)/stamps/views_$(2).sum
	$$(call handoff_session,flow/top/views.tcl,views_$(2),VIEW=$(1) VIEW_SPEF=$(call TOP_SIGNOFF_SPEF,$(2)))
endef

# Top constraints, one session a corner for both modes
# Each resolves the port budgets against the clock arrivals of the layout at that corner, so that a timer can
# read them without the sign-off helper. They are resolved in sign-off's own timer, from the DEF, because the
# router's timer takes the other side of a reference register for output budgets.
HANDOFF_MODES := func shift
HANDOFF_TIMER = openroad -exit -no_splash -no_init -threads $(THREADS)

define handoff_constraints
$(eval $(call handoff_stamp,sdc_$(2),$(HANDOFF_VIEWS)/stamps/signoff.sum flow/top/constraints.tcl $(TOP_COMMON) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT),$(1),$(TOP_VIEWS)/srh_pipe.lef $(TOP_VIEWS)/srh_pipe_$(2).lib))
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_VIEWS)/srh_top_$(2).$(mode).sdc) &: $(HANDOFF_VIEWS)/stamps/sdc_$(2).sum
	$$(call handoff_session,flow/top/constraints.tcl,sdc_$(2),VIEW=$(1) VIEW_DEF=$(TOP_LAYOUT)/final.def VIEW_SPEF=$(call TOP_SIGNOFF_SPEF,$(2)),$$(HANDOFF_TIMER))
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_constraints,$(firstword $(subst :, ,$(corner))),$(lastword $(subst :, ,$(corner))))))
TOP_HANDOFF_SDC := $(foreach process,$(HANDOFF_PROCESSES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_VIEWS)/srh_top_$(process).$(mode).sdc))

# Partition parasitics, one session a corner
$(eval $(call handoff_stamp,pipe_spef,flow/spef.tcl flow/common.tcl,$(TOP_OUTLINE),$(TOP_PIPE_BUILD)/final.odb))

define handoff_pipe_spef
$(HANDOFF_VIEWS)/srh_pipe_$(2).spef: $(HANDOFF_VIEWS)/stamps/pipe_spef.sum
	$$(call handoff_session,flow/spef.tcl,spef_pipe_$(2),VIEW=$(1) DESIGN=srh_pipe SPEF_DB=$(TOP_PIPE_BUILD)/final.odb)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(firstword $(subst :, ,$(corner))),$(lastword $(subst :, ,$(corner))))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_pipe_spef,$(firstword $(subst :, ,$(corner))),$(lastword $(subst :, ,$(corner))))))

TOP_HANDOFF_VIEWS := $(HANDOFF_VIEWS)/srh_top.lef \
	$(foreach process,$(HANDOFF_PROCESSES),$(HANDOFF_VIEWS)/srh_top_$(process).lib)
PIPE_HANDOFF_SPEF := $(foreach process,$(HANDOFF_PROCESSES),$(HANDOFF_VIEWS)/srh_pipe_$(process).spef)

# Files of the hand-off folder, each as its source and its name there
HANDOFF_FILES := \
	$(TOP_LAYOUT)/final.gds:srh_top.gds \
	$(HANDOFF_VIEWS)/srh_top.lef:srh_top.lef \
	$(TOP_LAYOUT)/final.v:srh_top.v \
	$(foreach sdc,$(TOP_HANDOFF_SDC),$(sdc):$(notdir $(sdc))) \
	$(TOP_PIPE_BUILD)/final.gds:srh_pipe.gds \
	$(TOP_PIPE_BUILD)/views/srh_pipe.lef:srh_pipe.lef \
	$(TOP_PIPE_BUILD)/final.v:srh_pipe.v \
	$(foreach process,$(HANDOFF_PROCESSES), \
		$(HANDOFF_VIEWS)/srh_top_$(process).lib:srh_top_$(process).lib \
		$(call TOP_SIGNOFF_SPEF,$(process)):srh_top_$(process).spef \
		$(TOP_PIPE_BUILD)/views/srh_pipe_$(process).lib:srh_pipe_$(process).lib \
		$(HANDOFF_VIEWS)/srh_pipe_$(process).spef:srh_pipe_$(process).spef)
HANDOFF_SOURCES := $(foreach file,$(HANDOFF_FILES),$(firstword $(subst :, ,$(file))))

# Gather one outline
# The folder is written anew each time, so that it never mixes files of two builds.
$(eval $(call handoff_stamp,collect,$(TOP_HANDOFF_VIEWS) $(PIPE_HANDOFF_SPEF) $(TOP_HANDOFF_SDC),$(TOP_OUTLINE),$(filter-out $(TOP_HANDOFF_VIEWS) $(PIPE_HANDOFF_SPEF) $(TOP_HANDOFF_SDC),$(HANDOFF_SOURCES))))
$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_VIEWS)/stamps/collect.sum
	@echo "handoff: gathering $(TOP_OUTLINE) into $(HANDOFF_DIR)"
	@sha256sum $(call pipe_view_files,$(TOP_PIPE_BUILD)) | cmp -s - $(TOP_VIEWS_STAMP) || \
		{ echo "handoff: the top was laid out with other partition views than those in $(TOP_PIPE_BUILD)/views"; exit 1; }
	@rm -rf $(HANDOFF_DIR).new && mkdir -p $(HANDOFF_DIR).new
	@for file in $(HANDOFF_FILES); do \
		source=$${file%%:*}; name=$${file##*:}; \
		test -s $$source || { echo "handoff: $$source is missing or empty"; exit 1; }; \
		cp $$source $(HANDOFF_DIR).new/$$name || exit 1; \
	done
	@cd $(HANDOFF_DIR).new && sha256sum $(foreach file,$(HANDOFF_FILES),$(lastword $(subst :, ,$(file)))) > SHA256SUMS
	@rm -rf $(HANDOFF_DIR) && mv $(HANDOFF_DIR).new $(HANDOFF_DIR)
	@cd $(HANDOFF_DIR) && ls -l --block-size=K $(foreach file,$(HANDOFF_FILES),$(lastword $(subst :, ,$(file)))) | awk '{print "handoff:", $$5, $$9}'

.PHONY: top-views handoff
top-views: $(TOP_HANDOFF_VIEWS)
handoff: $(HANDOFF_DIR)/SHA256SUMS

# Check the gathered constraints
# Each must carry no trace of the sign-off helper and read in a plain session without a warning.
HANDOFF_SDC_FILES = $(addprefix $(HANDOFF_DIR)/,$(notdir $(TOP_HANDOFF_SDC)))

.PHONY: handoff-check-sdc handoff-check-sdc-selftest check-models check-models-selftest
handoff-check-sdc: $(HANDOFF_DIR)/SHA256SUMS
	@bash scripts/check_handoff_sdc.sh $(HANDOFF_DIR) $(HANDOFF_VIEWS)/logs $(HANDOFF_SDC_FILES)
handoff: handoff-check-sdc

handoff-check-sdc-selftest: $(HANDOFF_DIR)/SHA256SUMS
	$(call checks_expect_failure,constraints that source the helper,handoff_sdc_helper,still leans on the sign-off helper,\
		bash scripts/check_handoff_sdc.sh $(HANDOFF_DIR) $(CHECKS_BUILD)/selftest tests/cases/handoff_sdc/srh_top_SS.helper.sdc)
	$(call checks_expect_failure,constraints on a missing port,handoff_sdc_unmatched,reads with warnings,\
		bash scripts/check_handoff_sdc.sh $(HANDOFF_DIR) $(CHECKS_BUILD)/selftest tests/cases/handoff_sdc/srh_top_SS.unmatched.sdc)

# Port timing of the top's models against sign-off
# The tolerance is derived in the specification, section Hand-off views.
MODEL_TOLERANCE_PS := 12
MODEL_WORK := $(HANDOFF_VIEWS)/models
check_models = python3 scripts/check_models.py --tolerance-ps $(MODEL_TOLERANCE_PS)

# Beside each model the hand-off netlist is timed with sign-off's parasitics, driven and without drivers, which
# parts each group's difference into the ports' drivers and the model's arcs (models/drivers.rst, not judged).
check-models: $(HANDOFF_DIR)/SHA256SUMS
	@$(check_models) --signoff $(TOP_SIGNOFF_DIR)/timing/func --work $(MODEL_WORK) --table $(MODEL_WORK)/comparison.rst \
		--flat $(HANDOFF_DIR) \
		$(foreach process,$(HANDOFF_PROCESSES),--model $(process)=$(HANDOFF_DIR)/srh_top_$(process).lib \
		--sdc $(process)=$(HANDOFF_DIR)/srh_top_$(process).func.sdc)

check-models-selftest:
	$(call checks_expect_failure,an input that misses hold without a driver,model_hold,ideal driver hold reg_wdata\[21\],\
		$(check_models) --work $(CHECKS_BUILD)/selftest/model_hold \
		--model FF=tests/cases/model_hold/srh_top_FF.lib --sdc FF=tests/cases/model_hold/srh_top_FF.func.sdc)
