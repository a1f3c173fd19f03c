# ======================================================================
# Makefile  Synthesis to layout of the partitions and the top
# ======================================================================

LEVEL      ?= sfe_slice
LEVELS     := sfe_slice sfe_update sfe_top
PARTITIONS := sfe_slice sfe_update
CORNERS    := slow typical fast

BUILD         ?= build
SDC_DIR       ?= constraints
SCAN_SWAP_TCL ?= flow/scan_swap.tcl
ABSTRACT_STAGE ?= 6_final

# Thread counts and the placement density are pinned, not taken from
# the command line or the environment: a stage repeats exactly only at
# the thread count it was run with, and neither value is in the stamps.
override THREADS       := 4
override ROUTE_THREADS := 8
override PLACE_DENSITY := 0.60

OPENROAD := openroad -exit -no_init -threads $(THREADS)
YOSYS    := yosys

export FLOW_HOME PDK_ROOT
export BUILD_DIR     := $(abspath $(BUILD))
export SCAN_SWAP_TCL := $(abspath $(SCAN_SWAP_TCL))
export PLACE_DENSITY ROUTE_THREADS
export QT_QPA_PLATFORM := offscreen
export OMP_NUM_THREADS := $(THREADS)

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

RTL         := $(sort $(wildcard rtl/*.sv))
SESSION     := flow/session.tcl flow/platform.tcl constraints/flow_test.sdc
SYNTH_TCL   := flow/synth.tcl flow/platform.tcl
# The stamps name files relative to the checkout, so that a build folder
# stays valid in a checkout at another path.
FLOORPLAN   := $(SESSION) flow/floorplan.tcl flow/pins.tcl $(patsubst $(CURDIR)/%,%,$(SCAN_SWAP_TCL))
PDN         := $(SESSION) flow/pdn.tcl
PLACE       := $(SESSION) flow/place.tcl $(wildcard flow/scan_stitch.tcl)
ABSTRACT    := $(SESSION) flow/abstract.tcl flow/extract.tcl
IMAGE       := flow/image.tcl
CTS         := $(SESSION) flow/corners.tcl flow/cts.tcl
CTS_sfe_top := flow/clock_trunk.tcl flow/clock_branches.tcl

# The flow reads the functional SDC, and at the top a file that adds
# bounds of its own to it.
flow_sdc = $(if $(filter sfe_top,$(1)),$(SDC_DIR)/sfe_top.flow.sdc) $(SDC_DIR)/$(1).func.sdc
ROUTE       := $(SESSION) flow/corners.tcl flow/route.tcl flow/incremental_route.tcl
REPAIR      := $(SESSION) flow/corners.tcl flow/eco_repair.tcl flow/incremental_route.tcl flow/clock_branches.tcl flow/extract.tcl flow/extract_spef.tcl
REPAIR_sfe_top := flow/port_hold.tcl
CLOCK       := $(SESSION) flow/corners.tcl flow/clock_balance.tcl flow/incremental_route.tcl flow/clock_branches.tcl flow/extract.tcl flow/extract_spef.tcl

# The top balances its routed trees in a stage of its own (6_clock)
# before the repair; the partitions' repair follows their route.
REPAIR_FROM         = 6_route
REPAIR_FROM_sfe_top = 6_clock
ECO         := $(SESSION) flow/corners.tcl flow/eco_timing.tcl flow/extract.tcl flow/extract_spef.tcl
FINAL       := $(SESSION) flow/corners.tcl flow/final.tcl flow/stream.py flow/extract.tcl flow/extract_spef.tcl

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their
# dates. Every stamp is recomputed on each call, and rewritten only
# when the sha256 of its inputs differs from the one that it holds.
FORCE:

define write_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Runs one stage, its log and its time in the level's folder.
# $(1) level, $(2) stage, $(3) command
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "== $(1) $(2)"
	@start=$$(date +%s); \
	$(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(BUILD)/$(1)/reports/time_$(2).txt
endef

# ----------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------
# $(1) level
define level_rules

$(BUILD)/$(1)/1_synth.sha256: $(SYNTH_TCL) $(RTL) FORCE
	$$(write_stamp)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sha256
	$$(call run_stage,$(1),1_synth,LEVEL=$(1) OUT=$(BUILD)/$(1) $(YOSYS) -c flow/synth.tcl)

$(BUILD)/$(1)/2_floorplan.sha256: $(FLOORPLAN) flow/floorplan_$(1).tcl $(call flow_sdc,$(1)) \
		$(BUILD)/$(1)/1_synth.v $$(TOP_VIEWS_$(1)) FORCE
	$$(write_stamp)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.sha256
	$$(call run_stage,$(1),2_floorplan,LEVEL=$(1) OUT=$(BUILD)/$(1) IN=$(BUILD)/$(1)/1_synth.v \
		SDC=$(firstword $(call flow_sdc,$(1))) $(OPENROAD) flow/floorplan.tcl)

$(BUILD)/$(1)/3_pdn.sha256: $(PDN) $(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(write_stamp)

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.sha256
	$$(call run_stage,$(1),3_pdn,LEVEL=$(1) OUT=$(BUILD)/$(1) IN=$(BUILD)/$(1)/2_floorplan.odb \
		$(OPENROAD) flow/pdn.tcl)

$(BUILD)/$(1)/4_place.sha256: $(PLACE) $(call flow_sdc,$(1)) $(BUILD)/$(1)/3_pdn.odb \
		$$(TOP_VIEWS_$(1)) FORCE
	$$(write_stamp)

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.sha256
	$$(call run_stage,$(1),4_place,LEVEL=$(1) OUT=$(BUILD)/$(1) IN=$(BUILD)/$(1)/3_pdn.odb \
		SDC=$(firstword $(call flow_sdc,$(1))) $(OPENROAD) flow/place.tcl)

$(BUILD)/$(1)/reports/place.sha256: $(IMAGE) $(BUILD)/$(1)/4_place.odb FORCE
	$$(write_stamp)

$(BUILD)/$(1)/reports/place.png: $(BUILD)/$(1)/reports/place.sha256
	$$(call run_stage,$(1),image,LEVEL=$(1) OUT=$(BUILD)/$(1) IN=$(BUILD)/$(1)/4_place.odb \
		$(OPENROAD) flow/image.tcl)

$(BUILD)/$(1)/5_cts.sha256: $(CTS) $(CTS_$(1)) $(call flow_sdc,$(1)) $(BUILD)/$(1)/4_place.odb \
		$$(TOP_VIEWS_$(1)) FORCE
	$$(write_stamp)

$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/5_cts.sha256
	$$(call run_stage,$(1),5_cts,LEVEL=$(1) OUT=$(BUILD)/$(1) IN=$(BUILD)/$(1)/4_place.odb \
		SDC=$(firstword $(call flow_sdc,$(1))) $(OPENROAD) flow/cts.tcl)

$(BUILD)/$(1)/6_route.sha256: $(ROUTE) $(call flow_sdc,$(1)) $(BUILD)/$(1)/5_cts.odb \
		$$(TOP_VIEWS_$(1)) FORCE
	$$(write_stamp)

$(BUILD)/$(1)/6_route.odb: $(BUILD)/$(1)/6_route.sha256
	$$(call run_stage,$(1),6_route,LEVEL=$(1) OUT=$(BUILD)/$(1) IN=$(BUILD)/$(1)/5_cts.odb \
		SDC=$(firstword $(call flow_sdc,$(1))) $(OPENROAD) flow/route.tcl)

$(BUILD)/$(1)/6_clock.sha256: $(CLOCK) $(call flow_sdc,$(1)) $(BUILD)/$(1)/6_route.odb \
		$$(TOP_VIEWS_$(1)) FORCE
	$$(write_stamp)

$(BUILD)/$(1)/6_clock.odb: $(BUILD)/$(1)/6_clock.sha256
	$$(call run_stage,$(1),6_clock,LEVEL=$(1) OUT=$(BUILD)/$(1) IN=$(BUILD)/$(1)/6_route.odb \
		SDC=$(firstword $(call flow_sdc,$(1))) $(OPENROAD) flow/clock_balance.tcl)

$(BUILD)/$(1)/6_repair.sha256: $(REPAIR) $(REPAIR_$(1)) $(call flow_sdc,$(1)) \
		$(BUILD)/$(1)/$(or $(REPAIR_FROM_$(1)),$(REPAIR_FROM)).odb $$(TOP_VIEWS_$(1)) FORCE
	$$(write_stamp)

$(BUILD)/$(1)/6_repair.odb: $(BUILD)/$(1)/6_repair.sha256
	$$(call run_stage,$(1),6_repair,LEVEL=$(1) OUT=$(BUILD)/$(1) \
		IN=$(BUILD)/$(1)/$(or $(REPAIR_FROM_$(1)),$(REPAIR_FROM)).odb \
		SDC=$(firstword $(call flow_sdc,$(1))) $(OPENROAD) flow/eco_repair.tcl)

$(BUILD)/$(1)/6_eco.sha256: $(ECO) $(call flow_sdc,$(1)) $(BUILD)/$(1)/6_repair.odb \
		$$(TOP_VIEWS_$(1)) FORCE
	$$(write_stamp)

$(BUILD)/$(1)/6_eco.odb: $(BUILD)/$(1)/6_eco.sha256
	$$(call run_stage,$(1),6_eco,LEVEL=$(1) OUT=$(BUILD)/$(1) IN=$(BUILD)/$(1)/6_repair.odb \
		SDC=$(firstword $(call flow_sdc,$(1))) $(OPENROAD) flow/eco_timing.tcl)

$(BUILD)/$(1)/6_final.sha256: $(FINAL) $(call flow_sdc,$(1)) $(BUILD)/$(1)/6_eco.odb \
		$$(TOP_VIEWS_$(1)) $$(TOP_GDS_$(1)) FORCE
	$$(write_stamp)

$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v \
		$(BUILD)/$(1)/6_final.gds &: $(BUILD)/$(1)/6_final.sha256
	$$(call run_stage,$(1),6_final,LEVEL=$(1) OUT=$(BUILD)/$(1) IN=$(BUILD)/$(1)/6_eco.odb \
		SDC=$(firstword $(call flow_sdc,$(1))) $(OPENROAD) flow/final.tcl)

$(BUILD)/$(1)/reports/route.sha256: $(IMAGE) $(BUILD)/$(1)/6_final.odb FORCE
	$$(write_stamp)

$(BUILD)/$(1)/reports/route.png: $(BUILD)/$(1)/reports/route.sha256
	$$(call run_stage,$(1),image_route,LEVEL=$(1) OUT=$(BUILD)/$(1) IN=$(BUILD)/$(1)/6_final.odb \
		IMAGE=route $(OPENROAD) flow/image.tcl)

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-cts $(1)-route $(1)-clock $(1)-repair $(1)-final
$(1)-synth:     $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-pdn:       $(BUILD)/$(1)/3_pdn.odb
$(1)-place:     $(BUILD)/$(1)/4_place.odb $(BUILD)/$(1)/reports/place.png
$(1)-cts:       $(BUILD)/$(1)/5_cts.odb
$(1)-route:     $(BUILD)/$(1)/6_route.odb
$(1)-clock:     $(BUILD)/$(1)/6_clock.odb
$(1)-repair:    $(BUILD)/$(1)/6_repair.odb
$(1)-final:     $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/reports/route.png

endef

# ----------------------------------------------------------------------
# Partition abstracts
# ----------------------------------------------------------------------
# Each corner's timing view is written in a session of its own. The
# slow session also writes the LEF. The views come from the routed
# partition (ABSTRACT_STAGE=6_final); 5_cts lets the top start early,
# with clock latencies that the routed views will move.
# $(1) partition, $(2) corner
define abstract_rules

$(BUILD)/$(1)/abstract/$(1)_$(2).sha256: $(ABSTRACT) $(SDC_DIR)/$(1).func.sdc \
		$(BUILD)/$(1)/$(ABSTRACT_STAGE).odb FORCE
	$$(write_stamp)

$(BUILD)/$(1)/abstract/$(1)_$(2).lib $(BUILD)/$(1)/abstract/$(1)_$(2).insertion \
		$(if $(filter slow,$(2)),$(BUILD)/$(1)/abstract/$(1).lef) &: \
		$(BUILD)/$(1)/abstract/$(1)_$(2).sha256
	$$(call run_stage,$(1),abstract_$(2),LEVEL=$(1) OUT=$(BUILD)/$(1) \
		IN=$(BUILD)/$(1)/$(ABSTRACT_STAGE).odb CORNER=$(2) SDC=$(SDC_DIR)/$(1).func.sdc \
		$(OPENROAD) flow/abstract.tcl)

endef

$(foreach part,$(PARTITIONS),$(foreach corner,$(CORNERS),\
	$(eval $(call abstract_rules,$(part),$(corner)))))

ABSTRACTS := $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/abstract/$(part).lef \
	$(foreach corner,$(CORNERS),$(BUILD)/$(part)/abstract/$(part)_$(corner).lib \
		$(BUILD)/$(part)/abstract/$(part)_$(corner).insertion))

TOP_VIEWS_sfe_top := $(ABSTRACTS)
TOP_GDS_sfe_top   := $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/6_final.gds)

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: $(addsuffix -abstract,$(PARTITIONS))
$(foreach part,$(PARTITIONS),$(eval $(part)-abstract: $(filter $(BUILD)/$(part)/%,$(ABSTRACTS))))

# ----------------------------------------------------------------------
# Level and whole-design targets
# ----------------------------------------------------------------------
.PHONY: synth floorplan pdn place cts route final abstract
synth:     $(LEVEL)-synth
floorplan: $(LEVEL)-floorplan
pdn:       $(LEVEL)-pdn
place:     $(LEVEL)-place
cts:       $(LEVEL)-cts
route:     $(LEVEL)-route
final:     $(LEVEL)-final
abstract:  $(LEVEL)-abstract

.PHONY: synth-all place-all cts-all final-all abstract-all
synth-all:    $(addsuffix -synth,$(LEVELS))
abstract-all: $(addsuffix -abstract,$(PARTITIONS))
place-all:    $(addsuffix -place,$(LEVELS))
cts-all:      $(addsuffix -cts,$(LEVELS))
final-all:    $(addsuffix -final,$(LEVELS))

# ----------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------
# The slice through global placement. The floorplan fails on an
# unconstrained endpoint or an SDC object that matches nothing, every
# stage on an illegal macro, and the grid and placement stages on an
# unconnected supply.
CI_DIR := $(BUILD)/sfe_slice

.PHONY: ci-place
ci-place: $(CI_DIR)/3_pdn.odb
	$(call run_stage,sfe_slice,ci_global_place,LEVEL=sfe_slice OUT=$(CI_DIR) IN=$(CI_DIR)/3_pdn.odb \
		SDC=$(SDC_DIR)/sfe_slice.func.sdc STOP_AFTER=global $(OPENROAD) flow/place.tcl)
	@cat $(CI_DIR)/reports/global_place.txt

# ----------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------
.PHONY: clean-level
clean-level:
	rm -rf $(BUILD)/$(LEVEL)

# ----------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------
# The landing checks: lock, model, bench and mutants, the slice through
# global placement, the floorplan and scan targets, and early sign-off.
.PHONY: test bench signoff
test:
	bash scripts/ci.sh

bench:
	bash tb/run.sh

# Every level to GDS, the whole sign-off of each and the own scripts.
# It takes hours and runs outside CI.
signoff:
	bash scripts/signoff_all.sh

# ----------------------------------------------------------------------
# Generated sign-off inputs
# ----------------------------------------------------------------------
# IR-drop feed points from the top's grid, committed with their
# generator.
.PHONY: power-sources
power-sources: $(BUILD)/sfe_top/3_pdn.odb $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/3_pdn.odb)
	$(OPENROAD) scripts/power_sources.tcl

# ======================================================================
# Late change: error bus to the south edge
# ======================================================================
# ECO scripts on the routed databases of the base. Every output lies
# under $(BUILD)/eco/LEVEL, and the partitions' copies there, views
# included, stand in for the base's when the ECO top is built. The base
# databases are read as they stand: they are hashed into the stamps but
# are no prerequisites, so no ECO target ever rebuilds the base.
ECO_DIR           := $(BUILD)/eco
# The ECO top's two detailed routes lie on the longest chain of make
# signoff, after the top's build, and take the route's 8 threads.
override ECO_ROUTE_THREADS := 8
ECO_SDC           := eco/sfe_top.func.sdc
ECO_FLOW_SDC      := eco/sfe_top.flow.sdc
ECO_TOP_VIEWS     := $(foreach part,$(PARTITIONS),$(ECO_DIR)/$(part)/6_final.gds)

# $(1) base files hashed beside the prerequisites
define eco_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(sort $(filter-out FORCE,$^) $(1)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

base_views = $(BUILD)/$(1)/abstract/$(1).lef \
	$(foreach corner,$(CORNERS),$(BUILD)/$(1)/abstract/$(1)_$(corner).lib \
		$(BUILD)/$(1)/abstract/$(1)_$(corner).insertion)

# $(1) partition
define eco_partition_rules

$(ECO_DIR)/$(1)/6_final.sha256: $(SESSION) eco/partition.tcl eco/$(1).tcl FORCE
	$$(call eco_stamp,$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.gds $(call base_views,$(1)))

$(ECO_DIR)/$(1)/6_final.odb $(ECO_DIR)/$(1)/6_final.def $(ECO_DIR)/$(1)/6_final.v \
		$(ECO_DIR)/$(1)/6_final.gds &: $(ECO_DIR)/$(1)/6_final.sha256
	$$(call run_stage,eco/$(1),6_final,LEVEL=$(1) OUT=$(ECO_DIR)/$(1) \
		IN=$(BUILD)/$(1)/6_final.odb $(OPENROAD) eco/$(1).tcl)

endef

# $(1) level
define eco_count_rules

$(ECO_DIR)/$(1)/reports/eco_count.sha256: scripts/eco_count.tcl scripts/results.tcl \
		$(ECO_DIR)/$(1)/6_final.odb FORCE
	$$(call eco_stamp,$(BUILD)/$(1)/6_final.odb)

$(ECO_DIR)/$(1)/reports/eco_count.txt: $(ECO_DIR)/$(1)/reports/eco_count.sha256
	$$(call run_stage,eco/$(1),eco_count,BASE=$(BUILD)/$(1)/6_final.odb \
		ECO=$(ECO_DIR)/$(1)/6_final.odb $(OPENROAD) scripts/eco_count.tcl)
	@cp $(ECO_DIR)/$(1)/logs/eco_count.log $$@
	@tail -n 6 $$@

endef

$(foreach part,$(PARTITIONS),$(eval $(call eco_partition_rules,$(part))))
$(foreach level,$(LEVELS),$(eval $(call eco_count_rules,$(level))))

$(ECO_DIR)/sfe_top/6_eco.sha256: $(SESSION) flow/corners.tcl flow/extract.tcl flow/pins.tcl \
		eco/sfe_top.tcl $(ECO_FLOW_SDC) $(ECO_SDC) $(ECO_TOP_VIEWS) FORCE
	$(call eco_stamp,$(BUILD)/sfe_top/6_final.odb)

$(ECO_DIR)/sfe_top/6_eco.odb: $(ECO_DIR)/sfe_top/6_eco.sha256
	$(call run_stage,eco/sfe_top,6_eco,LEVEL=sfe_top OUT=$(ECO_DIR)/sfe_top \
		IN=$(BUILD)/sfe_top/6_final.odb BUILD_DIR=$(abspath $(ECO_DIR)) SDC=$(ECO_FLOW_SDC) \
		ROUTE_THREADS=$(ECO_ROUTE_THREADS) $(OPENROAD) eco/sfe_top.tcl)

$(ECO_DIR)/sfe_top/6_vt.sha256: $(SESSION) flow/corners.tcl flow/extract.tcl flow/extract_spef.tcl \
		eco/sfe_top_vt.tcl $(ECO_FLOW_SDC) $(ECO_SDC) $(ECO_DIR)/sfe_top/6_eco.odb $(ECO_TOP_VIEWS) FORCE
	$(write_stamp)

$(ECO_DIR)/sfe_top/6_vt.odb: $(ECO_DIR)/sfe_top/6_vt.sha256
	$(call run_stage,eco/sfe_top,6_vt,LEVEL=sfe_top OUT=$(ECO_DIR)/sfe_top \
		IN=$(ECO_DIR)/sfe_top/6_eco.odb BUILD_DIR=$(abspath $(ECO_DIR)) SDC=$(ECO_FLOW_SDC) \
		$(OPENROAD) eco/sfe_top_vt.tcl)

$(ECO_DIR)/sfe_top/6_final.sha256: $(FINAL) $(ECO_FLOW_SDC) $(ECO_SDC) $(ECO_DIR)/sfe_top/6_vt.odb \
		$(ECO_TOP_VIEWS) FORCE
	$(write_stamp)

$(ECO_DIR)/sfe_top/6_final.odb $(ECO_DIR)/sfe_top/6_final.def $(ECO_DIR)/sfe_top/6_final.v \
		$(ECO_DIR)/sfe_top/6_final.gds &: $(ECO_DIR)/sfe_top/6_final.sha256
	$(call run_stage,eco/sfe_top,6_final,LEVEL=sfe_top OUT=$(ECO_DIR)/sfe_top \
		IN=$(ECO_DIR)/sfe_top/6_vt.odb BUILD_DIR=$(abspath $(ECO_DIR)) SDC=$(ECO_FLOW_SDC) \
		$(OPENROAD) flow/final.tcl)

$(ECO_DIR)/sfe_top/reports/eco_timing.sha256: $(SESSION) flow/corners.tcl flow/extract.tcl \
		eco/timing.tcl $(ECO_SDC) $(ECO_DIR)/sfe_top/6_final.odb FORCE
	$(write_stamp)

$(ECO_DIR)/sfe_top/reports/eco_timing.txt: $(ECO_DIR)/sfe_top/reports/eco_timing.sha256
	$(call run_stage,eco/sfe_top,eco_timing,LEVEL=sfe_top OUT=$(ECO_DIR)/sfe_top \
		IN=$(ECO_DIR)/sfe_top/6_final.odb BUILD_DIR=$(abspath $(ECO_DIR)) SDC=$(ECO_SDC) \
		$(OPENROAD) eco/timing.tcl)
	@cat $@

.PHONY: eco-sfe_slice eco-sfe_update eco-sfe_top eco-sfe_top-layout eco-all
eco-sfe_slice:  $(ECO_DIR)/sfe_slice/6_final.gds $(ECO_DIR)/sfe_slice/reports/eco_count.txt
eco-sfe_update: $(ECO_DIR)/sfe_update/6_final.gds $(ECO_DIR)/sfe_update/reports/eco_count.txt
eco-sfe_top:    eco-sfe_top-layout $(ECO_DIR)/sfe_top/reports/eco_count.txt
eco-sfe_top-layout: $(ECO_DIR)/sfe_top/6_final.gds $(ECO_DIR)/sfe_top/reports/eco_timing.txt
eco-all: eco-sfe_slice eco-sfe_update eco-sfe_top

# Both routes of the ECO top read the shared incremental route and the
# clock hold, at the ECO's thread count. The count's clock comparison
# is seen to fail on a copy of the update engine with its clock touched.
export ECO_ROUTE_THREADS
ECO_ROUTE_SCRIPTS := flow/incremental_route.tcl eco/clock_hold.tcl eco/def_wires.py eco/clock_keepout.py
$(ECO_DIR)/sfe_top/6_eco.sha256: $(ECO_ROUTE_SCRIPTS)
$(ECO_DIR)/sfe_top/6_vt.sha256:  $(ECO_ROUTE_SCRIPTS)

.PHONY: eco-clock-bad
eco-clock-bad:
	bash scripts/eco_count_clock_bad.sh $(BUILD)/sfe_update/6_final.odb

include flow/handoff.mk
