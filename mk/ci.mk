CI_OUT := $(BUILD)/ci
CI_CORES ?= 8
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_FUNCTION_CORES ?= $(CI_CORES)
CI_EARLY_CORES ?= $(CI_CORES)

# FUNCTION AT EVERY LEVEL
.PHONY: ci-function $(addprefix ci-function-,$(LEVELS))
ci-function: $(addprefix ci-function-,$(LEVELS))

define ci_function_level
ci-function-$(1):
	signoff run signoff/$(1).toml --only $(CI_CHECKS) -j $(CI_FUNCTION_CORES) --out $(CI_OUT)/$(1).function
endef
$(foreach level,$(LEVELS),$(eval $(call ci_function_level,$(level))))

# EARLY CONSTRAINT CHECKS
# The bank is judged on the database that CI placed, the other levels on
# their synthesised netlists.
.PHONY: ci-early
ci-early: $(BUILD)/bishamon_bank/3_1_place_gp.odb synth-bishamon_frontend synth-bishamon
	signoff run signoff/bishamon_bank.toml --early $(BUILD)/bishamon_bank/3_1_place_gp.odb \
	  -j $(CI_EARLY_CORES) --out $(CI_OUT)/bishamon_bank.early
	signoff run signoff/bishamon_frontend.toml --early $(BUILD)/bishamon_frontend/synth.v \
	  -j $(CI_EARLY_CORES) --out $(CI_OUT)/bishamon_frontend.early
	signoff run signoff/bishamon.toml --early $(BUILD)/bishamon/synth.v \
	  -j $(CI_EARLY_CORES) --out $(CI_OUT)/bishamon.early

# CORE SHARES
# Three streams run side by side and share CI_CORES: the top's function run,
# the partitions' function runs one after the other, and every other check.
# Each stream runs its parts in order and gives each tool its share of the
# cores, so no more than CI_CORES run. The shares of eight cores (3, 2 and 3)
# make the three streams about equally long (CI timing record).
ci_share = $(shell n=$$(( $(CI_CORES) * $(1) / 8 )); echo $$(( n > 0 ? n : 1 )))
CI_TOP_CORES ?= $(call ci_share,3)
CI_PARTITION_CORES ?= $(call ci_share,2)
CI_OTHER_CORES ?= $(shell n=$$(( $(CI_CORES) - $(CI_TOP_CORES) - $(CI_PARTITION_CORES) )); echo $$(( n > 0 ? n : 1 )))

.PHONY: ci-top ci-partitions ci-others
ci-top:
	$(MAKE) --no-print-directory -j1 ci-function-bishamon CI_FUNCTION_CORES=$(CI_TOP_CORES)

ci-partitions:
	$(MAKE) --no-print-directory -j1 ci-function-bishamon_frontend ci-function-bishamon_bank \
	  CI_FUNCTION_CORES=$(CI_PARTITION_CORES)

ci-others:
	$(MAKE) --no-print-directory -j1 model-test bench-trace reset-x own-checks-test handoff-test scan-shift-test ci-pnr ci-early \
	  THREADS=$(CI_OTHER_CORES) PNR_THREADS=$(CI_OTHER_CORES) CI_EARLY_CORES=$(CI_OTHER_CORES)

# ALL
# Each stream's output is printed as a block when the stream ends.
ci:
	$(MAKE) --no-print-directory -j3 --output-sync=target ci-top ci-partitions ci-others
