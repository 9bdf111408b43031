# ---------------------------------------------------------------------------
# Makefile
# Builds every level of the write-back engine by stage
# ---------------------------------------------------------------------------

include tools/tools.mk

REV     ?= a
# extra options of the whole sign-off runs, such as --record
SIGNOFF_ARGS ?=
BUILD   := build/flow
export FLOW_HOME

LEVELS  := lane tracker top
STAGES  := synth floorplan place cts route eco finish views signoff

# ===========================================================================
# Levels
# ===========================================================================
lane_top        := wbe_lane
tracker_top     := wbe_tracker
top_top         := wbe_top

lane_macros     := fakeram_256x128
tracker_macros  := fakeram7_64x28 fakeram7_256x32
top_macros      := fakeregfile_64x64
top_blackboxes  := wbe_lane wbe_tracker

# Stage scripts of a level where they differ from the partitions', and the
# files that they read beside the shared ones. The top orders its scan
# chains from their pins, plans its reset trees and register-file clocks,
# and merges the partitions' layouts into its GDS. The floorplan's key
# leaves these later-stage files out.
top_place_script  := flow/top/place.tcl
top_cts_script    := flow/top/cts.tcl
top_route_script  := flow/top/route.tcl
top_eco_script    := flow/top/eco.tcl
top_finish_script := flow/top/finish.tcl
top_place_files   := flow/top/scan_order.tcl
top_route_files   := flow/top/detours.tcl
top_eco_files     := flow/top/slew_eco.tcl
top_cts_files     := flow/top/scan_order.tcl flow/top/reset_tree.tcl flow/scan_enable_tree.tcl flow/cluster_procs.tcl flow/gate_copies.tcl flow/port_cells.tcl
top_later_files   := $(top_place_script) $(top_cts_script) $(top_route_script) $(top_eco_script) $(top_finish_script) $(top_place_files) $(top_cts_files) $(top_route_files) $(top_eco_files)
top_route_picture := scripts/route_picture_top.tcl
top_finish_files   = flow/port_cells.tcl $(BUILD)/lane/rev_$(REV)/final.gds $(BUILD)/tracker/rev_$(REV)/final.gds

# The routed database that the finishing stage reads: the top's passes an
# ECO stage on the routed layout first (router markers and timing).
top_routed := eco

# Sources: the level's design file where it exists, else every source file.
design_json     = $(firstword $(wildcard designs/$(1).json))
json_files      = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
all_rtl         := rtl/wbe_pkg.sv $(filter-out rtl/wbe_pkg.sv,$(sort $(wildcard rtl/*.sv rtl/lib/*.sv rtl/*/*.sv)))
# RTL_FILES_<top> replaces the source list of one level
level_files     = $(or $(RTL_FILES_$(1)),$(if $(call design_json,$(1)),$(wildcard $(call json_files,$(call design_json,$(1)))),$(all_rtl)))

# Constraints: the project's, read in both modes; a stand-in until they exist.
# what a sign-off run reads besides the layout and the constraints
signoff_design_files := design.json $(sort $(wildcard designs/*.json rtl/*.sv rtl/lib/*.sv models/*.sv tb/*.sv doc/interface.rst doc/plan.rst))
level_sdc       = $(or $(wildcard constraints/$(1).sdc),$(BUILD)/sdc/$(if $(filter wbe_top,$(1)),top,partition).sdc)

# ===========================================================================
# Kit
# ===========================================================================
PLATFORM        := $(FLOW_HOME)/platforms/asap7
LIB_DIR         := $(PLATFORM)/lib/NLDM
SYNTH_VT        := LVT
synth_cell_libs := $(foreach vt,$(SYNTH_VT),\
                     $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                     $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                     $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                     $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                     $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
synth_dont_use  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*

# ===========================================================================
# Content keys
# ===========================================================================
# A stage reruns only when the content of its inputs or its settings change:
# its key file is rewritten only then, and the stage's outputs follow it.
define write_key
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(2)'; sha256sum $(1); } > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; echo "inputs changed: $@"; fi
endef

FORCE:
.PHONY: FORCE all place sizing handoff views clean-flow check-floorplan check-floorplan-fails $(foreach l,$(LEVELS),$(foreach s,$(STAGES) picture route-picture,$(l)-$(s)))

flow_env = FLOW_LEVEL=$(1) FLOW_REV=$(REV) FLOW_THREADS=$(TOOL_THREADS) FLOW_TOP=$($(1)_top) \
           FLOW_SDC=$(call level_sdc,$($(1)_top)) FLOW_BUILD=$(BUILD) SIGNOFF_MODE=func

# ===========================================================================
# Stages of one level
# ===========================================================================
define level_rules
$(1)_synth_dir := $(BUILD)/$(1)/synth
$(1)_rev_dir   := $(BUILD)/$(1)/rev_$(REV)
$(1)_netlist   := $$($(1)_synth_dir)/$($(1)_top).v
$(1)_signoff_dir := build/signoff/$($(1)_top)-$(REV)

$(1)-synth: $$($(1)_netlist)
$(1)-floorplan: $$($(1)_rev_dir)/floorplan.odb
$(1)-place: $$($(1)_rev_dir)/place.odb
$(1)-cts: $$($(1)_rev_dir)/cts.odb
$(1)-route: $$($(1)_rev_dir)/route.odb
$(1)-eco: $$($(1)_rev_dir)/eco.odb
$(1)-finish: $$($(1)_rev_dir)/final.odb
$(1)-views: $$($(1)_rev_dir)/views.done
$(1)-signoff: $$($(1)_signoff_dir)/report.json
$(1)-picture: runs/$(1)_rev_$(REV)_place.png
$(1)-route-picture: runs/$(1)_rev_$(REV)_route.png

# synthesis
$$($(1)_synth_dir)/key: FORCE
	$$(call write_key,$$(call level_files,$($(1)_top)) $$(call level_sdc,$($(1)_top)) tools/synth.tcl,$($(1)_top) $(SYNTH_VT) $$(synth_dont_use) $($(1)_blackboxes) $(TOOL_THREADS))

$$($(1)_netlist): $$($(1)_synth_dir)/key
	@echo "synthesis: $(1)"
	@rm -rf $$($(1)_synth_dir)/stages
	SYNTH_TOP=$($(1)_top) SYNTH_OUT=$$($(1)_synth_dir) SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_SDC=$$(call level_sdc,$($(1)_top)) SIGNOFF_MODE=func \
	SYNTH_CELL_LIBS="$$(synth_cell_libs)" \
	SYNTH_MACRO_LIBS="$$(foreach m,$($(1)_macros),$(LIB_DIR)/$$(m).lib)" \
	SYNTH_TECH_LEF=$(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	SYNTH_LEFS="$(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $$(foreach m,$($(1)_macros),$(PLATFORM)/lef/$$(m).lef)" \
	SYNTH_DONT_USE="$$(synth_dont_use)" SYNTH_BLACKBOXES="$($(1)_blackboxes)" SYNTH_PARAMETERS="" \
	SYNTH_FILES="$$(call level_files,$($(1)_top))" \
	$$(call run_synthesis,$$($(1)_synth_dir)/synth.log) || { tail -20 $$($(1)_synth_dir)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042" $$($(1)_synth_dir)/synth.log || true

# floorplan: outline, tracks, pins, macros, taps, power grid, scan swap
$$($(1)_rev_dir)/floorplan.key: $$($(1)_netlist) $(if $(filter top,$(1)),lane-views tracker-views) FORCE
	$$(call write_key,$$($(1)_netlist) $$(call level_sdc,$($(1)_top)) $$(filter-out $$($(1)_later_files),$$(wildcard flow/*.tcl flow/$(1)/*.tcl)) $(if $(filter top,$(1)),$(BUILD)/lane/rev_$(REV)/views.key $(BUILD)/tracker/rev_$(REV)/views.key),floorplan $(REV))

$$($(1)_rev_dir)/floorplan.odb: $$($(1)_rev_dir)/floorplan.key
	@echo "floorplan: $(1) revision $(REV)"
	$(call flow_env,$(1)) FLOW_IN=$$($(1)_netlist) FLOW_OUT=$$($(1)_rev_dir) FLOW_STAGE=floorplan \
	$$(call run_layout,flow/floorplan.tcl,$$($(1)_rev_dir)/floorplan.log) || { tail -20 $$($(1)_rev_dir)/floorplan.log; exit 1; }

# placement: global placement, scan stitch, timing-driven placement, repair
$$($(1)_rev_dir)/place.key: $$($(1)_rev_dir)/floorplan.odb FORCE
	$$(call write_key,$$($(1)_rev_dir)/floorplan.odb $$(call level_sdc,$($(1)_top)) flow/settings.tcl $$(or $$($(1)_place_script),flow/place.tcl) flow/read.tcl flow/scan_stitch.tcl flow/scan_procs.tcl flow/reports.tcl $$($(1)_place_files),place $(REV))

$$($(1)_rev_dir)/place.odb: $$($(1)_rev_dir)/place.key
	@echo "placement: $(1) revision $(REV)"
	$(call flow_env,$(1)) FLOW_IN=$$($(1)_rev_dir)/floorplan.odb FLOW_OUT=$$($(1)_rev_dir) FLOW_STAGE=place \
	$$(call run_layout,$$(or $$($(1)_place_script),flow/place.tcl),$$($(1)_rev_dir)/place.log) || { tail -20 $$($(1)_rev_dir)/place.log; exit 1; }

# clock tree: macro clocks, scan order by leaf, repair at slow and fast corners
$$($(1)_rev_dir)/cts.key: $$($(1)_rev_dir)/place.odb FORCE
	$$(call write_key,$$($(1)_rev_dir)/place.odb $$(call level_sdc,$($(1)_top)) flow/settings.tcl flow/read.tcl $$(or $$($(1)_cts_script),flow/cts.tcl flow/scan_procs.tcl flow/scan_reorder.tcl flow/scan_enable_tree.tcl flow/cluster_procs.tcl flow/gate_copies.tcl flow/port_cells.tcl) $$($(1)_cts_files) flow/reports.tcl flow/corner_reports.tcl,cts $(REV))

$$($(1)_rev_dir)/cts.odb: $$($(1)_rev_dir)/cts.key
	@echo "clock tree: $(1) revision $(REV)"
	$(call flow_env,$(1)) FLOW_CORNERS=1 FLOW_IN=$$($(1)_rev_dir)/place.odb FLOW_OUT=$$($(1)_rev_dir) FLOW_STAGE=cts \
	$$(call run_layout,$$(or $$($(1)_cts_script),flow/cts.tcl),$$($(1)_rev_dir)/cts.log) || { tail -20 $$($(1)_rev_dir)/cts.log; exit 1; }

# routing: global route and repair, then detailed route where timing allows
$$($(1)_rev_dir)/route.key: $$($(1)_rev_dir)/cts.odb FORCE
	$$(call write_key,$$($(1)_rev_dir)/cts.odb $$(call level_sdc,$($(1)_top)) flow/settings.tcl flow/read.tcl $$(or $$($(1)_route_script),flow/route.tcl) $$($(1)_route_files) flow/reports.tcl flow/corner_reports.tcl,route $(REV))

$$($(1)_rev_dir)/route.odb: $$($(1)_rev_dir)/route.key
	@echo "routing: $(1) revision $(REV)"
	$(call flow_env,$(1)) FLOW_CORNERS=1 FLOW_TREE_BUILT=1 FLOW_IN=$$($(1)_rev_dir)/cts.odb FLOW_OUT=$$($(1)_rev_dir) FLOW_STAGE=route \
	$$(call run_layout,$$(or $$($(1)_route_script),flow/route.tcl),$$($(1)_rev_dir)/route.log) || { tail -20 $$($(1)_rev_dir)/route.log; exit 1; }

# routing ECO of a level that has one: router markers and timing on the
# routed layout
$$($(1)_rev_dir)/eco.key: $$($(1)_rev_dir)/route.odb FORCE
	$$(call write_key,$$($(1)_rev_dir)/route.odb $$(call level_sdc,$($(1)_top)) flow/settings.tcl flow/read.tcl $$($(1)_eco_script) $$($(1)_eco_files) flow/reports.tcl flow/corner_reports.tcl,eco $(REV))

$$($(1)_rev_dir)/eco.odb: $$($(1)_rev_dir)/eco.key
	@echo "routing ECO: $(1) revision $(REV)"
	$(call flow_env,$(1)) FLOW_CORNERS=1 FLOW_TREE_BUILT=1 FLOW_IN=$$($(1)_rev_dir)/route.odb FLOW_OUT=$$($(1)_rev_dir) FLOW_STAGE=eco \
	$$(call run_layout,$$($(1)_eco_script),$$($(1)_rev_dir)/eco.log) || { tail -20 $$($(1)_rev_dir)/eco.log; exit 1; }

# finishing: fill, checks, final database, netlist and GDS
$$($(1)_rev_dir)/finish.key: $$($(1)_rev_dir)/$$(or $$($(1)_routed),route).odb FORCE
	$$(call write_key,$$($(1)_rev_dir)/$$(or $$($(1)_routed),route).odb $$(call level_sdc,$($(1)_top)) flow/settings.tcl flow/read.tcl $$(or $$($(1)_finish_script),flow/finish.tcl flow/port_cells.tcl) flow/reports.tcl flow/corner_reports.tcl $$($(1)_finish_files),finish $(REV))

$$($(1)_rev_dir)/final.odb: $$($(1)_rev_dir)/finish.key
	@echo "finishing: $(1) revision $(REV)"
	$(call flow_env,$(1)) FLOW_CORNERS=1 FLOW_TREE_BUILT=1 FLOW_IN=$$($(1)_rev_dir)/$$(or $$($(1)_routed),route).odb FLOW_OUT=$$($(1)_rev_dir) FLOW_STAGE=finish \
	$$(call run_layout,$$(or $$($(1)_finish_script),flow/finish.tcl),$$($(1)_rev_dir)/finish.log) || { tail -20 $$($(1)_rev_dir)/finish.log; exit 1; }

# views for the level above, from the final layout: LEF, netlist, parasitics,
# and Liberty one corner a session
$$($(1)_rev_dir)/views.key: $$($(1)_rev_dir)/final.odb FORCE
	$$(call write_key,$$($(1)_rev_dir)/final.odb $$(call level_sdc,$($(1)_top)) flow/settings.tcl flow/views.tcl flow/read.tcl $(if $(filter top,$(1)),scripts/lef_outline.py),views $(REV))

$$($(1)_rev_dir)/views.done: $$($(1)_rev_dir)/views.key
	@echo "views: $(1) revision $(REV)"
	$$(foreach corner,SS TT FF,$(call flow_env,$(1)) FLOW_TREE_BUILT=1 FLOW_IN=$$($(1)_rev_dir)/final.odb FLOW_OUT=$$($(1)_rev_dir)/views FLOW_CORNER=$$(corner) FLOW_STAGE=views \
	$$(call run_layout,flow/views.tcl,$$($(1)_rev_dir)/views_$$(corner).log) || { tail -20 $$($(1)_rev_dir)/views_$$(corner).log; exit 1; };)
	$(if $(filter top,$(1)),python3 scripts/lef_outline.py $$($(1)_rev_dir)/views/$($(1)_top).lef $$($(1)_rev_dir)/final.def)
	@touch $$@

# whole sign-off run of the level, one at a time for each level (the top's
# run takes most of the memory, a partition's runs beside it); a failed
# run's report is dated back, so that make runs it again. Its key holds
# what the run reads besides the layout: every sign-off configuration, the
# design description, and the RTL, models and bench, which a partition's
# bench runs around its netlist too. The top's run reads its partitions'
# runs of the same revision (the check levels), so those come first; they
# order the run and are not part of its key.
$$($(1)_signoff_dir).key: $$($(1)_rev_dir)/final.odb $(if $(filter top,$(1)),$$(lane_signoff_dir)/report.json $$(tracker_signoff_dir)/report.json) FORCE
	$$(call write_key,$$($(1)_rev_dir)/final.def $$($(1)_rev_dir)/final.gds $$($(1)_netlist) $$(wildcard signoff/*.toml) signoff/pending $$(call level_sdc,$($(1)_top)) $$(signoff_design_files),signoff $(REV))

$$($(1)_signoff_dir)/report.json: $$($(1)_signoff_dir).key
	@while pgrep -f "signoff[ ]run signoff/$($(1)_top).toml" > /dev/null; do echo "waiting for another sign-off run of $($(1)_top) to end"; sleep 60; done
	signoff run signoff/$($(1)_top).toml -D rev=$(REV) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $$($(1)_signoff_dir) \
	  > $$($(1)_signoff_dir).log 2>&1 || { touch -d @0 $$@; tail -30 $$($(1)_signoff_dir).log; exit 1; }
	@tail -3 $$($(1)_signoff_dir).log

# picture of the placed level
runs/$(1)_rev_$(REV)_place.png: $$($(1)_rev_dir)/place.odb
	$(call flow_env,$(1)) FLOW_IN=$$($(1)_rev_dir)/place.def FLOW_OUT=$$@ FLOW_VIEWS=$(BUILD) \
	$$(call run_picture,flow/picture.tcl,$$($(1)_rev_dir)/picture.log) || { tail -20 $$($(1)_rev_dir)/picture.log; exit 1; }

# picture of the routed level
runs/$(1)_rev_$(REV)_route.png: $$($(1)_rev_dir)/final.odb $$(or $$($(1)_route_picture),flow/route_picture.tcl)
	$(call flow_env,$(1)) FLOW_IN=$$($(1)_rev_dir)/final.def FLOW_OUT=$$@ FLOW_VIEWS=$(BUILD) \
	$$(call run_picture,$$(or $$($(1)_route_picture),flow/route_picture.tcl),$$($(1)_rev_dir)/route_picture.log) || { tail -20 $$($(1)_rev_dir)/route_picture.log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ===========================================================================
# Whole flow
# ===========================================================================
# partition cores and outline from the three synthesized netlists
sizing: $(lane_netlist) $(tracker_netlist) $(top_netlist)
	FLOW_LEVEL=lane FLOW_REV=a FLOW_THREADS=$(TOOL_THREADS) \
	SIZING_NETLISTS="lane $(lane_netlist) tracker $(tracker_netlist) top $(top_netlist)" \
	$(call run_layout,flow/sizing.tcl,$(BUILD)/sizing.log) || { tail -20 $(BUILD)/sizing.log; exit 1; }
	@grep -E "^(lane|tracker|top) " $(BUILD)/sizing.log

place: lane-place tracker-place top-place
all: place

# hand-off views of every level of one revision: GDS, LEF, Liberty at SS,
# TT and FF, netlist and constraints, with the parasitics at each corner and
# the constraints of each mode and corner from the level's sign-off run; then
# the sign-off record and the manifest. A missing file stops the target.
HANDOFF := build/handoff/$(REV)
handoff_signoff = build/signoff/$(1)-$(REV)
handoff_copy = mkdir -p $(HANDOFF)/$(1) && \
	cp $(BUILD)/$(1)/rev_$(REV)/final.gds $(HANDOFF)/$(1)/$(2).gds && \
	cp $(BUILD)/$(1)/rev_$(REV)/final.v $(HANDOFF)/$(1)/$(2).v && \
	cp $(foreach f,$(2).lef $(2)_SS.lib $(2)_TT.lib $(2)_FF.lib,$(BUILD)/$(1)/rev_$(REV)/views/$(f)) $(HANDOFF)/$(1)/ && \
	$(foreach corner,SS TT FF,cp $(call handoff_signoff,$(2))/parasitics/$(corner).spef $(HANDOFF)/$(1)/$(2)_$(corner).spef && \
	$(foreach mode,func shift,cp $(call handoff_signoff,$(2))/timing/$(mode)/$(corner)/effective.sdc $(HANDOFF)/$(1)/$(2)_$(mode)_$(corner).sdc &&)) \
	cp constraints/$(2).sdc $(HANDOFF)/$(1)/

handoff: $(foreach l,$(LEVELS),$(l)-views)
	@rm -rf $(HANDOFF)
	$(foreach l,$(LEVELS),$(call handoff_copy,$(l),$($(l)_top)) &&) true
	python3 scripts/handoff_manifest.py --revision $(REV) --out $(HANDOFF) --flow $(BUILD) \
	  $(foreach l,$(LEVELS),--level $(l)=$($(l)_top))
	@echo "hand-off views of revision $(REV) in $(HANDOFF)"
views: handoff

# floorplan and scan targets of every placed level
check_level = $(call flow_env,$(1)) FLOW_IN=$(BUILD)/$(1)/rev_$(REV)/place.odb FLOW_STAGE=check CHECK_DAMAGE=$(2) \
              $(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/$(1)/rev_$(REV)/check_floorplan.log)

check-floorplan: $(foreach l,$(LEVELS),$(BUILD)/$(l)/rev_$(REV)/place.odb)
	@status=0; \
	$(foreach l,$(LEVELS),$(call check_level,$(l),) || status=1; grep -E "^(PASS|FAIL|check_)" $(BUILD)/$(l)/rev_$(REV)/check_floorplan.log;) \
	exit $$status

# the same check on a spoiled lane database must fail
check-floorplan-fails: $(BUILD)/lane/rev_$(REV)/place.odb
	@if $(call check_level,lane,tests/cases/floorplan_damage.tcl); then \
	  echo "check_floorplan passed a spoiled database"; exit 1; \
	elif grep -E "^FAIL" $(BUILD)/lane/rev_$(REV)/check_floorplan.log; then \
	  echo "check_floorplan failed on the spoiled database, as it must"; \
	else \
	  echo "check_floorplan stopped without a verdict"; exit 1; \
	fi

clean-flow:
	rm -rf $(BUILD)/lane $(BUILD)/tracker $(BUILD)/top

# ===========================================================================
# Checks, sign-off and CI, one include each
# ===========================================================================
-include $(sort $(wildcard mk/*.mk))
