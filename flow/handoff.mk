# Hand-off views for chip integration

# The ECO's final database, unless HANDOFF_DESIGN names another
HANDOFF_DESIGN ?= $(QM_BUILD)/eco/final.odb
HANDOFF ?= $(QM_BUILD)/handoff

# Extract with the kit update's changed rules where they have been written, else with the kit's own
# Give HANDOFF_PARASITICS=estimate to try the hand-off on a database that is only routed globally
HANDOFF_RULES ?= $(firstword $(wildcard $(KIT_UPDATE)/rcx_patterns.rules) $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules)
HANDOFF_PARASITICS ?= extract

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODEL_CORNERS := ss ff
HANDOFF_MODES := func shift
HANDOFF_PIN_ORDER := flow/pin_order.txt

# Views
HANDOFF_LEF := $(HANDOFF)/$(QM_TOP).lef
HANDOFF_NETLIST := $(HANDOFF)/$(QM_TOP).v
HANDOFF_GDS := $(HANDOFF)/$(QM_TOP).gds
HANDOFF_SPEF := $(HANDOFF_CORNERS:%=$(HANDOFF)/$(QM_TOP)_%.spef)
HANDOFF_SDC_VIEWS := $(HANDOFF_MODES:%=$(HANDOFF)/$(QM_TOP)_%.sdc)
HANDOFF_LIBERTY := $(HANDOFF_MODEL_CORNERS:%=$(HANDOFF)/$(QM_TOP)_%.lib)
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_SDC_VIEWS) $(HANDOFF_LIBERTY)
HANDOFF_READS := $(addprefix $(HANDOFF)/read/,lef netlist gds $(HANDOFF_CORNERS:%=spef_%) $(HANDOFF_MODES:%=sdc_%) $(HANDOFF_MODEL_CORNERS:%=liberty_%))

HANDOFF_MODEL_SDC := $(HANDOFF)/work/$(QM_TOP)_model.sdc
HANDOFF_SETTINGS := $(HANDOFF)/work/settings.txt
HANDOFF_INPUTS := $(call qm_hash,$(HANDOFF_DESIGN) $(QM_SETUP)) $(HANDOFF_SETTINGS)
HANDOFF_ENV = HANDOFF_DESIGN=$(HANDOFF_DESIGN) HANDOFF=$(HANDOFF)
HANDOFF_OPENROAD = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)
HANDOFF_READER = HANDOFF_PIN_ORDER=$(HANDOFF_PIN_ORDER) HANDOFF_NETLIST=$(HANDOFF_NETLIST)

.PHONY: handoff handoff_case

handoff: $(HANDOFF_READS) $(HANDOFF)/pin_order.txt
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views of $(HANDOFF_DESIGN) written and read back in $(HANDOFF)"

# Rewrite the settings only when they change, so that a change of design, rules or method rebuilds the views
$(HANDOFF_SETTINGS): qm_force
	@mkdir -p $(@D)
	@echo "design $(abspath $(HANDOFF_DESIGN)) parasitics $(HANDOFF_PARASITICS) rules $(abspath $(HANDOFF_RULES))" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Abstract, netlist and layout from one session
$(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_GDS) &: $(HANDOFF_INPUTS) $(call qm_hash,scripts/handoff_write.tcl flow/stream.tcl)
	@mkdir -p $(HANDOFF)/logs
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) -log $(HANDOFF)/logs/write.log scripts/handoff_write.tcl

# Parasitics, one extraction copied to every corner
$(HANDOFF_SPEF) &: $(HANDOFF_INPUTS) $(call qm_hash,$(HANDOFF_RULES) scripts/handoff_parasitics.tcl)
	@mkdir -p $(HANDOFF)/logs
	$(HANDOFF_ENV) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF)/logs/parasitics.log scripts/handoff_parasitics.tcl

# Constraints of each mode, written flat at the slow corner
$(HANDOFF_SDC_VIEWS): $(HANDOFF)/$(QM_TOP)_%.sdc: $(HANDOFF)/$(QM_TOP)_ss.spef $(HANDOFF_INPUTS) $(call qm_hash,$(QM_SDC) scripts/handoff_timing.tcl)
	$(HANDOFF_ENV) HANDOFF_CORNER=ss HANDOFF_MODE=$* HANDOFF_CONSTRAINTS=$(QM_SDC) HANDOFF_WRITE_SDC=$@ \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF)/logs/sdc_$*.log scripts/handoff_timing.tcl

# Drop set_driving_cell from the models' constraints, since write_timing_model would count the driver into every arc
$(HANDOFF_MODEL_SDC): $(call qm_hash,$(QM_SDC))
	@mkdir -p $(@D)
	@awk '/^[ \t]*set_driving_cell/ { skip = 1 } !skip { print } skip && !/\\$$/ { skip = 0 }' $(QM_SDC) > $@
	@if grep -v "^[ \t]*#" $@ | grep -q set_driving_cell; then echo "handoff: FAIL, $@ still sets a driving cell"; rm $@; exit 1; fi
	@echo "handoff: wrote $@, $(QM_SDC) without set_driving_cell"

# Timing models in the functional mode, one session a corner
$(HANDOFF_LIBERTY): $(HANDOFF)/$(QM_TOP)_%.lib: $(HANDOFF)/$(QM_TOP)_%.spef $(HANDOFF_MODEL_SDC) $(HANDOFF_INPUTS) $(call qm_hash,scripts/handoff_timing.tcl)
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_MODE=func HANDOFF_CONSTRAINTS=$(HANDOFF_MODEL_SDC) HANDOFF_WRITE_LIBERTY=$@ \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF)/logs/liberty_$*.log scripts/handoff_timing.tcl

$(HANDOFF)/pin_order.txt: $(HANDOFF_PIN_ORDER)
	@mkdir -p $(@D)
	cp $< $@

# Run one read-back, print its result lines and keep its log; a stamp marks the view as read
define handoff_read
	@mkdir -p $(HANDOFF)/read $(HANDOFF)/logs
	@$(1) > $(HANDOFF)/logs/read_$(@F).log 2>&1; status=$$?; \
	  grep -E "^(handoff|Error)" $(HANDOFF)/logs/read_$(@F).log; \
	  test $$status -eq 0 || { echo "handoff: FAIL, the $(@F) read-back failed, log $(HANDOFF)/logs/read_$(@F).log"; exit 1; }
	@touch $@
endef
HANDOFF_READ_SCRIPTS := scripts/handoff_read.tcl scripts/handoff_pins.tcl flow/pin_order.tcl $(HANDOFF_PIN_ORDER)

# Read the abstract into OpenROAD
$(HANDOFF)/read/lef: $(HANDOFF_LEF) $(HANDOFF_READ_SCRIPTS)
	$(call handoff_read,HANDOFF_READ=lef HANDOFF_FILE=$< $(HANDOFF_READER) $(HANDOFF_OPENROAD) scripts/handoff_read.tcl)

# Link the netlist with the kit's Liberty
$(HANDOFF)/read/netlist: $(HANDOFF_NETLIST) $(HANDOFF_READ_SCRIPTS)
	$(call handoff_read,HANDOFF_READ=netlist HANDOFF_FILE=$< $(HANDOFF_READER) $(HANDOFF_OPENROAD) scripts/handoff_read.tcl)

# Read each corner's parasitics onto the netlist
$(HANDOFF_CORNERS:%=$(HANDOFF)/read/spef_%): $(HANDOFF)/read/spef_%: $(HANDOFF)/$(QM_TOP)_%.spef $(HANDOFF_NETLIST) $(HANDOFF_READ_SCRIPTS)
	$(call handoff_read,HANDOFF_READ=spef HANDOFF_CORNER=$* HANDOFF_FILE=$< $(HANDOFF_READER) $(HANDOFF_OPENROAD) scripts/handoff_read.tcl)

# Read each mode's constraints onto the netlist
$(HANDOFF_MODES:%=$(HANDOFF)/read/sdc_%): $(HANDOFF)/read/sdc_%: $(HANDOFF)/$(QM_TOP)_%.sdc $(HANDOFF_NETLIST) $(HANDOFF_READ_SCRIPTS)
	$(call handoff_read,HANDOFF_READ=sdc HANDOFF_FILE=$< $(HANDOFF_READER) $(HANDOFF_OPENROAD) scripts/handoff_read.tcl)

# Read each timing model into OpenSTA
$(HANDOFF_MODEL_CORNERS:%=$(HANDOFF)/read/liberty_%): $(HANDOFF)/read/liberty_%: $(HANDOFF)/$(QM_TOP)_%.lib scripts/handoff_read_liberty.tcl scripts/handoff_pins.tcl flow/pin_order.tcl $(HANDOFF_PIN_ORDER)
	$(call handoff_read,HANDOFF_FILE=$< HANDOFF_PIN_ORDER=$(HANDOFF_PIN_ORDER) sta -no_init -no_splash -exit scripts/handoff_read_liberty.tcl)

# Read the layout into KLayout
$(HANDOFF)/read/gds: $(HANDOFF_GDS) scripts/handoff_read_gds.py
	$(call handoff_read,$${PYTHON_EXE:?PYTHON_EXE names no Python with the klayout module} scripts/handoff_read_gds.py $< $(QM_TOP))

# Show the hand-off failing on a truncated timing model, in a copy of the views that keeps their times
HANDOFF_CASE := $(QM_BUILD)/cases/handoff
handoff_case: handoff
	@rm -rf $(HANDOFF_CASE) && mkdir -p $(HANDOFF_CASE)
	@cp -a $(HANDOFF)/. $(HANDOFF_CASE)/
	@rm $(HANDOFF_CASE)/read/liberty_ss
	@CASE_INPUT=$(HANDOFF)/$(QM_TOP)_ss.lib CASE_OUTPUT=$(HANDOFF_CASE)/$(QM_TOP)_ss.lib tclsh tests/cases/handoff_truncate.tcl
	@$(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF_CASE) > $(HANDOFF_CASE).log 2>&1; \
	  status=$$?; grep "handoff: FAIL" $(HANDOFF_CASE).log; \
	  test $$status -ne 0 && grep -q "the liberty_ss read-back failed" $(HANDOFF_CASE).log \
	  || { echo "handoff_case: FAIL, the hand-off did not fail on the truncated SS timing model alone"; exit 1; }
	@echo "handoff_case: the hand-off fails on a truncated timing model, as it should"
