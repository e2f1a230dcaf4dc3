# OWN SIGN-OFF CHECKS
# Flat timing of all levels, the bus plan, and the utilization, channel, SLVT
# and clock-slew targets. OWN_SOURCE picks the layouts: signoff reads the
# sign-off runs' layouts and parasitics, flow the levels' 6_final files, and
# placed writes netlists and estimated parasitics from the placed databases.
OWN_SOURCE ?= signoff
OWN_DIR := $(BUILD)/own_checks
OWN_OUT := $(OWN_DIR)/$(OWN_SOURCE)
OWN_THREADS := 2
OWN_SIGNOFF_DIR ?= $(BUILD)/signoff
OWN_TOP_DIR ?= $(BUILD)/bishamon
OWN_BANK_DIR ?= $(BUILD)/bishamon_bank
OWN_FRONTEND_DIR ?= $(BUILD)/bishamon_frontend
OWN_VIEWS_DIR ?=
OWN_PARTITIONS := bishamon_bank bishamon_frontend
# The run whose databases were read, named in doc/bus_plan.rst.
OWN_RUN ?=
export OWN_RUN

ifeq ($(OWN_SOURCE),placed)
OWN_STAGE := 3_place
OWN_TOP_DATABASE := $(OWN_TOP_DIR)/3_place.odb
OWN_INPUTS := own-placed-views
else
OWN_STAGE := 6_final
OWN_INPUTS :=
ifeq ($(OWN_SOURCE),signoff)
OWN_TOP_DATABASE := $(OWN_SIGNOFF_DIR)/bishamon/layout/final.odb
else
OWN_TOP_DATABASE := $(OWN_TOP_DIR)/6_final.odb
endif
endif
OWN_DATABASE_bishamon := $(OWN_TOP_DIR)/$(OWN_STAGE).odb
OWN_DATABASE_bishamon_bank := $(OWN_BANK_DIR)/$(OWN_STAGE).odb
OWN_DATABASE_bishamon_frontend := $(OWN_FRONTEND_DIR)/$(OWN_STAGE).odb

FLAT_ENV := BUILD=$(BUILD) FLAT_SOURCE=$(OWN_SOURCE) FLAT_OUT=$(OWN_OUT)/flat_timing \
  FLAT_SIGNOFF_DIR=$(OWN_SIGNOFF_DIR) FLAT_PLACED_DIR=$(OWN_DIR)/placed FLAT_TOP_DIR=$(OWN_TOP_DIR) \
  FLAT_BANK_DIR=$(OWN_BANK_DIR) FLAT_FRONTEND_DIR=$(OWN_FRONTEND_DIR) FLAT_VIEWS_DIR=$(OWN_VIEWS_DIR) \
  FLAT_SEGMENTS=$(OWN_OUT)/bus_segments.tsv
# FLAT_SESSION VIEW CORNER [MODE]: one corner of one view in one mode (func
# when none is given). Only the functional sessions time the bus segments.
FLAT_SESSION = @echo "flat timing: $(1) view at $(2)$(if $(3), in $(3))"; $(FLAT_ENV) \
  FLAT_VIEW=$(1) FLAT_CORNER=$(2) FLAT_MODE=$(or $(3),func) $(if $(3),FLAT_SEGMENTS=none) \
  sta -no_splash -no_init -threads $(OWN_THREADS) \
  -exit scripts/flat_timing.tcl > $(OWN_OUT)/logs/flat_timing_$(1)_$(if $(3),$(3)_)$(2).log 2>&1 \
  || { tail -n 5 $(OWN_OUT)/logs/flat_timing_$(1)_$(if $(3),$(3)_)$(2).log; exit 1; }

OWN_SESSION = @echo "$(2): $(3)"; $(1) THREADS=$(OWN_THREADS) openroad -no_init -no_splash -exit scripts/$(2).tcl > $(3) 2>&1 \
  || { tail -n 5 $(3); exit 1; }
OWN_ESTIMATE = $(call OWN_SESSION,LEVEL=$(1) DATABASE=$(OWN_DATABASE_$(1)) OUT_DIR=$(OWN_DIR)/placed,own_checks_estimate,\
  $(OWN_DIR)/placed/logs/$(1).log)
OWN_FIGURES = $(call OWN_SESSION,LEVEL=$(1) DATABASE=$(OWN_DATABASE_$(1)) OWN_FIGURES=$(OWN_OUT)/figures_$(1).tsv,own_checks,\
  $(OWN_OUT)/logs/figures_$(1).log)

.PHONY: flat-timing bus-plan own-checks own-checks-test own-flat-sessions own-flat-shift-sessions \
  own-level-figures own-placed-views

# PLACED NETLISTS AND ESTIMATED PARASITICS
# No target here names another flow's database as a prerequisite, so that
# make never rebuilds a level on the way. The scripts stop on a missing input.
own-placed-views:
	@mkdir -p $(OWN_DIR)/placed/logs
	$(call OWN_ESTIMATE,bishamon)
	$(call OWN_ESTIMATE,bishamon_bank)
	$(call OWN_ESTIMATE,bishamon_frontend)

# FLAT TIMING
# The bus segments come first, so that each corner's session also times
# them. One corner a session, one session at a time.
own-flat-sessions: $(OWN_INPUTS)
	@mkdir -p $(OWN_OUT)/logs
	DATABASE=$(OWN_TOP_DATABASE) BUS_SEGMENTS=$(OWN_OUT)/bus_segments.tsv THREADS=$(OWN_THREADS) \
	  openroad -no_init -no_splash -exit scripts/bus_plan.tcl > $(OWN_OUT)/logs/bus_segments.log 2>&1 \
	  || { tail -n 5 $(OWN_OUT)/logs/bus_segments.log; exit 1; }
	$(call FLAT_SESSION,flat,SS)
	$(call FLAT_SESSION,flat,FF)
	$(call FLAT_SESSION,block,SS)
	$(call FLAT_SESSION,block,FF)

# The scan chains cross every level, so shift is timed flat too, at both
# corners. The bus plan needs only the functional sessions.
own-flat-shift-sessions: $(OWN_INPUTS)
	@mkdir -p $(OWN_OUT)/logs
	$(call FLAT_SESSION,flat,SS,shift)
	$(call FLAT_SESSION,flat,FF,shift)

flat-timing: own-flat-sessions own-flat-shift-sessions
	python3 scripts/flat_timing.py $(OWN_OUT)/flat_timing \
	  $(if $(filter signoff,$(OWN_SOURCE)),--signoff-report $(OWN_SIGNOFF_DIR)/bishamon/report.json)

# BUS PLAN
bus-plan: own-flat-sessions
	python3 scripts/bus_plan.py $(OWN_OUT)/bus_segments.tsv $(OWN_OUT)/flat_timing $(OWN_OUT)/bus_plan.rpt \
	  --document doc/bus_plan.rst $${OWN_RUN:+--run "$$OWN_RUN"}

# LEVEL TARGETS
# The partitions' starting utilization is the floorplan target check's own
# verdict, so its log is kept whatever its other checks say.
own-level-figures:
	@mkdir -p $(OWN_OUT)/logs
	$(call OWN_FIGURES,bishamon)
	$(call OWN_FIGURES,bishamon_bank)
	$(call OWN_FIGURES,bishamon_frontend)
	-LEVEL=bishamon_bank DATABASE=$(OWN_DATABASE_bishamon_bank) THREADS=$(OWN_THREADS) \
	  openroad -no_init -no_splash -exit scripts/check_targets.tcl > $(OWN_OUT)/check_targets_bishamon_bank.log 2>&1
	-LEVEL=bishamon_frontend DATABASE=$(OWN_DATABASE_bishamon_frontend) THREADS=$(OWN_THREADS) \
	  openroad -no_init -no_splash -exit scripts/check_targets.tcl > $(OWN_OUT)/check_targets_bishamon_frontend.log 2>&1

# ALL
# Each part gives its verdict before the target fails.
own-checks: own-flat-sessions own-flat-shift-sessions own-level-figures
	@status=0; \
	python3 scripts/flat_timing.py $(OWN_OUT)/flat_timing \
	  $(if $(filter signoff,$(OWN_SOURCE)),--signoff-report $(OWN_SIGNOFF_DIR)/bishamon/report.json) \
	  > $(OWN_OUT)/logs/flat_timing.out || status=1; \
	tail -n 1 $(OWN_OUT)/logs/flat_timing.out; \
	python3 scripts/bus_plan.py $(OWN_OUT)/bus_segments.tsv $(OWN_OUT)/flat_timing $(OWN_OUT)/bus_plan.rpt \
	  --document doc/bus_plan.rst $${OWN_RUN:+--run "$$OWN_RUN"} > $(OWN_OUT)/logs/bus_plan.out || status=1; \
	tail -n 1 $(OWN_OUT)/logs/bus_plan.out; \
	$(FLAT_ENV) python3 scripts/own_checks.py $(OWN_OUT) --source $(OWN_SOURCE) || status=1; \
	exit $$status

# BAD INPUTS
own-checks-test:
	tests/own_checks/run.sh $(OWN_DIR)/test
