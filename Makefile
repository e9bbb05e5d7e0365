# ------------------------------------------------------------------------
# Makefile    Naseberry-LIQ implementation flow
# ------------------------------------------------------------------------

FLOW_HOME  ?= /opt/orfs/flow
export FLOW_HOME
PYTHON     ?= $(or $(PYTHON_EXE),python3)
OPENROAD   ?= openroad
NUM_CORES  := 4

# OpenROAD's global placer follows the order of objects in memory, so its
# result moves with the environment's size and with the lengths of the
# paths that the tools are given, even without address randomization
# (run 36: two clean checkouts parted in its first iteration). The tools
# therefore see the checkout through a link of fixed length, named by a
# hash of its path, and run with a fixed environment.
ROOT       := /tmp/naseberry-liq-$(shell printf '%s' '$(CURDIR)' | sha256sum | cut -c1-16)
$(shell ln -sfn '$(CURDIR)' $(ROOT))
TOOL_ENV   := env -i PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin \
              HOME=/tmp LANG=C.UTF-8 TMPDIR=/tmp \
              PYTHON_EXE=$(firstword $(wildcard /opt/eda/bin/python3) /usr/bin/python3)
WORK_HOME  := $(ROOT)/build/flow
RESULTS    := $(WORK_HOME)/results/asap7/naseberry_liq/base
REPORTS    := $(WORK_HOME)/reports/asap7/naseberry_liq/base

# ------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------

RTL_FILES ?= $(if $(wildcard design.json),$(shell $(PYTHON) -c \
	"import json; print(' '.join(json.load(open('design.json'))['files']))"),$(sort $(wildcard rtl/*.sv)))

# Flops without a scan twin, and clock gates other than the one that the
# clock-gate wrapper instantiates. The platform sets DONT_USE_CELLS itself,
# so it only takes effect on the command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* \
                  DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7* \
                  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

RTL_PATHS := $(addprefix $(ROOT)/,$(RTL_FILES))
export DONT_USE_CELLS
export WORK_HOME

# Two placements from the same inputs parted in the placer's
# timing-driven pass, with 1 thread as with 4, while address
# randomization was on (run 25). Without it (setarch -R, inherited by
# every step) they repeat exactly.
NO_ASLR := setarch $(shell uname -m) -R

ORFS = $(NO_ASLR) $(TOOL_ENV) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(ROOT)/flow/config.mk \
       WORK_HOME=$(WORK_HOME) \
       KIT_DIR=$(ROOT)/build/kit \
       RTL_FILES="$(RTL_PATHS)" \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS="$(DONT_USE_CELLS)" \
       $(ORFS_EXTRA)

STAGE = RTL_FILES="$(RTL_PATHS)" ORFS_EXTRA="$(ORFS_EXTRA)" tclsh flow/stage.tcl

# ------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------

.PHONY: kit synth floorplan place cts grt route eco trim gds

kit:
	$(STAGE) prepare kit

synth:
	$(STAGE) prepare synth
	$(ORFS) synth; status=$$?; $(STAGE) record synth; exit $$status

floorplan:
	$(STAGE) prepare floorplan
	$(ORFS) floorplan; status=$$?; $(STAGE) record floorplan; exit $$status

# Through global placement; cts continues with repair and legalization.
place:
	$(STAGE) prepare place
	$(ORFS) 3_3_place_gp; status=$$?; $(STAGE) record place; exit $$status

cts:
	$(STAGE) prepare cts
	$(ORFS) cts; status=$$?; $(STAGE) record cts; exit $$status

# The routing stages run on pinned thread counts, so that a rebuild
# repeats the run (run 11's detailed routing: 12 threads, 85 minutes,
# 33 GB at its peak). Global and detailed routing are stages of their own
# and record their stamps one by one: a detailed routing that is stopped
# keeps the global route (run 23's took 3 h 21 min) for the next start.
GRT_CORES   := 4
ROUTE_CORES := 12

grt:
	$(STAGE) prepare grt
	$(ORFS) NUM_CORES=$(GRT_CORES) $(RESULTS)/5_1_grt.odb; status=$$?; $(STAGE) record grt; exit $$status

route: grt
	$(STAGE) prepare drt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) $(RESULTS)/5_3_fillcell.odb; status=$$?; $(STAGE) record drt; exit $$status

# The eco stage extracts the detailed router's database and times it
# (flow/eco_report.tcl); the hold trim then swaps cells between LVT and
# SLVT on it (flow/eco_trim.tcl), which needs no wire. The routing stages'
# repairs keep margins enough that no repair with new cells, and so no
# re-route, follows detailed routing. The ECO repair and full re-route
# that earlier layouts needed (eco/eco.tcl, eco_fixes.tcl, eco_timing.tcl,
# eco_route.tcl) are kept outside the build; the Makefile of commit
# 0da1b85 runs them (its eco stage).
ECO_CORES  := 6

eco: route
	$(STAGE) prepare eco
	$(MAKE) --no-print-directory $(RESULTS)/5_5_eco_route.odb; status=$$?; $(STAGE) record eco; exit $$status

trim: eco
	$(STAGE) prepare trim
	$(MAKE) --no-print-directory $(RESULTS)/5_route.odb; status=$$?; $(STAGE) record trim; exit $$status

$(RESULTS)/5_5_eco_route.odb: $(RESULTS)/5_3_fillcell.odb
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_5_eco_route.sdc
	cp $< $@
	$(ORFS) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(ROOT)/flow/eco_report.tcl RUN_LOG_NAME_STEM=5_6_eco_report

$(RESULTS)/5_7_eco_trim.odb: $(RESULTS)/5_5_eco_route.odb
	$(ORFS) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(ROOT)/flow/eco_trim.tcl RUN_LOG_NAME_STEM=5_7_eco_trim

$(RESULTS)/5_route.odb: $(RESULTS)/5_7_eco_trim.odb
	cp $(RESULTS)/5_7_eco_trim.sdc $(RESULTS)/5_route.sdc
	cp $< $@

gds: trim
	$(STAGE) prepare finish
	$(ORFS) finish; status=$$?; $(STAGE) record finish; exit $$status

# ------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------

.PHONY: flow-checks report-timing check-floorplan check-floorplan-negative ci-flow
.PHONY: check-layout check-layout-negative check-gds check-gds-negative

flow-checks:
	for mode in flow func shift; do \
	    $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/checks.tcl RUN_LOG_NAME_STEM=checks_$$mode \
	        CHECK_MODE=$$mode CHECK_ODB=$(RESULTS)/3_3_place_gp.odb || exit 1; \
	done

# Functional-mode timing of the placed database, as the run records quote it
TIMING_STAGE ?= 3_3_place_gp

report-timing:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_timing \
	    CHECK_ODB=$(RESULTS)/$(TIMING_STAGE).odb

check-floorplan:
	CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_AREA=$(REPORTS)/synthesized_area.txt CHECK_SETTINGS=flow/config.mk \
	    $(OPENROAD) -threads $(NUM_CORES) -no_init -exit scripts/check_floorplan.tcl

# Each bad input must be caught for its own reason, so this target fails
# when the check passes or fails on anything else: settings that route on
# M9, a utilization target below the placed design's, and a die limit
# below the outline.
NEGATIVE_FLOORPLAN = CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_AREA=$(REPORTS)/synthesized_area.txt $(OPENROAD) -threads $(NUM_CORES) -no_init -exit \
                     scripts/check_floorplan.tcl > $(WORK_HOME)/check_floorplan_negative.log 2>&1

check-floorplan-negative:
	if CHECK_SETTINGS="flow/config.mk tests/cases/wrong_layer.mk" $(NEGATIVE_FLOORPLAN); then \
	    echo "check_floorplan passed settings that route on M9"; exit 1; \
	fi
	grep "FAIL routing layers M2 to M9" $(WORK_HOME)/check_floorplan_negative.log
	if CHECK_SETTINGS="flow/config.mk tests/cases/low_utilization.mk" $(NEGATIVE_FLOORPLAN); then \
	    echo "check_floorplan passed a utilization over its target"; exit 1; \
	fi
	grep "FAIL starting utilization" $(WORK_HOME)/check_floorplan_negative.log
	if CHECK_SETTINGS=flow/config.mk CHECK_LIMITS=tests/cases/small_die.limits.toml $(NEGATIVE_FLOORPLAN); then \
	    echo "check_floorplan passed a die over its limit"; exit 1; \
	fi
	grep "FAIL die" $(WORK_HOME)/check_floorplan_negative.log

# Sign-off takes the M7 feed points that the floorplan writes. The copy in
# signoff/ is generated and must equal the floorplan's.
POWER_SOURCES := signoff/naseberry_liq.power.toml

.PHONY: power-sources check-power-sources
power-sources:
	cp $(WORK_HOME)/reports/asap7/naseberry_liq/base/power_sources.toml $(POWER_SOURCES)

check-power-sources:
	cmp $(WORK_HOME)/reports/asap7/naseberry_liq/base/power_sources.toml $(POWER_SOURCES) || \
	    { echo "$(POWER_SOURCES) differs from the floorplan's feed points: run make power-sources"; exit 1; }

# CI places without timing or routability feedback, which takes minutes
# instead of an hour at this size; the placement figures of runs/ come
# from the full settings. CI works in a folder of its own, so that its
# placement never stands in for the release flow's.
CI_WORK  := $(ROOT)/build/ci_flow
CI_FLOW   = $(MAKE) WORK_HOME=$(CI_WORK)

ci-flow:
	$(CI_FLOW) place ORFS_EXTRA="GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0"
	$(CI_FLOW) check-power-sources
	$(CI_FLOW) flow-checks
	$(CI_FLOW) check-floorplan
	$(CI_FLOW) check-floorplan-negative

# Finished layout. LAYOUT_ODB may name the clock-tree database instead.
LAYOUT_ODB ?= $(RESULTS)/6_final.odb
LAYOUT_GDS ?= $(RESULTS)/6_final.gds
LAYOUT_SPEF ?= $(if $(filter %6_final.odb,$(LAYOUT_ODB)),$(RESULTS)/6_final.spef)

check-layout:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_layout.tcl RUN_LOG_NAME_STEM=check_layout \
	    CHECK_ODB=$(LAYOUT_ODB) CHECK_SPEF=$(LAYOUT_SPEF) CHECK_SETTINGS=$(ROOT)/flow/config.mk

# Insertion delay, port-register spread, clock-pin slew and slack at SS, TT
# and FF, as the run records quote them. CLOCK_ODB names the database.
CLOCK_ODB  ?= $(RESULTS)/4_1_cts_tree.odb
CLOCK_SPEF ?=

.PHONY: clock-report
clock-report:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report \
	    CHECK_ODB=$(CLOCK_ODB) CHECK_SPEF=$(CLOCK_SPEF)

# A clock-path transition limit of 5 ps must be caught by the slew check.
check-layout-negative:
	mkdir -p $(WORK_HOME)
	if $(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_layout.tcl RUN_LOG_NAME_STEM=check_layout_negative \
	    CHECK_ODB=$(LAYOUT_ODB) CHECK_SPEF=$(LAYOUT_SPEF) CHECK_SETTINGS=$(ROOT)/flow/config.mk \
	    CHECK_SDC=$(ROOT)/tests/cases/clock_slew_limit.sdc \
	    > $(WORK_HOME)/check_layout_negative.log 2>&1; then \
	    echo "check_layout passed a 5 ps clock-path transition limit"; exit 1; \
	fi
	grep "FAIL .* exceed the SDC limit 5.0 ps" $(WORK_HOME)/check_layout_negative.log

check-gds:
	$(PYTHON) scripts/check_gds.py $(LAYOUT_GDS)

# One M8 shape next to shapes on M1 to M7 must fail for M8 alone.
check-gds-negative:
	mkdir -p $(WORK_HOME)
	$(PYTHON) scripts/check_gds.py --write-bad $(WORK_HOME)/m8_shape.gds
	if $(PYTHON) scripts/check_gds.py $(WORK_HOME)/m8_shape.gds > $(WORK_HOME)/check_gds_negative.log 2>&1; then \
	    echo "check_gds passed a GDS with an M8 shape"; exit 1; \
	fi
	grep -x "FAIL 1 shapes on M8 (80/\*)" $(WORK_HOME)/check_gds_negative.log
	grep -x "check_gds: 1 findings" $(WORK_HOME)/check_gds_negative.log

# Static drop from the feed points (scripts/ir_drop.tcl), at the typical
# corner with sign-off's activity where a sign-off run left it. A figure,
# not a check: sign-off's ir check judges the routed layout. IR_REBUILD=1
# replaces the database's grid by flow/pdn.tcl first, and IR_SOURCES takes
# the feed points from a [power] table instead of the floorplan's lattice.
IR_ODB      ?= $(RESULTS)/3_place.odb
IR_ACTIVITY ?= $(wildcard $(ROOT)/build/signoff/full/activity/activity.tcl)
IR_REBUILD  ?= 0

.PHONY: ir-drop
ir-drop:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/ir_drop.tcl RUN_LOG_NAME_STEM=ir_drop \
	    IR_ODB=$(IR_ODB) IR_SDC=$(basename $(IR_ODB)).sdc IR_SPEF=$(IR_SPEF) \
	    IR_ACTIVITY=$(IR_ACTIVITY) IR_REBUILD=$(IR_REBUILD) IR_SOURCES=$(IR_SOURCES) \
	    IR_OUT=$(WORK_HOME)/ir

# ------------------------------------------------------------------------
# Continuous integration and models
# ------------------------------------------------------------------------

.PHONY: ci ci-sim ci-early formal formal-equiv model

SIGNOFF_CONFIG := signoff/naseberry_liq.toml

# Simulation checks and the flow run side by side.
ci:
	$(MAKE) -j2 ci-sim ci-flow
	$(MAKE) ci-early

ci-sim:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci
	$(MAKE) xcheck

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(CI_WORK)/results/asap7/naseberry_liq/base/3_3_place_gp.odb \
	    -j 6 --out build/signoff/ci_early

# Allocation proof of a reduced tracker and its broken copies, outside CI.
formal:
	formal/run.sh

# The tracker's row-state reads against the flat reads of commit b6e407d
formal-equiv:
	formal/equiv.sh
	! formal/equiv.sh --bad > build/formal_equiv_bad.log 2>&1
	grep -q "^EQUIV FAIL broken" build/formal_equiv_bad.log

# Protocol models, outside CI (Debian package rumur).
model:
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)
	$(MAKE) -C model model
	$(MAKE) -C model negative

# ------------------------------------------------------------------------
# Pictures and ECO
# ------------------------------------------------------------------------

.PHONY: picture

PICTURE_ODB ?= $(lastword $(wildcard $(RESULTS)/2_floorplan.odb $(RESULTS)/3_3_place_gp.odb \
                                     $(RESULTS)/3_place.odb $(RESULTS)/6_final.odb))

picture:
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_PNG=$(WORK_HOME)/layout.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit flow/picture.tcl

.PHONY: clean-flow
clean-flow:
	rm -rf $(WORK_HOME)

# ------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------

.PHONY: signoff own-checks scan-shift scan-shift-negative xcheck

scan-shift:
	scripts/scan_shift.sh

# The broken-chain copy must fail on its chain and on no other.
scan-shift-negative:
	scripts/scan_shift.sh --bad

# The copy with the spare's reset lost must show an unknown in a flit.
xcheck:
	scripts/xcheck.sh
	! scripts/xcheck.sh --bad > build/xcheck_bad.log 2>&1
	grep -q "^XCHECK FAIL [0-9]* outputs with X" build/xcheck_bad.log
	! scripts/xcheck.sh --lost-reset > build/xcheck_lost_reset.log 2>&1
	grep -q "^XCHECK FAIL [0-9]* outputs with X" build/xcheck_lost_reset.log
	grep -q "^XCHECK X at .*: [a-z_]*_flit " build/xcheck_lost_reset.log

own-checks: check-layout check-layout-negative check-gds check-gds-negative \
            scan-shift scan-shift-negative xcheck handoff-check handoff-check-negative

# From a clean checkout to GDS, then the hand-off views (sign-off holds the
# committed abstracts to them), the project's own checks and the whole
# sign-off run in both modes. Every part runs, and any failure fails the
# target. RELEASE=1 adds the release bars (make signoff RELEASE=1).
RELEASE ?=
SIGNOFF_RELEASE := $(if $(filter 1,$(RELEASE)),--release)

signoff:
	$(MAKE) gds
	status=0; \
	$(MAKE) -j1 handoff-views || status=1; \
	$(MAKE) -k own-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --record $(SIGNOFF_RELEASE) --out build/signoff/full || status=1; \
	exit $$status

# ------------------------------------------------------------------------
# Hand-off to die integration
# ------------------------------------------------------------------------

.PHONY: handoff handoff-views handoff-check handoff-check-negative handoff-tables abstract

# Built from the final database of make gds, which must exist: these
# targets never run the flow.
HANDOFF       := build/handoff
HANDOFF_WORK  := $(HANDOFF)/work
HANDOFF_CORES := 2
FINAL_ODB     := $(RESULTS)/6_final.odb
FINAL_GDS     := $(RESULTS)/6_final.gds
SDC_PATH      := $(ROOT)/constraints/naseberry_liq.sdc
HANDOFF_RUN    = HANDOFF_ODB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF) KIT_DIR=$(ROOT)/build/kit \
                 SDC_FILE=$(SDC_PATH) $(OPENROAD) -threads $(HANDOFF_CORES) -no_init -no_splash -exit

$(FINAL_ODB) $(FINAL_GDS):
	@echo "$@ is missing: the hand-off starts from the results of make gds"; exit 1

HANDOFF_VIEWS := $(HANDOFF)/naseberry_liq.gds $(HANDOFF)/naseberry_liq.odb \
                 $(HANDOFF)/naseberry_liq.v $(HANDOFF)/naseberry_liq_physical.v \
                 $(HANDOFF)/naseberry_liq_slow.spef $(HANDOFF)/naseberry_liq_fast.spef \
                 $(HANDOFF)/naseberry_liq.func.sdc $(HANDOFF)/naseberry_liq.shift.sdc \
                 $(HANDOFF)/naseberry_liq.lef \
                 $(HANDOFF)/naseberry_liq_SS.lib $(HANDOFF)/naseberry_liq_TT.lib $(HANDOFF)/naseberry_liq_FF.lib \
                 $(HANDOFF)/kit/reduced_stack.tcl

# Each OpenROAD step below is a session of its own, one at a time.
handoff:
	$(MAKE) -j1 handoff-views
	$(MAKE) handoff-check

handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF)/naseberry_liq.gds: $(FINAL_GDS) scripts/check_gds.py
	mkdir -p $(HANDOFF)
	cp $(FINAL_GDS) $@
	$(PYTHON) scripts/check_gds.py $@

$(HANDOFF)/naseberry_liq.odb: $(FINAL_ODB)
	mkdir -p $(HANDOFF)
	cp $(FINAL_ODB) $@

# Parasitics, one extraction a corner
$(HANDOFF)/naseberry_liq_%.spef: $(FINAL_ODB) scripts/handoff_extract.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_CORNER=$* HANDOFF_SPEF=$@ $(HANDOFF_RUN) scripts/handoff_extract.tcl \
	    > $(HANDOFF_WORK)/extract_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/extract_$*.log; exit 1; }

# Netlists, the raw abstract and the layout facts
$(HANDOFF_WORK)/layout.tsv: $(FINAL_ODB) scripts/handoff_layout.tcl
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_RUN) scripts/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/layout.log; exit 1; }

$(HANDOFF)/naseberry_liq.v $(HANDOFF)/naseberry_liq_physical.v $(HANDOFF_WORK)/abstract_raw.lef: $(HANDOFF_WORK)/layout.tsv

$(HANDOFF)/naseberry_liq.lef: $(HANDOFF_WORK)/layout.tsv scripts/handoff_lef.py
	$(PYTHON) scripts/handoff_lef.py $(HANDOFF_WORK)/abstract_raw.lef $(HANDOFF_WORK)/layout.tsv $@

# Constraints and timing models. The models are written at SS, TT and FF,
# each in a session with that corner alone; TT is timed on the slow
# extraction, as sign-off does.
HANDOFF_TIMING = $(FINAL_ODB) $(SDC_PATH) scripts/handoff_timing.tcl

HANDOFF_SPEF_SS := $(HANDOFF)/naseberry_liq_slow.spef
HANDOFF_SPEF_TT := $(HANDOFF)/naseberry_liq_slow.spef
HANDOFF_SPEF_FF := $(HANDOFF)/naseberry_liq_fast.spef

.SECONDEXPANSION:
$(HANDOFF_WORK)/ports_%.tsv: $$(HANDOFF_SPEF_$$*) $(HANDOFF_TIMING) scripts/handoff_ports.tcl
	HANDOFF_CORNER=$* HANDOFF_MODE=func HANDOFF_MODEL=1 HANDOFF_SPEF=$< \
	    $(HANDOFF_RUN) scripts/handoff_timing.tcl > $(HANDOFF_WORK)/timing_func_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/timing_func_$*.log; exit 1; }
	$(PYTHON) scripts/handoff_lib.py $(HANDOFF)/naseberry_liq_$*.lib

# The session's own outputs are kept, not deleted as intermediate files.
.PRECIOUS: $(HANDOFF_WORK)/ports_%.tsv $(HANDOFF_WORK)/%_SS.sdc

$(HANDOFF)/naseberry_liq_%.lib: $(HANDOFF_WORK)/ports_%.tsv
	test -s $@

# The hand-off SDC of each mode comes from a session of its own at SS,
# with the driving cells that the model sessions withhold.
$(HANDOFF_WORK)/%_SS.sdc: $(HANDOFF)/naseberry_liq_slow.spef $(HANDOFF_TIMING)
	HANDOFF_CORNER=SS HANDOFF_MODE=$* HANDOFF_MODEL=0 HANDOFF_SPEF=$< \
	    $(HANDOFF_RUN) scripts/handoff_timing.tcl > $(HANDOFF_WORK)/timing_$*_SS.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/timing_$*_SS.log; exit 1; }

$(HANDOFF)/naseberry_liq.%.sdc: $(HANDOFF_WORK)/%_SS.sdc scripts/handoff_sdc.py
	$(PYTHON) scripts/handoff_sdc.py --mode $* --corner SS --project $(SDC_PATH) \
	    $(HANDOFF_WORK)/$*_SS.sdc $(HANDOFF_WORK)/$*_SS.calls.tsv $@

# The kit as the integrator rebuilds it: the script and the files it rewrites
HANDOFF_KIT_FILES := lef/asap7_tech_1x_201209.lef KLayout/asap7.lyt setRC.tcl openRoad/make_tracks.tcl

$(HANDOFF)/kit/reduced_stack.tcl: scripts/reduced_stack.tcl
	rm -rf $(HANDOFF)/kit
	FLOW_HOME=$(FLOW_HOME) tclsh scripts/reduced_stack.tcl $(HANDOFF_WORK)/kit > $(HANDOFF_WORK)/kit.log
	for file in $(HANDOFF_KIT_FILES); do \
	    mkdir -p $(HANDOFF)/kit/asap7/$$(dirname $$file); \
	    cp $(HANDOFF_WORK)/kit/asap7/$$file $(HANDOFF)/kit/asap7/$$file || exit 1; \
	done
	cp scripts/reduced_stack.tcl $@

# ------------------------------------------------------------------------
# Abstract checks
# ------------------------------------------------------------------------

HANDOFF_CHECK = $(PYTHON) scripts/handoff_check.py --handoff $(HANDOFF)

handoff-check:
	$(HANDOFF_CHECK) lef $(HANDOFF)/naseberry_liq.lef
	$(HANDOFF_CHECK) --table $(HANDOFF)/abstract_check.tsv lib SS TT FF

# A pin moved by 0.5 um in the LEF and a setup 20 ps off in the SS model
# must each be caught, and only for that port: the bad model's findings are
# those of the clean one and one more. Where the moved pin lands depends on
# the outline (on link_rx_flit[148] in run 11, under an obstruction in run
# 31), so either second finding is taken.
handoff-check-negative:
	$(HANDOFF_CHECK) --write-bad-lef $(HANDOFF_WORK)/moved_pin.lef $(HANDOFF)/naseberry_liq.lef
	if $(HANDOFF_CHECK) lef $(HANDOFF_WORK)/moved_pin.lef > $(HANDOFF_WORK)/check_lef_negative.log 2>&1; then \
	    echo "handoff_check passed a LEF with a moved pin"; exit 1; \
	fi
	grep -x "FAIL pin link_rx_flit\[0\] is .* in the LEF, .* in the database" $(HANDOFF_WORK)/check_lef_negative.log
	grep -Ex "FAIL pin link_rx_flit\[148\] overlaps pin link_rx_flit\[0\] on M4|FAIL pin link_rx_flit\[0\] on M4 is covered by an obstruction" \
	    $(HANDOFF_WORK)/check_lef_negative.log
	grep -x "handoff_check: 2 findings" $(HANDOFF_WORK)/check_lef_negative.log
	$(HANDOFF_CHECK) --write-bad-lib $(HANDOFF_WORK)/bad/naseberry_liq_SS.lib $(HANDOFF)/naseberry_liq_SS.lib
	-$(HANDOFF_CHECK) lib SS > $(HANDOFF_WORK)/check_lib_clean.log 2>&1
	if $(HANDOFF_CHECK) --models $(HANDOFF_WORK)/bad lib SS > $(HANDOFF_WORK)/check_lib_negative.log 2>&1; then \
	    echo "handoff_check passed a model with a setup value 20 ps off"; exit 1; \
	fi
	grep "^FAIL" $(HANDOFF_WORK)/check_lib_clean.log | sort > $(HANDOFF_WORK)/check_lib_clean.fail
	grep "^FAIL" $(HANDOFF_WORK)/check_lib_negative.log | sort > $(HANDOFF_WORK)/check_lib_negative.fail
	comm -13 $(HANDOFF_WORK)/check_lib_clean.fail $(HANDOFF_WORK)/check_lib_negative.fail > $(HANDOFF_WORK)/check_lib_added.fail
	comm -23 $(HANDOFF_WORK)/check_lib_clean.fail $(HANDOFF_WORK)/check_lib_negative.fail | { ! grep . ; }
	test $$(wc -l < $(HANDOFF_WORK)/check_lib_added.fail) -eq 1
	grep "^FAIL SS link_rx_flit\[0\] setup slack" $(HANDOFF_WORK)/check_lib_added.fail

# ------------------------------------------------------------------------
# Committed abstracts and datasheet tables
# ------------------------------------------------------------------------

# The abstracts under abstract/ must equal the built ones (sign-off's
# rebuilt check), so they are copied after each hand-off.
abstract:
	cp $(HANDOFF)/naseberry_liq.lef $(HANDOFF)/naseberry_liq_SS.lib \
	   $(HANDOFF)/naseberry_liq_TT.lib $(HANDOFF)/naseberry_liq_FF.lib abstract/

# The generated tables of doc/integration.rst, from the hand-off and the
# sign-off run of the same layout. HANDOFF_RUN_NAME names that run.
HANDOFF_RUN_NAME ?= the final run
SIGNOFF_DIR      ?= build/signoff/full

handoff-tables:
	$(PYTHON) scripts/handoff_tables.py --run "$(HANDOFF_RUN_NAME)" --handoff $(HANDOFF) \
	    --signoff $(SIGNOFF_DIR) --out doc/integration
