# Top flow

TOP_SYNTH_BUILD := build/srh_top
TOP_OUTLINE ?= base
# Pinned, so that a rebuild repeats the layout exactly
TOP_THREADS ?= 4

# Each outline is laid out in a folder of its own from the same netlist
TOP_BUILD := $(TOP_SYNTH_BUILD)$(if $(filter reduced,$(TOP_OUTLINE)),_reduced)

TOP_RTL := rtl/srh_top.v rtl/srh_spine_lane.v rtl/srh_reg_port.v rtl/srh_broadcaster.v \
	rtl/srh_reset_tree.v rtl/srh_sync.v rtl/srh_reset_sync.v rtl/srh_clock_gate.v
TOP_SDC_FUNC := constraints/srh_top.func.sdc
TOP_SDC_SHIFT := constraints/srh_top.shift.sdc

# Partition views
# The top reads a copy taken whenever their content changes. They are no prerequisite, so that no top
# target ever starts the partition's flow or reads a view while it is being written. Each outline reads the
# partition built in the same outline; synthesis reads the base one's.
TOP_SUFFIX := $(if $(filter reduced,$(TOP_OUTLINE)),_reduced)
TOP_PIPE_BUILD ?= build/srh_pipe$(TOP_SUFFIX)
TOP_VIEWS := $(TOP_SYNTH_BUILD)/views/$(TOP_OUTLINE)
TOP_VIEWS_STAMP := $(TOP_VIEWS)/views.sum
TOP_LEF := $(TOP_VIEWS)/srh_pipe.lef
TOP_LIB := $(TOP_VIEWS)/srh_pipe_SS.lib
TOP_SYNTH_VIEWS := $(TOP_SYNTH_BUILD)/views/base

pipe_view_files = $(1)/views/srh_pipe.lef $(foreach corner,SS TT FF,$(1)/views/srh_pipe_$(corner).lib)

# Arguments: the copy's folder and the partition's build folder
define top_views
$(1)/views.sum: FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; sha256sum $(call pipe_view_files,$(2)) > $$$$new || { rm -f $$$$new; echo "top: partition views missing in $(2)"; exit 1; }; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else cp $(call pipe_view_files,$(2)) $$(@D)/ && \
		mv -f $$$$new $$@ && echo "top: took new partition views from $(2)"; fi
endef
$(eval $(call top_views,$(TOP_VIEWS),$(TOP_PIPE_BUILD)))
ifneq ($(TOP_VIEWS),$(TOP_SYNTH_VIEWS))
$(eval $(call top_views,$(TOP_SYNTH_VIEWS),build/srh_pipe))
endif

# Content stamps
# A stage reruns when the content of its inputs or settings changes, not their dates: each stamp holds a hash of
# them and is rewritten only when that hash changes. Arguments: the stage, its prerequisites, its settings, and
# files that are hashed without being prerequisites.
define top_stamp
$(TOP_BUILD)/stamps/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2) $(4); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "stamp: top $(1) inputs changed"; fi
endef

TOP_NETLIST ?= $(TOP_SYNTH_BUILD)/1_synth.v

TOP_ENV = BUILD_DIR=$(TOP_BUILD) DESIGN=srh_top OUTLINE=$(TOP_OUTLINE) THREADS=$(TOP_THREADS) \
	PIPE_LEF=$(TOP_LEF) PIPE_BASE_LEF=$(TOP_SYNTH_VIEWS)/srh_pipe.lef PIPE_LIB=$(TOP_LIB) TOP_NETLIST=$(TOP_NETLIST) \
	SDC_FUNC=$(TOP_SDC_FUNC) SDC_SHIFT=$(TOP_SDC_SHIFT) PNR_SETTINGS=tools/pnr_top.tcl
TOP_PNR = env $(TOP_ENV) $(PNR)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-gds top-pictures top-checks top-check-cases top-check-outlines \
	top-early-netlist top-eco

# Scripts that every layout stage reads
TOP_COMMON := flow/common.tcl flow/top/setup.tcl tools/pnr_top.tcl
TOP_SETTINGS := $(TOP_OUTLINE) threads=$(TOP_THREADS)

# Every top target runs at the pinned thread count
$(TOP_SYNTH_BUILD)/%: THREADS = $(TOP_THREADS)
$(TOP_BUILD)/%: THREADS = $(TOP_THREADS)

# Synthesis
# One netlist serves both outlines. It is timed against the base partition's views.
TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_SDC_FUNC) tools/synth_top.tcl $(TOP_SYNTH_VIEWS)/views.sum
$(TOP_SYNTH_BUILD)/stamps/synth.sum: $(TOP_SYNTH_INPUTS) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { echo 'synth'; sha256sum $(TOP_SYNTH_INPUTS); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "stamp: top synth inputs changed"; fi
$(TOP_SYNTH_BUILD)/1_synth.v: $(TOP_SYNTH_BUILD)/stamps/synth.sum
	@mkdir -p $(TOP_SYNTH_BUILD)/reports
	env SYNTH_TOP=srh_top SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TOP_SYNTH_BUILD)/reports THREADS=$(TOP_THREADS) \
		PIPE_LIB=$(TOP_SYNTH_VIEWS)/srh_pipe_SS.lib SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC_FUNC) \
		$(SYNTH) tools/synth_top.tcl > $(TOP_SYNTH_BUILD)/1_synth.log 2>&1 || (tail -20 $(TOP_SYNTH_BUILD)/1_synth.log; exit 1)
	@grep -E "FLOW-040|^cells|^area" $(TOP_SYNTH_BUILD)/1_synth.log

top-synth: $(TOP_SYNTH_BUILD)/1_synth.v

# Netlist for the early sign-off run
top-early-netlist: $(TOP_SYNTH_BUILD)/1_synth.v
	@echo "top: signoff run signoff/srh_top.toml --early $(TOP_SYNTH_BUILD)/1_synth.v"

# Layout stages
# Arguments: the stage's name, the stage before it, and the scripts that it reads besides the common ones.
define top_stage
$(eval $(call top_stamp,$(1),$(2) $(3) $(TOP_COMMON),$(TOP_SETTINGS)))
$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/stamps/$(1).sum
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$$(TOP_PNR) -log $(TOP_BUILD)/logs/$(1).log flow/top/$(4).tcl
endef
$(eval $(call top_stage,2_floorplan,$(TOP_NETLIST) $(TOP_VIEWS_STAMP) $(TOP_SYNTH_VIEWS)/views.sum $(TOP_SDC_FUNC),flow/top/floorplan.tcl,floorplan))
$(eval $(call top_stage,3_pins,$(TOP_BUILD)/2_floorplan.odb,flow/top/pins.tcl flow/top/lanes.tcl,pins))
$(eval $(call top_stage,4_pdn,$(TOP_BUILD)/3_pins.odb,flow/top/pdn.tcl,pdn))
$(eval $(call top_stage,4_scan,$(TOP_BUILD)/4_pdn.odb,flow/top/scan.tcl flow/scan.tcl,scan))
$(eval $(call top_stage,5_global_place,$(TOP_BUILD)/4_scan.odb,flow/top/global_place.tcl flow/top/lanes.tcl flow/top/landing.tcl,global_place))
$(eval $(call top_stage,5_stitch,$(TOP_BUILD)/5_global_place.odb,flow/top/stitch.tcl flow/scan.tcl,stitch))
$(eval $(call top_stage,6_detail_place,$(TOP_BUILD)/5_stitch.odb $(TOP_SDC_FUNC),flow/top/detail_place.tcl,detail_place))
$(eval $(call top_stage,7_cts,$(TOP_BUILD)/6_detail_place.odb $(TOP_SDC_FUNC),flow/top/cts.tcl flow/top/tree.tcl flow/top/layout_constraints.tcl,cts))
$(eval $(call top_stage,8_global_route,$(TOP_BUILD)/7_cts.odb $(TOP_SDC_FUNC),flow/top/global_route.tcl flow/top/tree.tcl flow/top/layout_constraints.tcl,global_route))
$(eval $(call top_stage,9_route,$(TOP_BUILD)/8_global_route.odb $(TOP_SDC_FUNC),flow/top/route.tcl flow/top/tree.tcl flow/top/layout_constraints.tcl,route))

$(eval $(call top_stamp,final,$(TOP_BUILD)/9_route.odb flow/top/final.tcl flow/top/tree.tcl flow/top/layout_constraints.tcl $(TOP_COMMON),$(TOP_SETTINGS)))
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v &: $(TOP_BUILD)/stamps/final.sum
	$(TOP_PNR) -log $(TOP_BUILD)/logs/final.log flow/top/final.tcl

# GDS of the top with the partitions' own layout merged in, from the partition built in the same outline
TOP_PIPE_GDS ?= $(TOP_PIPE_BUILD)/final.gds

$(eval $(call top_stamp,gds,$(TOP_BUILD)/final.def flow/top/gds.py $(TOP_VIEWS_STAMP),$(TOP_OUTLINE),$(TOP_PIPE_GDS)))
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/stamps/gds.sum
	env FLOW_HOME=$(FLOW_HOME) PIPE_LEF=$(TOP_LEF) PIPE_GDS=$(TOP_PIPE_GDS) \
		python3 flow/top/gds.py $(TOP_BUILD)/final.def $@.tmp > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }
	@mv -f $@.tmp $@
	@grep '^gds:' $(TOP_BUILD)/logs/gds.log

# ECO on the routed top, written to a folder of its own
# The routed database is hashed into the stamp but is no prerequisite, so that the ECO never starts the route
# or rewrites the files that sign-off reads from the base folder.
TOP_ECO := $(TOP_BUILD)/eco

$(eval $(call top_stamp,eco,flow/top/eco.tcl flow/top/tree.tcl flow/top/layout_constraints.tcl $(TOP_SDC_FUNC) $(TOP_COMMON),$(TOP_SETTINGS),$(TOP_BUILD)/final.odb))
$(TOP_ECO)/final.odb $(TOP_ECO)/final.def $(TOP_ECO)/final.v &: $(TOP_BUILD)/stamps/eco.sum
	@test -s $(TOP_BUILD)/final.odb || { echo "top: no routed database $(TOP_BUILD)/final.odb"; exit 1; }
	@mkdir -p $(TOP_ECO)/logs $(TOP_ECO)/reports
	env $(TOP_ENV) BUILD_DIR=$(TOP_ECO) ECO_SOURCE=$(TOP_BUILD) $(PNR) -log $(TOP_ECO)/logs/eco.log flow/top/eco.tcl

$(eval $(call top_stamp,eco_gds,$(TOP_ECO)/final.def flow/top/gds.py $(TOP_VIEWS_STAMP),$(TOP_OUTLINE),$(TOP_PIPE_GDS)))
$(TOP_ECO)/final.gds: $(TOP_BUILD)/stamps/eco_gds.sum
	env FLOW_HOME=$(FLOW_HOME) PIPE_LEF=$(TOP_LEF) PIPE_GDS=$(TOP_PIPE_GDS) \
		python3 flow/top/gds.py $(TOP_ECO)/final.def $@.tmp > $(TOP_ECO)/logs/gds.log 2>&1 || { tail -20 $(TOP_ECO)/logs/gds.log; exit 1; }
	@mv -f $@.tmp $@
	@grep '^gds:' $(TOP_ECO)/logs/gds.log

# Release 1.1: the spaced entry lines as a metal-only ECO on the routed release 1.0 top, in a folder of its own
# TOP_RELEASE=1.0 leaves the stage out, and sign-off, hand-off and pictures then read release 1.0's layout, which
# the stages above build in either case. The release 1.0 database is a prerequisite, so that the stage takes it
# as the ECO above leaves it.
TOP_RELEASE ?= 1.2
ifeq ($(filter 1.0 1.1 1.2,$(TOP_RELEASE)),)
$(error TOP_RELEASE is 1.0, 1.1 or 1.2, not '$(TOP_RELEASE)')
endif
TOP_ENTRY := $(TOP_BUILD)/entry
TOP_R12 := $(TOP_BUILD)/release12
TOP_LAYOUT := $(if $(filter 1.0,$(TOP_RELEASE)),$(TOP_ECO),$(if $(filter 1.1,$(TOP_RELEASE)),$(TOP_ENTRY),$(TOP_R12)))
# Sign-off reads the layout folder named by its variable layout
TOP_SIGNOFF_VARS := $(if $(filter 1.0,$(TOP_RELEASE)),-D layout=eco,$(if $(filter 1.1,$(TOP_RELEASE)),-D layout=entry))

$(eval $(call top_stamp,entry,$(TOP_ECO)/final.odb flow/top/entry.tcl flow/top/entry_spacing.tcl flow/top/tree.tcl flow/top/layout_constraints.tcl $(TOP_SDC_FUNC) $(TOP_COMMON),$(TOP_SETTINGS)))
$(TOP_ENTRY)/final.odb $(TOP_ENTRY)/final.def $(TOP_ENTRY)/final.v &: $(TOP_BUILD)/stamps/entry.sum
	@mkdir -p $(TOP_ENTRY)/logs $(TOP_ENTRY)/reports
	env $(TOP_ENV) BUILD_DIR=$(TOP_ENTRY) ECO_SOURCE=$(TOP_ECO) $(PNR) -log $(TOP_ENTRY)/logs/entry.log flow/top/entry.tcl

$(eval $(call top_stamp,entry_gds,$(TOP_ENTRY)/final.def flow/top/gds.py $(TOP_VIEWS_STAMP),$(TOP_OUTLINE),$(TOP_PIPE_GDS)))
$(TOP_ENTRY)/final.gds: $(TOP_BUILD)/stamps/entry_gds.sum
	env FLOW_HOME=$(FLOW_HOME) PIPE_LEF=$(TOP_LEF) PIPE_GDS=$(TOP_PIPE_GDS) \
		python3 flow/top/gds.py $(TOP_ENTRY)/final.def $@.tmp > $(TOP_ENTRY)/logs/gds.log 2>&1 || { tail -20 $(TOP_ENTRY)/logs/gds.log; exit 1; }
	@mv -f $@.tmp $@
	@grep '^gds:' $(TOP_ENTRY)/logs/gds.log

# Release 1.2: the spine laid out again from release 1.1's placement, in a folder of its own
# The outline, pins, grid, scan and placement are release 1.1's, whose layout make builds first, since sign-off
# holds the pins and outline to it. The tree, its hold padding and the routes are new, and the entry lines take
# their spaced rule from the first route on.
$(TOP_R12)/6_detail_place.odb: $(TOP_BUILD)/6_detail_place.odb
	@mkdir -p $(@D)
	cp $< $@

# Arguments: the stage's name, the stage before it, the scripts that it reads besides the common ones, the script
# that runs it, and settings for the script
define top12_stage
$(eval $(call top_stamp,release12_$(1),$(2) $(3) $(TOP_COMMON),$(TOP_SETTINGS) $(5)))
$(TOP_R12)/$(1).odb: $(TOP_BUILD)/stamps/release12_$(1).sum
	@mkdir -p $(TOP_R12)/logs $(TOP_R12)/reports
	env $$(TOP_ENV) BUILD_DIR=$(TOP_R12) $(5) $$(PNR) -log $(TOP_R12)/logs/$(1).log flow/top/$(4).tcl
endef
$(eval $(call top12_stage,7_cts,$(TOP_R12)/6_detail_place.odb $(TOP_SDC_FUNC),flow/top/cts_trunk.tcl flow/top/tree.tcl flow/top/layout_constraints.tcl,cts_trunk,RELEASE=1.2))
$(eval $(call top12_stage,8_global_route,$(TOP_R12)/7_cts.odb $(TOP_SDC_FUNC),flow/top/global_route.tcl flow/top/entry_spacing.tcl flow/top/tree.tcl flow/top/layout_constraints.tcl,global_route,RELEASE=1.2))
$(eval $(call top12_stage,9_route,$(TOP_R12)/8_global_route.odb $(TOP_SDC_FUNC),flow/top/route.tcl flow/top/tree.tcl flow/top/layout_constraints.tcl,route,RELEASE=1.2))
$(eval $(call top12_stage,10_recover,$(TOP_R12)/9_route.odb $(TOP_SDC_FUNC),flow/top/recover.tcl flow/top/tree.tcl flow/top/layout_constraints.tcl,recover,RELEASE=1.2))

$(eval $(call top_stamp,release12_final,$(TOP_R12)/10_recover.odb flow/top/final.tcl flow/top/tree.tcl flow/top/layout_constraints.tcl $(TOP_COMMON),$(TOP_SETTINGS)))
$(TOP_R12)/final.odb $(TOP_R12)/final.def $(TOP_R12)/final.v &: $(TOP_BUILD)/stamps/release12_final.sum
	env $(TOP_ENV) BUILD_DIR=$(TOP_R12) FINAL_SOURCE=10_recover $(PNR) -log $(TOP_R12)/logs/final.log flow/top/final.tcl

$(eval $(call top_stamp,release12_gds,$(TOP_R12)/final.def flow/top/gds.py $(TOP_VIEWS_STAMP),$(TOP_OUTLINE),$(TOP_PIPE_GDS)))
$(TOP_R12)/final.gds: $(TOP_BUILD)/stamps/release12_gds.sum
	env FLOW_HOME=$(FLOW_HOME) PIPE_LEF=$(TOP_LEF) PIPE_GDS=$(TOP_PIPE_GDS) \
		python3 flow/top/gds.py $(TOP_R12)/final.def $@.tmp > $(TOP_R12)/logs/gds.log 2>&1 || { tail -20 $(TOP_R12)/logs/gds.log; exit 1; }
	@mv -f $@.tmp $@
	@grep '^gds:' $(TOP_R12)/logs/gds.log

$(TOP_R12)/final.png: $(TOP_R12)/final.def flow/top/picture.tcl
	$(call TOP_PICTURE,$@,$(TOP_R12)/final.def,routed)

# The layout of the release at hand, with its GDS: release 1.0's ECO, release 1.1's entry-line ECO after it, or
# release 1.2's layout, which needs release 1.1's for sign-off's frozen pins and outline
top-eco: $(TOP_LAYOUT)/final.gds $(if $(filter 1.2,$(TOP_RELEASE)),$(TOP_ENTRY)/final.def)

# Feed points of the power grid for sign-off, one file an outline, generated from the grid stage's report
TOP_POWER_TOML := signoff/srh_top$(TOP_SUFFIX).power.toml

.PHONY: top-power-sources
top-power-sources: $(TOP_BUILD)/4_pdn.odb
	@{ echo "# Generated by flow/top/pdn.tcl from the bump pattern of the specification, section Power, and copied by"; \
	   echo "# make top-power-sources TOP_OUTLINE=$(TOP_OUTLINE); do not edit"; \
	   cat $(TOP_BUILD)/reports/power_sources.toml; } > $(TOP_POWER_TOML).new
	@if cmp -s $(TOP_POWER_TOML).new $(TOP_POWER_TOML); then rm -f $(TOP_POWER_TOML).new; echo "top: $(TOP_POWER_TOML) unchanged"; \
	else mv -f $(TOP_POWER_TOML).new $(TOP_POWER_TOML); echo "top: wrote $(TOP_POWER_TOML)"; fi

top-floorplan: $(TOP_BUILD)/4_pdn.odb
top-place: $(TOP_BUILD)/6_detail_place.odb
top-cts: $(TOP_BUILD)/7_cts.odb
top-route: $(TOP_BUILD)/8_global_route.odb
top-final: $(TOP_BUILD)/final.def
top-gds: $(TOP_BUILD)/final.gds

# Pictures of the floorplan, the placement and the routes' congestion, drawn from each stage's DEF
# The placement shows cell density over the die and the cells themselves at the east end.
TOP_PICTURE = env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PIPE_LEF=$(TOP_LEF) \
	PICTURE_DEF=$(2) PICTURE_VIEW=$(3) PICTURE_FILE=$(1) \
	openroad -no_splash -no_init -exit flow/top/picture.tcl > $(TOP_BUILD)/logs/$(notdir $(1:.png=.picture.log)) 2>&1 && test -s $(1)

$(TOP_BUILD)/4_pdn.png: $(TOP_BUILD)/4_pdn.odb flow/top/picture.tcl
	$(call TOP_PICTURE,$@,$(TOP_BUILD)/4_pdn.def,floorplan)

$(TOP_BUILD)/6_detail_place.png: $(TOP_BUILD)/6_detail_place.odb flow/top/picture.tcl
	$(call TOP_PICTURE,$@,$(TOP_BUILD)/6_detail_place.def,density)

$(TOP_BUILD)/6_detail_place_east.png: $(TOP_BUILD)/6_detail_place.odb flow/top/picture.tcl
	$(call TOP_PICTURE,$@,$(TOP_BUILD)/6_detail_place.def,east)

$(TOP_BUILD)/8_global_route.png: $(TOP_BUILD)/8_global_route.odb flow/top/picture.tcl
	$(call TOP_PICTURE,$@,$(TOP_BUILD)/8_global_route.def,congestion)

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def flow/top/picture.tcl
	$(call TOP_PICTURE,$@,$(TOP_BUILD)/final.def,routed)

$(TOP_ECO)/final.png: $(TOP_ECO)/final.def flow/top/picture.tcl
	$(call TOP_PICTURE,$@,$(TOP_ECO)/final.def,routed)

$(TOP_ENTRY)/final.png: $(TOP_ENTRY)/final.def flow/top/picture.tcl
	$(call TOP_PICTURE,$@,$(TOP_ENTRY)/final.def,routed)

top-pictures: $(TOP_BUILD)/4_pdn.png $(TOP_BUILD)/6_detail_place.png $(TOP_BUILD)/6_detail_place_east.png \
	$(TOP_BUILD)/8_global_route.png $(TOP_BUILD)/final.png

# Floorplan and pin checks on the placed top
TOP_CHECK_DB ?= $(TOP_BUILD)/6_detail_place.odb

top-checks: $(TOP_CHECK_DB)
	env CHECK_DB=$(TOP_CHECK_DB) CHECK_SETTINGS=flow/top/setup.tcl $(PNR) scripts/check_top_floorplan.tcl
	env CHECK_DB=$(TOP_CHECK_DB) CHECK_OUTLINE=$(TOP_OUTLINE) $(PNR) scripts/check_pins.tcl

# Each check must fail on its bad case
top-check-cases: $(TOP_CHECK_DB)
	@if env CHECK_DB=$(TOP_CHECK_DB) CHECK_SETTINGS=flow/top/setup.tcl CHECK_EDIT=tests/cases/top_floorplan_bad.tcl \
		$(PNR) scripts/check_top_floorplan.tcl; then echo "top: check_top_floorplan missed its bad case"; exit 1; \
		else echo "top: check_top_floorplan caught its bad case"; fi
	@if env CHECK_DB=$(TOP_CHECK_DB) CHECK_SETTINGS=flow/top/setup.tcl CHECK_EDIT=tests/cases/top_scan_bad.tcl \
		$(PNR) scripts/check_top_floorplan.tcl; then echo "top: check_top_floorplan missed a broken chain"; exit 1; \
		else echo "top: check_top_floorplan caught a broken chain"; fi
	@if env CHECK_DB=$(TOP_CHECK_DB) CHECK_OUTLINE=$(TOP_OUTLINE) CHECK_EDIT=tests/cases/top_pins_bad.tcl \
		$(PNR) scripts/check_pins.tcl; then echo "top: check_pins missed its bad case"; exit 1; \
		else echo "top: check_pins caught its bad case"; fi

# Pins of the reduced outline against the base one
# West, south and east pins must stand where they stood in the base outline, and north pins in its order.
TOP_PIN_TABLE := $(TOP_SYNTH_BUILD)/reports/3_pins.table

top-check-outlines: $(TOP_SYNTH_BUILD)/3_pins.odb $(TOP_SYNTH_BUILD)_reduced/3_pins.odb
	@mkdir -p $(dir $(TOP_PIN_TABLE))
	env CHECK_DB=$(TOP_SYNTH_BUILD)/3_pins.odb CHECK_OUTLINE=base CHECK_TABLE=$(TOP_PIN_TABLE) \
		$(PNR) scripts/check_pins.tcl
	env CHECK_DB=$(TOP_SYNTH_BUILD)_reduced/3_pins.odb CHECK_OUTLINE=reduced CHECK_REFERENCE=$(TOP_PIN_TABLE) \
		$(PNR) scripts/check_pins.tcl
	@if env CHECK_DB=$(TOP_SYNTH_BUILD)_reduced/3_pins.odb CHECK_OUTLINE=reduced CHECK_REFERENCE=$(TOP_PIN_TABLE) \
		CHECK_EDIT=tests/cases/top_pins_bad.tcl $(PNR) scripts/check_pins.tcl; then \
		echo "top: check_pins missed moved pins in the reduced outline"; exit 1; \
		else echo "top: check_pins caught moved pins in the reduced outline"; fi
