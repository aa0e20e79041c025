SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif

ROOT := $(CURDIR)
BUILD := $(ROOT)/build
THREADS ?= 8

# the platform bars sg13g2_slgcp_1, which is the clock_gate wrapper's own cell
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

RTL_COMMON := $(wildcard rtl/nfc_params.vh) $(sort $(wildcard rtl/common/*.v))
RTL_nfc_channel := $(RTL_COMMON) $(sort $(wildcard rtl/nfc_channel/*.v))
RTL_nfc := $(RTL_nfc_channel) $(sort $(wildcard rtl/nfc/*.v))

SDC_nfc_channel := $(sort $(wildcard constraints/nfc_channel/*.sdc))
SDC_nfc := $(sort $(wildcard constraints/nfc/*.sdc))

# content stamps: $(call hashed,STAMP,INPUTS,COMMAND) runs COMMAND unless the
# stamp holds the hash of the inputs' names, relative to the checkout, and
# contents, so that a checkout elsewhere finds its build current
define hashed
	@mkdir -p $(dir $(1))
	@sum=$$(cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(2)) | sha256sum | cut -c1-64) || \
	  { echo "$(notdir $(1)): an input is missing" >&2; exit 1; }; \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ]; then \
	  echo "$(notdir $(1)) is current"; \
	else \
	  rm -f $(1) && $(3) && echo $$sum > $(1); \
	fi
endef

# an ORFS make for level $(1); variables of the calling make stay out of it
orfs = env -u MAKEFLAGS -u MAKEOVERRIDES -u MAKELEVEL $(if $(2),$(2)) \
	make --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/orfs \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

# one own stage of level $(1): script $(2), database in $(3), out $(4), more
# environment $(5)
stage = $(call orfs,$(1),LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1) STAGE_IN=$(3) STAGE_OUT=$(4) $(5)) \
	run RUN_SCRIPT=$(ROOT)/flow/scripts/$(2).tcl RUN_LOG_NAME_STEM=$(basename $(4))

results = $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base

.PHONY: synth floorplan place abstract model check signoff clean
synth: nfc_channel-synth nfc-synth
floorplan: nfc_channel-floorplan nfc-floorplan
place: nfc_channel-place nfc-place
abstract: nfc_channel-abstract

# the stages of level $(1); each stamp takes the one before it, so a change
# reaches every later stage
S := flow/scripts
define level
.PHONY: $(1)-synth $(1)-floorplan $(1)-place

$(1)-floorplan: $(1)-synth
	$$(call hashed,$$(BUILD)/$(1)/floorplan.stamp,$$(BUILD)/$(1)/synth.stamp $$(S)/load.tcl $$(S)/floorplan.tcl \
	  flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl,\
	  $$(call stage,$(1),floorplan,1_synth.odb,2_1_floorplan.odb))
	$$(call hashed,$$(BUILD)/$(1)/scan.stamp,$$(BUILD)/$(1)/floorplan.stamp $$(S)/scan_replace.tcl,\
	  $$(call stage,$(1),scan_replace,2_1_floorplan.odb,2_2_scan.odb))
	$$(call hashed,$$(BUILD)/$(1)/pdn.stamp,$$(BUILD)/$(1)/scan.stamp $$(S)/pdn.tcl flow/$(1)/pdn.tcl,\
	  $$(call stage,$(1),pdn,2_2_scan.odb,2_3_pdn.odb))

# a level with placement regions gets them after scan replacement
$(1)-place: $(1)-floorplan
	$$(if $$(wildcard flow/$(1)/regions.tcl),$$(call hashed,$$(BUILD)/$(1)/regions.stamp,$$(BUILD)/$(1)/pdn.stamp \
	  flow/$(1)/config.mk flow/$(1)/regions.tcl flow/$(1)/place_regions.tcl,\
	  $$(call orfs,$(1),LEVEL=$(1) STAGE_DIR=$$(BUILD)/$(1) STAGE_IN=2_3_pdn.odb STAGE_OUT=2_4_regions.odb) \
	  run RUN_SCRIPT=$$(ROOT)/flow/$(1)/place_regions.tcl RUN_LOG_NAME_STEM=2_4_regions))
	$$(call hashed,$$(BUILD)/$(1)/global.stamp,$$(BUILD)/$(1)/$$(if $$(wildcard flow/$(1)/regions.tcl),regions,pdn).stamp \
	  $$(S)/global_place.tcl $$(S)/spares.tcl flow/$(1)/spares.tcl $$(S)/scan_stitch.tcl \
	  $$(wildcard flow/$(1)/ports.tcl flow/$(1)/regions.tcl),\
	  $$(call stage,$(1),global_place,$$(if $$(wildcard flow/$(1)/regions.tcl),2_4_regions.odb,2_3_pdn.odb),3_1_global.odb))
	$$(call hashed,$$(BUILD)/$(1)/detail.stamp,$$(BUILD)/$(1)/global.stamp $$(S)/detail_place.tcl \
	  $$(wildcard flow/$(1)/detail_place.tcl),\
	  $$(if $$(wildcard flow/$(1)/detail_place.tcl),\
	    $$(call orfs,$(1),LEVEL=$(1) STAGE_DIR=$$(BUILD)/$(1) STAGE_IN=3_1_global.odb STAGE_OUT=3_2_detail.odb) \
	    run RUN_SCRIPT=$$(ROOT)/flow/$(1)/detail_place.tcl RUN_LOG_NAME_STEM=3_2_detail,\
	    $$(call stage,$(1),detail_place,3_1_global.odb,3_2_detail.odb)))
	$$(call hashed,$$(BUILD)/$(1)/report.stamp,$$(BUILD)/$(1)/detail.stamp $$(S)/report.tcl,\
	  $$(call stage,$(1),report,3_2_detail.odb,3_report.odb))
endef
$(eval $(call level,nfc_channel))
$(eval $(call level,nfc))

# synthesis; the top takes the partition's abstract
nfc_channel-synth:
	$(call hashed,$(BUILD)/nfc_channel/synth.stamp,$(RTL_nfc_channel) flow/nfc_channel/config.mk \
	  flow/nfc_channel/synth.sdc $(SDC_nfc_channel),\
	  $(call orfs,nfc_channel) clean_synth synth && \
	  cp $(call results,nfc_channel)/1_synth.odb $(call results,nfc_channel)/1_2_yosys.v $(BUILD)/nfc_channel/)

nfc-synth: nfc_channel-abstract
	$(call hashed,$(BUILD)/nfc/synth.stamp,$(RTL_nfc) flow/nfc/config.mk flow/nfc/synth.sdc $(SDC_nfc) \
	  $(BUILD)/nfc_channel/abstract.stamp,\
	  $(call orfs,nfc) clean_synth synth && \
	  cp $(call results,nfc)/1_synth.odb $(call results,nfc)/1_2_yosys.v $(BUILD)/nfc/)

# the partition's LEF from its floorplan and Liberty from its placed timing,
# one corner a session
.PHONY: nfc_channel-abstract
nfc_channel-abstract: nfc_channel-place
	$(call hashed,$(BUILD)/nfc_channel/abstract.stamp,$(BUILD)/nfc_channel/detail.stamp $(S)/abstract.tcl,\
	  for corner in slow typ fast; do \
	    $(call stage,nfc_channel,abstract,3_2_detail.odb,abstract_$$corner.odb,ABSTRACT_CORNER=$$corner) || exit 1; \
	  done)

# clock tree, routing, the final database with its netlist and GDS, and the
# routed views for the top
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS_nfc_channel := RM_IHPSG13_1P_512x64_c2_bm_bist

# the GDS is streamed from the final DEF with the kit's cell and SRAM
# layouts, and the technology file names its LEFs relative to the DEF's
# folder, since KLayout drops the vias of a LEF that it can't find
gds = cd $(if $(2),$(2),$(BUILD)/$(1)) && \
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output klayout.lyt --reference-dir . --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACROS_$(1):%=$(KIT_SRAM)/lef/%.lef) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map && \
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=$(1) -rd in_def=6_final.def -rd seal_file= -rd layer_map= \
	  -rd in_files="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(MACROS_$(1):%=$(KIT_SRAM)/gds/%.gds)" \
	  -rd out_file=6_final.gds -rd tech_file=klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee logs/gds.log

# Timing repair on the routed database against extracted parasitics, for the
# last few misses. It copies the database through when nothing misses.
ECO_SCRIPTS := $(S)/load.tcl $(S)/eco.tcl $(S)/extract.tcl
ECO_nfc_channel := ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.05 ECO_DIODE=sg13g2_antennanp \
	ECO_SCAN_DELAY="sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1"
ECO_nfc := ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.05 ECO_DIODE=sg13g2_antennanp ECO_SRAM_NET_CELLS=all \
	GRT_LAYER_ADJUSTMENTS="Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15"

define backend
.PHONY: $(1)-cts $(1)-route $(1)-eco $(1)-final $(1)-views

$(1)-cts: $(1)-place
	$$(call hashed,$$(BUILD)/$(1)/cts.stamp,$$(BUILD)/$(1)/detail.stamp $$(S)/cts.tcl,\
	  $$(call stage,$(1),cts,3_2_detail.odb,4_cts.odb))

$(1)-route: $(1)-cts
	$$(call hashed,$$(BUILD)/$(1)/global_route.stamp,$$(BUILD)/$(1)/cts.stamp $$(S)/global_route.tcl $$(S)/keepout.tcl \
	  $$(S)/sram_diodes.tcl,\
	  $$(call stage,$(1),global_route,4_cts.odb,5_1_global_route.odb))
	$$(call hashed,$$(BUILD)/$(1)/route.stamp,$$(BUILD)/$(1)/global_route.stamp $$(S)/detail_route.tcl,\
	  $$(call stage,$(1),detail_route,5_1_global_route.odb,5_2_route.odb))

$(1)-eco: $(1)-route
	$$(call hashed,$$(BUILD)/$(1)/eco.stamp,$$(BUILD)/$(1)/route.stamp $$(ECO_SCRIPTS),\
	  $$(call stage,$(1),eco,5_2_route.odb,5_3_eco.odb,$$(ECO_$(1))))

$(1)-final: $(1)-eco
	$$(call hashed,$$(BUILD)/$(1)/final.stamp,$$(BUILD)/$(1)/eco.stamp $$(S)/final.tcl $$(S)/keepout.tcl,\
	  $$(call stage,$(1),final,5_3_eco.odb,6_final.odb))
	$$(call hashed,$$(BUILD)/$(1)/gds.stamp,$$(BUILD)/$(1)/final.stamp,\
	  mkdir -p $$(BUILD)/$(1)/logs && $$(call gds,$(1)))

# views from the routed block, one corner a session
$(1)-views: $(1)-final
	$$(call hashed,$$(BUILD)/$(1)/views.stamp,$$(BUILD)/$(1)/gds.stamp $$(S)/views.tcl $$(S)/lef_antenna.tcl $$(S)/budget_liberty.py,\
	  for corner in slow typ fast; do \
	    $$(call stage,$(1),views,6_final.odb,views_$$$$corner.odb,VIEW_CORNER=$$$$corner) || exit 1; \
	  done)
endef
$(eval $(call backend,nfc_channel))

# protocol models, outside CI
MODELS := messages sched_pipeline
model: $(addprefix model-,$(MODELS))
model-%:
	@mkdir -p build/model
	rumur --threads 4 model/murphi/$*.m -o build/model/$*.c
	cc -O2 -mcx16 build/model/$*.c -o build/model/$* -lpthread
	build/model/$*

# the CI subset
check:
	signoff run signoff/nfc_channel.toml --only lock,design,bench,mutants,coverage
	signoff run signoff/nfc.toml --only lock,design,bench,mutants,coverage
	$(MAKE) eco-src
	signoff run signoff/nfc_channel_eco.toml --only lock,design,bench --out $(BUILD)/signoff/check_nfc_channel_eco
	signoff run signoff/nfc_eco.toml --only lock,design,bench --out $(BUILD)/signoff/check_nfc_eco
	$(MAKE) nfc_channel-place nfc-place THREADS=$(THREADS)
	signoff run signoff/nfc_channel.toml --early $(BUILD)/nfc_channel/3_2_detail.odb
	signoff run signoff/nfc.toml --early $(BUILD)/nfc/1_2_yosys.v
	LEVEL=nfc_channel openroad -no_init -exit tests/floorplan_check.tcl
	LEVEL=nfc DATABASE=$(BUILD)/nfc/3_2_detail.odb openroad -no_init -exit tests/floorplan_check.tcl

# whole sign-off runs, each level from its final database and GDS
.PHONY: signoff-nfc_channel
signoff: signoff-nfc_channel
# each run's exit status is kept, so that the top's run and the own checks
# still run after a failure, and the last step fails for it
signoff-nfc_channel: nfc_channel-views
	signoff run signoff/nfc_channel.toml --record -j $(THREADS) --out $(BUILD)/signoff/nfc_channel; \
	  echo $$? > $(BUILD)/signoff/nfc_channel.status

clean:
	rm -rf $(BUILD)/nfc_channel $(BUILD)/nfc $(BUILD)/model

# top back end after placement: clock tree, routing and final views, each a
# script of flow/nfc on the stage before it
top_stage = $(call orfs,nfc,LEVEL=nfc STAGE_DIR=$(BUILD)/nfc STAGE_IN=$(2) STAGE_OUT=$(3) $(4)) \
	run RUN_SCRIPT=$(ROOT)/flow/nfc/$(1).tcl RUN_LOG_NAME_STEM=$(basename $(3))

.PHONY: nfc-cts nfc-route nfc-eco nfc-final
# the tree and everything after it time the partitions by their routed views
nfc-cts: nfc-place nfc_channel-views
	$(call hashed,$(BUILD)/nfc/cts.stamp,$(BUILD)/nfc/detail.stamp $(BUILD)/nfc_channel/views.stamp flow/nfc/load.tcl flow/nfc/cts.tcl \
	  flow/nfc/regions.tcl,\
	  $(call top_stage,cts,3_2_detail.odb,4_1_cts.odb))
	$(call hashed,$(BUILD)/nfc/cts_repair.stamp,$(BUILD)/nfc/cts.stamp flow/nfc/cts_repair.tcl,\
	  $(call top_stage,cts_repair,4_1_cts.odb,4_2_cts_repair.odb))

nfc-route: nfc-cts
	$(call hashed,$(BUILD)/nfc/grt.stamp,$(BUILD)/nfc/cts_repair.stamp flow/nfc/route.tcl $(S)/sram_diodes.tcl,\
	  $(call top_stage,route,4_2_cts_repair.odb,5_1_grt.odb))
	$(call hashed,$(BUILD)/nfc/drt.stamp,$(BUILD)/nfc/grt.stamp flow/nfc/detail_route.tcl,\
	  $(call top_stage,detail_route,5_1_grt.odb,5_2_route.odb))

# a second round on the routed database of the first, whose changed nets it
# then times with their own wires. A round's repair times the nets that it
# changes without wires, so it reads better than it routes: in the build of
# f5ac4aa three rounds read +0.132, +0.212 and +0.208 ns and came out at
# -0.158, -0.060 and +0.042 ns once routed. The second runs eco.tcl through
# flow/nfc/eco_round.tcl, which frees the router's FIRM diodes on SRAM nets for
# the move to their pins and buffers partition inputs that hold repair leaves
# under its margin. The flow ran a third round, the same as the second, up to
# d194509; there it stopped at RSZ-0074 on the global route of a phy input
# net that the second round had buffered, after a second round that met
# setup and hold (+0.031 and +0.090 ns at slow), and it was taken out.
nfc-eco: nfc-route
	$(call hashed,$(BUILD)/nfc/eco.stamp,$(BUILD)/nfc/drt.stamp flow/nfc/load.tcl $(ECO_SCRIPTS),\
	  $(call stage,nfc,eco,5_2_route.odb,5_3_eco.odb,$(ECO_nfc)))
	$(call hashed,$(BUILD)/nfc/eco2.stamp,$(BUILD)/nfc/eco.stamp flow/nfc/load.tcl flow/nfc/eco_round.tcl $(ECO_SCRIPTS),\
	  $(call top_stage,eco_round,5_3_eco.odb,5_4_eco.odb,$(ECO_nfc) ECO_SETUP_MARGIN=0.2))

# the final database; the GDS merges the SRAMs' and the partitions' own
nfc-final: nfc-eco
	$(call hashed,$(BUILD)/nfc/final.stamp,$(BUILD)/nfc/eco2.stamp flow/nfc/final.tcl flow/nfc/reset_pins.tcl,\
	  $(call top_stage,final,5_4_eco.odb,6_final.odb) && \
	  for mode in func shift; do \
	    REPORT_MODE=$$mode $(call top_stage,reset_pins,6_final.odb,6_reset_pins_$$mode.odb) || exit 1; \
	  done && \
	  cp $(BUILD)/nfc/6_final.def $(call results,nfc)/6_final.def && \
	  $(call orfs,nfc) do-gds && \
	  cp $(call results,nfc)/6_final.gds $(BUILD)/nfc/6_final.gds)

# the top's hand-off views for chip integration, one corner a session
.PHONY: nfc-views views
views: nfc_channel-views nfc-views
nfc-views: nfc-final
	$(call hashed,$(BUILD)/nfc/views.stamp,$(BUILD)/nfc/final.stamp $(S)/views.tcl $(S)/lef_antenna.tcl $(S)/budget_liberty.py,\
	  for corner in slow typ fast; do \
	    $(call stage,nfc,views,6_final.odb,views_$$corner.odb,VIEW_CORNER=$$corner) || exit 1; \
	  done)

# the hand-off of each level for the team that places the subsystem: layout,
# abstract, timing views, netlists, parasitics and the signed-off
# constraints of revision 02h, from its final database and views, then
# checked
HANDOFF := $(BUILD)/handoff
CORNERS := slow typ fast
MODES := func shift
# the build that each delivered constraint file names: the commit, marked
# dirty only by changes outside runs/, where a sign-off record writes
HANDOFF_BUILD ?= $(shell git describe --always)$(shell git status --porcelain --untracked-files=no -- . ':!runs' | grep -q . && echo -dirty)
define handoff
.PHONY: $(1)-handoff
$(1)-handoff: $(1)-eco-views
	$$(call hashed,$$(HANDOFF)/$(1).stamp,$$(BUILD)/$(1)_eco/views.stamp $$(SDC_$(1)) $$(S)/netlists.tcl $$(S)/liberty_supplies.py \
	  tests/handoff/handoff_check.py $$(S)/handoff_sdc.tcl tests/handoff/sdc_check.sh tests/handoff/sdc_check.tcl \
	  $$(if $$(filter nfc,$(1)),$$(HANDOFF)/nfc_channel.stamp),\
	  rm -rf $$(HANDOFF)/$(1) && mkdir -p $$(HANDOFF)/$(1)/sdc && \
	  cp $$(BUILD)/$(1)_eco/6_final.gds $$(HANDOFF)/$(1)/$(1).gds && \
	  cp $$(BUILD)/$(1)_eco/views/$(1).lef $$(HANDOFF)/$(1)/ && \
	  for corner in $$(CORNERS); do \
	    $$(PYTHON_EXE) $$(S)/liberty_supplies.py $$(BUILD)/$(1)_eco/views/$(1)_$$$$corner.lib $$(HANDOFF)/$(1)/$(1)_$$$$corner.lib || exit 1; \
	  done && \
	  for corner in $$(CORNERS); do \
	    cp $$(BUILD)/$(1)_eco/6_final_$$$$corner.spef $$(HANDOFF)/$(1)/$(1)_$$$$corner.spef || exit 1; \
	  done && \
	  $$(call eco_stage,$(1),$$(ROOT)/$$(S)/netlists.tcl,6_final.odb,handoff_netlists.odb,HANDOFF_DIR=$$(HANDOFF)/$(1)) && \
	  mkdir -p $$(BUILD)/$(1)_eco/logs && \
	  for mode in $$(MODES); do for corner in $$(CORNERS); do \
	    LEVEL=$(1) MODE=$$$$mode CORNER=$$$$corner HANDOFF_DIR=$$(HANDOFF)/$(1) BUILD_NAME=$$(HANDOFF_BUILD) \
	      sta -no_init -no_splash -exit $$(S)/handoff_sdc.tcl > $$(BUILD)/$(1)_eco/logs/handoff_sdc_$$$${mode}_$$$$corner.log 2>&1 || exit 1; \
	  done; done && \
	  ($$(PYTHON_EXE) tests/handoff/handoff_check.py $(1) $$(HANDOFF)/$(1) constraints/$(1) && \
	    tests/handoff/sdc_check.sh $(1) $$(HANDOFF)/$(1)) \
	    2>&1 | tee $$(HANDOFF)/$(1)_check.log && \
	  (cd $$(HANDOFF)/$(1) && sha256sum $$$$(find . -type f | sort) > ../$(1).sha256))
endef
$(eval $(call handoff,nfc_channel))
$(eval $(call handoff,nfc))

# the top's constraints are resolved and timed with the partition's delivered
# Liberty
nfc-handoff: nfc_channel-handoff

.PHONY: handoff
handoff: nfc_channel-handoff nfc-handoff

# the pin order document from the routed databases of both levels; RUNS
# names their runs in it
.PHONY: pin-order
pin-order: nfc_channel-final nfc-final
	RUNS="$(RUNS)" openroad -no_init -no_splash -threads $(THREADS) -exit flow/scripts/pin_order.tcl

# the top's sign-off after the partition's, whose routed views and run it
# takes
.PHONY: signoff-nfc
signoff: signoff-nfc
signoff-nfc: signoff-nfc_channel nfc-final
	signoff run signoff/nfc.toml --record -j $(THREADS) --out $(BUILD)/signoff/nfc; \
	  echo $$? > $(BUILD)/signoff/nfc.status

# the project's own checks of what sign-off does not measure, every one run
# even after a failure
OWN_CHECKS := \
	"LEVEL=nfc_channel openroad -no_init -exit tests/floorplan_check.tcl" \
	"LEVEL=nfc DATABASE=$(BUILD)/nfc/3_2_detail.odb openroad -no_init -exit tests/floorplan_check.tcl" \
	"tests/scan_flush/run.sh nfc_channel" \
	"tests/scan_flush/run.sh nfc" \
	"tests/reset_x/run.sh nfc_channel nfc" \
	"tests/flat_sta/run.sh" \
	"tests/budget_table/run.sh" \
	"tests/ir_share/run.sh" \
	"tests/antenna_strict/run.sh"
.PHONY: owncheck
signoff: owncheck
owncheck: signoff-nfc
	@failed=0; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; bash -c "$$check" || { echo "OWN CHECK FAILED: $$check"; failed=1; }; \
	done; \
	for level in nfc_channel nfc; do \
	  status=$$(cat $(BUILD)/signoff/$$level.status 2>/dev/null || echo missing); \
	  echo "signoff run of $$level: exit $$status"; \
	  [ "$$status" = 0 ] || failed=1; \
	done; exit $$failed

# revision 02h, a metal-only change of the base: the RTL and bench patches of
# eco/ applied to a copy, for its synthesis and sign-off
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
.PHONY: eco-src
eco-src:
	$(call hashed,$(BUILD)/eco/src.stamp,$(ECO_PATCHES) $(RTL_nfc) $(sort $(wildcard tb/*.sv)),\
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	  done)

# revision 02h of level $(1) in its own folder, from the base's final
# database: the patched RTL resynthesised for sign-off's equivalence, the
# spare cells connected in metal, then the final database, GDS and views;
# $(2) and $(3) are the partition's revision that a top takes, $(4) the
# base's last stamp, whose GDS the stage reads (the top's final stage
# writes its GDS itself)
ECO_SCRIPTS_METAL := $(S)/eco_metal.tcl $(S)/eco_metal_route.tcl $(S)/eco_spares.tcl $(S)/eco_ring_id.tcl $(S)/keepout.tcl
orfs_eco = env -u MAKEFLAGS -u MAKEOVERRIDES -u MAKELEVEL $(if $(2),$(2)) \
	make --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/eco.mk WORK_HOME=$(BUILD)/$(1)_eco/orfs \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
eco_stage = $(call orfs_eco,$(1),LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)_eco STAGE_IN=$(3) STAGE_OUT=$(4) $(5)) \
	run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(basename $(4))

define eco_level
.PHONY: $(1)-eco-synth $(1)-eco-route $(1)-eco-final $(1)-eco-views

$(1)-eco-synth: eco-src $(2)
	$$(call hashed,$$(BUILD)/$(1)_eco/synth.stamp,$$(BUILD)/eco/src.stamp flow/$(1)/config.mk flow/$(1)/eco.mk \
	  flow/$(1)/synth.sdc $$(SDC_$(1)) $(3),\
	  $$(call orfs_eco,$(1)) clean_synth synth && \
	  cp $$(BUILD)/$(1)_eco/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v $$(BUILD)/$(1)_eco/)

$(1)-eco-route: $(1)-final $(2)
	$$(call hashed,$$(BUILD)/$(1)_eco/route.stamp,$$(BUILD)/$(1)/$(4).stamp $$(ECO_SCRIPTS_METAL) flow/$(1)/eco_edits.tcl flow/$(1)/eco.mk \
	  $(3),\
	  mkdir -p $$(BUILD)/$(1)_eco && \
	  $$(call eco_stage,$(1),$$(ROOT)/$$(S)/eco_metal.tcl,6_final.odb,5_eco.odb,\
	    ECO_BASE=$$(BUILD)/$(1)/6_final.odb ECO_EDITS=$$(ROOT)/flow/$(1)/eco_edits.tcl))

$(1)-eco-views: $(1)-eco-final
	$$(call hashed,$$(BUILD)/$(1)_eco/views.stamp,$$(BUILD)/$(1)_eco/gds.stamp $$(S)/views.tcl $$(S)/lef_antenna.tcl $$(S)/budget_liberty.py,\
	  for corner in slow typ fast; do \
	    $$(call eco_stage,$(1),$$(ROOT)/$$(S)/views.tcl,6_final.odb,views_$$$$corner.odb,VIEW_CORNER=$$$$corner) || exit 1; \
	  done)
endef
$(eval $(call eco_level,nfc_channel,,,gds))
$(eval $(call eco_level,nfc,nfc_channel-eco-views,$(BUILD)/nfc_channel_eco/views.stamp,final))

nfc_channel-eco-final: nfc_channel-eco-route
	$(call hashed,$(BUILD)/nfc_channel_eco/final.stamp,$(BUILD)/nfc_channel_eco/route.stamp $(S)/final.tcl,\
	  $(call eco_stage,nfc_channel,$(ROOT)/$(S)/final.tcl,5_eco.odb,6_final.odb))
	$(call hashed,$(BUILD)/nfc_channel_eco/gds.stamp,$(BUILD)/nfc_channel_eco/final.stamp,\
	  mkdir -p $(BUILD)/nfc_channel_eco/logs && $(call gds,nfc_channel,$(BUILD)/nfc_channel_eco))

nfc-eco-final: nfc-eco-route
	$(call hashed,$(BUILD)/nfc_eco/final.stamp,$(BUILD)/nfc_eco/route.stamp flow/nfc/final.tcl,\
	  $(call eco_stage,nfc,$(ROOT)/flow/nfc/final.tcl,5_eco.odb,6_final.odb) && \
	  mkdir -p $(BUILD)/nfc_eco/orfs/results/ihp-sg13g2/nfc/base && \
	  cp $(BUILD)/nfc_eco/6_final.def $(BUILD)/nfc_eco/orfs/results/ihp-sg13g2/nfc/base/6_final.def && \
	  $(call orfs_eco,nfc) do-gds && \
	  cp $(BUILD)/nfc_eco/orfs/results/ihp-sg13g2/nfc/base/6_final.gds $(BUILD)/nfc_eco/6_final.gds)
	$(call hashed,$(BUILD)/nfc_eco/gds.stamp,$(BUILD)/nfc_eco/final.stamp,true)

# sign-off of revision 02h, the partition's first, since the top takes its
# views and run
.PHONY: signoff-nfc_channel_eco signoff-nfc_eco
signoff: signoff-nfc_channel_eco signoff-nfc_eco
signoff-nfc_channel_eco: nfc_channel-eco-views nfc_channel-eco-synth
	signoff run signoff/nfc_channel_eco.toml --record -j $(THREADS) --out $(BUILD)/signoff/nfc_channel_eco; \
	  echo $$? > $(BUILD)/signoff/nfc_channel_eco.status
signoff-nfc_eco: signoff-nfc_channel_eco nfc-eco-final nfc-eco-synth
	signoff run signoff/nfc_eco.toml --record -j $(THREADS) --out $(BUILD)/signoff/nfc_eco; \
	  echo $$? > $(BUILD)/signoff/nfc_eco.status

# the own checks on revision 02h: its views against the base's, then the
# base's checks on its netlists, parasitics and patched RTL. Its placement is
# the base's, which frozen holds, so the floorplan checks above cover it.
# The views check judges the partition's clock latency and clock insertion
# arcs to 10 ps, against the top's 92 ps of port skew and 70 ps of hold, and
# pin capacitances to 5 fF; the rerouted nets move their neighbours' coupling
# by a few ps. The other arcs, which the change itself alters at the ring
# ports, are judged at the top by flat timing and the budget table below.
ECO_CHECK := build/owncheck/eco
OWN_CHECKS_ECO := \
	"CLOCK_ARCS_ONLY=1 TIME_TOLERANCE_PS=10 LATENCY_TOLERANCE_PS=10 CAPACITANCE_TOLERANCE_FF=5 OUT=$(ECO_CHECK)/eco_views tests/eco_views/run.sh build/nfc_channel build/nfc_channel_eco" \
	"CHANNEL_NETLIST=build/nfc_channel_eco/6_final.v SCAN_WORK=$(ECO_CHECK)/scan_flush/nfc_channel tests/scan_flush/run.sh nfc_channel" \
	"CHANNEL_NETLIST=build/nfc_channel_eco/6_final.v TOP_NETLIST=build/nfc_eco/6_final.v SCAN_WORK=$(ECO_CHECK)/scan_flush/nfc tests/scan_flush/run.sh nfc" \
	"RTL=build/eco/src/rtl WORK=$(ECO_CHECK)/reset_x tests/reset_x/run.sh nfc_channel nfc" \
	"CHANNEL_NETLIST=build/nfc_channel_eco/6_final.v CHANNEL_SPEF=build/nfc_channel_eco/6_final_CORNER.spef TOP_NETLIST=build/nfc_eco/6_final.v TOP_SPEF=build/nfc_eco/6_final_CORNER.spef FLAT=$(ECO_CHECK)/flat_sta tests/flat_sta/run.sh" \
	"FLAT=$(ECO_CHECK)/flat_sta OUT=$(ECO_CHECK)/budget_table tests/budget_table/run.sh" \
	"tests/ir_share/run.sh build/signoff/nfc_channel_eco/report.json build/signoff/nfc_eco/report.json" \
	"WORK=$(ECO_CHECK)/antenna_strict tests/antenna_strict/run.sh nfc_channel_eco=build/nfc_channel_eco/6_final.gds:nfc_channel nfc_eco=build/nfc_eco/6_final.gds:nfc"
.PHONY: owncheck-eco
signoff: owncheck-eco
owncheck-eco: signoff-nfc_eco
	@failed=0; for check in $(OWN_CHECKS_ECO); do \
	  echo "== $$check"; bash -c "$$check" || { echo "OWN CHECK FAILED: $$check"; failed=1; }; \
	done; \
	for level in nfc_channel_eco nfc_eco; do \
	  status=$$(cat $(BUILD)/signoff/$$level.status 2>/dev/null || echo missing); \
	  echo "signoff run of $$level: exit $$status"; \
	  [ "$$status" = 0 ] || failed=1; \
	done; exit $$failed
