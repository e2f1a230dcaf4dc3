SCAN_SHIFT_DIR := $(BUILD)/scan_shift
SCAN_SHIFT_PARTITIONS := bishamon_bank bishamon_frontend

# Partitions are flushed at each of these stages, and the top at its final stage
# with the partitions' netlists of the last one.
SCAN_SHIFT_STAGES ?= 4_cts 6_final
SCAN_SHIFT_TOP_STAGE ?= 6_final
SCAN_SHIFT_PARTITION_STAGE ?= $(lastword $(SCAN_SHIFT_STAGES))

# SHIFT SIMULATION
# Each run writes a level's netlist and chain report from the same database.
# The databases are read where they lie and never remade from here, so a
# missing one fails the run.
.PHONY: scan-shift scan-shift-bishamon scan-shift-test $(addprefix scan-shift-,$(SCAN_SHIFT_PARTITIONS))
scan-shift: $(addprefix scan-shift-,$(SCAN_SHIFT_PARTITIONS)) scan-shift-bishamon

define scan_shift_stage
.PHONY: scan-shift-$(1)-$(2)
scan-shift-$(1): scan-shift-$(1)-$(2)
scan-shift-$(1)-$(2):
	THREADS=$(THREADS) tests/scan_shift/run.sh $(SCAN_SHIFT_DIR)/$(1)/$(2) $(1) $(BUILD)/$(1)/$(2).odb
endef
$(foreach level,$(SCAN_SHIFT_PARTITIONS),\
  $(foreach stage,$(SCAN_SHIFT_STAGES),$(eval $(call scan_shift_stage,$(level),$(stage)))))

# The top's chains pass through the partitions, so their netlists and chain
# reports are read with the top's own.
scan-shift-bishamon:
	THREADS=$(THREADS) tests/scan_shift/run.sh $(SCAN_SHIFT_DIR)/bishamon/$(SCAN_SHIFT_TOP_STAGE) bishamon \
	  $(BUILD)/bishamon/$(SCAN_SHIFT_TOP_STAGE).odb \
	  $(foreach partition,$(SCAN_SHIFT_PARTITIONS),$(partition) $(BUILD)/$(partition)/$(SCAN_SHIFT_PARTITION_STAGE).odb)

# A small netlist written for the purpose, flushed as it is and with faults
# that the simulation must catch.
scan-shift-test:
	THREADS=$(THREADS) python3 tests/scan_shift/faults.py --out $(SCAN_SHIFT_DIR)/test
