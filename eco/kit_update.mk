# Kit update and ECO

KIT_UPDATE := $(QM_BUILD)/kit_update
KIT_UPDATE_FILES := $(addprefix $(KIT_UPDATE)/,rcx_patterns.rules setRC.tcl banned_cells.txt banned_cells.rpt dont_use.tcl replacements.txt)
KIT_ECO := $(QM_BUILD)/eco
KIT_ECO_OPENROAD = QT_QPA_PLATFORM=offscreen FLOW_THREADS=$(KIT_ECO_THREADS) openroad -exit -no_init -no_splash -threads $(KIT_ECO_THREADS) -log $(KIT_ECO)/logs/$(basename $(@F)).log
COUNT_BANNED = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash eco/count_banned.tcl

# Six threads for the ECO stages and twelve for its detailed routes, like the frozen flow
# Run a route alone: beside the frozen design's sign-off run, an eight-thread route was killed for memory at 30.8 GB
KIT_ECO_THREADS := 6
$(KIT_ECO)/kit_eco_route.odb $(KIT_ECO)/kit_eco_route_2.odb: private KIT_ECO_THREADS := 12

.PHONY: kit_update kit_replacement_case eco_kit signoff_eco count_banned_cases

# Write the changed extraction rules, layer RC, banned cells and their replacements from the kit
kit_update: $(KIT_UPDATE_FILES)

$(KIT_UPDATE_FILES) &: eco/kit_update.py
	python3 eco/kit_update.py $(FLOW_HOME)/platforms/asap7 $(KIT_UPDATE) --threads $(FLOW_THREADS)

# Show the replacement check failing on a network that computes the wrong function
kit_replacement_case:
	@mkdir -p $(QM_BUILD)/cases
	@if python3 eco/kit_update.py $(FLOW_HOME)/platforms/asap7 $(KIT_UPDATE) --threads $(FLOW_THREADS) \
	  --check tests/cases/kit_replacement_uninverted.txt > $(QM_BUILD)/cases/kit_replacement.log 2>&1; then \
	  echo "kit_replacement_case: FAIL, the check passed on tests/cases/kit_replacement_uninverted.txt"; exit 1; \
	else grep FAIL $(QM_BUILD)/cases/kit_replacement.log; echo "kit_replacement_case: the check fails on tests/cases/kit_replacement_uninverted.txt, as it should"; fi

# Start from a copy of the frozen design's final database, which the ECO never writes
$(KIT_ECO)/start.odb: $(call qm_hash,$(QM_BUILD)/final.odb)
	@mkdir -p $(KIT_ECO)/logs
	cp $(QM_BUILD)/final.odb $@

# Extract the start with the changed rules, then replace, repair, route and finish
$(KIT_ECO)/start.spef: $(call qm_hash,$(KIT_ECO)/start.odb $(KIT_UPDATE_FILES) $(QM_SETUP) $(QM_SDC) eco/kit_eco_start.tcl)
	$(KIT_ECO_OPENROAD) eco/kit_eco_start.tcl

$(KIT_ECO)/kit_eco_repair.odb: $(call qm_hash,$(KIT_ECO)/start.spef eco/kit_eco.tcl)
	$(KIT_ECO_OPENROAD) eco/kit_eco.tcl

$(KIT_ECO)/kit_eco_route.odb: $(call qm_hash,$(KIT_ECO)/kit_eco_repair.odb eco/kit_eco_route.tcl)
	$(KIT_ECO_OPENROAD) eco/kit_eco_route.tcl

# Repair again on the routed ECO's extracted wires, and route the nets that this changes
$(KIT_ECO)/kit_eco_repair_2.odb: $(call qm_hash,$(KIT_ECO)/kit_eco_route.odb eco/kit_eco.tcl)
	KIT_ECO_PASS=2 $(KIT_ECO_OPENROAD) eco/kit_eco.tcl

$(KIT_ECO)/kit_eco_route_2.odb: $(call qm_hash,$(KIT_ECO)/kit_eco_repair_2.odb eco/kit_eco_route.tcl)
	KIT_ECO_PASS=2 $(KIT_ECO_OPENROAD) eco/kit_eco_route.tcl

# Hand edits of the routed ECO's wires at sign-off's routing markers, listed in eco/route_patch.txt
$(KIT_ECO)/kit_eco_patch.odb: $(call qm_hash,$(KIT_ECO)/kit_eco_route_2.odb flow/route_patch.tcl flow/route_detail.tcl eco/route_patch.txt)
	PATCH_IN=$(KIT_ECO)/kit_eco_route_2.odb PATCH_OUT=$@ PATCH_LIST=eco/route_patch.txt PATCH_STAGE=kit_eco_patch PATCH_REPORTS=$(KIT_ECO)/reports \
	  $(KIT_ECO_OPENROAD) flow/route_patch.tcl

$(KIT_ECO)/final.odb $(KIT_ECO)/final.gds &: $(call qm_hash,$(KIT_ECO)/kit_eco_patch.odb eco/kit_eco_finish.tcl flow/stream.tcl)
	$(KIT_ECO_OPENROAD) eco/kit_eco_finish.tcl

# Build the ECO and report its banned and changed instance counts against the frozen database
eco_kit: $(KIT_ECO)/final.odb $(KIT_ECO)/final.gds
	set -o pipefail; BANNED_LIST=$(KIT_UPDATE)/banned_cells.txt START_DESIGN=$(QM_BUILD)/final.odb ECO_DESIGN=$(KIT_ECO)/final.odb \
	  $(COUNT_BANNED) | tee $(KIT_ECO)/reports/count_banned.rpt

# Run every sign-off check on the ECO; make eco_kit gives its counts
signoff_eco: $(KIT_ECO)/final.odb $(KIT_ECO)/final.gds
	signoff run signoff/queue_manager_eco.toml -D build=$(QM_BUILD) --out $(QM_BUILD)/signoff/eco -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Show the count failing on the frozen database as the ECO, on a copy with too many moved cells and a moved macro,
# and on a copy with cells named after banned instances that stay
count_banned_cases: $(QM_BUILD)/final.odb $(KIT_UPDATE_FILES)
	@mkdir -p $(QM_BUILD)/cases
	@echo "case: frozen database as the ECO"
	@BANNED_LIST=$(KIT_UPDATE)/banned_cells.txt START_DESIGN=$< ECO_DESIGN=$< $(COUNT_BANNED) > $(QM_BUILD)/cases/count_frozen.log 2>&1; \
	  status=$$?; grep -E "^(banned|macros|changed) " $(QM_BUILD)/cases/count_frozen.log; \
	  test $$status -ne 0 && grep -q "^banned .*FAIL" $(QM_BUILD)/cases/count_frozen.log
	@echo "case: 5% of the other cells and one macro moved"
	@CASE_INPUT=$< CASE_OUTPUT=$(QM_BUILD)/cases/count_moved.odb CASE_RANKING=$(KIT_UPDATE)/banned_cells.rpt CASE_MOVE_SHARE=0.05 CASE_MOVE_MACRO=1 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash tests/cases/count_banned_swap.tcl > $(QM_BUILD)/cases/count_moved_edit.log 2>&1
	@BANNED_LIST=$(KIT_UPDATE)/banned_cells.txt START_DESIGN=$< ECO_DESIGN=$(QM_BUILD)/cases/count_moved.odb $(COUNT_BANNED) > $(QM_BUILD)/cases/count_moved.log 2>&1; \
	  status=$$?; grep -E "^(banned|macros|changed) " $(QM_BUILD)/cases/count_moved.log; \
	  test $$status -ne 0 && grep -q "^changed .*FAIL" $(QM_BUILD)/cases/count_moved.log && grep -q "^macros .*FAIL" $(QM_BUILD)/cases/count_moved.log
	@echo "case: cells named after banned instances that stay, one for 5% of the cells"
	@CASE_INPUT=$< CASE_OUTPUT=$(QM_BUILD)/cases/count_named.odb CASE_RANKING=$(KIT_UPDATE)/banned_cells.rpt CASE_NAMED_SHARE=0.05 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash tests/cases/count_banned_swap.tcl > $(QM_BUILD)/cases/count_named_edit.log 2>&1
	@BANNED_LIST=$(KIT_UPDATE)/banned_cells.txt START_DESIGN=$< ECO_DESIGN=$(QM_BUILD)/cases/count_named.odb $(COUNT_BANNED) > $(QM_BUILD)/cases/count_named.log 2>&1; \
	  status=$$?; grep -E "^(banned|macros|changed) " $(QM_BUILD)/cases/count_named.log; \
	  test $$status -ne 0 && grep -q "^changed .*FAIL" $(QM_BUILD)/cases/count_named.log
	@echo "count_banned_cases: each bad input failed as expected"
