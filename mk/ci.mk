CI_OUT := $(BUILD)/ci
CI_CORES ?= 8
CI_CHECKS ?= lock,design,bench,coverage,mutants

# FUNCTION AT EVERY LEVEL
.PHONY: ci-function $(addprefix ci-function-,$(LEVELS))
ci-function: $(addprefix ci-function-,$(LEVELS))

define ci_function_level
ci-function-$(1):
	signoff run signoff/$(1).toml --only $(CI_CHECKS) -j $(CI_CORES) --out $(CI_OUT)/$(1).function
endef
$(foreach level,$(LEVELS),$(eval $(call ci_function_level,$(level))))

# EARLY CONSTRAINT CHECKS
# The bank is judged on the database that CI placed, the other levels on
# their synthesised netlists.
.PHONY: ci-early
ci-early: $(BUILD)/bishamon_bank/3_1_place_gp.odb synth-bishamon_frontend synth-bishamon
	signoff run signoff/bishamon_bank.toml --early $(BUILD)/bishamon_bank/3_1_place_gp.odb \
	  -j $(CI_CORES) --out $(CI_OUT)/bishamon_bank.early
	signoff run signoff/bishamon_frontend.toml --early $(BUILD)/bishamon_frontend/synth.v \
	  -j $(CI_CORES) --out $(CI_OUT)/bishamon_frontend.early
	signoff run signoff/bishamon.toml --early $(BUILD)/bishamon/synth.v \
	  -j $(CI_CORES) --out $(CI_OUT)/bishamon.early

# ALL
ci: model-test bench-trace reset-x own-checks-test handoff-test scan-shift-test ci-function ci-pnr ci-early
