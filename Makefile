LEVELS := bishamon_bank bishamon_frontend bishamon
BUILD := build
export BUILD
THREADS ?= 4

export TMPDIR := /tmp

.PHONY: all
all: signoff

# CONTENT STAMPS
# A stage reruns when a source's content changes, not its date, so that a new
# checkout over a kept build folder rebuilds nothing. A stamp is rewritten only
# when the checksum changes, and a first stamp is dated at the epoch.
STAMPS = $(BUILD)/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))
$(BUILD)/stamps/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* > $@.$$$$; \
	if [ ! -e $@ ]; then touch -d @0 $@.$$$$; mv $@.$$$$ $@; \
	elif cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
.PHONY: FORCE

include $(sort $(wildcard mk/*.mk))
