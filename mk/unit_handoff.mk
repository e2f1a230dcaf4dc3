# HAND-OFF VIEWS
# The unit's views for chip integration, written into one folder from the
# final databases of every level. The documents name the runs that made
# those databases beside each figure.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_THREADS := 2
HANDOFF_CORNERS := SS TT FF
HANDOFF_LEVELS := bishamon bishamon_bank bishamon_frontend
TOP_RUN ?= top-l4r4
BANK_RUN ?= route-8
FRONTEND_RUN ?= route-4
PARTITION_RUNS := the bank's $(BANK_RUN) and the front end's $(FRONTEND_RUN)
HANDOFF_RUNS := $(TOP_RUN), with $(PARTITION_RUNS)

HANDOFF_FINAL := $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)/6_final.gds)
HANDOFF_VIEWS := $(HANDOFF_DIR)/bishamon.gds $(HANDOFF_DIR)/bishamon.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/bishamon_$(corner).lib) \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/netlist/$(level).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(level)_$(corner).spef)) \
  $(foreach mode,func shift,$(HANDOFF_DIR)/bishamon.$(mode).sdc)

HANDOFF_SESSION = @mkdir -p $(HANDOFF_DIR)/logs; echo "handoff: $(3)"; \
  $(1) LEVEL=bishamon THREADS=$(HANDOFF_THREADS) openroad -no_init -no_splash -exit $(2) \
  > $(HANDOFF_DIR)/logs/$(3).log 2>&1 || { tail -n 5 $(HANDOFF_DIR)/logs/$(3).log; exit 1; }

.PHONY: handoff handoff-views handoff-docs handoff-test integration-notes check-integration-notes \
  budgets port-slack

handoff: handoff-views $(HANDOFF_DIR)/abstract_check.log check-integration-notes handoff-docs

handoff-views: $(HANDOFF_VIEWS)

# The top's sign-off holds the committed abstract and Liberty to the ones
# built from the final database ([[rebuilt]] in signoff/bishamon.toml), so
# they are built before its run.
HANDOFF_RELEASED := $(HANDOFF_DIR)/bishamon.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/bishamon_$(corner).lib)
signoff-bishamon: $(HANDOFF_RELEASED)

# GDS, NETLISTS AND PARASITICS
# The GDS is the one that the top's sign-off reads, with the partitions
# merged. ASAP7 has one set of extraction rules, so each level's one SPEF
# stands for every corner. These are links, made once the level is
# finished, and they follow it when it is built again.
$(HANDOFF_DIR)/bishamon.gds: | $(BUILD)/bishamon/6_final.gds
	@mkdir -p $(@D)
	ln -sfn ../bishamon/6_final.gds $@

$(HANDOFF_DIR)/netlist/%.v: | $(BUILD)/%/6_final.gds
	@mkdir -p $(@D)
	ln -sfn ../../$*/6_final.v $@

define handoff_spef
$(HANDOFF_DIR)/spef/$(1)_$(2).spef: | $(BUILD)/$(1)/6_final.gds
	@mkdir -p $$(@D)
	ln -sfn ../../$(1)/6_final.spef $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_spef,$(level),$(corner)))))

# LIBERTY
# The partitions' views are written the same way (mk/pnr.mk), one corner a
# session and without the clock port's driving cell.
$(BUILD)/bishamon/bishamon_%.lib: $(BUILD)/bishamon/6_final.gds $(TOP_ALL_VIEWS) $(TOP_LIB) \
    $(call stamp,flow/stages/views.tcl)
	$(call HANDOFF_SESSION,CORNER=$*,flow/stages/views.tcl,views_$*)

$(HANDOFF_DIR)/bishamon_%.lib: $(BUILD)/bishamon/bishamon_%.lib
	cp $< $@
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/bishamon/bishamon_$(corner).lib)

# LEF ABSTRACT
$(HANDOFF_DIR)/bishamon.lef: $(BUILD)/bishamon/6_final.gds $(TOP_LIB) \
    $(call stamp,flow/bishamon/abstract.tcl flow/bishamon/bumps.tcl)
	$(call HANDOFF_SESSION,ABSTRACT_LEF=$@,flow/bishamon/abstract.tcl,abstract)

# SDC
$(HANDOFF_DIR)/bishamon.%.sdc: $(BUILD)/bishamon/6_final.gds $(TOP_ALL_VIEWS) $(TOP_LIB) \
    $(call stamp,constraints/bishamon.%.sdc flow/bishamon/handoff_sdc.tcl)
	$(call HANDOFF_SESSION,MODE=$* SDC_FILE=$@,flow/bishamon/handoff_sdc.tcl,sdc_$*)

# DATABASE FACTS
# Outline, pins, bumps and partitions, queried from the final database apart
# from the abstract, for the abstract check and the integration notes.
HANDOFF_FACTS := $(HANDOFF_DIR)/facts/pins.tsv
$(HANDOFF_FACTS): $(BUILD)/bishamon/6_final.gds $(TOP_LIB) $(call stamp,scripts/handoff_facts.tcl flow/bishamon/bumps.tcl)
	$(call HANDOFF_SESSION,FACTS_DIR=$(@D),scripts/handoff_facts.tcl,facts)

# ABSTRACT CHECK
# The abstract is read back, held to the database's outline, pins and bumps,
# and placed in an empty die with a stand-in partitioner in the notch.
$(HANDOFF_DIR)/abstract_check.log: $(HANDOFF_DIR)/bishamon.lef $(HANDOFF_FACTS) $(call stamp,scripts/check_abstract.tcl)
	@ABSTRACT_LEF=$< FACTS_DIR=$(HANDOFF_DIR)/facts CHECK_DIR=$(HANDOFF_DIR)/abstract_check \
	  openroad -no_init -no_splash -exit scripts/check_abstract.tcl > $@.tmp 2>&1 \
	  || { tail -n 12 $@.tmp; exit 1; }
	@mv $@.tmp $@
	@tail -n 1 $@

# INTEGRATION NOTES
# Outline, pin orders, bumps and port timing in doc/integration.rst come
# from the database and the unit's Liberty. integration-notes writes those
# sections, and the check fails where the committed text differs.
INTEGRATION_INPUTS := $(HANDOFF_FACTS) $(HANDOFF_DIR)/bishamon.lef $(HANDOFF_DIR)/bishamon.func.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/bishamon_$(corner).lib)
INTEGRATION_NOTES = python3 scripts/integration_notes.py --facts $(HANDOFF_DIR)/facts --lef $(HANDOFF_DIR)/bishamon.lef \
  --liberty $(HANDOFF_DIR) --sdc $(HANDOFF_DIR)/bishamon.func.sdc --run "$(TOP_RUN)" --partition-runs "$(PARTITION_RUNS)" \
  --document doc/integration.rst

integration-notes: $(INTEGRATION_INPUTS)
	$(INTEGRATION_NOTES)

check-integration-notes: $(INTEGRATION_INPUTS)
	$(INTEGRATION_NOTES) --check

# PORT BUDGETS
# Each partition port's slack in the partition's own timing, one session a
# level and corner, beside its flat slack from the flat timing sessions.
PORT_SLACK_DIR := $(HANDOFF_DIR)/port_slack
port-slack:
	@mkdir -p $(PORT_SLACK_DIR)/logs
	@for level in bishamon_bank bishamon_frontend; do for corner in SS FF; do \
	  echo "port slack: $$level at $$corner"; \
	  LEVEL=$$level CORNER=$$corner PORT_SLACK=$(PORT_SLACK_DIR)/$${level}_$$corner.tsv THREADS=$(HANDOFF_THREADS) \
	    openroad -no_init -no_splash -exit scripts/port_slack.tcl > $(PORT_SLACK_DIR)/logs/$${level}_$$corner.log 2>&1 \
	    || { tail -n 5 $(PORT_SLACK_DIR)/logs/$${level}_$$corner.log; exit 1; }; \
	done; done

budgets: port-slack
	python3 scripts/budgets.py $(PORT_SLACK_DIR) $(BUILD)/own_checks/flow/flat_timing \
	  --run "$(HANDOFF_RUNS)" --document doc/budgets.rst

# DOCUMENTS FROM FLAT TIMING
# The bus plan and the flat slack of the partition ports come from one set
# of flat timing sessions on the flow's final layouts.
handoff-docs: $(HANDOFF_FINAL)
	$(MAKE) --no-print-directory bus-plan OWN_SOURCE=flow OWN_RUN="$(HANDOFF_RUNS) layouts (routed, extracted)"
	$(MAKE) --no-print-directory budgets

# BAD INPUTS
handoff-test:
	tests/handoff/run.sh $(HANDOFF_DIR)/test
