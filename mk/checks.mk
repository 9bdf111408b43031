# ---------------------------------------------------------------------------
# checks.mk
# The project's own checks, beside sign-off
# ---------------------------------------------------------------------------

include tools/checks.mk

CHECKS      := build/checks
CHECK_LIST  := scan reset flat clocks pins ir equivalence
KIT_LIBS    := $(PLATFORM)/lib/NLDM
MODELS      := $(sort $(wildcard models/*.sv))

.PHONY: checks checks-fail check-reset-netlist $(foreach c,$(CHECK_LIST),check-$(c) check-$(c)-fails) \
        $(foreach l,$(LEVELS),check-scan-$(l) check-clocks-$(l) check-equivalence-$(l))

# latest netlist and database of a level: routed, else placed, else synthesized
level_dir     = $(BUILD)/$(1)/rev_$(REV)
last_netlist  = $(firstword $(wildcard $(call level_dir,$(1))/final.v $(call level_dir,$(1))/place.v) $(BUILD)/$(1)/synth/$($(1)_top).v)
chain_netlist = $(firstword $(wildcard $(call level_dir,$(1))/final.v $(call level_dir,$(1))/place.v) $(call level_dir,$(1))/place.v)
tree_database = $(firstword $(wildcard $(call level_dir,$(1))/final.odb $(call level_dir,$(1))/route.odb $(call level_dir,$(1))/cts.odb))

# RTL of a level, as its design description lists it
level_rtl     = $(shell python3 -c 'import glob,json,sys; f=[]; [f.append(p) for g in json.load(open(sys.argv[1]))["files"] for p in sorted(glob.glob(g)) if p not in f]; print(" ".join(f))' $(1))
lane_rtl      = $(call level_rtl,designs/wbe_lane.json)
tracker_rtl   = $(call level_rtl,designs/wbe_tracker.json)
top_rtl       = $(call level_rtl,design.json)

# ===========================================================================
# All checks
# ===========================================================================
# Every check runs; the target fails if any one does.
checks:
	@failed=""; \
	for check in $(CHECK_LIST); do \
	  $(MAKE) --no-print-directory check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL ($$failed )"; exit 1; fi; \
	echo "checks: PASS"

# Each check must fail on its bad input from tests/cases.
checks-fail:
	@escaped=""; \
	for check in $(CHECK_LIST); do \
	  $(MAKE) --no-print-directory check-$$check-fails || escaped="$$escaped $$check"; \
	done; \
	if [ -n "$$escaped" ]; then echo "checks-fail: FAIL, passed a bad input:$$escaped"; exit 1; fi; \
	echo "checks-fail: PASS, every check failed on its bad input"

# $(1): name, $(2): log. Passes when the run failed and the log shows each
# line that the case expects.
define expect_failure
if [ "$$status" -eq 0 ]; then echo "$(1): passed a bad input"; exit 1; fi; \
	missing=0; \
	while IFS= read -r line; do \
	  grep -qF -- "$$line" $(2) || { echo "$(1): no '$$line' in $(2)"; missing=1; }; \
	done < $(CHECKS)/$(1).expect; \
	if [ $$missing -ne 0 ]; then exit 1; fi; \
	echo "$(1): failed on its bad input, as it must"
endef

# ===========================================================================
# 1. Scan shift through every chain
# ===========================================================================
scan_chains_lane     := 2
scan_chains_tracker  := 2
scan_chains_top      := 13
scan_clocks_lane     := clk
scan_clocks_tracker  := clk
scan_clocks_top      := clk_core clk_tx
scan_netlists_lane    = $(call chain_netlist,lane)
scan_netlists_tracker = $(call chain_netlist,tracker)
scan_netlists_top     = $(call chain_netlist,top) $(call chain_netlist,lane) $(call chain_netlist,tracker)

# cell models from the kit's Liberty, typical corner; the clock gate's model is the project's own
$(CHECKS)/models/cells.v:
	@mkdir -p $(@D)
	$(call run_liberty_models,$(@D)/cells.log,"$(foreach vt,LVT RVT SLVT,$(foreach lib,\
	  AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
	  SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib,read_liberty -ignore_miss_func -overwrite $(KIT_LIBS)/asap7sc7p5t_$(lib);)) \
	  write_verilog -noattr $@")

# $(1): target, $(2): level, $(3): folder, $(4): netlists
define scan_target
$(1): $(CHECKS)/models/cells.v
	@for netlist in $(4); do \
	  [ -f $$$$netlist ] || { echo "check-scan $(2): FAIL, no stitched netlist $$$$netlist"; exit 1; }; \
	done
	@echo "scan shift $(2) on $(4)"
	@mkdir -p $(3)
	@python3 scripts/scan_chains.py --top $($(2)_top) --chains $(scan_chains_$(2)) --clocks $(scan_clocks_$(2)) \
	  --cells $(CHECKS)/models/cells.v $(MODELS) --report $(3)/chains.json --bench $(3)/scan_shift_tb.sv \
	  --stubs $(3)/stubs.v $(4) > $(3)/trace.log; trace=$$$$?; \
	$(call run_simulation,scan_shift_tb,$(3)/scan_shift_tb.sv $(CHECKS)/models/cells.v $(3)/stubs.v $(MODELS) $(4),$(3)/shift.log); shift=$$$$?; \
	cat $(3)/trace.log; grep -E "^(PASS|FAIL|scan shift)|ERROR|error" $(3)/shift.log; \
	if [ $$$$trace -ne 0 ] || [ $$$$shift -ne 0 ]; then echo "check-scan $(2) revision $(REV): FAIL"; exit 1; fi; \
	echo "check-scan $(2) revision $(REV): PASS"
endef
$(foreach level,$(LEVELS),$(eval $(call scan_target,check-scan-$(level),$(level),$(CHECKS)/scan/$(level)_rev_$(REV),$(scan_netlists_$(level)))))

check-scan:
	@status=0; for level in $(LEVELS); do $(MAKE) --no-print-directory check-scan-$$level || status=1; done; exit $$status

# the top with one chain broken, two swapped and one inverted
check-scan-fails: $(CHECKS)/models/cells.v
	@mkdir -p $(CHECKS)/scan/damaged
	@[ -f $(call level_dir,top)/place.odb ] || { echo "check-scan-fails: no placed top"; exit 1; }
	@DAMAGE_IN=$(call level_dir,top)/place.odb DAMAGE_SCRIPT=tests/cases/scan_damage.tcl DAMAGE_OUT=$(CHECKS)/scan/damaged/wbe_top.v \
	  $(call run_check_layout,scripts/damage_netlist.tcl,$(CHECKS)/scan/damaged/damage.log) || { tail -5 $(CHECKS)/scan/damaged/damage.log; exit 1; }
	@sed -n 's/^# expect: //p' tests/cases/scan_damage.tcl > $(CHECKS)/check-scan-fails.expect
	@$(MAKE) --no-print-directory scan-damaged > $(CHECKS)/scan/damaged/check.log 2>&1; status=$$?; \
	cat $(CHECKS)/scan/damaged/check.log; \
	$(call expect_failure,check-scan-fails,$(CHECKS)/scan/damaged/check.log)

.PHONY: scan-damaged
$(eval $(call scan_target,scan-damaged,top,$(CHECKS)/scan/damaged,$(CHECKS)/scan/damaged/wbe_top.v $(call chain_netlist,lane) $(call chain_netlist,tracker)))

# ===========================================================================
# 2. Control outputs after reset, four-state
# ===========================================================================
# RESET_NETLISTS, when given, replaces the RTL by netlists.
RESET_FILES ?= $(top_rtl)

check-reset:
	@mkdir -p $(CHECKS)/reset
	@$(call run_simulation,reset_unknown_tb,$(RESET_FILES) $(MODELS) scripts/reset_unknown_tb.sv,$(CHECKS)/reset/reset.log); status=$$?; \
	grep -E "^(FAIL|reset unknowns)|ERROR" $(CHECKS)/reset/reset.log; \
	if [ $$status -ne 0 ]; then echo "check-reset: FAIL"; exit 1; fi; echo "check-reset: PASS"

# The same run on the netlists: the top's and both partitions' latest, with
# cell models from Liberty and empty models of the taps.
RESET_NETLISTS = $(scan_netlists_top)

check-reset-netlist: $(CHECKS)/models/cells.v
	@mkdir -p $(CHECKS)/reset/netlist
	@python3 scripts/scan_chains.py --top wbe_top --chains $(scan_chains_top) --clocks $(scan_clocks_top) \
	  --cells $(CHECKS)/models/cells.v $(MODELS) --report $(CHECKS)/reset/netlist/chains.json \
	  --bench $(CHECKS)/reset/netlist/unused_tb.sv --stubs $(CHECKS)/reset/netlist/stubs.v $(RESET_NETLISTS) > /dev/null || true
	@echo "reset unknowns on $(RESET_NETLISTS)"
	@$(MAKE) --no-print-directory check-reset CHECKS=$(CHECKS)/reset/netlist \
	  RESET_FILES="$(CHECKS)/models/cells.v $(CHECKS)/reset/netlist/stubs.v $(RESET_NETLISTS)"

# a ready register that keeps its power-up value through reset
check-reset-fails:
	@rm -rf $(CHECKS)/reset/damaged && mkdir -p $(CHECKS)/reset/damaged/rtl/lib
	@target=$$(sed -n 's/^# file: //p' tests/cases/reset_unknown.sed); \
	sed -f tests/cases/reset_unknown.sed $$target > $(CHECKS)/reset/damaged/$$target; \
	if cmp -s $$target $(CHECKS)/reset/damaged/$$target; then echo "check-reset-fails: the case changes nothing"; exit 1; fi
	@sed -n 's/^# expect: //p' tests/cases/reset_unknown.sed > $(CHECKS)/check-reset-fails.expect
	@target=$$(sed -n 's/^# file: //p' tests/cases/reset_unknown.sed); \
	$(MAKE) --no-print-directory check-reset CHECKS=$(CHECKS)/reset/damaged \
	  RESET_FILES="$$(echo '$(top_rtl)' | sed "s|$$target|$(CHECKS)/reset/damaged/$$target|")" \
	  > $(CHECKS)/reset/damaged/check.log 2>&1; status=$$?; \
	cat $(CHECKS)/reset/damaged/check.log; \
	$(call expect_failure,check-reset-fails,$(CHECKS)/reset/damaged/check.log)

# ===========================================================================
# 3. Flat timing across the hierarchy
# ===========================================================================
# Routed levels are read with the parasitics of sign-off's extraction; until
# every level is routed, the placed databases are read with parasitics
# estimated from the placement.
FLAT_DIR     := $(CHECKS)/flat/rev_$(REV)
signoff_dir   = build/signoff/$($(1)_top)-$(REV)
flat_files    = $(foreach l,$(LEVELS),$(call signoff_dir,$(l))/layout/final.v $(call signoff_dir,$(l))/parasitics/SS.spef \
                  $(call signoff_dir,$(l))/parasitics/FF.spef)
flat_routed   = $(if $(filter $(words $(flat_files)),$(words $(wildcard $(flat_files)))),routed)
flat_spef     = $(if $(flat_routed),$(call signoff_dir,$(1))/parasitics/$(2).spef,$(FLAT_DIR)/$(1).spef)
flat_netlist  = $(if $(flat_routed),$(call signoff_dir,$(1))/layout/final.v,$(call level_dir,$(1))/place.v)
flat_instances := u_lane0:lane u_lane1:lane u_lane2:lane u_lane3:lane u_tracker:tracker
# $(1): instance:level pairs, $(2): corner of the parasitics
flat_blocks   = $(foreach entry,$(1),$(call flat_block,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))),$(2)))
flat_block    = {$(1) $($(2)_top) $(call flat_netlist,$(2)) $(call flat_spef,$(2),$(3)) $(call level_dir,$(2))/views}
flat_corner_slow := SS
flat_corner_fast := FF

# $(1): mode, $(2): corner (SS or FF), $(3): view
define flat_session
	FLAT_VIEW=$(3) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_DIR) FLAT_TREE=$(if $(flat_routed),1,0) \
	FLAT_REFERENCE_SDC=$(call signoff_dir,top)/timing/$(1)/$(2)/effective.sdc \
	FLAT_THREADS=$(CHECK_THREADS) FLAT_CLOCK_PINS=clk FLAT_SDC=constraints/wbe_top.sdc \
	FLAT_TOP_NETLIST=$(call flat_netlist,top) \
	FLAT_TOP_PARASITICS=$(call flat_spef,top,$(if $(filter SS,$(2)),$(flat_corner_slow),$(flat_corner_fast))) \
	FLAT_BLOCKS="$(call flat_blocks,$(flat_instances),$(if $(filter SS,$(2)),$(flat_corner_slow),$(flat_corner_fast)))" \
	$(call run_check_layout,scripts/flat_timing.tcl,$(FLAT_DIR)/$(1)_$(2)_$(3).log) || { tail -5 $(FLAT_DIR)/$(1)_$(2)_$(3).log; echo "check-flat: FAIL, $(1) $(2) $(3) did not run"; exit 1; }
endef

# Placement estimates of each level, written as parasitics files. The flow's
# databases are read as they stand and never named as prerequisites, so that
# no check starts a stage of the flow.
.PHONY: flat-estimates
flat-estimates:
	@mkdir -p $(FLAT_DIR)
	@$(foreach l,$(LEVELS),[ -f $(call level_dir,$(l))/place.odb ] || { echo "check-flat: FAIL, no placed database of $(l)"; exit 1; }; \
	ESTIMATE_IN=$(call level_dir,$(l))/place.odb ESTIMATE_OUT=$(FLAT_DIR)/$(l).spef \
	$(call run_check_layout,scripts/estimate_parasitics.tcl,$(FLAT_DIR)/$(l)_estimate.log) || { tail -5 $(FLAT_DIR)/$(l)_estimate.log; exit 1; };)

check-flat:
	@mkdir -p $(FLAT_DIR)
	$(if $(flat_routed),,@$(MAKE) --no-print-directory flat-estimates)
	@echo "flat timing revision $(REV) on $(if $(flat_routed),routed levels with extracted parasitics,placed levels with parasitics estimated from placement and ideal clocks)"
	@rm -f $(FLAT_DIR)/*.tsv
	@$(foreach mode,func shift,$(foreach corner,SS FF,$(foreach view,flat views,$(call flat_session,$(mode),$(corner),$(view));)))
	@python3 scripts/flat_compare.py $(FLAT_DIR) > $(FLAT_DIR)/compare.log; status=$$?; cat $(FLAT_DIR)/compare.log; exit $$status

# partitions whose parasitics are not read must stop the check
flat_read_only = $(foreach i,$(shell sed -n 's/^# read: //p' tests/cases/flat_partial_parasitics.txt),$(filter $(i):%,$(flat_instances)))

check-flat-fails: flat-estimates
	@mkdir -p $(CHECKS)/flat/damaged
	@sed -n 's/^# expect: //p' tests/cases/flat_partial_parasitics.txt > $(CHECKS)/check-flat-fails.expect
	@FLAT_VIEW=flat FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(CHECKS)/flat/damaged FLAT_TREE=0 FLAT_THREADS=$(CHECK_THREADS) \
	  FLAT_CLOCK_PINS=clk FLAT_SDC=constraints/wbe_top.sdc FLAT_TOP_NETLIST=$(call level_dir,top)/place.v \
	  FLAT_TOP_PARASITICS=$(FLAT_DIR)/top.spef FLAT_BLOCKS="$(call flat_blocks,$(flat_read_only),SS)" \
	  $(call run_check_layout,scripts/flat_timing.tcl,$(CHECKS)/flat/damaged/check.log); status=$$?; \
	grep -E "^FAIL|Error" $(CHECKS)/flat/damaged/check.log; \
	$(call expect_failure,check-flat-fails,$(CHECKS)/flat/damaged/check.log)
	@mkdir -p $(CHECKS)/flat/unreferenced
	@sed -n 's/^# expect: //p' tests/cases/flat_reference_unreferenced.sdc > $(CHECKS)/check-flat-reference-fails.expect
	@FLAT_VIEW=flat FLAT_MODE=func FLAT_CORNER=FF FLAT_OUT=$(CHECKS)/flat/unreferenced FLAT_TREE=1 FLAT_THREADS=$(CHECK_THREADS) \
	  FLAT_REFERENCE_SDC=tests/cases/flat_reference_unreferenced.sdc \
	  $(call run_check_layout,scripts/flat_timing.tcl,$(CHECKS)/flat/unreferenced/check.log); status=$$?; \
	grep -E "^FAIL" $(CHECKS)/flat/unreferenced/check.log; \
	$(call expect_failure,check-flat-reference-fails,$(CHECKS)/flat/unreferenced/check.log)

# ===========================================================================
# 4. Clock report
# ===========================================================================
# CLOCK_DB_<level> names a database with a built tree in place of the flow's.
clock_sdc_lane     := constraints/wbe_lane.sdc
clock_sdc_tracker  := constraints/wbe_tracker.sdc
clock_sdc_top      := constraints/wbe_top.sdc
clock_views_top     = $(call level_dir,lane)/views/wbe_lane_CORNER.lib $(call level_dir,tracker)/views/wbe_tracker_CORNER.lib
# sign-off's parasitics of the corner, where they are newer than the database
clock_spef          = $(shell [ build/signoff/$($(1)_top)-$(REV)/parasitics/$(2).spef -nt "$(3)" ] && echo build/signoff/$($(1)_top)-$(REV)/parasitics/$(2).spef)

# $(1): target, $(2): level, $(3): database, $(4): constraints, $(5): folder
define clock_target
$(1):
	@[ -n "$(3)" ] || { echo "check-clocks $(2): FAIL, no database with a clock tree in $(call level_dir,$(2))"; exit 1; }
	@echo "clock report $(2) on $(3) with $(4)"
	@mkdir -p $(5)
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,SS FF,\
	CLOCK_MODE=$(mode) CLOCK_CORNER=$(corner) CLOCK_THREADS=$(CHECK_THREADS) CLOCK_DB=$(3) CLOCK_SDC=$(4) \
	CLOCK_PARTITIONS="$(lane_top) $(tracker_top)" \
	CLOCK_VIEWS="$(subst CORNER,$(corner),$(clock_views_$(2)))" \
	CLOCK_SPEF="$(call clock_spef,$(2),$(corner),$(3))" \
	$(call run_check_layout,scripts/clock_report.tcl,$(5)/$(mode)_$(corner).log) || status=1; \
	grep -E "^(clock|FAIL|parasitics)|Error" $(5)/$(mode)_$(corner).log;)) \
	if [ $$$$status -ne 0 ]; then echo "check-clocks $(2): FAIL"; exit 1; fi; echo "check-clocks $(2): PASS"
endef
$(foreach level,$(LEVELS),$(eval $(call clock_target,check-clocks-$(level),$(level),$(or $(CLOCK_DB_$(level)),$(call tree_database,$(level))),$(clock_sdc_$(level)),$(CHECKS)/clocks/$(level)_rev_$(REV))))

check-clocks:
	@status=0; for level in $(LEVELS); do $(MAKE) --no-print-directory check-clocks-$$level || status=1; done; exit $$status

# A tree built on a copy of the placed lane proves the report; the case's
# constraints limit clock-path slew below what that tree gives.
CLOCK_PROOF := $(CHECKS)/clocks/proof
.PHONY: clock-proof-tree check-clocks-proof clocks-damaged
clock-proof-tree:
	@mkdir -p $(CLOCK_PROOF)
	@[ -f $(call level_dir,lane)/place.odb ] || { echo "no placed lane database"; exit 1; }
	@TREE_IN=$(call level_dir,lane)/place.odb TREE_OUT=$(CLOCK_PROOF)/lane_tree.odb TREE_SDC=$(clock_sdc_lane) \
	  $(call run_check_layout,scripts/clock_tree_proof.tcl,$(CLOCK_PROOF)/tree.log) || { tail -5 $(CLOCK_PROOF)/tree.log; exit 1; }

$(eval $(call clock_target,clocks-proof-run,lane,$(CLOCK_PROOF)/lane_tree.odb,$(clock_sdc_lane),$(CLOCK_PROOF)/good))
$(eval $(call clock_target,clocks-damaged,lane,$(CLOCK_PROOF)/lane_tree.odb,tests/cases/clock_slew_limit.sdc,$(CLOCK_PROOF)/damaged))

check-clocks-proof: clock-proof-tree
	@$(MAKE) --no-print-directory clocks-proof-run

check-clocks-fails: clock-proof-tree
	@sed -n 's/^# expect: //p' tests/cases/clock_slew_limit.sdc > $(CHECKS)/check-clocks-fails.expect
	@$(MAKE) --no-print-directory clocks-damaged > $(CLOCK_PROOF)/check.log 2>&1; status=$$?; \
	cat $(CLOCK_PROOF)/check.log; \
	$(call expect_failure,check-clocks-fails,$(CLOCK_PROOF)/check.log)

# ===========================================================================
# 5. Pins of revisions A and B
# ===========================================================================
# the top's latest layout of a revision, final first
pin_def = $(firstword $(wildcard $(foreach stage,final eco route place floorplan,$(BUILD)/top/rev_$(1)/$(stage).def)) $(BUILD)/top/rev_$(1)/floorplan.def)

.PHONY: check-pins-moved-fails check-pins-swapped-fails

check-pins:
	@for def in $(call pin_def,a) $(call pin_def,b); do \
	  [ -f $$def ] || { echo "check-pins: FAIL, no layout $$def"; exit 1; }; \
	done
	@echo "pin comparison: $(call pin_def,a) against $(call pin_def,b)"
	@python3 scripts/compare_pins.py $(call pin_def,a) $(call pin_def,b)

# $(1): case, $(2): script that spoils revision B's layout
define pins_case
	@mkdir -p $(CHECKS)/pins
	@sed -n 's/^# expect: //p' $(2) > $(CHECKS)/check-pins-$(1)-fails.expect
	@sed -f $(2) $(call pin_def,b) > $(CHECKS)/pins/$(1)_b.def
	@if cmp -s $(call pin_def,b) $(CHECKS)/pins/$(1)_b.def; then echo "check-pins-$(1)-fails: the case changes nothing"; exit 1; fi
	@python3 scripts/compare_pins.py $(call pin_def,a) $(CHECKS)/pins/$(1)_b.def > $(CHECKS)/pins/$(1).log 2>&1; status=$$?; \
	cat $(CHECKS)/pins/$(1).log; \
	$(call expect_failure,check-pins-$(1)-fails,$(CHECKS)/pins/$(1).log)
endef

# pins moved off their place and the keep-out widened
check-pins-moved-fails:
	$(call pins_case,moved,tests/cases/pins_moved.sed)

# two south pins in each other's place
check-pins-swapped-fails:
	$(call pins_case,swapped,tests/cases/pins_swapped.sed)

check-pins-fails:
	@status=0; for case in moved swapped; do $(MAKE) --no-print-directory check-pins-$$case-fails || status=1; done; exit $$status

# ===========================================================================
# 6. Static IR drop across the hierarchy
# ===========================================================================
# Sign-off writes each level's report under build/signoff/NAME-REV, one folder for each revision.
IR_REPORT_top     ?= build/signoff/wbe_top-$(REV)/report.json
IR_REPORT_lane    ?= build/signoff/wbe_lane-$(REV)/report.json
IR_REPORT_tracker ?= build/signoff/wbe_tracker-$(REV)/report.json

check-ir:
	@python3 scripts/ir_budget.py --top $(IR_REPORT_top) \
	  --partition lane=$(IR_REPORT_lane) --partition tracker=$(IR_REPORT_tracker)

check-ir-fails:
	@mkdir -p $(CHECKS)/ir
	@sed -n 's/^# expect: //p' tests/cases/ir_reports/expect.txt > $(CHECKS)/check-ir-fails.expect
	@$(MAKE) --no-print-directory check-ir IR_REPORT_top=tests/cases/ir_reports/wbe_top.json \
	  IR_REPORT_lane=tests/cases/ir_reports/wbe_lane.json IR_REPORT_tracker=tests/cases/ir_reports/wbe_tracker.json \
	  > $(CHECKS)/ir/check.log 2>&1; status=$$?; \
	cat $(CHECKS)/ir/check.log; \
	$(call expect_failure,check-ir-fails,$(CHECKS)/ir/check.log)

# ===========================================================================
# 7. Equivalence of each level's last netlist with its RTL
# ===========================================================================
equivalence_libs = $(foreach vt,LVT RVT SLVT,$(foreach lib,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                     OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
                     $(KIT_LIBS)/asap7sc7p5t_$(lib))) $(foreach m,$($(1)_macros),$(KIT_LIBS)/$(m).lib)
equivalence_clocks_lane    := clk
equivalence_clocks_tracker := clk
equivalence_clocks_top     := clk_core clk_tx

# $(1): level, $(2): folder, $(3): RTL files, $(4): netlist
define equivalence_run
	@echo "equivalence $(1): $(4) against its RTL"
	@EQUIV_DIR=$(2) EQUIV_TOP=$($(1)_top) EQUIV_BLACKBOXES="$($(1)_blackboxes)" \
	EQUIV_FILES="$(3)" EQUIV_NETLIST=$(4) EQUIV_STAGES=$(BUILD)/$(1)/synth/stages \
	EQUIV_CLOCKS="$(equivalence_clocks_$(1))" EQUIV_LIBS="$(call equivalence_libs,$(1))" \
	$(run_equivalence)
endef

define equivalence_level
check-equivalence-$(1):
	@[ -f $(call last_netlist,$(1)) ] || { echo "check-equivalence $(1): FAIL, no netlist"; exit 1; }
	$(call equivalence_run,$(1),$(CHECKS)/equivalence/$(1)_rev_$(REV),$($(1)_rtl),$(call last_netlist,$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call equivalence_level,$(level))))

check-equivalence:
	@status=0; for level in $(LEVELS); do $(MAKE) --no-print-directory check-equivalence-$$level || status=1; done; exit $$status

# the lane's RTL with one fault against the unchanged netlist, then the
# lane's netlist with one faulty clock gate copy against the RTL
check-equivalence-fails: check-equivalence-copy-fails
	@rm -rf $(CHECKS)/equivalence/damaged_rtl && mkdir -p $(CHECKS)/equivalence/damaged_rtl/rtl/lib
	@target=$$(sed -n 's/^# file: //p' tests/cases/equivalence_fault.sed); \
	sed -f tests/cases/equivalence_fault.sed $$target > $(CHECKS)/equivalence/damaged_rtl/$$target; \
	if cmp -s $$target $(CHECKS)/equivalence/damaged_rtl/$$target; then echo "check-equivalence-fails: the case changes nothing"; exit 1; fi
	@sed -n 's/^# expect: //p' tests/cases/equivalence_fault.sed > $(CHECKS)/check-equivalence-fails.expect
	@target=$$(sed -n 's/^# file: //p' tests/cases/equivalence_fault.sed); \
	$(MAKE) --no-print-directory equivalence-damaged \
	  DAMAGED_RTL="$$(echo '$(lane_rtl)' | sed "s|$$target|$(CHECKS)/equivalence/damaged_rtl/$$target|")" \
	  > $(CHECKS)/equivalence/damaged.log 2>&1; status=$$?; \
	tail -3 $(CHECKS)/equivalence/damaged.log; \
	$(call expect_failure,check-equivalence-fails,$(CHECKS)/equivalence/damaged.log)

.PHONY: equivalence-damaged
equivalence-damaged:
	$(call equivalence_run,lane,$(CHECKS)/equivalence/damaged,$(DAMAGED_RTL),$(call last_netlist,lane))

# Only the proof of the copies against the folded netlist can see this fault.
.PHONY: check-equivalence-copy-fails equivalence-copy-damaged
check-equivalence-copy-fails:
	@[ -f $(call last_netlist,lane) ] || { echo "check-equivalence-copy-fails: no netlist of the lane"; exit 1; }
	@mkdir -p $(CHECKS)/equivalence/damaged_netlist
	@sed -f tests/cases/equivalence_copy_fault.sed $(call last_netlist,lane) > $(CHECKS)/equivalence/damaged_netlist/netlist.v
	@if cmp -s $(call last_netlist,lane) $(CHECKS)/equivalence/damaged_netlist/netlist.v; then \
	  echo "check-equivalence-copy-fails: the case changes nothing"; exit 1; fi
	@sed -n 's/^# expect: //p' tests/cases/equivalence_copy_fault.sed > $(CHECKS)/check-equivalence-copy-fails.expect
	@$(MAKE) --no-print-directory equivalence-copy-damaged > $(CHECKS)/equivalence/copy_damaged.log 2>&1; status=$$?; \
	tail -3 $(CHECKS)/equivalence/copy_damaged.log; \
	$(call expect_failure,check-equivalence-copy-fails,$(CHECKS)/equivalence/copy_damaged.log)

equivalence-copy-damaged:
	$(call equivalence_run,lane,$(CHECKS)/equivalence/copy_damaged,$(lane_rtl),$(CHECKS)/equivalence/damaged_netlist/netlist.v)
