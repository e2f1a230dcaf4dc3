TOP_FLOW := flow/bishamon
TOP_LIB := $(call stamp,flow/lib/platform.tcl flow/lib/session.tcl flow/lib/checks.tcl flow/lib/reports.tcl \
  flow/lib/floorplan.tcl flow/lib/pins.tcl $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/partitions.tcl \
  $(TOP_FLOW)/areas.tcl $(TOP_FLOW)/budgets.tcl)
TOP_PARTITIONS := bishamon_bank bishamon_frontend

define top_session
	@mkdir -p $(BUILD)/bishamon/logs
	bash -o pipefail -c '$(1) THREADS=$(TOP_THREADS) openroad -no_init -no_splash -exit $(2) 2>&1 \
	  | tee $(BUILD)/bishamon/logs/$(3).log'
endef

# PARTITION VIEWS
# By default the top reads the abstracts and timing views that the partition
# flow writes from its final database and SPEF (make views-LEVEL), and merges
# the partitions' GDS. TOP_VIEWS=place, tree or final writes views here
# instead, one session a corner, from the partitions' 3_place, 4_cts or
# 6_final databases in TOP_PARTITION_BUILD. The placed views let the top be
# placed before the partitions have trees; with them the partitions' cells
# stay empty in the top's GDS.
TOP_VIEWS ?= partition
TOP_VIEW_CORNERS := SS TT FF
TOP_PARTITION_BUILD ?= $(BUILD)
TOP_VIEW_STAGE := $(patsubst $(TOP_VIEWS)=%,%,$(filter $(TOP_VIEWS)=%,place=3_place tree=4_cts final=6_final))

ifneq ($(TOP_VIEW_STAGE),)
TOP_VIEW_DIR := $(BUILD)/bishamon/views
TOP_INPUTS := $(foreach partition,$(TOP_PARTITIONS),$(TOP_VIEW_DIR)/$(partition).lef \
  $(TOP_VIEW_DIR)/$(partition)_SS.lib)
TOP_TIMED_VIEWS := $(foreach partition,$(TOP_PARTITIONS),$(TOP_VIEW_DIR)/$(partition)_SS.lib \
  $(TOP_VIEW_DIR)/$(partition)_FF.lib)
TOP_ALL_VIEWS := $(foreach partition,$(TOP_PARTITIONS),$(TOP_VIEW_DIR)/$(partition).lef \
  $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEW_DIR)/$(partition)_$(corner).lib))
TOP_VIEW_SOURCES = $(TOP_PARTITION_BUILD)/$(1)/$(TOP_VIEW_STAGE).odb \
  $(if $(filter final,$(TOP_VIEWS)),$(TOP_PARTITION_BUILD)/$(1)/6_final.spef)
TOP_VIEW_ENV = PARTITION=$(1) PARTITION_BUILD=$(TOP_PARTITION_BUILD) VIEW_STAGE=$(TOP_VIEW_STAGE) \
  VIEW_CORNER=$(2) TOP_VIEW_DIR=$(TOP_VIEW_DIR)

define top_written_views
$(TOP_VIEW_DIR)/$(1)_SS.lib $(TOP_VIEW_DIR)/$(1).lef &: $(call TOP_VIEW_SOURCES,$(1)) \
    constraints/$(1).func.sdc $(TOP_FLOW)/partition_views.tcl flow/lib/platform.tcl
	$$(call top_session,$(call TOP_VIEW_ENV,$(1),SS),$(TOP_FLOW)/partition_views.tcl,views_$(1)_SS)

$(TOP_VIEW_DIR)/$(1)_%.lib: $(call TOP_VIEW_SOURCES,$(1)) constraints/$(1).func.sdc \
    $(TOP_FLOW)/partition_views.tcl flow/lib/platform.tcl
	$$(call top_session,$(call TOP_VIEW_ENV,$(1),$$*),$(TOP_FLOW)/partition_views.tcl,views_$(1)_$$*)
endef
$(foreach partition,$(TOP_PARTITIONS),$(eval $(call top_written_views,$(partition))))
else
TOP_VIEW_DIR :=
TOP_INPUTS := $(foreach partition,$(TOP_PARTITIONS),$(BUILD)/$(partition)/$(partition)_SS.lib)
TOP_TIMED_VIEWS := $(foreach partition,$(TOP_PARTITIONS),$(BUILD)/$(partition)/$(partition)_SS.lib \
  $(BUILD)/$(partition)/$(partition)_FF.lib)
TOP_ALL_VIEWS := $(foreach partition,$(TOP_PARTITIONS),\
  $(foreach corner,$(TOP_VIEW_CORNERS),$(BUILD)/$(partition)/$(partition)_$(corner).lib))
endif

# TOP STAGES
# TOP_PARTITION_TIMING=none places the top with the partitions untimed. Their
# abstracts are still read.
TOP_PARTITION_TIMING ?= views
TOP_ENV := LEVEL=bishamon TOP_VIEW_DIR=$(TOP_VIEW_DIR) TOP_PARTITION_TIMING=$(TOP_PARTITION_TIMING)

.PHONY: views-bishamon floorplan-bishamon place-bishamon cts-bishamon global-route-bishamon route-bishamon \
  finish-bishamon bumps-bishamon
views-bishamon: $(TOP_ALL_VIEWS)
floorplan-bishamon: $(BUILD)/bishamon/2_floorplan.odb
place-bishamon: $(BUILD)/bishamon/3_place.odb
cts-bishamon: $(BUILD)/bishamon/4_cts.odb
global-route-bishamon: $(BUILD)/bishamon/5_1_grt.odb
route-bishamon: $(BUILD)/bishamon/5_route.odb
finish-bishamon: $(BUILD)/bishamon/6_final.gds
bumps-bishamon: $(BUILD)/bishamon/power_sources.toml

$(BUILD)/bishamon/2_floorplan.odb: $(BUILD)/bishamon/synth.v $(call stamp,constraints/bishamon.func.sdc) \
    $(TOP_INPUTS) $(TOP_LIB) $(call stamp,flow/scan/swap_scan.tcl) $(call stamp,$(TOP_FLOW)/2_floorplan.tcl) \
    $(call stamp,$(TOP_FLOW)/floorplan.tcl) $(call stamp,$(TOP_FLOW)/pdn.tcl) $(call stamp,$(TOP_FLOW)/pins.tcl)
	$(call top_session,$(TOP_ENV),$(TOP_FLOW)/2_floorplan.tcl,2_floorplan)

$(BUILD)/bishamon/3_place.odb: $(BUILD)/bishamon/2_floorplan.odb $(TOP_LIB) $(call stamp,flow/scan/stitch_chains.tcl) \
    $(call stamp,$(TOP_FLOW)/3_place.tcl) $(call stamp,$(TOP_FLOW)/stations.tcl) $(call stamp,$(TOP_FLOW)/crossings.tcl)
	$(call top_session,$(TOP_ENV),$(TOP_FLOW)/3_place.tcl,3_place)

# The clock tree and the stages after it time setup at SS and hold at FF, so
# they read both corners' views.
$(BUILD)/bishamon/4_cts.odb: $(BUILD)/bishamon/3_place.odb $(TOP_TIMED_VIEWS) $(TOP_LIB) \
    $(call stamp,flow/lib/clock.tcl) $(call stamp,$(TOP_FLOW)/clock.tcl) $(call stamp,$(TOP_FLOW)/4_cts.tcl) \
    $(call stamp,flow/lib/hold_branches.tcl)
	$(call top_session,$(TOP_ENV),$(TOP_FLOW)/4_cts.tcl,4_cts)

# Global routing writes 5_1_grt.odb only without overflow and with setup
# near met. Detailed routing, antenna check and fill start from it.
$(BUILD)/bishamon/5_1_grt.odb: $(BUILD)/bishamon/4_cts.odb $(TOP_LIB) $(call stamp,flow/lib/clock.tcl) $(call stamp,$(TOP_FLOW)/clock.tcl) \
    $(call stamp,$(TOP_FLOW)/crossings.tcl) $(call stamp,$(TOP_FLOW)/5_1_grt.tcl) $(call stamp,flow/lib/hold_branches.tcl)
	$(call top_session,$(TOP_ENV),$(TOP_FLOW)/5_1_grt.tcl,5_1_grt)

$(BUILD)/bishamon/5_route.odb: $(BUILD)/bishamon/5_1_grt.odb $(TOP_LIB) $(call stamp,$(TOP_FLOW)/5_2_route.tcl flow/lib/final.tcl)
	$(call top_session,$(TOP_ENV),$(TOP_FLOW)/5_2_route.tcl,5_2_route)

# GDS, DEF, netlist and SPEF come with the final database. The partitions'
# GDS are merged from TOP_PARTITION_GDS, by default only with their final
# views. Without them their cells stay empty.
TOP_PARTITION_GDS ?= $(if $(filter final partition,$(TOP_VIEWS)),\
  $(foreach partition,$(TOP_PARTITIONS),$(TOP_PARTITION_BUILD)/$(partition)/6_final.gds))
# Hold and slew are repaired on the extracted routes, with the extraction in
# a session of its own, and only the changed nets are routed again. Two
# rounds: the second judges the first one's new routes (5_3_eco.tcl).
TOP_ECO_INPUTS = $(TOP_LIB) $(call stamp,flow/lib/final.tcl) $(call stamp,$(TOP_FLOW)/clock.tcl) \
  $(call stamp,$(TOP_FLOW)/5_3_extract.tcl $(TOP_FLOW)/5_3_eco.tcl)
$(BUILD)/bishamon/5_3_eco_1.odb: $(BUILD)/bishamon/5_route.odb $(TOP_ECO_INPUTS)
	$(call top_session,$(TOP_ENV) ECO_FROM=5_route ECO_TO=5_3_eco_1,$(TOP_FLOW)/5_3_extract.tcl,5_3_extract_1)
	$(call top_session,$(TOP_ENV) ECO_FROM=5_route ECO_TO=5_3_eco_1,$(TOP_FLOW)/5_3_eco.tcl,5_3_eco_1)
$(BUILD)/bishamon/5_3_eco.odb: $(BUILD)/bishamon/5_3_eco_1.odb $(TOP_ECO_INPUTS)
	$(call top_session,$(TOP_ENV) ECO_FROM=5_3_eco_1 ECO_TO=5_3_eco,$(TOP_FLOW)/5_3_extract.tcl,5_3_extract)
	$(call top_session,$(TOP_ENV) ECO_FROM=5_3_eco_1 ECO_TO=5_3_eco,$(TOP_FLOW)/5_3_eco.tcl,5_3_eco)

$(BUILD)/bishamon/6_final.gds: $(BUILD)/bishamon/5_3_eco.odb $(TOP_PARTITION_GDS) $(TOP_LIB) \
    $(call stamp,flow/lib/clock.tcl) $(call stamp,$(TOP_FLOW)/clock.tcl) $(call stamp,$(TOP_FLOW)/6_finish.tcl flow/lib/final.tcl)
	$(call top_session,$(TOP_ENV) PARTITION_GDS="$(strip $(TOP_PARTITION_GDS))",$(TOP_FLOW)/6_finish.tcl,6_final)

# The sign-off tool takes the bumps as feed points on the M9 straps.
$(BUILD)/bishamon/power_sources.toml: $(BUILD)/bishamon/2_floorplan.odb $(call stamp,$(TOP_FLOW)/bumps.tcl)
	$(call top_session,$(TOP_ENV) BUMP_FILE=$@,$(TOP_FLOW)/bumps.tcl,bumps)
