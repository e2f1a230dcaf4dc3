SYNTH_PERIOD_PS := 937
SYNTH_SCRIPTS := flow/synth/synth.tcl flow/synth/clock_gate.v flow/lib/platform.tcl

# SOURCES
# The package goes first. The RTL clock gate is replaced by the cell-level one, and
# the RAM models by their Liberty cells.
SYNTH_COMMON := rtl/common/bishamon_pkg.sv \
  $(filter-out rtl/common/bishamon_pkg.sv rtl/common/clock_gate.sv,$(sort $(wildcard rtl/common/*.sv)))
SYNTH_FILES_bishamon_bank := $(SYNTH_COMMON) $(sort $(wildcard rtl/bank/*.sv))
SYNTH_FILES_bishamon_frontend := $(SYNTH_COMMON) $(sort $(wildcard rtl/frontend/*.sv))
SYNTH_FILES_bishamon := $(SYNTH_COMMON) $(sort $(wildcard rtl/top/*.sv)) \
  $(sort $(wildcard rtl/bank/*.sv)) $(sort $(wildcard rtl/frontend/*.sv))

# The top reads the partitions only for their ports.
SYNTH_BLACKBOXES_bishamon := bishamon_bank bishamon_frontend

# TARGETS
.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))

define synth_level
synth-$(1): $(BUILD)/$(1)/synth.v

$(BUILD)/$(1)/synth.v: $(call stamp,$(SYNTH_FILES_$(1)) $(SYNTH_SCRIPTS))
	@mkdir -p $(BUILD)/$(1)
	SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1) SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) THREADS=$(THREADS) \
	SYNTH_FILES="$(SYNTH_FILES_$(1))" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
	yosys -q -l $(BUILD)/$(1)/synth.log -c flow/synth/synth.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# Timing of a partition's netlist at SS with the functional constraints and no wires.
# The top has no Liberty for its partitions until they are placed, so it is left out.
.PHONY: $(addprefix synth-timing-,$(filter-out bishamon,$(LEVELS)))
define synth_timing_level
synth-timing-$(1): $(BUILD)/$(1)/synth.v constraints/$(1).func.sdc flow/synth/timing.tcl
	SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1) THREADS=$(THREADS) \
	openroad -no_init -exit -log $(BUILD)/$(1)/synth_timing.log flow/synth/timing.tcl
endef
$(foreach level,$(filter-out bishamon,$(LEVELS)),$(eval $(call synth_timing_level,$(level))))

# Scan chains of a level's placed database, listed for the shift simulation.
SCAN_DB ?= 3_place.odb
.PHONY: $(addprefix scan-chains-,$(LEVELS))
define scan_chains_level
scan-chains-$(1): $(BUILD)/$(1)/$(SCAN_DB) flow/scan/chains_report.tcl
	SCAN_DB=$(BUILD)/$(1)/$(SCAN_DB) SCAN_REPORT=$(BUILD)/$(1)/scan_chains.txt \
	openroad -no_init -threads $(THREADS) -exit flow/scan/chains_report.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call scan_chains_level,$(level))))
