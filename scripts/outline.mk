# Outline comparison record

# Sign-off runs and layout folders of both outlines
# The base top's run is build/signoff/srh_top once make signoff has run; point these at other runs to compare them.
OUTLINE_BUILD ?= build
OUTLINE_PIPE_BASE_RUN ?= $(OUTLINE_BUILD)/signoff/srh_pipe
OUTLINE_PIPE_REDUCED_RUN ?= $(OUTLINE_BUILD)/signoff/srh_pipe_reduced
OUTLINE_TOP_BASE_RUN ?= $(OUTLINE_BUILD)/signoff/srh_top
OUTLINE_TOP_REDUCED_RUN ?= $(OUTLINE_BUILD)/signoff/srh_top_reduced
OUTLINE_PIPE_BASE_BUILD ?= $(OUTLINE_BUILD)/srh_pipe
OUTLINE_PIPE_REDUCED_BUILD ?= $(OUTLINE_BUILD)/srh_pipe_reduced
OUTLINE_TOP_BASE_BUILD ?= $(OUTLINE_BUILD)/srh_top
OUTLINE_TOP_REDUCED_BUILD ?= $(OUTLINE_BUILD)/srh_top_reduced
OUTLINE_TOP_SYNTH ?= $(OUTLINE_TOP_BASE_BUILD)/1_synth.v

# Logs of the kept-edge checks, from make outline-pins
OUTLINE_WORK := build/outline
OUTLINE_TOP_CHECK_LOG ?= $(OUTLINE_WORK)/top-check-outlines.log
OUTLINE_PIPE_CHECK_LOG ?= $(OUTLINE_PIPE_REDUCED_BUILD)/logs/check_outline.log
OUTLINE_RECORD ?= runs/outline-change-01.rst

# Arguments: the base and reduced sign-off runs of the partition, then of the top, and the record
compare_outlines = python3 scripts/compare_outlines.py \
    --pipe-base-run $(1) --pipe-reduced-run $(2) --top-base-run $(3) --top-reduced-run $(4) \
    --pipe-base-build $(OUTLINE_PIPE_BASE_BUILD) --pipe-reduced-build $(OUTLINE_PIPE_REDUCED_BUILD) \
    --top-base-build $(OUTLINE_TOP_BASE_BUILD) --top-reduced-build $(OUTLINE_TOP_REDUCED_BUILD) \
    --pipe-base-overflow "$$base" --pipe-reduced-overflow "$$reduced" \
    --top-synth $(OUTLINE_TOP_SYNTH) --top-layout $(notdir $(TOP_LAYOUT)) \
    --top-check-log $(OUTLINE_TOP_CHECK_LOG) --pipe-check-log $(OUTLINE_PIPE_CHECK_LOG) --output $(5)

# Read the partitions' overflow from their global-route logs; a log without it stops the target
outline_overflow = base=$$($(PNR_OVERFLOW) $(OUTLINE_PIPE_BASE_BUILD)/logs/grt.log) \
    || { echo "compare_outlines: FAIL no overflow in $(OUTLINE_PIPE_BASE_BUILD)/logs/grt.log"; exit 1; }; \
    reduced=$$($(PNR_OVERFLOW) $(OUTLINE_PIPE_REDUCED_BUILD)/logs/grt.log) \
    || { echo "compare_outlines: FAIL no overflow in $(OUTLINE_PIPE_REDUCED_BUILD)/logs/grt.log"; exit 1; }

.PHONY: outline-pins outline-record outline-record-selftest

# Run both kept-edge checks and keep their output for the record
outline-pins:
	@mkdir -p $(OUTLINE_WORK)
	$(MAKE) --no-print-directory top-check-outlines 2>&1 | tee $(OUTLINE_TOP_CHECK_LOG)
	$(MAKE) --no-print-directory pipe-check-outline PIPE_OUTLINE=reduced

outline-record:
	@mkdir -p $(OUTLINE_WORK)
	@$(outline_overflow); \
	$(call compare_outlines,$(OUTLINE_PIPE_BASE_RUN),$(OUTLINE_PIPE_REDUCED_RUN),$(OUTLINE_TOP_BASE_RUN),$(OUTLINE_TOP_REDUCED_RUN),$(OUTLINE_RECORD))

# Show that the record fails on each bad input, and for the expected reason
# Arguments: a description, the case's name, a message the log must hold, then the partition and top runs.
define outline_expect_failure
@mkdir -p $(OUTLINE_WORK)/selftest
@echo "selftest: $(1) must fail"
@$(outline_overflow); $(3) \
if $(call compare_outlines,$(4),$(5),$(6),$(7),$(OUTLINE_WORK)/selftest/$(2).rst) > $(OUTLINE_WORK)/selftest/$(2).log 2>&1; then \
    cat $(OUTLINE_WORK)/selftest/$(2).log; echo "selftest: $(1) was not caught"; exit 1; \
elif ! grep -q '$(8)' $(OUTLINE_WORK)/selftest/$(2).log; then \
    tail -5 $(OUTLINE_WORK)/selftest/$(2).log; echo "selftest: $(1) failed without '$(8)'"; exit 1; \
else \
    grep -h 'FAIL' $(OUTLINE_WORK)/selftest/$(2).log; \
fi
endef

OUTLINE_BAD_RUN := $(OUTLINE_WORK)/selftest/missing_figure

outline-record-selftest:
	@mkdir -p $(OUTLINE_BAD_RUN)
	@cp tests/cases/outline_missing_figure.json $(OUTLINE_BAD_RUN)/report.json
	$(call outline_expect_failure,record on a run without its FF hold slack,missing_figure,,\
	    $(OUTLINE_PIPE_BASE_RUN),$(OUTLINE_BAD_RUN),$(OUTLINE_TOP_BASE_RUN),$(OUTLINE_TOP_REDUCED_RUN),\
	    has no figure hold_slack_func_FF_ns)
	$(call outline_expect_failure,record on a missing run,missing_run,,\
	    $(OUTLINE_PIPE_BASE_RUN),$(OUTLINE_PIPE_REDUCED_RUN),$(OUTLINE_TOP_BASE_RUN),$(OUTLINE_WORK)/selftest/no_such_run,\
	    missing file)
	$(call outline_expect_failure,record without the partition overflow,missing_overflow,reduced="";,\
	    $(OUTLINE_PIPE_BASE_RUN),$(OUTLINE_PIPE_REDUCED_RUN),$(OUTLINE_TOP_BASE_RUN),$(OUTLINE_TOP_REDUCED_RUN),\
	    not a count of tracks)
	@echo "selftest: every bad outline input was caught"
