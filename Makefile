# ============================================================================
# Makefile  Todmorden-SAM implementation flow
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

THREADS      ?= 4
# A level's own thread count, THREADS_sam_port=N or THREADS_sam_top=N,
# overrides THREADS for that level's stages. A stage repeats exactly at a
# fixed thread count, so a run names the count of each level.
block_threads = $(or $(THREADS_$(1)),$(THREADS))
# The table depth is the partition's parameter default, so that the RTL
# and every netlist agree. ORT_DEPTH=N overrides it for a depth trial.
ORT_DEPTH    ?= $(shell sed -n 's/.*parameter int ORT_DEPTH *= *\([0-9]*\).*/\1/p' rtl/sam_port.sv)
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

# The constraints that the flow's own stages read, from the floorplan to
# the route repair. The top's adds the request inputs' setup budget as the
# specification counts it, from the port registers inside the partitions
# (flow/sam_top/flow.sdc). The finish stage, sign-off and every check read
# the block's own constraints.
FLOW_SDC_sam_port ?= $(SDC_sam_port)
FLOW_SDC_sam_top  ?= flow/sam_top/flow.sdc

# Partition views read by the top. The top is built and finished on the
# partition's final views. Built on the clock-tree views instead (run T10),
# it balanced its tree to a partition insertion that routing changed and
# repaired its crossbar against output delays that routing lengthened, and
# missed hold and setup on the final views.
PARTITION_BUILD_VIEWS ?= $(BUILD)/sam_port/views_6_final
PARTITION_VIEWS       ?= $(BUILD)/sam_port/views_6_final
views_of      = $(1)/sam_port.lef $(1)/sam_port_slow.lib $(1)/sam_port_fast.lib
VIEWS_sam_top = $(call views_of,$(PARTITION_BUILD_VIEWS))
FINAL_VIEWS_sam_top = $(call views_of,$(PARTITION_VIEWS))
export PARTITION_VIEWS

COMMON_TCL   := $(wildcard flow/common/*.tcl)

block_tcl     = $(wildcard flow/$(1)/*.tcl flow/$(1)/*.pins)

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------

# Each stage's .sum file holds a hash of its inputs' contents and of the
# settings that change its result. It is rewritten only when that hash
# changes, so a stage reruns on new content and never on a new date alone.
define input_hash
	@mkdir -p $(@D)/reports $(@D)/logs
	@new=$@.new.$$$$; { printf '%s\n' $(2); sha256sum $(1); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs changed: $@"; fi
endef

# Stage runs: openroad log and wall time under logs/
define openroad_stage
	BLOCK=$(1) BUILD_DIR=$(@D) SDC_FILE=$(if $(filter 6_finish,$(2)),$(SDC_$(1)),$(FLOW_SDC_$(1))) HOLD_CORNERS="$(HOLD_CORNERS_$(1))" \
	  ROUTE_PASSES=$(call route_passes,$(1)) ROUTE_KEEP_VIOLATIONS=$(call route_keep,$(1)) \
	  PARTITION_VIEWS=$(if $(filter 5_eco 6_finish,$(2)),$(PARTITION_VIEWS),$(PARTITION_BUILD_VIEWS)) \
	  /usr/bin/time -f '$(2) %e s, %M kB' -o $(@D)/logs/$(2).time \
	  openroad -exit -no_init -no_splash -threads $(call block_threads,$(1)) \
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
	$(call input_hash,$< flow/stages/2_floorplan.tcl $(COMMON_TCL) $(call block_tcl,$*) $(FLOW_SDC_$*) $(if $(filter flow/%,$(FLOW_SDC_$*)),$(SDC_$*)) $(VIEWS_$*))

$(BUILD)/sam_top/2_floorplan.sum: $(VIEWS_sam_top)
$(BUILD)/sam_top/5_eco.sum: $(FINAL_VIEWS_sam_top)
$(BUILD)/sam_port/views_%/sam_port.lef $(BUILD)/sam_port/views_%/sam_port_slow.lib \
  $(BUILD)/sam_port/views_%/sam_port_fast.lib: $(BUILD)/sam_port/views_%/done ;

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.sum
	$(call openroad_stage,$*,2_floorplan)

$(BUILD)/%/3_place.sum: $(BUILD)/%/2_floorplan.odb FORCE
	$(call input_hash,$< flow/stages/3_place.tcl $(COMMON_TCL) $(call block_tcl,$*) $(FLOW_SDC_$*) $(if $(filter flow/%,$(FLOW_SDC_$*)),$(SDC_$*)) $(VIEWS_$*))

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.sum
	$(call openroad_stage,$*,3_place)
	$(call picture,$*,3_place)

$(BUILD)/%/4_cts.sum: $(BUILD)/%/3_place.odb FORCE
	$(call input_hash,$< flow/stages/4_cts.tcl $(if $(HOLD_CORNERS_$*),flow/stages/4_hold.tcl) $(COMMON_TCL) $(call block_tcl,$*) $(FLOW_SDC_$*) $(if $(filter flow/%,$(FLOW_SDC_$*)),$(SDC_$*)) $(VIEWS_$*),$(if $(HOLD_CORNERS_$*),HOLD_CORNERS=$(HOLD_CORNERS_$*)))

# Hold is repaired in one session a corner, in the order given, on the
# database that the tree stage wrote. The fast corner
# comes again last, after the slow corner's setup repair. Sessions named
# shift_CORNER read the shift-mode constraints and buffer only the scan
# ports' nets.
HOLD_CORNERS_sam_top  := fast slow fast shift_slow shift_fast
HOLD_CORNERS_sam_port := fast slow fast shift_fast

$(BUILD)/%/4_cts.odb: $(BUILD)/%/4_cts.sum
	$(call openroad_stage,$*,4_cts)
	@step=0; for session in $(HOLD_CORNERS_$*); do \
	  step=$$((step + 1)); name=4_hold_$${step}_$$session; \
	  mode=func; corner=$$session; \
	  case $$session in shift_*) mode=shift; corner=$${session#shift_};; esac; \
	  BLOCK=$* BUILD_DIR=$(@D) SDC_FILE=$(FLOW_SDC_$*) CORNERS=$$corner SIGNOFF_MODE=$$mode PARTITION_VIEWS=$(PARTITION_BUILD_VIEWS) \
	    /usr/bin/time -f "$$name %e s, %M kB" -o $(@D)/logs/$$name.time \
	    openroad -exit -no_init -no_splash -threads $(call block_threads,$*) \
	    flow/stages/4_hold.tcl > $(@D)/logs/$$name.log 2>&1 || { tail -5 $(@D)/logs/$$name.log; exit 1; }; \
	  cat $(@D)/logs/$$name.time; \
	done

# A bounded or dirty route: ROUTE_PASSES=N and ROUTE_KEEP_VIOLATIONS=1 on
# the command line set both levels. The partition's route is bounded at
# twelve passes and keeps what violations remain, which takes it to GDS and
# sign-off as it is (runs/sam_port_route.rst). Run R5 was down to 52 after
# four passes of five to seven minutes each. The top's route keeps what
# is left, and the ECO route lays the nets named in its last violation
# report again (flow/stages/5_eco_route.tcl). The top's route, ECO route
# and route repair are bounded at seventeen passes. The clean run's top
# (T14) came to 3 violations in 22 passes and stood at 2 from its 39th to
# its 43rd. On T25 and T27 the seventeenth pass took the route from 69
# and 66 violations to 27 and 21, and the thirteen passes after it, of 1
# to 7 minutes each with one or two workers busy, left 20 and 13; T27's
# ECO route stood at 14 after its seventeenth pass and 11 after its
# twenty-seventh. With thirty passes a stage, a build of both levels from
# synthesis took about eight hours (runs/closure_run6.rst, section 6).
ROUTE_PASSES          ?=
ROUTE_KEEP_VIOLATIONS ?=
ROUTE_PASSES_sam_port          ?= 12
ROUTE_KEEP_VIOLATIONS_sam_port ?= 1
ROUTE_PASSES_sam_top           ?= 17
ROUTE_KEEP_VIOLATIONS_sam_top  ?= 1
route_passes   = $(or $(ROUTE_PASSES),$(ROUTE_PASSES_$(1)))
route_keep     = $(or $(ROUTE_KEEP_VIOLATIONS),$(ROUTE_KEEP_VIOLATIONS_$(1)),0)
route_settings = $(if $(call route_passes,$(1))$(filter 1,$(call route_keep,$(1))),ROUTE_PASSES=$(call route_passes,$(1)) ROUTE_KEEP_VIOLATIONS=$(call route_keep,$(1)))

$(BUILD)/%/5_route.sum: $(BUILD)/%/4_cts.odb FORCE
	$(call input_hash,$< flow/stages/5_route.tcl $(COMMON_TCL) $(call block_tcl,$*) $(FLOW_SDC_$*) $(if $(filter flow/%,$(FLOW_SDC_$*)),$(SDC_$*)) $(VIEWS_$*),$(call route_settings,$*))

$(BUILD)/%/5_route.odb: $(BUILD)/%/5_route.sum
	$(call openroad_stage,$*,5_route)

# Timing repair on the routed database, rerouting only what it changed
# Its sessions write 5_eco.odb one after another, so a run stopped between
# them leaves a database that is newer than its hash. A marker stands while
# the recipe runs, and a marker found here starts the ECO again.
$(BUILD)/%/5_eco.sum: $(BUILD)/%/5_route.odb FORCE
	@if [ -e $(@D)/5_eco.incomplete ]; then rm -f $@ $(@D)/5_eco.odb; echo "ECO stopped before its end, run again: $(@D)"; fi
	$(call input_hash,$< flow/stages/5_extract.tcl flow/stages/5_eco.tcl flow/stages/5_eco_route.tcl $(if $(filter 1,$(call eco_setup,$*)),flow/stages/5_eco_swap.tcl) $(COMMON_TCL) $(call block_tcl,$*) $(FLOW_SDC_$*) $(if $(filter flow/%,$(FLOW_SDC_$*)),$(SDC_$*)) $(FINAL_VIEWS_$*),ECO_CORNERS=$(call eco_corners,$*) ECO_REPAIR=$(call eco_repair,$*) ECO_SETUP=$(call eco_setup,$*) ECO_INPUT_PADS=$(ECO_INPUT_PADS_$*)$(if $(call route_settings,$*), $(call route_settings,$*)))

# The ECO is the closing stage at both levels. Its first session repairs
# hold at the fast corner with the slow corner loaded beside it, so that no
# hold buffer takes a path below its setup margin there (on T12, hold
# buffers placed with the fast corner alone cost the crossbar 55 ps,
# runs/sam_top_cts.rst, section 11). The second repairs slew and sizes gates
# for setup at the slow corner alone, on extracted wires. Sessions named
# shift_CORNER buffer the scan ports' nets in shift, where T12's scan
# inputs into the partitions and scan_out[34] still missed hold after the
# placed database's shift sessions. The top repairs hold with the fast
# corner alone, because with the slow corner loaded its divided clock took
# the slow latency at the fast corner too, and the session read -169 ps of
# hold where one corner alone read -38 ps (run T13f).
ECO_CORNERS_sam_port ?= fast+slow slow shift_fast
ECO_CORNERS_sam_top  ?= fast slow shift_fast shift_slow
eco_corners = $(or $(ECO_CORNERS),$(ECO_CORNERS_$(1)))

# ECO_REPAIR=0 passes the routed database on unchanged, and ECO_SETUP=0
# leaves setup sizing out. The partition's ECO repairs nothing that needs a
# new route: on the clean run's routed partition it added 39 hold and
# sizing cells, and its route of the changed nets then stopped at its pass
# bound with 60 violations and the slow corner at -6.0 ps, where the routed
# database had none and +8.1 ps. Its setup is mended by threshold swaps on
# the routed and extracted wires alone (5_eco_swap.tcl), since R13 left
# its route at -24.8 ps on 48 slot command registers.
ECO_REPAIR ?=
ECO_SETUP  ?=
ECO_REPAIR_sam_port ?= 0
ECO_SETUP_sam_port  ?= 1

# Hold margin (ps) under which an ECO that repairs nothing pads the
# registers behind the block's inputs, in front of their pins alone. R14
# missed shift hold at the fast corner by 2.5 ps at release_valid[1] from
# slot_grant[1], whose setup slack at the slow corner was 38.6 ps.
ECO_INPUT_PADS_sam_port := 5
ECO_REPAIR_sam_top  ?= 1
ECO_SETUP_sam_top   ?= 1
eco_repair = $(or $(ECO_REPAIR),$(ECO_REPAIR_$(1)),0)
eco_setup  = $(or $(ECO_SETUP),$(ECO_SETUP_$(1)),0)

# Each session reads its parasitics from a SPEF that 5_extract.tcl writes in
# a session of its own. A last session routes the nets whose wires the
# repairs destroyed.
$(BUILD)/%/5_eco.odb: $(BUILD)/%/5_eco.sum
	@rm -f $@ $(@D)/reports/5_eco_drc.rpt; touch $(@D)/5_eco.incomplete; first=1; for session in $(call eco_corners,$*); do \
	  name=$${session/+/_}; mode=func; corners=$${session/+/ }; \
	  case $$session in shift_*) mode=shift; corners=$${corners#shift_};; esac; \
	  corner=$${corners%% *}; \
	  BLOCK=$* BUILD_DIR=$(@D) SDC_FILE=$(FLOW_SDC_$*) CORNERS=$$corner ECO_FIRST=$$first PARTITION_VIEWS=$(PARTITION_VIEWS) \
	    openroad -exit -no_init -no_splash -threads $(call block_threads,$*) \
	    flow/stages/5_extract.tcl > $(@D)/logs/5_extract_$$corner.log 2>&1 || { tail -5 $(@D)/logs/5_extract_$$corner.log; exit 1; }; \
	  BLOCK=$* BUILD_DIR=$(@D) SDC_FILE=$(FLOW_SDC_$*) CORNERS="$$corners" SIGNOFF_MODE=$$mode ECO_FIRST=$$first PARTITION_VIEWS=$(PARTITION_VIEWS) \
	    ECO_INPUT_PADS=$(ECO_INPUT_PADS_$*) \
	    ROUTE_PASSES=$(call route_passes,$*) ROUTE_KEEP_VIOLATIONS=$(call route_keep,$*) \
	    ECO_REPAIR=$(call eco_repair,$*) ECO_SETUP=$(call eco_setup,$*) \
	    /usr/bin/time -f "5_eco_$$name %e s, %M kB" -o $(@D)/logs/5_eco_$$name.time \
	    openroad -exit -no_init -no_splash -threads $(call block_threads,$*) \
	    flow/stages/5_eco.tcl > $(@D)/logs/5_eco_$$name.log 2>&1 || { tail -5 $(@D)/logs/5_eco_$$name.log; exit 1; }; \
	  cat $(@D)/logs/5_eco_$$name.time; grep '^eco:' $(@D)/logs/5_eco_$$name.log; first=0; \
	done; \
	for attempt in 1 2 3 4 5; do \
	  BLOCK=$* BUILD_DIR=$(@D) SDC_FILE=$(FLOW_SDC_$*) CORNERS=slow PARTITION_VIEWS=$(PARTITION_VIEWS) \
	    ROUTE_PASSES=$(call route_passes,$*) ROUTE_KEEP_VIOLATIONS=$(call route_keep,$*) ECO_ROUTE_ATTEMPT=$$attempt \
	    /usr/bin/time -f "5_eco_route %e s, %M kB" -o $(@D)/logs/5_eco_route.time \
	    openroad -exit -no_init -no_splash -threads $(call block_threads,$*) \
	    flow/stages/5_eco_route.tcl > $(@D)/logs/5_eco_route.log 2>&1; status=$$?; \
	  cat $(@D)/logs/5_eco_route.time; grep '^eco:' $(@D)/logs/5_eco_route.log; \
	  test $$status -eq 3 || break; mv $(@D)/logs/5_eco_route.log $(@D)/logs/5_eco_route_session$$attempt.log; \
	done; \
	test $$status -eq 0 || { tail -5 $(@D)/logs/5_eco_route.log; exit 1; }; \
	test -f $(@D)/reports/5_eco_drc.rpt || : > $(@D)/reports/5_eco_drc.rpt; \
	$(if $(filter 1,$(call eco_setup,$*)),$(call eco_swap,$*)) touch $@; rm -f $(@D)/5_eco.incomplete

# With setup sizing on, a last session swaps threshold twins for setup on
# the routed and extracted wires (5_eco_swap.tcl), which changes no wire.
define eco_swap
BLOCK=$(1) BUILD_DIR=$(@D) SDC_FILE=$(FLOW_SDC_$(1)) CORNERS=slow PARTITION_VIEWS=$(PARTITION_VIEWS) \
	  /usr/bin/time -f "5_eco_swap %e s, %M kB" -o $(@D)/logs/5_eco_swap.time \
	  openroad -exit -no_init -no_splash -threads $(call block_threads,$(1)) \
	  flow/stages/5_eco_swap.tcl > $(@D)/logs/5_eco_swap.log 2>&1 || { tail -5 $(@D)/logs/5_eco_swap.log; exit 1; }; \
	cat $(@D)/logs/5_eco_swap.time; grep '^eco:' $(@D)/logs/5_eco_swap.log;
endef

# Route repair around the violations that the ECO route kept: the wires of
# every net in a window around each are laid again (5_eco_fix.tcl). The
# ECO recipe leaves an empty report where its route had nothing to lay, and
# with no violation the stage copies the database.
$(BUILD)/%/5_fix.sum: $(BUILD)/%/5_eco.odb FORCE
	$(call input_hash,$< flow/stages/5_eco_fix.tcl $(COMMON_TCL) $(call block_tcl,$*) $(FLOW_SDC_$*) $(if $(filter flow/%,$(FLOW_SDC_$*)),$(SDC_$*)) $(FINAL_VIEWS_$*),$(call route_settings,$*))

$(BUILD)/%/5_fix.odb: $(BUILD)/%/5_fix.sum
	BLOCK=$* BUILD_DIR=$(@D) SDC_FILE=$(FLOW_SDC_$*) CORNERS=slow PARTITION_VIEWS=$(PARTITION_VIEWS) \
	  ROUTE_PASSES=$(call route_passes,$*) ROUTE_KEEP_VIOLATIONS=$(call route_keep,$*) \
	  /usr/bin/time -f '5_fix %e s, %M kB' -o $(@D)/logs/5_fix.time \
	  openroad -exit -no_init -no_splash -threads $(call block_threads,$*) \
	  flow/stages/5_eco_fix.tcl > $(@D)/logs/5_fix.log 2>&1 || { tail -5 $(@D)/logs/5_fix.log; exit 1; }
	@cat $(@D)/logs/5_fix.time; grep '^fix:' $(@D)/logs/5_fix.log

# The final stage writes the database, DEF, netlist and GDS together.
$(BUILD)/%/6_final.sum: $(BUILD)/%/5_fix.odb FORCE
	$(call input_hash,$< flow/stages/6_finish.tcl $(COMMON_TCL) $(call block_tcl,$*) $(SDC_$*) $(FINAL_VIEWS_$*))

$(BUILD)/%/6_final.odb: $(BUILD)/%/6_final.sum
	$(call openroad_stage,$*,6_finish)
	$(call picture,$*,6_final)

$(BUILD)/%/6_final.gds $(BUILD)/%/6_final.def $(BUILD)/%/6_final.v: $(BUILD)/%/6_final.odb ;

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

define picture
	BLOCK=$(1) BUILD_DIR=$(@D) STAGE=$(2) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads $(call block_threads,$(1)) \
	  flow/stages/picture.tcl > $(@D)/logs/$(2)_picture.log 2>&1
endef

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------

# One openroad session a corner, because a session with several corners
# loaded gives every view the slow corner's clock-to-output. The views of a
# stage's database go to views_STAGE: 4_cts for building the top, 6_final
# for its finish and the hand-off.
ABSTRACT_STAGE ?= 6_final

# Raw resets that reach only reset synchronizers' clear pins
ASYNCHRONOUS_INPUTS_sam_port := core_rst_n p_rst_n

# Slew limit (ps) that a timing view gives each of its input pins
# (flow/stages/abstract.tcl): its arcs are taken with a BUFx2 at the pin.
VIEW_MAX_TRANSITION := 150

$(BUILD)/sam_port/abstract_%.sum: $(BUILD)/sam_port/%.odb FORCE
	$(call input_hash,$< flow/stages/abstract.tcl $(COMMON_TCL) $(call block_tcl,sam_port) $(SDC_sam_port),ASYNCHRONOUS_INPUTS="$(ASYNCHRONOUS_INPUTS_sam_port)" VIEW_MAX_TRANSITION=$(VIEW_MAX_TRANSITION))

$(BUILD)/sam_port/views_%/done: $(BUILD)/sam_port/abstract_%.sum
	@mkdir -p $(@D)
	for corner in slow fast typical; do \
	  BLOCK=sam_port BUILD_DIR=$(BUILD)/sam_port SDC_FILE=$(SDC_sam_port) CORNERS=$$corner TIMING_VIEW=1 \
	    ABSTRACT_STAGE=$* VIEWS_DIR=$(@D) ASYNCHRONOUS_INPUTS="$(ASYNCHRONOUS_INPUTS_sam_port)" VIEW_MAX_TRANSITION=$(VIEW_MAX_TRANSITION) \
	    openroad -exit -no_init -no_splash -threads $(THREADS) \
	    flow/stages/abstract.tcl > $(BUILD)/sam_port/logs/abstract_$*_$$corner.log 2>&1 || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Targets by block and stage
# ----------------------------------------------------------------------------

.PHONY: $(foreach block,$(BLOCKS),synth-$(block) floorplan-$(block) place-$(block) cts-$(block) route-$(block) eco-$(block) finish-$(block) abstract-$(block))

$(BLOCKS:%=synth-%):     synth-%:     $(BUILD)/%/1_synth.v ;
$(BLOCKS:%=floorplan-%): floorplan-%: $(BUILD)/%/2_floorplan.odb ;
$(BLOCKS:%=place-%):     place-%:     $(BUILD)/%/3_place.odb ;
$(BLOCKS:%=cts-%):       cts-%:       $(BUILD)/%/4_cts.odb ;
$(BLOCKS:%=route-%):     route-%:     $(BUILD)/%/5_route.odb ;
$(BLOCKS:%=eco-%):       eco-%:       $(BUILD)/%/5_eco.odb ;
$(BLOCKS:%=finish-%):    finish-%:    $(BUILD)/%/6_final.odb ;
$(BLOCKS:%=abstract-%):  abstract-%:  $(BUILD)/%/views_$(ABSTRACT_STAGE)/done ;

.PHONY: $(BLOCKS:%=clean-%)
$(BLOCKS:%=clean-%): clean-%:
	rm -rf $(BUILD)/$*

# ----------------------------------------------------------------------------
# Checks of a placed level
# ----------------------------------------------------------------------------

# Constraints that match nothing, unconstrained endpoints, illegal macros and
# unconnected supplies fail the level.
.PHONY: $(BLOCKS:%=check-placed-%) check-placed-fails
$(BLOCKS:%=check-placed-%): check-placed-%: $(BUILD)/%/3_place.odb
	@mkdir -p $(CHECK_BUILD)/$*/reports
	BLOCK=$* ODB=$< SDC_FILE=$(SDC_$*) REPORT_DIR=$(CHECK_BUILD)/$*/reports openroad -exit -no_init -no_splash -threads 1 \
	  scripts/check_placed.tcl > $(CHECK_BUILD)/$*/reports/check_placed.txt 2>&1 || \
	  { grep -E '^(FAIL|\[)' $(CHECK_BUILD)/$*/reports/check_placed.txt; exit 1; }
	@grep -E '^(PASS|FAIL)' $(CHECK_BUILD)/$*/reports/check_placed.txt

# The placed check must fail on a bad input: the partition's constraints
# with the clock pin of one register disabled.
check-placed-fails: $(BUILD)/sam_port/3_place.odb
	@mkdir -p $(CHECK_BUILD)/sam_port/reports/bad_unclocked
	! BLOCK=sam_port ODB=$< SDC_FILE=tests/cases/bad_unclocked_register.sdc REPORT_DIR=$(CHECK_BUILD)/sam_port/reports/bad_unclocked \
	  openroad -exit -no_init -no_splash -threads 1 scripts/check_placed.tcl \
	  > $(CHECK_BUILD)/sam_port/reports/check_placed_bad.txt 2>&1
	grep -q '^FAIL  check_setup ' $(CHECK_BUILD)/sam_port/reports/check_placed_bad.txt
	@echo "placed check fails on the bad input as it must"

# Floorplan and scan rules
.PHONY: $(BLOCKS:%=check-floorplan-%)
$(BLOCKS:%=check-floorplan-%): check-floorplan-%: $(BUILD)/%/3_place.odb
	BLOCK=$* ODB=$< START_ODB=$(BUILD)/$*/2_floorplan.odb CHAINS=$(BUILD)/$*/scan_chains.txt openroad -exit -no_init -no_splash -threads 1 \
	  scripts/check_floorplan.tcl > $(BUILD)/$*/reports/check_floorplan.txt 2>&1 || \
	  { grep -E '^(FAIL|Error)' $(BUILD)/$*/reports/check_floorplan.txt; exit 1; }
	@grep -E '^(PASS|FAIL|INFO)' $(BUILD)/$*/reports/check_floorplan.txt

# The floorplan check must fail on a bad input: a copy of the placed
# partition with its band-edge pins moved to the south edge.
.PHONY: check-floorplan-fails
check-floorplan-fails: $(BUILD)/sam_port/3_place.odb
	BLOCK=sam_port ODB=$< OUT=$(BUILD)/sam_port/bad_floorplan.odb openroad -exit -no_init -no_splash \
	  -threads 1 tests/cases/bad_floorplan.tcl > $(BUILD)/sam_port/logs/bad_floorplan.log 2>&1
	! BLOCK=sam_port ODB=$(BUILD)/sam_port/bad_floorplan.odb START_ODB=$(BUILD)/sam_port/2_floorplan.odb CHAINS=$(BUILD)/sam_port/scan_chains.txt \
	  openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl \
	  > $(BUILD)/sam_port/reports/check_floorplan_bad.txt 2>&1
	grep -q '^FAIL  pin_sides' $(BUILD)/sam_port/reports/check_floorplan_bad.txt
	@echo "floorplan check fails on the bad input as it must"

# ----------------------------------------------------------------------------
# Pin file
# ----------------------------------------------------------------------------

# The top's floorplan places every pin from flow/sam_top/sam_top.pins. The
# file is regenerated only when the edge order or the die outline changes.
PIN_FILE := flow/sam_top/sam_top.pins

.PHONY: pin-file check-pins check-pins-fails
pin-file: $(BUILD)/sam_top/1_synth.v $(PARTITION_BUILD_VIEWS)/sam_port.lef
	NETLIST=$< PARTITION_VIEWS=$(PARTITION_BUILD_VIEWS) PIN_FILE=$(PIN_FILE) \
	  openroad -exit -no_init -no_splash -threads 1 scripts/pin_file.tcl > $(BUILD)/sam_top/logs/pin_file.log 2>&1 || \
	  { tail -5 $(BUILD)/sam_top/logs/pin_file.log; exit 1; }
	@tail -1 $(BUILD)/sam_top/logs/pin_file.log

# Every pin of the final layout on its edge, layer and position in the file
check-pins: $(BUILD)/sam_top/6_final.odb
	@mkdir -p $(BUILD)/sam_top/reports
	ODB=$< PIN_FILE=$(PIN_FILE) openroad -exit -no_init -no_splash -threads 1 \
	  scripts/check_pins.tcl > $(BUILD)/sam_top/reports/check_pins.txt 2>&1 || \
	  { grep -E '^(FAIL|Error)' $(BUILD)/sam_top/reports/check_pins.txt; exit 1; }
	@grep -E '^(PASS|FAIL)' $(BUILD)/sam_top/reports/check_pins.txt

# The pin check must fail on a bad input: a copy of the final top with two
# channel data pins swapped.
check-pins-fails: $(BUILD)/sam_top/6_final.odb
	ODB=$< OUT=$(BUILD)/sam_top/bad_pins.odb openroad -exit -no_init -no_splash \
	  -threads 1 tests/cases/bad_pins.tcl > $(BUILD)/sam_top/logs/bad_pins.log 2>&1
	! ODB=$(BUILD)/sam_top/bad_pins.odb PIN_FILE=$(PIN_FILE) openroad -exit -no_init -no_splash -threads 1 \
	  scripts/check_pins.tcl > $(BUILD)/sam_top/reports/check_pins_bad.txt 2>&1
	grep -Eq '^FAIL  pin_places +2 differ' $(BUILD)/sam_top/reports/check_pins_bad.txt
	@echo "pin check fails on the bad input as it must"

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

SIGNOFF_JOBS ?= 6

.PHONY: function-sam_top function-sam_port early-sam_port early-sam_top
function-sam_top:
	signoff run signoff/sam_top.toml -D build=$(BUILD) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function-sam_top

function-sam_port:
	signoff run signoff/sam_port.toml -D build=$(BUILD) --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function-sam_port

early-sam_port: $(BUILD)/sam_port/3_place.odb
	signoff run signoff/sam_port.toml -D build=$(BUILD) --early $< --out $(BUILD)/signoff/early-sam_port

early-sam_top: $(BUILD)/sam_top/1_synth.v
	signoff run signoff/sam_top.toml -D build=$(BUILD) --early $< --out $(BUILD)/signoff/early-sam_top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The function checks run beside the partition's flow; everything else
# follows the placed partition.
CI_THREADS ?= 8

.PHONY: ci ci-flow
ci:
	$(MAKE) -j 2 function-sam_top ci-flow
	$(MAKE) function-sam_port
	$(MAKE) reset-crossing

ci-flow:
	$(MAKE) place-sam_port THREADS=$(CI_THREADS)
	$(MAKE) check-placed-sam_port check-floorplan-sam_port check-floorplan-fails
	$(MAKE) early-sam_port synth-sam_top
	$(MAKE) early-sam_top

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

.PHONY: reset-xsim reset-xsim-fails
reset-xsim:
	scripts/reset_xsim --work $(BUILD)/xsim/rtl

# The reset check must fail on a bad input: a copy of the RTL in which the
# write response valid has no reset.
reset-xsim-fails:
	@mkdir -p $(BUILD)/xsim
	! scripts/reset_xsim --work $(BUILD)/xsim/bad --patch tests/cases/reset_xsim_bvalid.patch \
	  | tee $(BUILD)/xsim/bad.log
	grep -q '^X  cfg_bvalid ' $(BUILD)/xsim/bad.log
	grep -q '^RESET XSIM FAIL' $(BUILD)/xsim/bad.log
	@echo "reset check fails on the bad input as it must"

# ----------------------------------------------------------------------------
# Bench checks on a bad input
# ----------------------------------------------------------------------------

# The bench's port rate and drained-queue latency checks must fail on a bad
# input: a copy of the RTL whose split reads the next request only after the
# last burst, whose queue groups close their gate with commands still queued,
# and whose queues copy the read pointer through a third stage.
BENCH_BAD    := $(BUILD)/bench_bad
CELL_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_PERIOD  = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: bench-fails
bench-fails:
	rm -rf $(BENCH_BAD) && mkdir -p $(BENCH_BAD)
	cp -r rtl $(BENCH_BAD)/rtl
	patch -s -d $(BENCH_BAD) -p1 < tests/cases/bench_split_bubble.patch
	patch -s -d $(BENCH_BAD) -p1 < tests/cases/bench_queue_sync.patch
	cp tests/cases/bench_queue_group.sv $(BENCH_BAD)/rtl/sam_queue_group.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 --top-module sam_tb \
	  -Mdir $(BENCH_BAD)/obj --build-jobs $(THREADS) $(CELL_MODELS) \
	  $(addprefix $(BENCH_BAD)/,$(RTL_sam_top)) $(BENCH_FILES) > $(BENCH_BAD)/build.log 2>&1 || \
	  { tail -5 $(BENCH_BAD)/build.log; exit 1; }
	$(BENCH_BAD)/obj/Vsam_tb +test=port_rate +period_ns=$(BENCH_PERIOD) > $(BENCH_BAD)/port_rate.log 2>&1
	$(BENCH_BAD)/obj/Vsam_tb +test=latency +period_ns=$(BENCH_PERIOD) > $(BENCH_BAD)/latency.log 2>&1
	grep -q '^BENCH FAIL' $(BENCH_BAD)/port_rate.log
	grep -Eq '^ERROR .* uniform over the open channels: 0\.[0-9]+ bursts per core cycle' $(BENCH_BAD)/port_rate.log
	grep -q '^BENCH FAIL' $(BENCH_BAD)/latency.log
	grep -q '^ERROR .* after its queue filled and drained' $(BENCH_BAD)/latency.log
	@echo "bench port rate and latency checks fail on the bad input as they must"

# The reset crossing run models flops that take a reset between clock edges
# by depositing into the device, which no run of the bench may do. It runs
# in a wrapper of the bench, once for each seed.
CROSSING_DIR   := $(BUILD)/reset_crossing
CROSSING_BAD   := $(BUILD)/reset_crossing_bad
CROSSING_BENCH := tests/cases/reset_crossing_tb.sv
CROSSING_SEEDS ?= 1 2 3

.PHONY: reset-crossing reset-crossing-fails
reset-crossing:
	rm -rf $(CROSSING_DIR) && mkdir -p $(CROSSING_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 --top-module reset_crossing_tb \
	  -Mdir $(CROSSING_DIR)/obj --build-jobs $(THREADS) $(CELL_MODELS) \
	  $(RTL_sam_top) $(BENCH_FILES) $(CROSSING_BENCH) > $(CROSSING_DIR)/build.log 2>&1 || \
	  { tail -5 $(CROSSING_DIR)/build.log; exit 1; }
	for seed in $(CROSSING_SEEDS); do \
	  log=$(CROSSING_DIR)/seed_$$seed.log; \
	  $(CROSSING_DIR)/obj/Vreset_crossing_tb +test=reset_crossing +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  grep -E '^(NOTE .*(registers crossed|reads under way)|ERROR|BENCH)' $$log; \
	  grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log || exit 1; \
	done

# The reset crossing run must fail on a bad input: a copy of the RTL in
# which each reset reaches the read enables between clock edges.
reset-crossing-fails:
	rm -rf $(CROSSING_BAD) && mkdir -p $(CROSSING_BAD)
	cp -r rtl $(CROSSING_BAD)/rtl
	patch -s -d $(CROSSING_BAD) -p1 < tests/cases/reset_crossing_unmended.patch
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 --top-module reset_crossing_tb \
	  -Mdir $(CROSSING_BAD)/obj --build-jobs $(THREADS) $(CELL_MODELS) \
	  $(addprefix $(CROSSING_BAD)/,$(RTL_sam_top)) $(BENCH_FILES) $(CROSSING_BENCH) > $(CROSSING_BAD)/build.log 2>&1 || \
	  { tail -5 $(CROSSING_BAD)/build.log; exit 1; }
	$(CROSSING_BAD)/obj/Vreset_crossing_tb +test=reset_crossing +period_ns=$(BENCH_PERIOD) > $(CROSSING_BAD)/reset_crossing.log 2>&1
	grep -q '^BENCH FAIL' $(CROSSING_BAD)/reset_crossing.log
	grep -Eq '^ERROR reset crossing: [0-9]+ repeated and [0-9]+ unrequested commands' $(CROSSING_BAD)/reset_crossing.log
	@echo "bench reset crossing check fails on the bad input as it must"

# ----------------------------------------------------------------------------
# Clock report and specification targets
# ----------------------------------------------------------------------------

# One openroad session for each mode and corner. Every session runs, and the
# target fails afterwards if any clock failed. CLOCK_STAGE=6_final reads the
# final database with its extracted parasitics. The reports go under
# CHECK_BUILD, so that a finished build can be checked without writing to
# it. The top reads the partition's figures from there, so the partition's
# report runs first.
CLOCK_STAGE ?= 4_cts
CHECK_BUILD ?= $(BUILD)

.PHONY: $(BLOCKS:%=clock-report-%)
$(BLOCKS:%=clock-report-%): clock-report-%: $(BUILD)/%/$(CLOCK_STAGE).odb
	@mkdir -p $(CHECK_BUILD)/$*/reports
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  BLOCK=$* ODB=$< SDC_FILE=$(SDC_$*) MODE=$$mode CORNER=$$corner REPORT_DIR=$(CHECK_BUILD)/$*/reports \
	    PARTITION_REPORTS=$(CHECK_BUILD)/sam_port/reports \
	    openroad -exit -no_init -no_splash -threads 2 scripts/clock_report.tcl \
	    > $(CHECK_BUILD)/$*/reports/clock_report_$${mode}_$$corner.rpt 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|Error)' $(CHECK_BUILD)/$*/reports/clock_report_$${mode}_$$corner.rpt; \
	done; done; exit $$status

# The clock report must fail on a bad input: a copy of the top's tree with
# an ordinary core_clk register on column 0's tap, where only the cfg_clk
# divider hangs.
.PHONY: clock-report-fails clock-report-shift-fails
clock-report-fails: $(BUILD)/sam_top/$(CLOCK_STAGE).odb
	@mkdir -p $(CHECK_BUILD)/sam_top/reports/bad_clock_tap $(CHECK_BUILD)/sam_top/logs
	BLOCK=sam_top ODB=$< OUT=$(CHECK_BUILD)/sam_top/bad_clock_tap.odb openroad -exit -no_init -no_splash \
	  -threads 1 tests/cases/bad_clock_tap.tcl > $(CHECK_BUILD)/sam_top/logs/bad_clock_tap.log 2>&1
	! BLOCK=sam_top ODB=$(CHECK_BUILD)/sam_top/bad_clock_tap.odb SDC_FILE=$(SDC_sam_top) MODE=func CORNER=slow \
	  REPORT_DIR=$(CHECK_BUILD)/sam_top/reports/bad_clock_tap PARTITION_REPORTS=$(CHECK_BUILD)/sam_port/reports \
	  openroad -exit -no_init -no_splash -threads 2 \
	  scripts/clock_report.tcl > $(CHECK_BUILD)/sam_top/reports/clock_report_bad.rpt 2>&1
	grep -q '^FAIL  core_clk .*skew [0-9.]* over 100 ps' $(CHECK_BUILD)/sam_top/reports/clock_report_bad.rpt
	@echo "clock report fails on the bad input as it must"

# The shift report must fail on a bad input: a copy of the partition whose
# core gate has its test enable tied high, not held through scan_en, and one
# register with no clock.
clock-report-shift-fails: $(BUILD)/sam_port/$(CLOCK_STAGE).odb
	@mkdir -p $(CHECK_BUILD)/sam_port/reports/bad_gate_enable $(CHECK_BUILD)/sam_port/logs
	BLOCK=sam_port ODB=$< OUT=$(CHECK_BUILD)/sam_port/bad_gate_enable.odb openroad -exit -no_init -no_splash \
	  -threads 1 tests/cases/bad_gate_enable.tcl > $(CHECK_BUILD)/sam_port/logs/bad_gate_enable.log 2>&1
	! BLOCK=sam_port ODB=$(CHECK_BUILD)/sam_port/bad_gate_enable.odb SDC_FILE=$(SDC_sam_port) MODE=shift CORNER=slow \
	  REPORT_DIR=$(CHECK_BUILD)/sam_port/reports/bad_gate_enable openroad -exit -no_init -no_splash -threads 2 \
	  scripts/clock_report.tcl > $(CHECK_BUILD)/sam_port/reports/clock_report_shift_bad.rpt 2>&1
	grep -q '^FAIL  gates .*u_core_gate.u_icg/SE is held at 1 by bad_gate_enable_tie' \
	  $(CHECK_BUILD)/sam_port/reports/clock_report_shift_bad.rpt
	grep -q '^FAIL  clock_pins .*first unreached' $(CHECK_BUILD)/sam_port/reports/clock_report_shift_bad.rpt
	@echo "shift clock report fails on the bad input as it must"

# SLVT share, the partition's starting utilization and the idle power ratio
ACTIVITY_DIR ?= $(BUILD)/activity

.PHONY: $(BLOCKS:%=check-targets-%)
$(BLOCKS:%=check-targets-%): check-targets-%: $(BUILD)/%/$(CLOCK_STAGE).odb $(ACTIVITY_DIR)/windows.txt
	@mkdir -p $(BUILD)/$*/reports
	BLOCK=$* ODB=$< START_ODB=$(BUILD)/$*/2_floorplan.odb PARTITION_ODB=$(BUILD)/sam_port/$(CLOCK_STAGE).odb \
	  ACTIVITY_DIR=$(ACTIVITY_DIR) \
	  SDC_FILE=$(SDC_$*) openroad -exit -no_init -no_splash -threads 2 scripts/check_targets.tcl \
	  > $(BUILD)/$*/reports/check_targets.txt 2>&1 || \
	  { grep -E '^(PASS|FAIL|INFO|Error)' $(BUILD)/$*/reports/check_targets.txt; exit 1; }
	@grep -E '^(PASS|FAIL|INFO)' $(BUILD)/$*/reports/check_targets.txt

# ----------------------------------------------------------------------------
# Activity and idle power
# ----------------------------------------------------------------------------

# SAIF of the workload run's load and idle windows, for the top's own logic
# and for each partition, from an RTL run of the bench
ACTIVITY_THREADS ?= 2

$(ACTIVITY_DIR)/windows.txt: design.json $(RTL_sam_top) $(wildcard tb/*.sv) tests/cases/activity_tb.sv scripts/activity
	scripts/activity --work $(ACTIVITY_DIR)/work --out $(ACTIVITY_DIR) --threads $(ACTIVITY_THREADS)

.PHONY: activity idle-power idle-power-fails
activity: $(ACTIVITY_DIR)/windows.txt

# The whole block's ratio: the top's own cells and all eight partitions
idle-power: $(ACTIVITY_DIR)/windows.txt $(BUILD)/sam_top/$(CLOCK_STAGE).odb $(BUILD)/sam_port/$(CLOCK_STAGE).odb
	@mkdir -p $(BUILD)/sam_top/reports
	-BLOCK=sam_top ODB=$(BUILD)/sam_top/$(CLOCK_STAGE).odb PARTITION_ODB=$(BUILD)/sam_port/$(CLOCK_STAGE).odb \
	  ACTIVITY_DIR=$(ACTIVITY_DIR) SDC_FILE=$(SDC_sam_top) openroad -exit -no_init -no_splash -threads 1 \
	  scripts/check_targets.tcl > $(BUILD)/sam_top/reports/idle_power.txt 2>&1
	@grep -E '^(PASS|FAIL|INFO)  (idle_power|activity_annotation|propagated_nets)|^Error' $(BUILD)/sam_top/reports/idle_power.txt
	@grep -q '^PASS  idle_power_ratio' $(BUILD)/sam_top/reports/idle_power.txt

# The idle check must fail on a bad input: activity whose idle window is a
# copy of the load window.
idle-power-fails: $(ACTIVITY_DIR)/windows.txt $(BUILD)/sam_top/$(CLOCK_STAGE).odb $(BUILD)/sam_port/$(CLOCK_STAGE).odb
	rm -rf $(ACTIVITY_DIR)/bad && mkdir -p $(ACTIVITY_DIR)/bad
	for file in $(ACTIVITY_DIR)/load_*.saif; do \
	  cp $$file $(ACTIVITY_DIR)/bad/; cp $$file $(ACTIVITY_DIR)/bad/idle_$${file#$(ACTIVITY_DIR)/load_}; \
	done
	! BLOCK=sam_top ODB=$(BUILD)/sam_top/$(CLOCK_STAGE).odb PARTITION_ODB=$(BUILD)/sam_port/$(CLOCK_STAGE).odb \
	  ACTIVITY_DIR=$(ACTIVITY_DIR)/bad SDC_FILE=$(SDC_sam_top) openroad -exit -no_init -no_splash -threads 1 \
	  scripts/check_targets.tcl > $(BUILD)/sam_top/reports/idle_power_bad.txt 2>&1
	grep -Eq '^FAIL  idle_power_ratio +idle 100.0% of full load' $(BUILD)/sam_top/reports/idle_power_bad.txt
	@echo "idle power check fails on the bad input as it must"

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------

# The top's final netlist and SPEF, with the partition's netlist linked and
# its SPEF read once for each instance, in one sta session for each mode and
# corner. Every session runs, and the target fails afterwards if any failed.
# The finished databases of both levels must exist.
FLAT_DIR     ?= $(BUILD)/flat
FLAT_THREADS ?= 2

.PHONY: flat-timing flat-timing-fails
flat-timing:
	@mkdir -p $(FLAT_DIR)/reports $(FLAT_DIR)/logs
	@rm -f $(FLAT_DIR)/reports/summary_*.csv
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  MODE=$$mode CORNER=$$corner REPORT_DIR=$(FLAT_DIR)/reports \
	    TOP_NETLIST=$(BUILD)/sam_top/6_final.v TOP_SPEF=$(BUILD)/sam_top/6_final.spef \
	    PARTITION_NETLIST=$(BUILD)/sam_port/6_final.v PARTITION_SPEF=$(BUILD)/sam_port/6_final.spef \
	    /usr/bin/time -f "flat $$mode $$corner %e s, %M kB" -o $(FLAT_DIR)/logs/flat_$${mode}_$$corner.time \
	    sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/logs/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|Error)' $(FLAT_DIR)/logs/flat_$${mode}_$$corner.log; \
	  cat $(FLAT_DIR)/logs/flat_$${mode}_$$corner.time; \
	done; done; \
	awk 'NR == 1 || FNR > 1' $(FLAT_DIR)/reports/summary_*_*.csv > $(FLAT_DIR)/reports/summary.csv; \
	column -s , -t $(FLAT_DIR)/reports/summary.csv; \
	exit $$status

# The flat timing must fail on a bad input: the partition's SPEF read in
# place of the top's.
flat-timing-fails:
	@mkdir -p $(FLAT_DIR)/bad
	! MODE=func CORNER=slow REPORT_DIR=$(FLAT_DIR)/bad TOP_SPEF=$${PARTITION_SPEF:-$(BUILD)/sam_port/6_final.spef} \
	  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/bad/flat_bad_spef.log 2>&1
	grep -q '^FAIL  annotation top ' $(FLAT_DIR)/bad/flat_bad_spef.log
	@echo "flat timing fails on the bad input as it must"

# ----------------------------------------------------------------------------
# Scan shift simulation on the final netlists
# ----------------------------------------------------------------------------

# Partition chains sit at scan bits 4i to 4i+3 of the top. The top's run
# takes about half an hour in Icarus.
PORT_CHAIN_BITS := $(shell seq -s , 0 4 28)
SCAN_STAGE      ?= 6_final

.PHONY: scan-shift scan-shift-fails
scan-shift: $(BUILD)/sam_port/$(SCAN_STAGE).odb $(BUILD)/sam_top/$(SCAN_STAGE).odb
	@mkdir -p $(BUILD)/scan
	scripts/scan_shift_sim --netlist $(BUILD)/sam_port/$(SCAN_STAGE).v --top sam_port \
	  --chains $(BUILD)/sam_port/scan_chains.txt --work $(BUILD)/scan/final_port \
	  > $(BUILD)/scan/final_port.log 2>&1 || { tail -5 $(BUILD)/scan/final_port.log; exit 1; }
	tail -1 $(BUILD)/scan/final_port.log
	scripts/scan_shift_sim --netlist $(BUILD)/sam_top/$(SCAN_STAGE).v --netlist $(BUILD)/sam_port/$(SCAN_STAGE).v \
	  --top sam_top --model rtl/macros/fakeregfile_64x64.sv --chains $(BUILD)/sam_top/scan_chains.txt \
	  --chains $(BUILD)/sam_port/scan_chains.txt:$(PORT_CHAIN_BITS) --work $(BUILD)/scan/final_top \
	  > $(BUILD)/scan/final_top.log 2>&1 || { tail -5 $(BUILD)/scan/final_top.log; exit 1; }
	tail -1 $(BUILD)/scan/final_top.log

# The shift check must fail on a bad input: one scan input of the
# partition's chain 2 tied low.
scan-shift-fails: $(BUILD)/sam_port/$(SCAN_STAGE).odb
	! scripts/scan_shift_sim --netlist $(BUILD)/sam_port/$(SCAN_STAGE).v --top sam_port \
	  --chains $(BUILD)/sam_port/scan_chains.txt --work $(BUILD)/scan/final_port_broken --break-chain 2 \
	  > $(BUILD)/scan/final_port_broken.log 2>&1
	grep -q 'SCAN SHIFT FAIL' $(BUILD)/scan/final_port_broken.log
	@echo "scan shift check fails on the bad input as it must"

# ----------------------------------------------------------------------------
# Shift-mode hold exceptions
# ----------------------------------------------------------------------------

# Every endpoint of a shift-mode hold exception must be a scan flop whose
# enable comes from scan_en through buffers and inverters of even parity.
SHIFT_DIR := $(BUILD)/shift_exceptions
TOP_MACRO_LIBERTY := --liberty $(PARTITION_VIEWS)/sam_port_typical.lib \
                     --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

.PHONY: check-shift-exceptions check-shift-exceptions-fails
check-shift-exceptions: $(BUILD)/sam_port/6_final.v $(BUILD)/sam_top/6_final.v
	@mkdir -p $(SHIFT_DIR)
	scripts/check_shift_exceptions --netlist $< --top sam_port --sdc $(SDC_sam_port) | tee $(SHIFT_DIR)/sam_port.log
	scripts/check_shift_exceptions --netlist $(word 2,$^) --top sam_top --sdc $(SDC_sam_top) \
	  $(TOP_MACRO_LIBERTY) | tee $(SHIFT_DIR)/sam_top.log

# The proof must fail on a bad input: a copy of the partition's netlist with
# the enable acknowledgement's first stage held out of shift.
check-shift-exceptions-fails: $(BUILD)/sam_port/6_final.v
	@mkdir -p $(SHIFT_DIR)
	! scripts/check_shift_exceptions --netlist $< --top sam_port --sdc $(SDC_sam_port) \
	  --edit tests/cases/shift_enable_tied_low.edit --work $(SHIFT_DIR)/bad > $(SHIFT_DIR)/bad.log
	grep -q "u_ack_sync.stage1.*/SE: tied to 1'b0" $(SHIFT_DIR)/bad.log
	grep -q '^SHIFT EXCEPTIONS FAIL' $(SHIFT_DIR)/bad.log
	@echo "shift exception proof fails on the bad input as it must"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each level's views come from its final database and go to VIEWS_DIR/BLOCK:
# GDS, abstract LEF, netlist, Liberty and SPEF at each corner and the SDC of
# each mode, and for the top the pin file and the clock trunk report. The
# partition hands off the LEF, Liberty and SPEF that the top was finished
# on. Every view is then read back in fresh sessions, and what was read is
# kept in read_*.log beside it.
VIEWS_DIR    ?= $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift
ASYNCHRONOUS_INPUTS_sam_top := core_rst_n mem_rst_n $(addprefix p_rst_n,0 1 2 3 4 5 6 7)

# GDS, netlist and SDC, the same at both levels
define view_files
	cp $(BUILD)/$(1)/6_final.gds $(VIEWS_DIR)/$(1)/$(1).gds
	cp $(BUILD)/$(1)/6_final.v $(VIEWS_DIR)/$(1)/$(1).v
	for mode in $(VIEW_MODES); do \
	  BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(SDC_$(1)) SIGNOFF_MODE=$$mode CORNERS="$(VIEW_CORNERS)" \
	    VIEWS_DIR=$(VIEWS_DIR)/$(1) openroad -exit -no_init -no_splash -threads $(THREADS) \
	    flow/stages/views_sdc.tcl > $(VIEWS_DIR)/$(1)/logs/sdc_$$mode.log 2>&1 || \
	    { tail -5 $(VIEWS_DIR)/$(1)/logs/sdc_$$mode.log; exit 1; }; \
	done
endef

# A user's reading: the LEF and every Liberty model, the netlist with its
# SPEF and SDC at each corner (func at slow and fast, shift at typical), and
# the GDS against the LEF. The LEF's pins must be the netlist's ports.
define read_views
	BLOCK=$(1) VIEWS_DIR=$(VIEWS_DIR) READ=abstract PINS=$(VIEWS_DIR)/$(1)/logs/pins_abstract.txt \
	  openroad -exit -no_init -no_splash -threads 2 scripts/read_views.tcl \
	  > $(VIEWS_DIR)/$(1)/read_abstract.log 2>&1 || { tail -5 $(VIEWS_DIR)/$(1)/read_abstract.log; exit 1; }
	for session in func:slow func:fast shift:typical; do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  BLOCK=$(1) VIEWS_DIR=$(VIEWS_DIR) READ=netlist MODE=$$mode CORNER=$$corner \
	    PINS=$(VIEWS_DIR)/$(1)/logs/pins_netlist_$$corner.txt \
	    openroad -exit -no_init -no_splash -threads 2 scripts/read_views.tcl \
	    > $(VIEWS_DIR)/$(1)/read_netlist_$${mode}_$$corner.log 2>&1 || \
	    { tail -5 $(VIEWS_DIR)/$(1)/read_netlist_$${mode}_$$corner.log; exit 1; }; \
	  grep -q '^read  read_sdc ' $(VIEWS_DIR)/$(1)/read_netlist_$${mode}_$$corner.log || exit 1; \
	  cmp $(VIEWS_DIR)/$(1)/logs/pins_abstract.txt $(VIEWS_DIR)/$(1)/logs/pins_netlist_$$corner.txt || exit 1; \
	done
	klayout -b -r scripts/read_gds_view.py -rd gds=$(VIEWS_DIR)/$(1)/$(1).gds -rd lef=$(VIEWS_DIR)/$(1)/$(1).lef \
	  -rd block=$(1) > $(VIEWS_DIR)/$(1)/read_gds.log 2>&1 || { tail -5 $(VIEWS_DIR)/$(1)/read_gds.log; exit 1; }
	@grep -hE '^(read  klayout|lef|lib|link|gds|pins  [0-9]+ LEF)' $(VIEWS_DIR)/$(1)/read_*.log
endef

.PHONY: views views-sam_port views-sam_top
views: views-sam_port views-sam_top

views-sam_port: $(BUILD)/sam_port/6_final.odb $(BUILD)/sam_port/views_6_final/done
	rm -rf $(VIEWS_DIR)/sam_port && mkdir -p $(VIEWS_DIR)/sam_port/logs
	cp $(BUILD)/sam_port/views_6_final/sam_port.lef $(VIEWS_DIR)/sam_port/
	for corner in $(VIEW_CORNERS); do \
	  cp $(BUILD)/sam_port/views_6_final/sam_port_$$corner.lib $(BUILD)/sam_port/views_6_final/sam_port_$$corner.spef \
	    $(VIEWS_DIR)/sam_port/ || exit 1; \
	done
	$(call view_files,sam_port)
	$(call read_views,sam_port)

# The clock report runs through its own target, whose exit status is that
# of the clock limits. The views take its functional tables whatever the
# limits say, but not a report that stopped before its last clock.
views-sam_top: $(BUILD)/sam_top/6_final.odb views-sam_port
	rm -rf $(VIEWS_DIR)/sam_top && mkdir -p $(VIEWS_DIR)/sam_top/logs
	for corner in $(VIEW_CORNERS); do \
	  BLOCK=sam_top BUILD_DIR=$(BUILD)/sam_top SDC_FILE=$(SDC_sam_top) CORNERS=$$corner TIMING_VIEW=1 \
	    ABSTRACT_STAGE=6_final VIEWS_DIR=$(VIEWS_DIR)/sam_top ASYNCHRONOUS_INPUTS="$(ASYNCHRONOUS_INPUTS_sam_top)" VIEW_MAX_TRANSITION=$(VIEW_MAX_TRANSITION) \
	    openroad -exit -no_init -no_splash -threads $(THREADS) \
	    flow/stages/abstract.tcl > $(VIEWS_DIR)/sam_top/logs/abstract_$$corner.log 2>&1 || \
	    { tail -5 $(VIEWS_DIR)/sam_top/logs/abstract_$$corner.log; exit 1; }; \
	done
	$(call view_files,sam_top)
	cp $(PIN_FILE) $(VIEWS_DIR)/sam_top/
	$(MAKE) clock-report-sam_port clock-report-sam_top CLOCK_STAGE=6_final || true
	for corner in slow fast; do \
	  report=$(BUILD)/sam_top/reports/clock_report_func_$$corner.rpt; \
	  grep -Eq '^(PASS|FAIL)  core_clk ' $$report && grep -Eq '^(PASS|FAIL)  p_clk7 ' $$report || \
	    { echo "clock report $$report is incomplete"; exit 1; }; \
	  cp $$report $(VIEWS_DIR)/sam_top/sam_top_clocks_func_$$corner.rpt; \
	done
	$(call read_views,sam_top)

# ----------------------------------------------------------------------------
# Whole sign-off pass
# ----------------------------------------------------------------------------

# Both levels to GDS, the partition's views from its final database, the
# command on each level, and the project's own checks. Every step runs and
# the target fails afterwards if any failed. The partition's sign-off runs
# beside the top's flow, and the top's scan shift simulation, which takes
# about half an hour, beside the top's sign-off. The top's sign-off starts
# only once the partition's has ended, because its level check and its
# power read the partition's report: where the top's stages were kept, it
# had started before that report existed, and failed both (T19, resumed).
# Each command's output is kept under $(BUILD)/signoff/.
.PHONY: signoff
signoff:
	$(MAKE) finish-sam_port
	@mkdir -p $(BUILD)/signoff; status=0; \
	signoff run signoff/sam_port.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/sam_port \
	  > $(BUILD)/signoff/sam_port.log 2>&1 & port=$$!; \
	$(MAKE) finish-sam_top || status=1; \
	wait $$port || status=1; tail -3 $(BUILD)/signoff/sam_port.log; \
	signoff run signoff/sam_top.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/sam_top \
	  > $(BUILD)/signoff/sam_top.log 2>&1 & top=$$!; \
	$(MAKE) scan-shift > $(BUILD)/signoff/scan_shift.log 2>&1 & shift=$$!; \
	for block in sam_port sam_top; do \
	  $(MAKE) clock-report-$$block check-targets-$$block CLOCK_STAGE=6_final || status=1; \
	done; \
	$(MAKE) idle-power CLOCK_STAGE=6_final || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) check-pins || status=1; \
	$(MAKE) check-shift-exceptions || status=1; \
	wait $$shift || status=1; tail -3 $(BUILD)/signoff/scan_shift.log; \
	wait $$top || status=1; tail -3 $(BUILD)/signoff/sam_top.log; \
	exit $$status
