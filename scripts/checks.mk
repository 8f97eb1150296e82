# Netlist checks of scan, reset and timing

include tools/checks_tools.mk

# Outline of the netlists under check, base unless TOP_OUTLINE=reduced
CHECKS_SUFFIX := $(if $(filter reduced,$(TOP_OUTLINE)),_reduced)
CHECKS_BUILD := build/checks$(CHECKS_SUFFIX)
CHECKS_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_MACRO_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
checks_macro_options = $(foreach model,$(CHECKS_MACRO_MODELS),--macro-model $(model))

# Netlists and stitch reports
# Until the partition is routed, its latest stage netlist stands in for final.v.
CHECKS_PIPE_BUILD := build/srh_pipe$(CHECKS_SUFFIX)
CHECKS_PIPE_NETLIST ?= $(firstword $(wildcard $(CHECKS_PIPE_BUILD)/final.v) $(lastword $(sort $(wildcard $(CHECKS_PIPE_BUILD)/[0-9]_*.v))))
# The top netlist is that of the release at hand (TOP_LAYOUT, flow/top/top.mk)
CHECKS_TOP_NETLIST ?= $(TOP_LAYOUT)/final.v
CHECKS_PIPE_STITCH ?= $(CHECKS_PIPE_BUILD)/logs/stitch.log
CHECKS_TOP_STITCH ?= build/srh_top$(CHECKS_SUFFIX)/logs/5_stitch.log

# Parasitics, one file a corner, from each level's sign-off run
CHECKS_PIPE_SPEF_DIR ?= build/signoff/srh_pipe$(CHECKS_SUFFIX)/parasitics
CHECKS_TOP_SPEF_DIR ?= build/signoff/srh_top$(CHECKS_SUFFIX)/parasitics

# Latest top stage for the flat timing trial before the top is routed
CHECKS_TOP_STAGE ?= $(lastword $(sort $(wildcard build/srh_top/[7-9]_*.odb)))
CHECKS_TOP_VIEW ?= build/srh_top/views/base/srh_pipe_SS.lib

.PHONY: checks-pipe checks-top checks-selftest scan-shift-pipe scan-shift-top scan-shift-selftest \
        netlist-xcheck-pipe netlist-xcheck-top netlist-xcheck-selftest flat-timing flat-timing-pipe \
        flat-timing-trial flat-timing-selftest

checks-pipe: scan-shift-pipe netlist-xcheck-pipe flat-timing-pipe
checks-top: scan-shift-top netlist-xcheck-top flat-timing
checks-selftest: scan-shift-selftest netlist-xcheck-selftest flat-timing-selftest

# Show that a check fails on its bad input, and for the expected reason
# Arguments: a description, the log's name, a message the log must hold, and the command.
define checks_expect_failure
@mkdir -p $(CHECKS_BUILD)/selftest
@echo "selftest: $(1) must fail"
@if $(4) > $(CHECKS_BUILD)/selftest/$(2).log 2>&1; then \
    cat $(CHECKS_BUILD)/selftest/$(2).log; echo "selftest: $(1) was not caught"; exit 1; \
elif ! grep -q '$(3)' $(CHECKS_BUILD)/selftest/$(2).log; then \
    tail -5 $(CHECKS_BUILD)/selftest/$(2).log; echo "selftest: $(1) failed without '$(3)'"; exit 1; \
else \
    grep -h 'FAIL\|error at' $(CHECKS_BUILD)/selftest/$(2).log | head -6; \
fi
endef

# Scan shift through every chain
scan_shift = python3 scripts/scan_shift.py --cell-models $(CHECKS_CELL_MODELS) $(checks_macro_options) \
             --simulator '$(CHECKS_SIM)'

scan-shift-pipe:
	$(scan_shift) --netlist '$(CHECKS_PIPE_NETLIST)' --stitch-report srh_pipe=$(CHECKS_PIPE_STITCH) --chains 8 \
	    --work $(CHECKS_BUILD)/scan_pipe

scan-shift-top:
	$(scan_shift) --netlist $(CHECKS_TOP_NETLIST) --netlist '$(CHECKS_PIPE_NETLIST)' \
	    --stitch-report srh_top=$(CHECKS_TOP_STITCH) --stitch-report srh_pipe=$(CHECKS_PIPE_STITCH) --chains 70 \
	    --work $(CHECKS_BUILD)/scan_top

scan-shift-selftest:
	$(call checks_expect_failure,scan shift with two links of chains 2 and 5 swapped,scan_swapped,ends at scan_out\[5\],\
	    $(scan_shift) --netlist '$(CHECKS_PIPE_NETLIST)' --stitch-report srh_pipe=$(CHECKS_PIPE_STITCH) --chains 8 \
	    --swap-links 2 5 --work $(CHECKS_BUILD)/scan_pipe_swapped)
	$(call checks_expect_failure,scan shift with one flop of chain 3 out of shift,scan_enable_low,chain 3: .* misses,\
	    $(scan_shift) --netlist '$(CHECKS_PIPE_NETLIST)' --stitch-report srh_pipe=$(CHECKS_PIPE_STITCH) --chains 8 \
	    --hold-enable 3 in_cfg --work $(CHECKS_BUILD)/scan_pipe_enable_low)
	$(call checks_expect_failure,scan shift on a missing netlist,scan_missing,missing netlist,\
	    $(scan_shift) --netlist $(CHECKS_BUILD)/no_such_netlist.v --stitch-report srh_pipe=$(CHECKS_PIPE_STITCH) \
	    --chains 8 --work $(CHECKS_BUILD)/scan_missing)

# Four-state reset check
netlist_xcheck = python3 scripts/netlist_xcheck.py --cell-models $(CHECKS_CELL_MODELS) $(checks_macro_options) \
                 --simulator '$(CHECKS_SIM)'

netlist-xcheck-pipe:
	$(netlist_xcheck) --netlist '$(CHECKS_PIPE_NETLIST)' --work $(CHECKS_BUILD)/xcheck_pipe

netlist-xcheck-top:
	$(netlist_xcheck) --netlist $(CHECKS_TOP_NETLIST) --netlist '$(CHECKS_PIPE_NETLIST)' --work $(CHECKS_BUILD)/xcheck_top

netlist-xcheck-selftest:
	$(call checks_expect_failure,four-state check with in_valid unknown for a cycle,xcheck_inject,out_valid or out_cfg is unknown,\
	    $(netlist_xcheck) --netlist '$(CHECKS_PIPE_NETLIST)' --work $(CHECKS_BUILD)/xcheck_pipe_inject \
	    --plusarg +inject_x=1)
	$(call checks_expect_failure,four-state check without a reset,xcheck_no_reset,out_valid or out_cfg is unknown,\
	    $(netlist_xcheck) --netlist '$(CHECKS_PIPE_NETLIST)' --work $(CHECKS_BUILD)/xcheck_pipe_no_reset \
	    --plusarg +reset_cycles=0)

# Flat timing, one session for each mode and corner
# Arguments: design, netlist, its SPEF folder, the block's settings, the report folder, and the constraints, in which
# $$mode and $$corner stand for the mode and corner (the design's own constraints if left out).
define flat_timing_runs
@mkdir -p $(5)
@failed=0; for mode in func shift; do for corner in SS FF; do \
    folder=$(5)/$${mode}_$${corner}; mkdir -p $$folder; start=$$(date +%s); \
    if FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_DESIGN=$(1) FLAT_NETLIST=$(2) FLAT_SPEF=$(3)/$$corner.spef \
        FLAT_SDC=$(if $(6),$(6),constraints/$(1).$$mode.sdc) FLAT_REPORTS=$$folder $(4) FLOW_HOME=$(FLOW_HOME) \
        $(CHECKS_STA) scripts/flat_timing.tcl > $$folder/run.log 2>&1; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
    grep '^flat_timing: ' $$folder/run.log | grep -v 'worst crossing' || true; \
    echo "flat_timing: $$mode $$corner $$verdict in $$(( $$(date +%s) - start )) s, log $$folder/run.log"; \
done; done; \
echo "flat_timing: summary"; cat $(5)/*/summary.rpt 2>/dev/null; exit $$failed
endef

flat_block = FLAT_BLOCK=srh_pipe FLAT_BLOCK_NETLIST=$(CHECKS_PIPE_NETLIST) FLAT_BLOCK_SPEF=$(CHECKS_PIPE_SPEF_DIR)/$$corner.spef

# The top is timed with the hand-off's constraints of each corner, whose port budgets count from the clock arrival
# at the top's own registers, as sign-off's do with the partitions' views. The top's constraints read on the flat
# netlist would take the mean arrival over the partitions' registers as well, and so a partition register as the
# reference, 70 ps later than the top's in the reduced outline.
flat-timing:
	$(call flat_timing_runs,srh_top,$(CHECKS_TOP_NETLIST),$(CHECKS_TOP_SPEF_DIR),$(flat_block),$(CHECKS_BUILD)/flat_top,$(HANDOFF_DIR)/srh_top_$$corner.$$mode.sdc)

flat-timing-pipe:
	$(call flat_timing_runs,srh_pipe,$(CHECKS_PIPE_NETLIST),$(CHECKS_PIPE_SPEF_DIR),,$(CHECKS_BUILD)/flat_pipe)

# Trial on the latest top stage, with the top's wires estimated from its global routes
flat-timing-trial:
	@test -n '$(CHECKS_TOP_STAGE)' || { echo "flat_timing: FAIL no top stage from clock tree on"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/trial
	@echo "flat_timing: trial on $(CHECKS_TOP_STAGE)"
	@cp $(CHECKS_TOP_STAGE) $(CHECKS_BUILD)/trial/top_stage.odb
	@STAGE_DB=$(CHECKS_BUILD)/trial/top_stage.odb STAGE_BLOCK_LIB=$(CHECKS_TOP_VIEW) FLOW_HOME=$(FLOW_HOME) \
	    STAGE_NETLIST=$(CHECKS_BUILD)/trial/srh_top.v STAGE_SPEF=$(CHECKS_BUILD)/trial/srh_top.spef \
	    $(CHECKS_STA) scripts/flat_timing_stage.tcl > $(CHECKS_BUILD)/trial/stage.log 2>&1 \
	    || { tail -5 $(CHECKS_BUILD)/trial/stage.log; exit 1; }
	@ln -sf srh_top.spef $(CHECKS_BUILD)/trial/SS.spef
	@ln -sf srh_top.spef $(CHECKS_BUILD)/trial/FF.spef
	$(call flat_timing_runs,srh_top,$(CHECKS_BUILD)/trial/srh_top.v,$(CHECKS_BUILD)/trial,$(flat_block),$(CHECKS_BUILD)/flat_trial)

flat-timing-selftest:
	@mkdir -p $(CHECKS_BUILD)/selftest
	@grep -v '^set_output_delay' constraints/srh_pipe.func.sdc > $(CHECKS_BUILD)/selftest/no_output_delay.sdc
	$(call checks_expect_failure,flat timing on a missing parasitics file,flat_missing_spef,missing parasitics file,\
	    FLAT_MODE=func FLAT_CORNER=SS FLAT_DESIGN=srh_pipe FLAT_NETLIST=$(CHECKS_PIPE_NETLIST) \
	    FLAT_SPEF=$(CHECKS_BUILD)/no_such_corner.spef FLAT_SDC=constraints/srh_pipe.func.sdc \
	    FLAT_REPORTS=$(CHECKS_BUILD)/selftest/flat_missing_spef FLOW_HOME=$(FLOW_HOME) $(CHECKS_STA) scripts/flat_timing.tcl)
	$(call checks_expect_failure,flat timing on a missing netlist,flat_missing_netlist,missing input,\
	    FLAT_MODE=func FLAT_CORNER=SS FLAT_DESIGN=srh_top FLAT_NETLIST=$(CHECKS_BUILD)/no_such_netlist.v \
	    FLAT_SPEF=$(CHECKS_PIPE_SPEF_DIR)/SS.spef FLAT_SDC=constraints/srh_top.func.sdc \
	    FLAT_REPORTS=$(CHECKS_BUILD)/selftest/flat_missing_netlist FLOW_HOME=$(FLOW_HOME) $(CHECKS_STA) scripts/flat_timing.tcl)
	$(call checks_expect_failure,flat timing on outputs without a delay,flat_unconstrained,endpoints unconstrained,\
	    FLAT_MODE=func FLAT_CORNER=SS FLAT_DESIGN=srh_pipe FLAT_NETLIST=$(CHECKS_PIPE_NETLIST) \
	    FLAT_SPEF=$(CHECKS_PIPE_SPEF_DIR)/SS.spef FLAT_SDC=$(CHECKS_BUILD)/selftest/no_output_delay.sdc \
	    FLAT_REPORTS=$(CHECKS_BUILD)/selftest/flat_unconstrained FLOW_HOME=$(FLOW_HOME) $(CHECKS_STA) scripts/flat_timing.tcl)
