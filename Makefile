# Portlaw-SRH build

# Set ahead of the includes, which expand it at once
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include tools/sim.mk
include scripts/checks.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := pipe
.DELETE_ON_ERROR:
.PHONY: FORCE

export FLOW_DIR := $(CURDIR)/flow
export THREADS

# Pipe sources and settings
# Each outline is built in a folder of its own, with its own stamps, from synthesis on.
PIPE_OUTLINE ?= base
ifeq ($(filter base reduced,$(PIPE_OUTLINE)),)
$(error PIPE_OUTLINE is $(PIPE_OUTLINE), and must be base or reduced)
endif
PIPE_BUILD := build/srh_pipe$(if $(filter reduced,$(PIPE_OUTLINE)),_reduced)
PIPE_RTL := rtl/srh_clock_gate.v rtl/srh_sram_256x64.v rtl/srh_sram_256x128.v \
            rtl/srh_policy_match.v rtl/srh_path_select.v rtl/srh_list_fetch.v rtl/srh_bsid_stage.v \
            rtl/srh_result_check.v rtl/srh_pipe_config.v rtl/srh_pipe.v
PIPE_FUNC_SDC := constraints/srh_pipe.func.sdc
PIPE_SHIFT_SDC := constraints/srh_pipe.shift.sdc
PIPE_UTILIZATION := $(if $(filter reduced,$(PIPE_OUTLINE)),56,52)
PIPE_PLACE_DENSITY ?= 0.60

pipe_env = BUILD_DIR=$(CURDIR)/$(PIPE_BUILD) DESIGN=srh_pipe \
           SDC_FUNC=$(CURDIR)/$(PIPE_FUNC_SDC) SDC_SHIFT=$(CURDIR)/$(PIPE_SHIFT_SDC) \
           UTILIZATION=$(PIPE_UTILIZATION) PLACE_DENSITY=$(PIPE_PLACE_DENSITY)

# Content stamps
# A stage reruns when the content of its inputs or settings changes, not their dates: each stamp holds a hash of
# them and is rewritten only when that hash changes.
define stamp
$(PIPE_BUILD)/stamps/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

# Run one place-and-route stage with its log, run time and peak memory
# Arguments: the script in flow/pipe, the log's name, and settings for the script.
define run_stage
@mkdir -p $(PIPE_BUILD)/logs
@echo "flow: srh_pipe $(2)"
@$(pipe_env) $(3) /usr/bin/time -f 'flow: $(2) took %e s, peak %M kB' -o $(PIPE_BUILD)/logs/$(2).time \
    $(PNR) flow/pipe/$(1).tcl > $(PIPE_BUILD)/logs/$(2).log 2>&1 || { tail -30 $(PIPE_BUILD)/logs/$(2).log; exit 1; }
@grep '^flow:\|^scan:\|^check:' $(PIPE_BUILD)/logs/$(2).log || true
@cat $(PIPE_BUILD)/logs/$(2).time
endef

# Synthesis
synth_env = SYNTH_TOP=srh_pipe SYNTH_RTL="$(PIPE_RTL)" SYNTH_SDC=$(PIPE_FUNC_SDC)

$(eval $(call stamp,synth,$(PIPE_RTL) $(SYNTH_SCRIPT) $(PIPE_FUNC_SDC),synth))
$(PIPE_BUILD)/1_synth.v: $(PIPE_BUILD)/stamps/synth.sum
	@mkdir -p $(PIPE_BUILD)/logs
	@echo "flow: srh_pipe synth"
	@$(synth_env) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(PIPE_BUILD)/reports SYNTH_STAGES=$(PIPE_BUILD)/synth_stages \
	    /usr/bin/time -f 'flow: synth took %e s, peak %M kB' -o $(PIPE_BUILD)/logs/synth.time \
	    $(SYNTH) $(SYNTH_SCRIPT) > $(PIPE_BUILD)/logs/synth.log 2>&1 || { tail -30 $(PIPE_BUILD)/logs/synth.log; exit 1; }
	@grep -A4 '^cells ' $(PIPE_BUILD)/logs/synth.log
	@cat $(PIPE_BUILD)/logs/synth.time

# One-off count at a single binding-SID stage, by a parameter override at run time
$(PIPE_BUILD)/bsid1/1_synth.v: $(PIPE_RTL) $(SYNTH_SCRIPT) $(PIPE_FUNC_SDC)
	@mkdir -p $(@D)
	@echo "flow: srh_pipe synth at BSID_STAGES=1"
	@$(synth_env) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports SYNTH_PARAMETERS=BSID_STAGES=1 \
	    $(SYNTH) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -A4 '^cells ' $(@D)/synth.log

# Floorplan, macros, pins, taps and power grid
$(eval $(call stamp,floorplan,$(PIPE_BUILD)/1_synth.v flow/common.tcl flow/pipe/floorplan.tcl flow/pipe/pdn.tcl $(PIPE_FUNC_SDC),$(PIPE_UTILIZATION)))
$(PIPE_BUILD)/2_floorplan.odb: $(PIPE_BUILD)/stamps/floorplan.sum
	$(call run_stage,floorplan,floorplan)

# Scan flop swap
$(eval $(call stamp,scan,$(PIPE_BUILD)/2_floorplan.odb flow/common.tcl flow/scan.tcl flow/pipe/scan.tcl,scan))
$(PIPE_BUILD)/3_scan.odb: $(PIPE_BUILD)/stamps/scan.sum
	$(call run_stage,scan,scan)

# Global placement
$(eval $(call stamp,place,$(PIPE_BUILD)/3_scan.odb flow/common.tcl flow/pipe/place.tcl $(PIPE_FUNC_SDC),$(PIPE_PLACE_DENSITY)))
$(PIPE_BUILD)/4_gplace.odb: $(PIPE_BUILD)/stamps/place.sum
	$(call run_stage,place,place)

# Scan stitching
$(eval $(call stamp,stitch,$(PIPE_BUILD)/4_gplace.odb flow/common.tcl flow/scan.tcl flow/pipe/stitch.tcl,stitch))
$(PIPE_BUILD)/5_stitch.odb: $(PIPE_BUILD)/stamps/stitch.sum
	$(call run_stage,stitch,stitch)

# Detailed placement and repair
$(eval $(call stamp,detail,$(PIPE_BUILD)/5_stitch.odb flow/common.tcl flow/pipe/detail.tcl $(PIPE_FUNC_SDC),detail))
$(PIPE_BUILD)/6_placed.odb: $(PIPE_BUILD)/stamps/detail.sum
	$(call run_stage,detail,detail)

# Placed timing report
$(eval $(call stamp,report,$(PIPE_BUILD)/6_placed.odb flow/common.tcl flow/pipe/report.tcl $(PIPE_FUNC_SDC) $(PIPE_SHIFT_SDC),report))
$(PIPE_BUILD)/reports/6_func_summary.rpt: $(PIPE_BUILD)/stamps/report.sum
	$(call run_stage,report,report_func,REPORT_MODE=func)
	$(call run_stage,report,report_shift,REPORT_MODE=shift)

# Clock tree and repair at both corners
$(eval $(call stamp,cts,$(PIPE_BUILD)/6_placed.odb flow/common.tcl flow/pipe/cts.tcl $(PIPE_FUNC_SDC),cts))
$(PIPE_BUILD)/7_cts.odb: $(PIPE_BUILD)/stamps/cts.sum
	$(call run_stage,cts,cts)

# Global routing and repair
$(eval $(call stamp,grt,$(PIPE_BUILD)/7_cts.odb flow/common.tcl flow/pipe/grt.tcl $(PIPE_FUNC_SDC),grt))
$(PIPE_BUILD)/8_grt.odb: $(PIPE_BUILD)/stamps/grt.sum
	$(call run_stage,grt,grt)

# Detailed routing and repair on extracted wires
$(eval $(call stamp,route,$(PIPE_BUILD)/8_grt.odb flow/common.tcl flow/pipe/route.tcl $(PIPE_FUNC_SDC),route))
$(PIPE_BUILD)/9_route.odb: $(PIPE_BUILD)/stamps/route.sum
	$(call run_stage,route,route)

# Fill and the final database, DEF and netlist
$(eval $(call stamp,final,$(PIPE_BUILD)/9_route.odb flow/common.tcl flow/pipe/final.tcl,final))
$(PIPE_BUILD)/final.odb $(PIPE_BUILD)/final.def $(PIPE_BUILD)/final.v &: $(PIPE_BUILD)/stamps/final.sum
	$(call run_stage,final,final)

# GDS, streamed with the platform's layer map; the SRAMs stay black boxes
$(PIPE_BUILD)/final.gds: $(PIPE_BUILD)/final.def flow/pipe/gds.py
	@echo "flow: srh_pipe gds"
	@DESIGN=srh_pipe /usr/bin/time -f 'flow: gds took %e s, peak %M kB' -o $(PIPE_BUILD)/logs/gds.time \
	    python3 flow/pipe/gds.py $< $@.tmp > $(PIPE_BUILD)/logs/gds.log 2>&1 || { tail -20 $(PIPE_BUILD)/logs/gds.log; exit 1; }
	@mv -f $@.tmp $@
	@grep '^gds:' $(PIPE_BUILD)/logs/gds.log
	@cat $(PIPE_BUILD)/logs/gds.time

# Abstract and timing views, one session each
PIPE_VIEWS := $(PIPE_BUILD)/views/srh_pipe.lef $(foreach corner,SS TT FF,$(PIPE_BUILD)/views/srh_pipe_$(corner).lib)
$(PIPE_BUILD)/views/srh_pipe.lef: $(PIPE_BUILD)/final.odb flow/common.tcl flow/pipe/views.tcl
	$(call run_stage,views,views_lef,VIEW=lef)
$(PIPE_BUILD)/views/srh_pipe_SS.lib: $(PIPE_BUILD)/final.odb flow/common.tcl flow/pipe/views.tcl $(PIPE_FUNC_SDC)
	$(call run_stage,views,views_SS,VIEW=slow)
$(PIPE_BUILD)/views/srh_pipe_TT.lib: $(PIPE_BUILD)/final.odb flow/common.tcl flow/pipe/views.tcl $(PIPE_FUNC_SDC)
	$(call run_stage,views,views_TT,VIEW=typical)
$(PIPE_BUILD)/views/srh_pipe_FF.lib: $(PIPE_BUILD)/final.odb flow/common.tcl flow/pipe/views.tcl $(PIPE_FUNC_SDC)
	$(call run_stage,views,views_FF,VIEW=fast)

# Flow checks on the stitched design
$(eval $(call stamp,check,$(PIPE_BUILD)/5_stitch.odb flow/common.tcl flow/checks.tcl flow/pipe/check.tcl $(PIPE_FUNC_SDC) $(PIPE_SHIFT_SDC),check))
$(PIPE_BUILD)/checks.pass: $(PIPE_BUILD)/stamps/check.sum
	$(call run_stage,check,check_func,CHECK_MODE=func)
	$(call run_stage,check,check_shift,CHECK_MODE=shift)
	@touch $@

# Netlist of the stitched design
$(eval $(call stamp,netlist,$(PIPE_BUILD)/5_stitch.odb flow/common.tcl flow/pipe/netlist.tcl,netlist))
$(PIPE_BUILD)/5_stitch.v $(PIPE_BUILD)/5_stitch.def &: $(PIPE_BUILD)/stamps/netlist.sum
	$(call run_stage,netlist,netlist)

# Floorplan and scan check
check_floorplan = $(pipe_env) CHECK_DB=$(CURDIR)/$(1) CHECK_SETTINGS=$(CURDIR)/$(2) CHECK_OUTLINE=$(PIPE_OUTLINE) \
                  $(PNR) scripts/check_floorplan.tcl

$(PIPE_BUILD)/check_floorplan.pass: $(PIPE_BUILD)/5_stitch.odb $(PIPE_BUILD)/2_floorplan.settings scripts/check_floorplan.tcl
	@$(call check_floorplan,$<,$(PIPE_BUILD)/2_floorplan.settings) > $(PIPE_BUILD)/logs/check_floorplan.log 2>&1 \
	    || { grep '^check_floorplan' $(PIPE_BUILD)/logs/check_floorplan.log; exit 1; }
	@grep '^check_floorplan' $(PIPE_BUILD)/logs/check_floorplan.log
	@touch $@

$(PIPE_BUILD)/2_floorplan.settings: $(PIPE_BUILD)/2_floorplan.odb

# SLVT share of the placed partition, an early reading; check-slvt-block below judges the routed block
$(PIPE_BUILD)/check_slvt.pass: $(PIPE_BUILD)/5_stitch.def scripts/check_slvt.py
	@python3 scripts/check_slvt.py $(PIPE_BUILD)/5_stitch.def
	@touch $@

# Equivalence of the stitched netlist with the RTL
$(PIPE_BUILD)/equiv.pass: $(PIPE_BUILD)/5_stitch.v $(PIPE_RTL) $(EQUIV_SCRIPT)
	@EQUIV="$(EQUIV)" SYNTH="$(SYNTH)" THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) STAGES=$(PIPE_BUILD)/synth_stages \
	    bash $(EQUIV_SCRIPT) srh_pipe $(CURDIR)/$(PIPE_BUILD)/equiv $(CURDIR)/$< $(PIPE_RTL)
	@touch $@

# Equivalence of the routed netlist with the RTL
$(PIPE_BUILD)/equiv_final.pass: $(PIPE_BUILD)/final.v $(PIPE_RTL) $(EQUIV_SCRIPT)
	@EQUIV="$(EQUIV)" SYNTH="$(SYNTH)" THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) STAGES=$(PIPE_BUILD)/synth_stages \
	    bash $(EQUIV_SCRIPT) srh_pipe $(CURDIR)/$(PIPE_BUILD)/equiv_final $(CURDIR)/$< $(PIPE_RTL)
	@touch $@

# Targets
.PHONY: pipe pipe-synth pipe-synth-bsid1 pipe-floorplan pipe-place pipe-cts pipe-grt pipe-route pipe-final pipe-gds pipe-views \
        pipe-signoff-layout pipe-signoff-decks pipe-early-def pipe-early equiv-pipe equiv-pipe-final ci-pipe \
        check-pipe check-selftest ci clean-pipe

pipe: $(PIPE_BUILD)/reports/6_func_summary.rpt $(PIPE_BUILD)/final.gds $(PIPE_VIEWS)
pipe-synth: $(PIPE_BUILD)/1_synth.v
pipe-synth-bsid1: $(PIPE_BUILD)/bsid1/1_synth.v
pipe-floorplan: $(PIPE_BUILD)/2_floorplan.odb
pipe-place: $(PIPE_BUILD)/6_placed.odb
pipe-cts: $(PIPE_BUILD)/7_cts.odb
pipe-grt: $(PIPE_BUILD)/8_grt.odb
pipe-route: $(PIPE_BUILD)/9_route.odb
pipe-final: $(PIPE_BUILD)/final.def
pipe-gds: $(PIPE_BUILD)/final.gds
pipe-views: $(PIPE_VIEWS)

# Placed DEF for the early sign-off run, and the run itself
pipe-early-def: $(PIPE_BUILD)/5_stitch.def
	@echo "flow: placed DEF for the early sign-off run: $<"

pipe-early: $(PIPE_BUILD)/5_stitch.def
	signoff run signoff/srh_pipe.toml --early $<

equiv-pipe: $(PIPE_BUILD)/equiv.pass
equiv-pipe-final: $(PIPE_BUILD)/equiv_final.pass

# Sign-off configuration
# The reduced outline is judged by the same configuration with its own build folder.
PIPE_SIGNOFF_CONFIG := signoff/srh_pipe.toml
PIPE_SIGNOFF_VARS := $(if $(filter reduced,$(PIPE_OUTLINE)),-D outline=_reduced)

# Sign-off of timing and layout, then of the GDS by the decks
# The layout group also holds power and IR drop, which run the testbench first; they come with the full run.
pipe-signoff-layout: $(PIPE_BUILD)/final.def $(PIPE_SIGNOFF_CONFIG)
	signoff run $(PIPE_SIGNOFF_CONFIG) $(PIPE_SIGNOFF_VARS) --only timing,placement,macros,grid,routing,antenna --out $(PIPE_BUILD)/signoff_tl -j $(THREADS)

pipe-signoff-decks: $(PIPE_BUILD)/final.gds $(PIPE_SIGNOFF_CONFIG)
	signoff run $(PIPE_SIGNOFF_CONFIG) $(PIPE_SIGNOFF_VARS) --only drc,lvs --out $(PIPE_BUILD)/signoff_decks -j $(THREADS)

# Sign-off of an outline
# Every check runs but the testbench's own (bench, coverage, mutants and gatesim), which judge the RTL and the
# netlists, and an outline changes neither.
PIPE_OUTLINE_CHECKS := lock design size equiv rtl structure crossings frozen placement macros grid routing antenna power ir \
                       drc lvs corners parasitics slack clocks electrical sdc constrained exceptions rebuilt levels goals faults record
comma := ,
space := $(subst ,, )

pipe-signoff-outline: $(PIPE_BUILD)/final.def $(PIPE_BUILD)/final.gds $(PIPE_VIEWS) $(PIPE_SIGNOFF_CONFIG)
	signoff run $(PIPE_SIGNOFF_CONFIG) $(PIPE_SIGNOFF_VARS) --only $(subst $(space),$(comma),$(strip $(PIPE_OUTLINE_CHECKS))) --out $(PIPE_BUILD)/signoff -j $(THREADS)

# Reduced outline against the base one
# The reduced partition keeps the base one's width, south pins and macro row, and is shorter by the ratio of the
# utilization targets. The base folder is only read here, never rebuilt.
PIPE_BASE_BUILD := build/srh_pipe
PIPE_BASE_TABLE := $(PIPE_BUILD)/reports/base_outline.table
check_outline = $(pipe_env) CHECK_DB=$(CURDIR)/$(1)/final.odb CHECK_SETTINGS=$(CURDIR)/$(1)/2_floorplan.settings \
                CHECK_OUTLINE=reduced CHECK_REFERENCE=$(CURDIR)/$(PIPE_BASE_TABLE) $(2) $(PNR) scripts/check_floorplan.tcl

.PHONY: pipe-check-outline
pipe-check-outline: $(if $(filter reduced,$(PIPE_OUTLINE)),$(PIPE_BUILD)/final.odb $(PIPE_BUILD)/2_floorplan.settings)
	@test $(PIPE_OUTLINE) = reduced || { echo "check_outline: run it with PIPE_OUTLINE=reduced"; exit 1; }
	@mkdir -p $(PIPE_BUILD)/reports $(PIPE_BUILD)/logs
	@$(pipe_env) CHECK_DB=$(CURDIR)/$(PIPE_BASE_BUILD)/final.odb CHECK_SETTINGS=$(CURDIR)/$(PIPE_BASE_BUILD)/2_floorplan.settings \
	    CHECK_OUTLINE=base CHECK_TABLE=$(CURDIR)/$(PIPE_BASE_TABLE) $(PNR) scripts/check_floorplan.tcl \
	    > $(PIPE_BUILD)/logs/check_outline_base.log 2>&1 || { grep '^check_floorplan' $(PIPE_BUILD)/logs/check_outline_base.log; exit 1; }
	@grep '^check_floorplan: \(utilization\|wrote\|PASS\)' $(PIPE_BUILD)/logs/check_outline_base.log
	@$(call check_outline,$(PIPE_BUILD)) > $(PIPE_BUILD)/logs/check_outline.log 2>&1 || { grep '^check_floorplan' $(PIPE_BUILD)/logs/check_outline.log; exit 1; }
	@grep '^check_floorplan: \(utilization\|comparing\|width\|height\|macro row\|south pins\|PASS\)' $(PIPE_BUILD)/logs/check_outline.log
	$(call expect_failure,check_outline on a moved pin,$(call check_outline,$(PIPE_BUILD),CHECK_EDIT=tests/cases/outline_pin_moved.tcl))
	$(call expect_failure,check_outline on the base outline in place of the reduced one,$(call check_outline,$(PIPE_BASE_BUILD)))

check-pipe: $(PIPE_BUILD)/check_floorplan.pass $(PIPE_BUILD)/check_slvt.pass

# SLVT share of the routed partition alone
.PHONY: check-slvt-pipe
check-slvt-pipe: $(PIPE_BUILD)/final.def
	@python3 scripts/check_slvt.py $(PIPE_BUILD)/final.def

# Flow through global placement and stitching, with its checks
ci-pipe: $(PIPE_BUILD)/checks.pass check-pipe

# Show that each check fails on its bad input
define expect_failure
@echo "selftest: $(1) must fail"
@if $(2) > $(PIPE_BUILD)/logs/selftest.log 2>&1; then \
    cat $(PIPE_BUILD)/logs/selftest.log; echo "selftest: $(1) was not caught"; exit 1; \
else \
    grep -h 'FAIL\|MISS\|Error' $(PIPE_BUILD)/logs/selftest.log | head -4; \
fi
endef
flow_check = $(pipe_env) CHECK_MODE=func $(1) $(PNR) flow/pipe/check.tcl

check-selftest: $(PIPE_BUILD)/5_stitch.odb $(PIPE_BUILD)/2_floorplan.settings
	$(call expect_failure,check_slvt over its limit,python3 scripts/check_slvt.py tests/cases/slvt_over_limit.def)
	$(call expect_failure,check_slvt on an unparsed line,python3 scripts/check_slvt.py tests/cases/slvt_unparsed.def)
	$(call expect_failure,check_slvt on a missing file,python3 scripts/check_slvt.py tests/cases/no_such_file.def)
	@$(MAKE) --no-print-directory check-slvt-selftest
	$(call expect_failure,check_floorplan on bad settings,$(call check_floorplan,$(PIPE_BUILD)/5_stitch.odb,tests/cases/floorplan_settings_bad.txt))
	$(call expect_failure,check_floorplan on an unparsed setting,$(call check_floorplan,$(PIPE_BUILD)/5_stitch.odb,tests/cases/floorplan_settings_unparsed.txt))
	$(call expect_failure,check_floorplan on a missing database,$(call check_floorplan,$(PIPE_BUILD)/no_such_stage.odb,$(PIPE_BUILD)/2_floorplan.settings))
	$(call expect_failure,flow check on a constraint that matches nothing,$(call flow_check,CHECK_SDC=tests/cases/check_unmatched.sdc))
	$(call expect_failure,flow check on an unconstrained endpoint,$(call flow_check,CHECK_SDC=tests/cases/check_unconstrained.sdc))
	$(call expect_failure,flow check on overlapping macros,$(call flow_check,CHECK_EDIT=tests/cases/check_macro_overlap.tcl))
	$(call expect_failure,flow check on an open supply pin,$(call flow_check,CHECK_EDIT=tests/cases/check_supply_open.tcl))
	@echo "selftest: every bad input was caught"

clean-pipe:
	rm -rf $(PIPE_BUILD)/[0-9]_* $(PIPE_BUILD)/final.* $(PIPE_BUILD)/views $(PIPE_BUILD)/stamps $(PIPE_BUILD)/logs $(PIPE_BUILD)/reports $(PIPE_BUILD)/*.pass

# Layout picture of the routed partition, committed as runs/srh_pipe.png (base) and runs/srh_pipe_reduced.png
$(PIPE_BUILD)/final.png: $(PIPE_BUILD)/final.def flow/pipe/picture.tcl
	@echo "flow: srh_pipe picture"
	@FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -no_init -exit flow/pipe/picture.tcl > $(PIPE_BUILD)/logs/picture.log 2>&1 && test -s $@

.PHONY: pipe-picture
pipe-picture: $(PIPE_BUILD)/final.png
	cp $< runs/$(notdir $(PIPE_BUILD)).png

# Top level
CI_TARGETS := ci-pipe equiv-pipe pipe-early-def check-selftest
-include flow/top/top.mk
include flow/handoff.mk
include scripts/outline.mk

# Layout picture of the routed top of the release at hand, committed as runs/srh_top.png (base) and
# runs/srh_top_reduced.png
.PHONY: top-picture
top-picture: $(TOP_LAYOUT)/final.png
	cp $< runs/srh_top$(TOP_SUFFIX).png

# SLVT share of the block as delivered
# The routed partition, the routed top's own cells and the block, which is the top's cells and each partition
# instance's, in the outline and release that TOP_OUTLINE and TOP_RELEASE name. It reads the DEFs that sign-off
# reads and builds nothing.
.PHONY: check-slvt-block check-slvt-selftest
check-slvt-block:
	@mkdir -p $(TOP_LAYOUT)/reports
	@python3 scripts/check_slvt.py --top $(TOP_LAYOUT)/final.def --partition $(TOP_PIPE_BUILD)/final.def \
	    | tee $(TOP_LAYOUT)/reports/check_slvt.log

slvt_block = python3 scripts/check_slvt.py --top tests/cases/$(1).def --partition tests/cases/$(2).def
check-slvt-selftest:
	@mkdir -p $(PIPE_BUILD)/logs
	@$(call slvt_block,slvt_block_top,slvt_block_pipe) > $(PIPE_BUILD)/logs/selftest.log 2>&1 \
	    || { cat $(PIPE_BUILD)/logs/selftest.log; echo "selftest: check_slvt failed a block within its limit"; exit 1; }
	$(call expect_failure,check_slvt on a partition over its limit,$(call slvt_block,slvt_block_top,slvt_over_limit))
	$(call expect_failure,check_slvt on a spine over its limit,$(call slvt_block,slvt_block_spine_over,slvt_block_pipe))
	$(call expect_failure,check_slvt on a top with no partition,$(call slvt_block,slvt_over_limit,slvt_block_pipe))


# Sign-off command in CI
# Each run gets its own folder, because a run empties its folder first.
SIGNOFF_CI_CHECKS := lock,design,bench,mutants,coverage
SIGNOFF_OUT := build/signoff

.PHONY: signoff-ci-pipe signoff-ci-top signoff-early-pipe signoff-early-top
signoff-ci-pipe:
	signoff run signoff/srh_pipe.toml --only $(SIGNOFF_CI_CHECKS) --out $(SIGNOFF_OUT)/ci_pipe -j $(THREADS)

signoff-ci-top:
	signoff run signoff/srh_top.toml --only $(SIGNOFF_CI_CHECKS) --out $(SIGNOFF_OUT)/ci_top -j $(THREADS)

signoff-early-pipe: $(PIPE_BUILD)/5_stitch.def
	signoff run signoff/srh_pipe.toml --early $< --out $(SIGNOFF_OUT)/early_pipe

signoff-early-top: $(TOP_SYNTH_BUILD)/1_synth.v
	signoff run signoff/srh_top.toml --early $< --out $(SIGNOFF_OUT)/early_top

CI_TARGETS += scan-shift-pipe netlist-xcheck-pipe scan-shift-selftest netlist-xcheck-selftest
# The top's early run reads the partition's timing views, so the partition is routed first (about a minute).
CI_TARGETS += signoff-ci-top signoff-ci-pipe signoff-early-pipe pipe check-slvt-pipe signoff-early-top
# The four-state runs of the bench see faults that hide behind unknown SRAM read data in two-state simulation.
CI_TARGETS += bench

ci: $(CI_TARGETS)

# Full sign-off
# Rebuilds every level in both outlines from the checkout, runs the sign-off command on each with --record, then
# the own checks. The two outlines run side by side once the partitions and the top's netlist are built, and in
# each the partition's run comes before the top's, which reads it. The two top runs take turns: side by side they
# outgrew the machine's 47 GB, and one was killed. Every step runs even when one before it fails, and the target
# fails at the end if any did.
SIGNOFF_THREADS ?= 7
# Threads of each top's sign-off run, which runs alone but for the other outline's lighter steps
TOP_SIGNOFF_THREADS ?= $(SIGNOFF_THREADS)

SIGNOFF_FIRST_STEPS := \
    "$(MAKE) pipe PIPE_OUTLINE=base" \
    "$(MAKE) pipe PIPE_OUTLINE=reduced" \
    "$(MAKE) top-synth"

# Arguments: the outline and its sign-off variables
signoff_outline_steps = \
    "$(MAKE) top-gds TOP_OUTLINE=$(1)" \
    "$(MAKE) top-eco top-power-sources TOP_OUTLINE=$(1)" \
    "signoff run signoff/srh_pipe.toml $(2) --record -j $(SIGNOFF_THREADS)" \
    "flock build/.signoff-top.lock signoff run signoff/srh_top.toml $(2) $(TOP_SIGNOFF_VARS) --record -j $(TOP_SIGNOFF_THREADS)" \
    "$(MAKE) handoff check-models TOP_OUTLINE=$(1)" \
    "$(MAKE) check-slvt-block TOP_OUTLINE=$(1)" \
    "$(MAKE) check-slvt-block TOP_OUTLINE=$(1) TOP_RELEASE=1.1"

SIGNOFF_LAST_STEPS := \
    "$(MAKE) outline-pins outline-record outline-record-selftest" \
    "$(MAKE) handoff-check-sdc-selftest check-models-selftest" \
    "$(MAKE) checks-pipe checks-top checks-selftest check-slvt-selftest" \
    "$(MAKE) checks-top TOP_OUTLINE=reduced"

# Run steps in order, each whatever the one before gave
run_steps = failed=0; \
    for step in $(1); do \
        echo "signoff: $$step"; \
        bash -c "$$step" || { echo "signoff: FAILED $$step"; failed=1; }; \
    done; \
    test $$failed = 0

.PHONY: signoff signoff-outline-base signoff-outline-reduced
signoff-outline-base:
	@$(call run_steps,$(call signoff_outline_steps,base,))

signoff-outline-reduced:
	@$(call run_steps,$(call signoff_outline_steps,reduced,-D outline=_reduced))

signoff:
	@failed=0; \
	( $(call run_steps,$(SIGNOFF_FIRST_STEPS)) ) || failed=1; \
	$(MAKE) --no-print-directory -j 2 signoff-outline-base signoff-outline-reduced || failed=1; \
	( $(call run_steps,$(SIGNOFF_LAST_STEPS)) ) || failed=1; \
	if [ $$failed = 0 ]; then echo "signoff: every step passed"; else echo "signoff: some steps failed"; exit 1; fi
