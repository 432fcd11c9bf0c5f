# Kit update and ECO counts

KIT_UPDATE := $(QM_BUILD)/kit_update
KIT_UPDATE_FILES := $(addprefix $(KIT_UPDATE)/,rcx_patterns.rules setRC.tcl banned_cells.txt banned_cells.rpt dont_use.tcl)
COUNT_BANNED = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash eco/count_banned.tcl

.PHONY: kit_update count_banned_cases

# Write the changed extraction rules, layer RC and banned cells from the kit
kit_update: $(KIT_UPDATE_FILES)

$(KIT_UPDATE_FILES) &: eco/kit_update.py
	python3 eco/kit_update.py $(FLOW_HOME)/platforms/asap7 $(KIT_UPDATE) --threads $(FLOW_THREADS)

# Show the count failing on the frozen database as the ECO, and on a copy with too many moved cells
count_banned_cases: $(QM_BUILD)/final.odb $(KIT_UPDATE_FILES)
	@mkdir -p $(QM_BUILD)/cases
	@echo "case: frozen database as the ECO"
	@BANNED_LIST=$(KIT_UPDATE)/banned_cells.txt START_DESIGN=$< ECO_DESIGN=$< $(COUNT_BANNED) > $(QM_BUILD)/cases/count_frozen.log 2>&1; \
	  status=$$?; grep -E "^(banned|changed) " $(QM_BUILD)/cases/count_frozen.log; \
	  test $$status -ne 0 && grep -q "^banned .*FAIL" $(QM_BUILD)/cases/count_frozen.log
	@echo "case: 5% of the other cells moved"
	@CASE_INPUT=$< CASE_OUTPUT=$(QM_BUILD)/cases/count_moved.odb CASE_RANKING=$(KIT_UPDATE)/banned_cells.rpt CASE_MOVE_SHARE=0.05 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash tests/cases/count_banned_swap.tcl > $(QM_BUILD)/cases/count_moved_edit.log 2>&1
	@BANNED_LIST=$(KIT_UPDATE)/banned_cells.txt START_DESIGN=$< ECO_DESIGN=$(QM_BUILD)/cases/count_moved.odb $(COUNT_BANNED) > $(QM_BUILD)/cases/count_moved.log 2>&1; \
	  status=$$?; grep -E "^(banned|changed) " $(QM_BUILD)/cases/count_moved.log; \
	  test $$status -ne 0 && grep -q "^changed .*FAIL" $(QM_BUILD)/cases/count_moved.log
	@echo "count_banned_cases: each bad input failed as expected"
