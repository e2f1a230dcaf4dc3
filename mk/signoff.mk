SIGNOFF_CORES ?= 8
# The top's run comes last and alone (it waits for both partitions' runs), so
# it may take more cores than the partitions' runs, which overlap the top's
# place and route: make signoff SIGNOFF_CORES=5 SIGNOFF_CORES_bishamon=12.
SIGNOFF_CORES_bishamon ?= $(SIGNOFF_CORES)
SIGNOFF_OUT := $(BUILD)/signoff

# SIGN-OFF RUNS
# Every level gets a verdict, so a failing run does not stop the next one. The
# partitions go first, because the top's levels check reads their runs.
.PHONY: signoff signoff-runs signoff-verdicts $(addprefix signoff-,$(LEVELS))
# The own checks and the scan shift read the layouts that the runs leave, and
# they name no database as a prerequisite (see mk/own.mk), so they start only
# after the verdicts, also under make -j. The hand-off views and documents
# (mk/unit_handoff.mk) come last. Each part gives its verdict before the
# target fails. The parts after the verdicts build no layout (-o on every
# level's final GDS): where a level's flow stopped, the hand-off's own
# prerequisites once built the top's chain again beside a second make in the
# same build folder (clean sign-off record, run top-l4r4); a missing layout
# now fails the part that needs it.
POST_VERDICT_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(HANDOFF_FINAL))
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-verdicts || status=1; \
	$(POST_VERDICT_MAKE) own-checks || status=1; \
	$(POST_VERDICT_MAKE) scan-shift || status=1; \
	$(POST_VERDICT_MAKE) reset-x || status=1; \
	$(POST_VERDICT_MAKE) handoff || status=1; \
	exit $$status

signoff-bishamon_bank: $(BUILD)/bishamon_bank/6_final.gds
signoff-bishamon_frontend: $(BUILD)/bishamon_frontend/6_final.gds
# The top's run reads every corner's view of each partition, TT included,
# which nothing else builds: the first whole run from a clean checkout had
# its top's run stop on the missing TT views (clean sign-off record).
signoff-bishamon: $(BUILD)/bishamon/6_final.gds signoff-bishamon_bank signoff-bishamon_frontend \
  $(BUILD)/bishamon/power_sources.checked $(TOP_ALL_VIEWS)

# BUMPS
# The top's sign-off feeds its supplies at the modelled bumps, which
# signoff/bishamon.power.toml lists. That file is a committed copy of what
# flow/bishamon/bumps.tcl writes from the floorplan, and the top's run stops
# here when the two differ.
$(BUILD)/bishamon/power_sources.checked: $(BUILD)/bishamon/power_sources.toml signoff/bishamon.power.toml
	@cmp -s $< signoff/bishamon.power.toml || { \
	  echo "signoff/bishamon.power.toml differs from the bumps of the top's floorplan ($<)"; exit 1; }
	@touch $@

$(addprefix signoff-,$(LEVELS)):
	@mkdir -p $(SIGNOFF_OUT)
	-signoff run signoff/$(@:signoff-%=%).toml -j $(or $(SIGNOFF_CORES_$(@:signoff-%=%)),$(SIGNOFF_CORES)) --out $(SIGNOFF_OUT)/$(@:signoff-%=%) \
	  > $(SIGNOFF_OUT)/$(@:signoff-%=%).log 2>&1
	@tail -n 1 $(SIGNOFF_OUT)/$(@:signoff-%=%).log

signoff-runs: $(addprefix signoff-,$(LEVELS))

# A level whose run ended without a verdict line, or with FAIL or ERROR, fails
# the target. OPEN passes here, since its misses are the pending list's.
signoff-verdicts: signoff-runs
	@status=0; for level in $(LEVELS); do \
	  verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(SIGNOFF_OUT)/$$level.log | tail -n 1); \
	  printf '%-20s %s\n' $$level "$${verdict:-no verdict}"; \
	  case "$$verdict" in "SIGNOFF PASS"|"SIGNOFF OPEN") ;; *) status=1 ;; esac; \
	done; exit $$status

# DRC WINDOWS
# A partition's drc checks a sample of its 10 um windows, and the top's drc
# does not draw the partitions' RAM pins. The partition's drc runs once for
# each seed of DRC_SEEDS, and scripts/drc_windows.py then tells whether every
# window that holds a RAM pin edge was checked in some run. A seed whose
# folder already has its report is not run again.
DRC_SEEDS ?= 1 2 3
DRC_WINDOWS_OUT ?= $(BUILD)/drc_windows
PYTHON_EXE ?= python3
.PHONY: $(addprefix drc-windows-,bishamon_bank bishamon_frontend)

$(addprefix drc-windows-,bishamon_bank bishamon_frontend):
	@mkdir -p $(DRC_WINDOWS_OUT)
	@for seed in $(DRC_SEEDS); do \
	  out=$(DRC_WINDOWS_OUT)/$(@:drc-windows-%=%)_seed$$seed; \
	  [ -e $$out/report.json ] && continue; \
	  echo "drc of $(@:drc-windows-%=%), seed $$seed"; \
	  signoff run signoff/$(@:drc-windows-%=%).toml --only drc --seed $$seed -j $(THREADS) --out $$out > $$out.log 2>&1; \
	  tail -n 1 $$out.log; \
	done
	$(PYTHON_EXE) scripts/drc_windows.py $(BUILD)/$(@:drc-windows-%=%)/6_final.def \
	  $(foreach seed,$(DRC_SEEDS),$(DRC_WINDOWS_OUT)/$(@:drc-windows-%=%)_seed$(seed))
