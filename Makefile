SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# ============================================================================
# FLOW
# ============================================================================
# Each stage reads the previous stage's result and writes its own under build/mud.
# A stage runs again only when the content of one of its inputs changes: every stage
# depends on a stamp holding the checksums of its inputs, and the stamp is rewritten
# only when a checksum differs.

DESIGN := mud
BUILD_DIR := build/$(DESIGN)
FLOW_BUILD := build/flow
STAMP_DIR := $(FLOW_BUILD)/stamps
LOG_DIR := $(FLOW_BUILD)/logs
KIT_DIR := build/kit

OPENROAD := openroad -no_init -exit
YOSYS := yosys
MUD_RTL ?= $(sort $(wildcard rtl/*.sv))
export MUD_RTL

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
KIT_VIEWS := $(KIT_DIR)/$(SRAM).lef $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib
FLOW_SETUP := flow/setup.tcl
OPENROAD_SETUP := $(FLOW_SETUP) flow/open.tcl

INPUTS_kit := flow/kit_views.tcl $(FLOW_SETUP)
INPUTS_synth := $(MUD_RTL) flow/synth.tcl flow/abc_delay.script $(FLOW_SETUP) $(KIT_VIEWS)
INPUTS_floorplan := $(BUILD_DIR)/1_synth.v $(OPENROAD_SETUP) flow/floorplan.tcl flow/scan_replace.tcl \
    flow/macros.tcl flow/pins.tcl flow/mud.pins flow/pdn.tcl flow/rule_tracks.tcl flow/reserved_tracks.tcl sdc/mud.sdc $(KIT_VIEWS)
INPUTS_gpl := $(BUILD_DIR)/2_floorplan.odb $(OPENROAD_SETUP) flow/global_place.tcl flow/channel_blockages.tcl \
    flow/anchor_registers.tcl flow/scan_stitch.tcl flow/scan_enable.tcl flow/rule_padding.tcl sdc/mud.sdc
INPUTS_place := $(BUILD_DIR)/3_1_global_place.odb $(OPENROAD_SETUP) flow/place.tcl flow/anchor_registers.tcl \
    flow/rule_padding.tcl flow/report_paths.tcl sdc/mud.sdc

.PHONY: kit synth floorplan gpl place ci-flow check-floorplan check-floorplan-bad clean-flow FORCE

kit: $(KIT_VIEWS)
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
gpl: $(BUILD_DIR)/3_1_global_place.odb
place: $(BUILD_DIR)/3_place.odb

$(STAMP_DIR)/synth.sum: $(KIT_VIEWS)
$(STAMP_DIR)/floorplan.sum: $(BUILD_DIR)/1_synth.v $(KIT_VIEWS)
$(STAMP_DIR)/gpl.sum: $(BUILD_DIR)/2_floorplan.odb
$(STAMP_DIR)/place.sum: $(BUILD_DIR)/3_1_global_place.odb

$(STAMP_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(KIT_VIEWS) &: $(STAMP_DIR)/kit.sum
	@mkdir -p $(LOG_DIR)
	tclsh flow/kit_views.tcl > $(LOG_DIR)/kit.log 2>&1 || { cat $(LOG_DIR)/kit.log; false; }

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth.sum
	@mkdir -p $(LOG_DIR)
	$(YOSYS) -q -l $(LOG_DIR)/synth.log -c flow/synth.tcl > /dev/null || { tail -20 $(LOG_DIR)/synth.log; false; }
	@grep -m1 -E '^ +[0-9]+ .* cells$$' $(FLOW_BUILD)/reports/synth_stat.txt

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sum
	$(OPENROAD) flow/floorplan.tcl > $(LOG_DIR)/floorplan.log 2>&1 || { tail -20 $(LOG_DIR)/floorplan.log; false; }
	@grep -E '^(outline|STAGE)' $(LOG_DIR)/floorplan.log

$(BUILD_DIR)/3_1_global_place.odb: $(STAMP_DIR)/gpl.sum
	$(OPENROAD) flow/global_place.tcl > $(LOG_DIR)/gpl.log 2>&1 || { tail -20 $(LOG_DIR)/gpl.log; false; }
	@grep -E '^(STAGE|scan_stitch|anchor_registers)' $(LOG_DIR)/gpl.log

$(BUILD_DIR)/3_place.odb: $(STAMP_DIR)/place.sum
	$(OPENROAD) flow/place.tcl > $(LOG_DIR)/place.log 2>&1 || { tail -20 $(LOG_DIR)/place.log; false; }
	@grep -E '^(STAGE|anchor_registers)' $(LOG_DIR)/place.log
	@cat $(FLOW_BUILD)/reports/place_slack.txt

include flow/stages.mk

# ----------------------------------------------------------------------------
# FLOW CHECKS
# ----------------------------------------------------------------------------
# ci-flow runs synthesis, floorplan and global placement with the scan stitch, each of which stops
# on an unconstrained endpoint, an SDC query that matches nothing or an unconnected supply, and then
# holds the globally placed design to the floorplan and scan targets. Legalization and repair (the
# place stage) are left to the full flow.

ci-flow: gpl check-floorplan check-floorplan-bad

check-floorplan: $(BUILD_DIR)/3_1_global_place.odb
	MUD_CHECK_DB=$(BUILD_DIR)/3_1_global_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log | grep -E '^(CHECK|FAIL|PASS)'

# The case moves a macro against the core edge, turns another, puts a pin on the wrong
# edge and moves a scan pin 300 um from its chain's end: the check must reject each of the four. A second case widens the die by one site,
# off the outline that RTL freeze fixed.
check-floorplan-bad: $(BUILD_DIR)/3_1_global_place.odb
	$(OPENROAD) tests/cases/floorplan_bad.tcl > $(LOG_DIR)/floorplan_bad.log 2>&1 || { tail -20 $(LOG_DIR)/floorplan_bad.log; false; }
	if MUD_CHECK_DB=$(FLOW_BUILD)/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan accepted the bad case"; false; \
	else \
	    grep -E '^FAIL' $(LOG_DIR)/check_floorplan_bad.log; \
	    for check in macro_channels macro_orientation pin_edges scan_pins; do \
	        grep -q "^CHECK $$check: FAIL" $(LOG_DIR)/check_floorplan_bad.log || { echo "check_floorplan missed the bad case's $$check"; exit 1; }; \
	    done; \
	fi
	$(OPENROAD) tests/cases/outline_bad.tcl > $(LOG_DIR)/outline_bad.log 2>&1 || { tail -20 $(LOG_DIR)/outline_bad.log; false; }
	if MUD_CHECK_DB=$(FLOW_BUILD)/outline_bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_outline_bad.log 2>&1; then \
	    echo "check_floorplan accepted a die off the frozen outline"; false; \
	else \
	    grep -E '^FAIL   die' $(LOG_DIR)/check_outline_bad.log; \
	    grep -q "^CHECK frozen_outline: FAIL" $(LOG_DIR)/check_outline_bad.log || { echo "check_floorplan missed the frozen outline"; exit 1; }; \
	fi

clean-flow:
	rm -rf $(BUILD_DIR) $(FLOW_BUILD)/stamps $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs $(KIT_DIR)

# ============================================================================
# CONTINUOUS INTEGRATION
# ============================================================================
# The test command of the README. Sign-off's function checks, the model's own
# checks, the four-state simulation, the flow through global placement with its checks,
# and sign-off's early run on the globally placed database.

SIGNOFF := signoff run signoff/mud.toml -j 4

.PHONY: ci ci-function ci-model ci-xcheck ci-early

# The function checks (mutants take most of their time) and the flow run side by side.
ci:
	$(MAKE) --no-print-directory -j 3 ci-function ci-model ci-xcheck ci-flow ci-early

ci-function:
	signoff run signoff/mud.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/function

ci-model:
	python3 model/mud_model.py check tests/cases/k*.hex
	python3 model/check_float.py
	@mkdir -p $(LOG_DIR)
	if python3 model/check_float.py --corrupt-seed > $(LOG_DIR)/check_float_bad.log 2>&1; then \
	    echo "check_float accepted a corrupted seed table"; false; \
	fi

# The second run leaves the core reset unapplied and must fail.
ci-xcheck:
	tests/xcheck/run.sh
	@mkdir -p $(LOG_DIR)
	if tests/xcheck/run.sh -DXCHECK_NO_CORE_RESET > $(LOG_DIR)/xcheck_bad.log 2>&1; then \
	    echo "the four-state check accepted a missing core reset"; false; \
	fi

# One sign-off run at a time.
ci-early: $(BUILD_DIR)/3_1_global_place.odb | ci-function
	$(SIGNOFF) --early $(BUILD_DIR)/3_1_global_place.odb --out build/signoff/early

# ============================================================================
# RECORDS
# ============================================================================
# runs/layout.png is made from the newest database given by PICTURE_DB.
# runs/signoff.csv is written by a full sign-off run with --record (make record), and the run's record
# check compares later runs with it.

PICTURE_DB ?= $(BUILD_DIR)/3_place.odb

.PHONY: picture record

record: $(BUILD_DIR)/6_final.gds
	$(SIGNOFF) --record

picture:
	@mkdir -p $(FLOW_BUILD)
	PICTURE_DB=$(PICTURE_DB) PICTURE_DUMP=$(FLOW_BUILD)/picture.txt $(OPENROAD) flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	python3 flow/picture.py $(FLOW_BUILD)/picture.txt runs/layout.png

include scripts/checks.mk
include flow/views.mk

# ============================================================================
# SIGN-OFF
# ============================================================================
# The whole flow to GDS, the full sign-off run, the project's own checks on the final database
# and the hand-off views with their checks. Every part runs, and the target fails if any of them failed. The full run records its
# figures in runs/signoff.csv, and runs eight checks at a time, since nothing else runs beside it.

SIGNOFF_FULL := signoff run signoff/mud.toml -j 8 --record

.PHONY: signoff

signoff: $(BUILD_DIR)/6_final.gds
	@status=0; \
	$(SIGNOFF_FULL) || status=1; \
	for target in ci-model ci-xcheck check-rules check-rules-bad check-clocks check-clocks-bad check-scan check-scan-bad \
	        views check-lef-bad check-liberty-bad; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
