# ============================================================================
# Makefile  Todmorden-SAM implementation flow
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

THREADS      ?= 4
ORT_DEPTH    ?= 64
BUILD        ?= build
BLOCKS       := sam_port sam_top

export TMPDIR := /tmp
export ORT_DEPTH

# ----------------------------------------------------------------------------
# Sources by block
# ----------------------------------------------------------------------------

WRAPPERS     := rtl/sam_clock_gate.sv rtl/sam_clock_mux.sv rtl/sam_reset_sync.sv rtl/sam_sync.sv
RTL_sam_port ?= rtl/sam_pkg.sv $(sort $(wildcard rtl/sam_port*.sv)) $(WRAPPERS)
RTL_sam_top  ?= rtl/sam_pkg.sv $(sort $(filter-out rtl/sam_pkg.sv,$(wildcard rtl/*.sv))) \
                rtl/macros/fakeregfile_64x64.sv
SDC_sam_port ?= constraints/sam_port.sdc
SDC_sam_top  ?= constraints/sam_top.sdc

# Partition views read by the top
PARTITION_VIEWS ?= $(BUILD)/sam_port/views
export PARTITION_VIEWS
VIEWS_sam_top = $(PARTITION_VIEWS)/sam_port.lef $(PARTITION_VIEWS)/sam_port_slow.lib \
                $(PARTITION_VIEWS)/sam_port_fast.lib

COMMON_TCL   := $(wildcard flow/common/*.tcl)

block_tcl     = $(wildcard flow/$(1)/*.tcl)

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------

# Each stage's .sum file holds a hash of its inputs' contents and of the
# settings that change its result. It is rewritten only when that hash
# changes, so a stage reruns on new content and never on a new date alone.
define input_hash
	@mkdir -p $(@D)/reports $(@D)/logs
	@{ printf '%s\n' $(2); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Stage runs: openroad log and wall time under logs/
define openroad_stage
	BLOCK=$(1) BUILD_DIR=$(@D) SDC_FILE=$(SDC_$(1)) \
	  /usr/bin/time -f '$(2) %e s, %M kB' -o $(@D)/logs/$(2).time \
	  openroad -exit -no_init -no_splash -threads $(THREADS) \
	  flow/stages/$(2).tcl > $(@D)/logs/$(2).log 2>&1 || { tail -5 $(@D)/logs/$(2).log; exit 1; }
	@cat $(@D)/logs/$(2).time
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: FORCE
FORCE:

$(BUILD)/%/1_synth.sum: FORCE
	$(call input_hash,flow/synth.tcl flow/common/libraries.tcl $(call block_tcl,$*) $(RTL_$*),ORT_DEPTH=$(ORT_DEPTH))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.sum
	BLOCK=$* BUILD_DIR=$(@D) ORT_DEPTH=$(ORT_DEPTH) RTL_FILES="$(RTL_$*)" \
	  /usr/bin/time -f '1_synth %e s, %M kB' -o $(@D)/logs/1_synth.time \
	  yosys -c flow/synth.tcl > $(@D)/logs/1_synth.log 2>&1 || { tail -5 $(@D)/logs/1_synth.log; exit 1; }
	@cat $(@D)/logs/1_synth.time
	@grep -A3 "Chip area" $(@D)/reports/1_synth_stat.txt | head -4

$(BUILD)/%/2_floorplan.sum: $(BUILD)/%/1_synth.v FORCE
	$(call input_hash,$< flow/stages/2_floorplan.tcl $(COMMON_TCL) $(call block_tcl,$*) $(SDC_$*) $(VIEWS_$*))

$(BUILD)/sam_top/2_floorplan.sum: $(VIEWS_sam_top)
$(BUILD)/sam_port/views/sam_port%: $(BUILD)/sam_port/views/done ;

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.sum
	$(call openroad_stage,$*,2_floorplan)

$(BUILD)/%/3_place.sum: $(BUILD)/%/2_floorplan.odb FORCE
	$(call input_hash,$< flow/stages/3_place.tcl $(COMMON_TCL) $(call block_tcl,$*) $(SDC_$*) $(VIEWS_$*))

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.sum
	$(call openroad_stage,$*,3_place)
	$(call picture,$*,3_place)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

define picture
	BLOCK=$(1) BUILD_DIR=$(@D) STAGE=$(2) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads $(THREADS) \
	  flow/stages/picture.tcl > $(@D)/logs/$(2)_picture.log 2>&1
endef

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------

# One openroad session a corner, because a session with several corners
# loaded gives every view the slow corner's clock-to-output.
$(BUILD)/%/abstract.sum: $(BUILD)/%/3_place.odb FORCE
	$(call input_hash,$< flow/stages/abstract.tcl $(COMMON_TCL) $(call block_tcl,$*) $(SDC_$*))

$(BUILD)/%/views/done: $(BUILD)/%/abstract.sum
	@mkdir -p $(@D)
	for corner in slow fast typical; do \
	  BLOCK=$* BUILD_DIR=$(BUILD)/$* SDC_FILE=$(SDC_$*) CORNERS=$$corner TIMING_VIEW=1 \
	    openroad -exit -no_init -no_splash -threads $(THREADS) \
	    flow/stages/abstract.tcl > $(BUILD)/$*/logs/abstract_$$corner.log 2>&1 || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Targets by block and stage
# ----------------------------------------------------------------------------

.PHONY: $(foreach block,$(BLOCKS),synth-$(block) floorplan-$(block) place-$(block) abstract-$(block))

$(BLOCKS:%=synth-%):     synth-%:     $(BUILD)/%/1_synth.v ;
$(BLOCKS:%=floorplan-%): floorplan-%: $(BUILD)/%/2_floorplan.odb ;
$(BLOCKS:%=place-%):     place-%:     $(BUILD)/%/3_place.odb ;
$(BLOCKS:%=abstract-%):  abstract-%:  $(BUILD)/%/views/done ;

.PHONY: $(BLOCKS:%=clean-%)
$(BLOCKS:%=clean-%): clean-%:
	rm -rf $(BUILD)/$*
