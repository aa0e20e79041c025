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
# stamp holds the hash of the inputs' names and contents
define hashed
	@mkdir -p $(dir $(1))
	@sum=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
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

$(1)-place: $(1)-floorplan
	$$(call hashed,$$(BUILD)/$(1)/global.stamp,$$(BUILD)/$(1)/pdn.stamp $$(S)/global_place.tcl $$(S)/scan_stitch.tcl \
	  $$(wildcard flow/$(1)/ports.tcl),\
	  $$(call stage,$(1),global_place,2_3_pdn.odb,3_1_global.odb))
	$$(call hashed,$$(BUILD)/$(1)/detail.stamp,$$(BUILD)/$(1)/global.stamp $$(S)/detail_place.tcl,\
	  $$(call stage,$(1),detail_place,3_1_global.odb,3_2_detail.odb))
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
	signoff run signoff/nfc_channel.toml --only lock,design,bench
	signoff run signoff/nfc.toml --only lock,design,bench
	$(MAKE) nfc_channel-place nfc-synth THREADS=$(THREADS)
	signoff run signoff/nfc_channel.toml --early $(BUILD)/nfc_channel/3_2_detail.odb
	signoff run signoff/nfc.toml --early $(BUILD)/nfc/1_2_yosys.v
	LEVEL=nfc_channel openroad -no_init -exit tests/floorplan_check.tcl

signoff:
	@echo "make signoff: routing, sign-off views and the signoff runs are not in the flow yet" >&2
	@exit 1

clean:
	rm -rf $(BUILD)/nfc_channel $(BUILD)/nfc $(BUILD)/model
