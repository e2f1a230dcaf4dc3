LEVELS := bishamon_bank bishamon_frontend bishamon
BUILD := build
export BUILD
THREADS ?= 4
# Placement repeats exactly only at a fixed thread count. The place and
# route stages run at 6 threads unless PNR_THREADS or TOP_THREADS is given: a
# clean run at 6 rebuilt the partitions byte for byte, and placements of the
# top from one floorplan at 6 gave the same placed layout. THREADS sets the
# other tools.
PNR_THREADS ?= 6
TOP_THREADS ?= 6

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
