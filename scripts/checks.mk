# ----------------------------------------------------------------------------
# OWN CHECKS
# ----------------------------------------------------------------------------
# These measure what sign-off does not: the three manufacturability rules, the clock tree's insertion
# delay, skew and clock-path slew, and a shift through every scan chain. Each runs on the final database
# unless CHECK_DB names another, and each has a bad case that it must reject.

CHECKS_DIR := build/checks
CHECK_DB ?= $(BUILD_DIR)/6_final.odb
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_MODES := func shift
OPENROAD_NOISE := '^(\[|OpenROAD |Features |This program |Components |The NOWIREEXTENSIONATPIN |$$)'

.PHONY: check-rules check-rules-bad check-clocks check-clocks-bad check-scan check-scan-bad

check-rules: $(CHECK_DB)
	@mkdir -p $(CHECKS_DIR)
	MUD_RULES_DB=$(CHECK_DB) $(OPENROAD) scripts/check_rules.tcl 2>&1 | tee $(CHECKS_DIR)/check_rules.log | grep -v -E $(OPENROAD_NOISE)

# The case adds a trunk clock net without the clock rule, with a met2 wire away from its pins, a met3
# wire 0.4 um from another net, and two via pads and a patch on met3 0.35 um from other nets, moves an
# inverter against a padded flop and draws a wire on a reserved met4 track. Each of them must be reported.
check-rules-bad: $(CHECK_DB)
	@mkdir -p $(CHECKS_DIR)
	MUD_RULES_DB=$(CHECK_DB) $(OPENROAD) tests/cases/rules_bad.tcl > $(CHECKS_DIR)/rules_bad.log 2>&1 || { tail -20 $(CHECKS_DIR)/rules_bad.log; false; }
	if MUD_RULES_DB=$(CHECKS_DIR)/rules_bad.odb $(OPENROAD) scripts/check_rules.tcl > $(CHECKS_DIR)/check_rules_bad.log 2>&1; then \
	    echo "check_rules accepted the bad case"; false; \
	fi
	grep -E '^(RULE|FAIL)' $(CHECKS_DIR)/check_rules_bad.log
	missed=0; \
	for pattern in '^rule 1 rule: rules_bad_trunk has no non-default rule' '^rule 1 layer: rules_bad_trunk: met2 ' \
	        '^rule 1 spacing: rules_bad_trunk: met3 wire .* is 0\.400 um from rules_bad_neighbour$$' \
	        '^rule 1 spacing: rules_bad_trunk: met3 via pad .* is 0\.350 um from rules_bad_pad_neighbour$$' \
	        '^rule 1 spacing: rules_bad_trunk: met3 via pad .* is 0\.350 um from rules_bad_generated_neighbour$$' \
	        '^rule 1 spacing: rules_bad_trunk: met3 patch .* is 0\.350 um from rules_bad_patch_neighbour$$' \
	        '^rule 2 abutment: .*sdfxtp.* and .*inv_1\) .* 0\.000 um apart' '^rule 3 wire: rules_bad_track '; do \
	    grep -q -E "$$pattern" $(CHECKS_DIR)/rules/rules_bad.txt || { echo "check_rules missed: $$pattern"; missed=1; }; \
	done; \
	exit $$missed

# One session for each corner and mode. The func session of a corner extracts the routed tree and keeps
# the SPEF for its shift session.
check-clocks: $(CHECK_DB)
	@mkdir -p $(CHECKS_DIR)/clocks
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	    for mode in $(CLOCK_MODES); do \
	        log=$(CHECKS_DIR)/clocks/$$corner.$$mode.log; \
	        MUD_CLOCKS_DB=$(CHECK_DB) MUD_CLOCKS_CORNER=$$corner MUD_CLOCKS_MODE=$$mode \
	            $(OPENROAD) scripts/check_clocks.tcl > $$log 2>&1 || status=1; \
	        grep -v -E $(OPENROAD_NOISE) $$log; echo; \
	    done; \
	done; \
	exit $$status

# The skew limit tightened to 1 ps must fail the slow corner, and so must a flop taken off its clock.
check-clocks-bad: $(CHECK_DB)
	@mkdir -p $(CHECKS_DIR)/clocks
	if MUD_CLOCKS_DB=$(CHECK_DB) MUD_CLOCKS_CORNER=ss_100C_1v60 MUD_CLOCKS_MODE=func MUD_CLOCKS_MAX_SKEW=0.001 \
	        $(OPENROAD) scripts/check_clocks.tcl > $(CHECKS_DIR)/clocks/tight.log 2>&1; then \
	    echo "check_clocks accepted a skew limit of 1 ps"; false; \
	fi
	grep -E '^FAIL' $(CHECKS_DIR)/clocks/tight.log
	grep -q -E '^FAIL   clk: skew .* limit 0\.001$$' $(CHECKS_DIR)/clocks/tight.log
	MUD_CLOCKS_DB=$(CHECK_DB) $(OPENROAD) tests/cases/clock_detached.tcl > $(CHECKS_DIR)/clock_detached.log 2>&1 || { tail -20 $(CHECKS_DIR)/clock_detached.log; false; }
	if MUD_CLOCKS_DB=$(CHECKS_DIR)/clock_detached.odb MUD_CLOCKS_CORNER=tt_025C_1v80 MUD_CLOCKS_MODE=func \
	        $(OPENROAD) scripts/check_clocks.tcl > $(CHECKS_DIR)/clocks/detached.log 2>&1; then \
	    echo "check_clocks accepted a detached clock pin"; false; \
	fi
	grep -E '^FAIL' $(CHECKS_DIR)/clocks/detached.log
	grep -q -E '^FAIL   1 register or SRAM clock pins hang on no clock tree' $(CHECKS_DIR)/clocks/detached.log

check-scan: $(CHECK_DB)
	@mkdir -p $(CHECKS_DIR)
	tclsh scripts/check_scan.tcl $(CHECK_DB) 2>&1 | tee $(CHECKS_DIR)/check_scan.log

# The case opens the scan input of the hundredth flop of chain 3.
check-scan-bad: $(CHECK_DB)
	@mkdir -p $(CHECKS_DIR)
	MUD_SCAN_DB=$(CHECK_DB) $(OPENROAD) tests/cases/scan_cut.tcl > $(CHECKS_DIR)/scan_cut.log 2>&1 || { tail -20 $(CHECKS_DIR)/scan_cut.log; false; }
	if tclsh scripts/check_scan.tcl $(CHECKS_DIR)/scan_cut.odb > $(CHECKS_DIR)/check_scan_bad.log 2>&1; then \
	    echo "check_scan accepted a cut chain"; false; \
	fi
	grep -E '^FAIL' $(CHECKS_DIR)/check_scan_bad.log
	grep -q -E '^FAIL   chain 3: the pattern never comes out' $(CHECKS_DIR)/check_scan_bad.log
