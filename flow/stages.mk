# CLOCK TREE, ROUTING AND FINISHING
# ============================================================================
# Same scheme as the stages above: each reads the previous stage's database from build/mud and
# runs again only when a checksum in its stamp changes. The ECO stage repairs what the route
# stage's extracted timing still shows and passes the database on unchanged when nothing is left;
# the patch stage mends its last routing faults (antennas, nets across an SRAM, port buffers) and
# repairs timing once more on extracted parasitics, in sessions of their own; the reroute stage, in
# rounds of its own, tidies the clock leaves that the patch stage split, repairs slew, capacitance and setup
# once more on the patch stage's parasitics and again on its first round's, and routes again the nets with
# router faults, antennas or guides across an SRAM; the electrical stage mends, on the reroute stage's
# parasitics, the nets still over the slew or a capacitance limit.

INPUTS_cts := $(BUILD_DIR)/3_place.odb $(OPENROAD_SETUP) flow/cts.tcl flow/clock_tree.tcl flow/clock_rules.tcl \
    flow/rule_padding.tcl sdc/mud.sdc
INPUTS_grt := $(BUILD_DIR)/4_cts.odb $(OPENROAD_SETUP) flow/route.tcl flow/routed_faults.tcl flow/rule_padding.tcl \
    sdc/mud.sdc
INPUTS_route := $(BUILD_DIR)/5_1_grt.odb $(OPENROAD_SETUP) flow/route.tcl flow/clock_trunk.tcl flow/rule_padding.tcl \
    sdc/mud.sdc
INPUTS_eco := $(BUILD_DIR)/5_route.odb $(OPENROAD_SETUP) flow/eco.tcl flow/clock_tree.tcl flow/eco_route.tcl flow/routed_stage.tcl flow/changed_nets.tcl \
    flow/routed_faults.tcl flow/rule_padding.tcl flow/clock_trunk.tcl sdc/mud.sdc
INPUTS_patch := $(BUILD_DIR)/5_eco.odb $(OPENROAD_SETUP) flow/patch.tcl flow/routed_stage.tcl flow/changed_nets.tcl \
    flow/clock_split.tcl flow/routed_faults.tcl flow/rule_padding.tcl flow/clock_trunk.tcl sdc/mud.sdc
INPUTS_reroute := $(BUILD_DIR)/5_patch.odb $(OPENROAD_SETUP) flow/reroute.tcl flow/changed_nets.tcl \
    flow/routed_faults.tcl flow/clock_orphans.tcl flow/rule_padding.tcl flow/clock_trunk.tcl sdc/mud.sdc
INPUTS_electrical := $(BUILD_DIR)/5_reroute.odb $(OPENROAD_SETUP) flow/electrical.tcl flow/changed_nets.tcl \
    flow/routed_faults.tcl flow/rule_padding.tcl flow/clock_trunk.tcl sdc/mud.sdc
INPUTS_finish := $(BUILD_DIR)/5_electrical.odb $(OPENROAD_SETUP) flow/finish.tcl flow/clock_trunk.tcl sdc/mud.sdc

.PHONY: cts grt route eco patch reroute electrical finish

cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_eco.odb
patch: $(BUILD_DIR)/5_patch.odb
reroute: $(BUILD_DIR)/5_reroute.odb
electrical: $(BUILD_DIR)/5_electrical.odb
finish: $(BUILD_DIR)/6_final.gds

$(STAMP_DIR)/cts.sum: $(BUILD_DIR)/3_place.odb
$(STAMP_DIR)/grt.sum: $(BUILD_DIR)/4_cts.odb
$(STAMP_DIR)/route.sum: $(BUILD_DIR)/5_1_grt.odb
$(STAMP_DIR)/eco.sum: $(BUILD_DIR)/5_route.odb
$(STAMP_DIR)/patch.sum: $(BUILD_DIR)/5_eco.odb
$(STAMP_DIR)/reroute.sum: $(BUILD_DIR)/5_patch.odb
$(STAMP_DIR)/electrical.sum: $(BUILD_DIR)/5_reroute.odb
$(STAMP_DIR)/finish.sum: $(BUILD_DIR)/5_electrical.odb

$(BUILD_DIR)/4_cts.odb: $(STAMP_DIR)/cts.sum
	$(OPENROAD) flow/cts.tcl > $(LOG_DIR)/cts.log 2>&1 || { tail -20 $(LOG_DIR)/cts.log; false; }
	@grep -E '^(STAGE|clock_)' $(LOG_DIR)/cts.log
	@cat $(FLOW_BUILD)/reports/cts_summary.txt

$(BUILD_DIR)/5_1_grt.odb: $(STAMP_DIR)/grt.sum
	ROUTE_STEP=global $(OPENROAD) flow/route.tcl > $(LOG_DIR)/grt.log 2>&1 || { tail -20 $(LOG_DIR)/grt.log; false; }
	@grep -E '^(STAGE|\[INFO GRT-0096\]|detoured nets|nets across)' $(LOG_DIR)/grt.log
	@cat $(FLOW_BUILD)/reports/grt_summary.txt
	@head -2 $(FLOW_BUILD)/reports/grt_routed_slack.txt

# Two sessions: the trunk nets alone, then every net (flow/route.tcl, TRUNK FIRST).
$(BUILD_DIR)/5_route.odb: $(STAMP_DIR)/route.sum
	ROUTE_STEP=trunk $(OPENROAD) flow/route.tcl > $(LOG_DIR)/route_trunk.log 2>&1 || { tail -20 $(LOG_DIR)/route_trunk.log; false; }
	@grep -E '^(STAGE|trunk_first:)' $(LOG_DIR)/route_trunk.log
	ROUTE_STEP=detailed $(OPENROAD) flow/route.tcl > $(LOG_DIR)/route.log 2>&1 || { tail -20 $(LOG_DIR)/route.log; false; }
	@grep -E '^(STAGE|\[INFO DRT-0199\]|trunk_)' $(LOG_DIR)/route.log
	@cat $(FLOW_BUILD)/reports/route_summary.txt

# The repair, then the detailed route in a session of its own. A route session that stops on pins without
# access (exit 3) names them, and the next one takes their nets up again, three sessions at most.
$(BUILD_DIR)/5_eco.odb: $(STAMP_DIR)/eco.sum
	$(OPENROAD) flow/eco.tcl > $(LOG_DIR)/eco.log 2>&1 || { tail -20 $(LOG_DIR)/eco.log; false; }
	@grep -E '^(STAGE|eco:)' $(LOG_DIR)/eco.log
	@rm -f $(FLOW_BUILD)/reports/eco_no_access.txt
	@for attempt in 1 2 3; do \
	    log=$(LOG_DIR)/eco_route_$$attempt.log; \
	    echo "ECO_LOG=$$log $(OPENROAD) flow/eco_route.tcl"; \
	    ECO_LOG=$$log $(OPENROAD) flow/eco_route.tcl > $$log 2>&1; status=$$?; \
	    grep -E '^(STAGE|eco:)' $$log; \
	    [ $$status -eq 3 ] || { [ $$status -eq 0 ] || tail -20 $$log; exit $$status; }; \
	done; \
	echo "eco_route: pins without access after three sessions"; exit 1

$(BUILD_DIR)/5_patch.odb: $(STAMP_DIR)/patch.sum
	PATCH_ROUND=1 $(OPENROAD) flow/patch.tcl > $(LOG_DIR)/patch_1.log 2>&1 || { tail -20 $(LOG_DIR)/patch_1.log; false; }
	@grep -E '^(STAGE|patch:)' $(LOG_DIR)/patch_1.log
	PATCH_ROUND=parasitics $(OPENROAD) flow/patch.tcl > $(LOG_DIR)/patch_parasitics.log 2>&1 || { tail -20 $(LOG_DIR)/patch_parasitics.log; false; }
	@grep -E '^STAGE' $(LOG_DIR)/patch_parasitics.log
	PATCH_ROUND=2 $(OPENROAD) flow/patch.tcl > $(LOG_DIR)/patch_2.log 2>&1 || { tail -20 $(LOG_DIR)/patch_2.log; false; }
	@grep -E '^(STAGE|patch:)' $(LOG_DIR)/patch_2.log

$(BUILD_DIR)/5_reroute.odb: $(STAMP_DIR)/reroute.sum
	REROUTE_ROUND=parasitics $(OPENROAD) flow/reroute.tcl > $(LOG_DIR)/reroute_parasitics.log 2>&1 || { tail -20 $(LOG_DIR)/reroute_parasitics.log; false; }
	@grep -E '^STAGE' $(LOG_DIR)/reroute_parasitics.log
	REROUTE_ROUND=1 $(OPENROAD) flow/reroute.tcl > $(LOG_DIR)/reroute_1.log 2>&1 || { tail -20 $(LOG_DIR)/reroute_1.log; false; }
	@grep -E '^(STAGE|reroute:|clock_orphans:)' $(LOG_DIR)/reroute_1.log
	REROUTE_ROUND=parasitics_2 $(OPENROAD) flow/reroute.tcl > $(LOG_DIR)/reroute_parasitics_2.log 2>&1 || { tail -20 $(LOG_DIR)/reroute_parasitics_2.log; false; }
	@grep -E '^STAGE' $(LOG_DIR)/reroute_parasitics_2.log
	REROUTE_ROUND=2 $(OPENROAD) flow/reroute.tcl > $(LOG_DIR)/reroute_2.log 2>&1 || { tail -20 $(LOG_DIR)/reroute_2.log; false; }
	@grep -E '^(STAGE|reroute:)' $(LOG_DIR)/reroute_2.log

$(BUILD_DIR)/5_electrical.odb: $(STAMP_DIR)/electrical.sum
	ELECTRICAL_ROUND=parasitics $(OPENROAD) flow/electrical.tcl > $(LOG_DIR)/electrical_parasitics.log 2>&1 || { tail -20 $(LOG_DIR)/electrical_parasitics.log; false; }
	@grep -E '^STAGE' $(LOG_DIR)/electrical_parasitics.log
	ELECTRICAL_ROUND=1 $(OPENROAD) flow/electrical.tcl > $(LOG_DIR)/electrical_1.log 2>&1 || { tail -20 $(LOG_DIR)/electrical_1.log; false; }
	@grep -E '^(STAGE|electrical:)' $(LOG_DIR)/electrical_1.log
	ELECTRICAL_ROUND=2 $(OPENROAD) flow/electrical.tcl > $(LOG_DIR)/electrical_2.log 2>&1 || { tail -20 $(LOG_DIR)/electrical_2.log; false; }
	@grep -E '^(STAGE|electrical:)' $(LOG_DIR)/electrical_2.log

FINAL_SPEFS := $(BUILD_DIR)/6_final_ss_100C_1v60.spef $(BUILD_DIR)/6_final_tt_025C_1v80.spef $(BUILD_DIR)/6_final_ff_n40C_1v95.spef

$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.gds $(FINAL_SPEFS) &: $(STAMP_DIR)/finish.sum
	$(OPENROAD) flow/finish.tcl > $(LOG_DIR)/finish.log 2>&1 || { tail -20 $(LOG_DIR)/finish.log; false; }
	@grep -E '^STAGE' $(LOG_DIR)/finish.log
	@cat $(FLOW_BUILD)/reports/final_summary.txt
