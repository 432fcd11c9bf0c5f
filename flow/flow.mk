# Physical design flow

QM_DESIGN ?= design.json
QM_BUILD ?= build/qm
FLOW_THREADS ?= 4
FLOW_VTS ?= LVT RVT SLVT

# Read the top, sources and clocks from the design description
qm_field = $(shell python3 -c 'import json; d = json.load(open("$(QM_DESIGN)")); print(" ".join(str(v) for v in $(1)))' 2>/dev/null)
QM_TOP := $(call qm_field,[d["top"]])
QM_RTL := $(call qm_field,d["files"])
QM_INC := $(call qm_field,d.get("inc") or [])
QM_DEFINES := $(call qm_field,d.get("defines") or [])
QM_CLOCKS := $(call qm_field,[c["port"] for c in d["clocks"]])

export QM_TOP QM_BUILD QM_RTL QM_INC QM_DEFINES QM_CLOCKS FLOW_THREADS FLOW_VTS

QM_SETUP := flow/setup.tcl flow/dont_use.tcl
QM_SDC := flow/queue_manager.sdc
QM_OPENROAD = QT_QPA_PLATFORM=offscreen FLOW_THREADS=$(STAGE_THREADS) openroad -exit -no_init -no_splash -threads $(STAGE_THREADS) -log $(QM_BUILD)/logs/$(basename $(@F)).log

# Pin each stage's thread count, since a stage repeats exactly only at a fixed count
# Private, or the stages that a later stage needs would inherit its count
STAGE_THREADS := 4
$(QM_BUILD)/4_cts.odb $(QM_BUILD)/5_2_global_repair.odb $(QM_BUILD)/5_3_eco_repair.odb $(QM_BUILD)/final.odb $(QM_BUILD)/final.gds: private STAGE_THREADS := 6
# Twelve for the two detailed routes: the full one took 44 minutes for its first pass at twelve and peaked at 34 GB,
# about what eight took in memory
$(QM_BUILD)/5_3_eco.odb $(QM_BUILD)/5_4_eco_routed.odb $(QM_BUILD)/5_5_eco_routed.odb: private STAGE_THREADS := 12

# Track content, not time: a stage runs again only when one of its inputs changed
qm_hash = $(addprefix $(QM_BUILD)/hash/,$(addsuffix .sha256,$(1)))

$(QM_BUILD)/hash/%.sha256: % qm_force
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

.PHONY: qm_force route_patch route_patch_case synth floorplan place cts global_route route eco eco_routed eco_routed_2 eco_vt finish signoff clock_report clock_report_case qm_design check_floorplan check_floorplan_cases pin_order_case
qm_force:

qm_design:
	@test -n "$(QM_TOP)" || { echo "flow: $(QM_DESIGN) is missing or has no top"; exit 1; }

synth: $(QM_BUILD)/synth.v
floorplan: $(QM_BUILD)/2_2_power.odb
place: $(QM_BUILD)/3_place.odb
cts: $(QM_BUILD)/4_cts.odb
global_route: $(QM_BUILD)/5_2_global_repair.odb
eco: $(QM_BUILD)/5_3_eco_repair.odb
route: $(QM_BUILD)/5_3_eco.odb
eco_routed: $(QM_BUILD)/5_4_eco_routed.odb
eco_routed_2: $(QM_BUILD)/5_5_eco_routed.odb
eco_vt: $(QM_BUILD)/5_6_vt.odb
route_patch: $(QM_BUILD)/5_7_patch.odb
finish: $(QM_BUILD)/final.gds

# Run Yosys on one thread: its parallel passes once aborted a clean CI run with heap corruption
# Hash only the fields of the design description that synthesis reads, so a change of the bench runs keeps the build
QM_FLOW_DESIGN := $(QM_BUILD)/flow_design.json

$(QM_FLOW_DESIGN): $(QM_DESIGN) qm_force
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(json.dumps({k: d.get(k) for k in ("top", "files", "inc", "defines", "clocks")}, indent=1))' $< > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(QM_BUILD)/synth.v: $(call qm_hash,$(QM_FLOW_DESIGN) $(QM_RTL) $(QM_SETUP) flow/synthesis.tcl) | qm_design
	@mkdir -p $(QM_BUILD)/logs
	YOSYS_MAX_THREADS=1 yosys -q -l $(QM_BUILD)/logs/1_synth.log -c flow/synthesis.tcl

$(QM_BUILD)/2_1_floorplan.odb: $(call qm_hash,$(QM_BUILD)/synth.v $(QM_SETUP) $(QM_SDC) flow/floorplan.tcl flow/pin_order.tcl flow/pin_order.txt flow/scan.tcl)
	@mkdir -p $(QM_BUILD)/logs
	$(QM_OPENROAD) flow/floorplan.tcl

$(QM_BUILD)/2_2_power.odb: $(call qm_hash,$(QM_BUILD)/2_1_floorplan.odb $(QM_SETUP) flow/power.tcl)
	$(QM_OPENROAD) flow/power.tcl

$(QM_BUILD)/3_place.odb: $(call qm_hash,$(QM_BUILD)/2_2_power.odb $(QM_SETUP) $(QM_SDC) flow/place.tcl flow/scan.tcl)
	$(QM_OPENROAD) flow/place.tcl

$(QM_BUILD)/4_cts.odb: $(call qm_hash,$(QM_BUILD)/3_place.odb $(QM_SETUP) $(QM_SDC) flow/cts.tcl)
	$(QM_OPENROAD) flow/cts.tcl

$(QM_BUILD)/5_2_global_repair.odb: $(call qm_hash,$(QM_BUILD)/4_cts.odb $(QM_SETUP) $(QM_SDC) flow/route.tcl)
	$(QM_OPENROAD) flow/route.tcl

# Balance the clock branches and repair again, then route globally and in detail
$(QM_BUILD)/5_3_eco_repair.odb: $(call qm_hash,$(QM_BUILD)/5_2_global_repair.odb $(QM_SETUP) $(QM_SDC) flow/eco.tcl)
	$(QM_OPENROAD) flow/eco.tcl

$(QM_BUILD)/5_3_eco.odb: $(call qm_hash,$(QM_BUILD)/5_3_eco_repair.odb $(QM_SETUP) $(QM_SDC) flow/eco_route.tcl)
	$(QM_OPENROAD) flow/eco_route.tcl

# Repair on the routed design's extracted wires and route the changed nets
$(QM_BUILD)/5_4_eco_routed.odb: $(call qm_hash,$(QM_BUILD)/5_3_eco.odb $(QM_SETUP) $(QM_SDC) flow/eco_routed.tcl flow/eco_routed_1.tcl)
	$(QM_OPENROAD) flow/eco_routed_1.tcl

# Repair once more on the first pass's extracted wires, where its new nets are routed
$(QM_BUILD)/5_5_eco_routed.odb: $(call qm_hash,$(QM_BUILD)/5_4_eco_routed.odb $(QM_SETUP) $(QM_SDC) flow/eco_routed.tcl flow/eco_routed_2.tcl)
	$(QM_OPENROAD) flow/eco_routed_2.tcl

# Threshold-voltage swaps on the extracted wires, which need no route: three rounds, each timed afresh, then a report
QM_OPENROAD_LOG = QT_QPA_PLATFORM=offscreen FLOW_THREADS=$(STAGE_THREADS) openroad -exit -no_init -no_splash -threads $(STAGE_THREADS) -log
$(QM_BUILD)/5_6_vt.odb: $(call qm_hash,$(QM_BUILD)/5_5_eco_routed.odb $(QM_SETUP) $(QM_SDC) flow/eco_vt.tcl)
	VT_IN=5_5_eco_routed VT_OUT=5_6_vt_1 VT_ROUND=1 $(QM_OPENROAD_LOG) $(QM_BUILD)/logs/5_6_vt_1.log flow/eco_vt.tcl
	VT_IN=5_6_vt_1 VT_OUT=5_6_vt_2 VT_ROUND=2 $(QM_OPENROAD_LOG) $(QM_BUILD)/logs/5_6_vt_2.log flow/eco_vt.tcl
	VT_IN=5_6_vt_2 VT_OUT=5_6_vt_3 VT_ROUND=3 $(QM_OPENROAD_LOG) $(QM_BUILD)/logs/5_6_vt_3.log flow/eco_vt.tcl
	VT_IN=5_6_vt_3 VT_ROUND=4 VT_REPORT=1 $(QM_OPENROAD_LOG) $(QM_BUILD)/logs/5_6_vt_report.log flow/eco_vt.tcl
	cp $(QM_BUILD)/5_6_vt_3.odb $@

# Hand edits of routed wires at sign-off's routing markers, listed in flow/route_patch.txt, checked around each
$(QM_BUILD)/5_7_patch.odb: $(call qm_hash,$(QM_BUILD)/5_6_vt.odb $(QM_SETUP) flow/route_patch.tcl flow/route_detail.tcl flow/route_patch.txt)
	PATCH_IN=$(QM_BUILD)/5_6_vt.odb PATCH_OUT=$@ PATCH_LIST=flow/route_patch.txt PATCH_STAGE=5_7_patch PATCH_REPORTS=$(QM_BUILD)/reports \
	  $(QM_OPENROAD) flow/route_patch.tcl

# Show the routing patch failing on a list with a line that it cannot read
# The markers-only case holds markers of the layout of RTL 666d6cf, so it runs only on that layout
route_patch_case: $(QM_BUILD)/5_6_vt.odb
	@mkdir -p $(QM_BUILD)/cases
	@for case in route_patch_unparsed; do \
	  if PATCH_IN=$< PATCH_OUT=$(QM_BUILD)/cases/$$case.odb PATCH_LIST=tests/cases/$$case.txt PATCH_STAGE=$$case PATCH_REPORTS=$(QM_BUILD)/cases \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/route_patch.tcl > $(QM_BUILD)/cases/$$case.log 2>&1; then \
	    echo "route_patch_case: FAIL, the stage passed on tests/cases/$$case.txt"; exit 1; \
	  else grep -E "unparsed line|markers on listed" $(QM_BUILD)/cases/$$case.log || exit 1; fi; \
	done; echo "route_patch_case: the stage fails on the bad list, as it should"

# The final database, DEF, parasitics and GDS come from one stage
$(QM_BUILD)/final.odb $(QM_BUILD)/final.gds &: $(call qm_hash,$(QM_BUILD)/5_7_patch.odb $(QM_SETUP) $(QM_SDC) flow/finish.tcl flow/stream.tcl)
	$(QM_OPENROAD) flow/finish.tcl

# Skew and insertion delay of the register trees and the SLVT share, on the routed design
clock_report: $(QM_BUILD)/final.odb
	CHECK_DESIGN=$< QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) scripts/clock_report.tcl

# Show the clock check failing on a design without a routed tree and its parasitics
clock_report_case: $(QM_BUILD)/3_place.odb
	@mkdir -p $(QM_BUILD)/cases
	@if CHECK_DESIGN=$< QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash scripts/clock_report.tcl > $(QM_BUILD)/cases/clock_report.log 2>&1; then \
	  echo "clock_report_case: FAIL, clock_report passed on $<"; exit 1; \
	else grep FAIL $(QM_BUILD)/cases/clock_report.log; echo "clock_report_case: clock_report fails on $<, as it should"; fi

# Build both levels and the hand-off views, run each level's sign-off and the project's own checks; fail if any failed
# The frozen design's checks come first, then the kit-update ECO from its final database, then the views of the ECO.
# A failing level does not stop the next, so one run gives every verdict.
# Give SIGNOFF_FLAGS=--record to write both levels' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_MAKE = $(MAKE) --no-print-directory QM_BUILD=$(QM_BUILD) FLOW_THREADS=$(FLOW_THREADS) SIGNOFF_CORES=$(SIGNOFF_CORES)
signoff: $(QM_BUILD)/final.gds $(QM_BUILD)/final.odb
	@status=0; \
	signoff run $(CONFIG) -D build=$(QM_BUILD) --out $(QM_BUILD)/signoff/full -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF_MAKE) check_floorplan clock_report || status=1; \
	$(SIGNOFF_MAKE) scan_flush SCAN_DB=$(QM_BUILD)/final.odb || status=1; \
	$(SIGNOFF_MAKE) eco_kit || status=1; \
	if test -f $(QM_BUILD)/eco/final.gds; then \
	  $(SIGNOFF_MAKE) signoff_eco SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	  $(SIGNOFF_MAKE) handoff || status=1; \
	else echo "signoff: the ECO database was not built, so its sign-off and the hand-off views did not run"; status=1; fi; \
	exit $$status

# Hold the placed design and the flow settings to the floorplan and scan targets
QM_CHECK = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# The starting utilization is read from the floorplan's database, beside the placed one
check_floorplan: $(QM_BUILD)/3_place.odb
	CHECK_DESIGN=$< $(QM_CHECK)

# Show the check failing on a settings file, a placed DEF, an outline and a grid that miss the targets
QM_CASE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash
check_floorplan_cases: $(QM_BUILD)/3_place.odb
	@mkdir -p $(QM_BUILD)/cases
	@echo "case: settings off target"
	@CHECK_DESIGN=$< CHECK_SETTINGS=tests/cases/floorplan_bad_settings.tcl $(QM_CHECK) > $(QM_BUILD)/cases/bad_settings.log 2>&1; \
	  status=$$?; grep -E "FAIL|Error" $(QM_BUILD)/cases/bad_settings.log; \
	  test $$status -ne 0 && grep -q "^settings .*FAIL" $(QM_BUILD)/cases/bad_settings.log && grep -q "^layers .*FAIL" $(QM_BUILD)/cases/bad_settings.log
	@echo "case: rotated macro and a pin on the wrong side"
	@CASE_INPUT=$< CASE_OUTPUT=$(QM_BUILD)/cases/bad_placement.def $(QM_CASE) tests/cases/floorplan_bad_placement.tcl > $(QM_BUILD)/cases/bad_placement_edit.log 2>&1
	@CHECK_DESIGN=$(QM_BUILD)/cases/bad_placement.def CHECK_FLOORPLAN=$(QM_BUILD)/2_1_floorplan.odb $(QM_CHECK) > $(QM_BUILD)/cases/bad_placement.log 2>&1; \
	  status=$$?; grep -E "FAIL|Error" $(QM_BUILD)/cases/bad_placement.log; \
	  test $$status -ne 0 && grep -q "^macros .*FAIL" $(QM_BUILD)/cases/bad_placement.log && grep -q "^pins .*FAIL" $(QM_BUILD)/cases/bad_placement.log
	@echo "case: outline sized before the scan swap"
	@CASE_INPUT=$(QM_BUILD)/2_1_floorplan.odb CASE_OUTPUT=$(QM_BUILD)/cases/presized_outline.odb $(QM_CASE) tests/cases/floorplan_presized_outline.tcl > $(QM_BUILD)/cases/presized_outline_edit.log 2>&1
	@grep "^case:" $(QM_BUILD)/cases/presized_outline_edit.log
	@CHECK_DESIGN=$< CHECK_FLOORPLAN=$(QM_BUILD)/cases/presized_outline.odb $(QM_CHECK) > $(QM_BUILD)/cases/presized_outline.log 2>&1; \
	  status=$$?; grep -E "FAIL|Error" $(QM_BUILD)/cases/presized_outline.log; \
	  test $$status -ne 0 && grep -q "^start .*FAIL" $(QM_BUILD)/cases/presized_outline.log
	@echo "case: supply straps on M5, M6 and M7"
	@CASE_INPUT=$< CASE_OUTPUT=$(QM_BUILD)/cases/signal_layer_straps.odb $(QM_CASE) -threads $(FLOW_THREADS) tests/cases/floorplan_signal_layer_straps.tcl > $(QM_BUILD)/cases/signal_layer_straps_edit.log 2>&1
	@CHECK_DESIGN=$(QM_BUILD)/cases/signal_layer_straps.odb CHECK_FLOORPLAN=$(QM_BUILD)/2_1_floorplan.odb $(QM_CHECK) > $(QM_BUILD)/cases/signal_layer_straps.log 2>&1; \
	  status=$$?; grep -E "FAIL|Error|supply straps" $(QM_BUILD)/cases/signal_layer_straps.log; \
	  test $$status -ne 0 && grep -q "^straps .*FAIL" $(QM_BUILD)/cases/signal_layer_straps.log && grep -q "^layers .*pass" $(QM_BUILD)/cases/signal_layer_straps.log
	@echo "check_floorplan_cases: each bad input failed as expected"

.DELETE_ON_ERROR:

# Show the floorplan failing on a pin order that misses a port and puts one on the wrong side
pin_order_case: $(QM_BUILD)/synth.v
	@mkdir -p $(QM_BUILD)/cases/pin_order/logs $(QM_BUILD)/cases/pin_order/reports
	@cp $< $(QM_BUILD)/cases/pin_order/synth.v
	@if QM_BUILD=$(QM_BUILD)/cases/pin_order QM_PIN_ORDER=tests/cases/pin_order_bad.txt QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/floorplan.tcl > $(QM_BUILD)/cases/pin_order.log 2>&1; then \
	  echo "pin_order_case: FAIL, the floorplan passed with tests/cases/pin_order_bad.txt"; exit 1; \
	else grep "floorplan: port" $(QM_BUILD)/cases/pin_order.log; echo "pin_order_case: the floorplan fails on tests/cases/pin_order_bad.txt, as it should"; fi
