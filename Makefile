SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

DESIGN    := dfs
BUILD_DIR := build/flow
THREADS   := 8
FLOW_HOME ?= /opt/orfs/flow

# ABC's scratch files go to /tmp whatever TMPDIR the caller has.
export TMPDIR := /tmp

# PLATFORM
# The first threshold voltage named gives the flip-flops, tie cells and clock buffers.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
ASAP7_VT     := RVT LVT SLVT
MACROS       := fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64

# CONTENT STAMPS
# A stage depends on a stamp that is rewritten only when the hash of its inputs or settings
# changes, so touching a file without changing it reruns nothing.
# The temporary file carries the shell's process number, so that two make processes that build
# the same stamp at once cannot write into each other's copy.
define content_stamp
	@mkdir -p $(@D)
	@tmp=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$tmp; \
	  if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
SYNTH_TOP        ?= $(DESIGN)
SYNTH_PARAMETERS ?=
SYNTH_DIR        ?= $(BUILD_DIR)/synth
SYNTH_RTL_LIST   := rtl/files.txt
SYNTH_RTL        := $(shell sed -e 's/\#.*//' $(SYNTH_RTL_LIST))
SYNTH_LIBS       := $(foreach vt,$(ASAP7_VT),$(foreach family,AO INVBUF OA SEQ SIMPLE, \
                      $(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_*.lib*))) \
                    $(MACROS:%=$(LIB_DIR)/%.lib)
SYNTH_INPUTS     := flow/synth.tcl $(SYNTH_RTL_LIST) $(SYNTH_RTL) $(SYNTH_LIBS)
SYNTH_SETTINGS   := top=$(SYNTH_TOP) parameters=$(SYNTH_PARAMETERS) vt=$(ASAP7_VT) \
                    $(shell yosys -V)
SYNTH_NETLIST    := $(SYNTH_DIR)/$(SYNTH_TOP).v

.PHONY: synth clean-synth
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)' \
	SYNTH_RTL_LIST=$(SYNTH_RTL_LIST) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SYNTH_DIR) \
	SYNTH_THREADS=$(THREADS) YOSYS_MAX_THREADS=$(THREADS) \
	ASAP7_VT='$(ASAP7_VT)' FLOW_HOME=$(FLOW_HOME) \
	$(STAGE_TIME) synth yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl

clean-synth:
	rm -rf $(SYNTH_DIR)

STAGE_TIMES := $(BUILD_DIR)/stage_times.txt
STAGE_TIME  := python3 scripts/stage_time.py $(STAGE_TIMES)

# A bad-input target shows the lines of the refusal that it requires marked as such, and ends
# with its own pass line, so that make's output does not read as a miss of the real check.
BAD_INPUT_LINES = sed -e 's/^/  bad input, refused as required: /'
bad_input_passed = @echo '$@: pass, the check refused the bad input'

# PHYSICAL STAGES
# Each stage is one OpenROAD session that reads the previous stage's database.
OPENROAD_VERSION := openroad $(shell openroad -version)
PYTHON_EXE       ?= python3

# A fourth argument sets the stage's own thread count.
# Each stage's wall time and peak memory are added to $(STAGE_TIMES).
define openroad_stage
	@mkdir -p $(@D)
	$(STAGE_TIME) $(notdir $(basename $(3))) env $(1) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads $(or $(4),$(THREADS)) $(2) > $(3) 2>&1 \
	  || { tail -n 30 $(3); exit 1; }
endef

# FLOORPLAN
# The outline follows the netlist's measured area at FLOORPLAN_UTIL percent until RTL freeze.
# From then on FLOORPLAN_CORE_SIZE holds its width and height in um.
FLOORPLAN_UTIL      ?= 52
FLOORPLAN_CORE_SIZE ?= 186.192 133.920
FLOORPLAN_DIR       ?= $(BUILD_DIR)/floorplan
FLOORPLAN_INPUTS    := flow/floorplan.tcl flow/load_libs.tcl $(SYNTH_NETLIST)
FLOORPLAN_SETTINGS  := util=$(FLOORPLAN_UTIL) core=$(FLOORPLAN_CORE_SIZE) $(OPENROAD_VERSION)
FLOORPLAN_ODB       := $(FLOORPLAN_DIR)/$(DESIGN).odb

.PHONY: floorplan clean-floorplan
floorplan: $(FLOORPLAN_ODB)

$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_ODB): $(FLOORPLAN_DIR)/inputs.sha256
	$(call openroad_stage, \
	  NETLIST=$(SYNTH_NETLIST) UTIL=$(FLOORPLAN_UTIL) CORE_SIZE='$(FLOORPLAN_CORE_SIZE)' OUTPUT_ODB=$@, \
	  flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)

clean-floorplan:
	rm -rf $(FLOORPLAN_DIR)

# POWER GRID
PDN_DIR      ?= $(BUILD_DIR)/pdn
PDN_INPUTS   := flow/pdn.tcl flow/load_libs.tcl $(FLOORPLAN_ODB)
PDN_SETTINGS := $(OPENROAD_VERSION)
PDN_ODB      := $(PDN_DIR)/$(DESIGN).odb

.PHONY: pdn clean-pdn
pdn: $(PDN_ODB)

$(PDN_DIR)/inputs.sha256: $(FLOORPLAN_ODB) FORCE
	$(call content_stamp,$(PDN_INPUTS),$(PDN_SETTINGS))

$(PDN_ODB): $(PDN_DIR)/inputs.sha256
	$(call openroad_stage,INPUT_ODB=$(FLOORPLAN_ODB) OUTPUT_ODB=$@,flow/pdn.tcl,$(PDN_DIR)/pdn.log)

clean-pdn:
	rm -rf $(PDN_DIR)

# PLACEMENT
# Global placement, scan insertion and stitching, design repair and detailed placement. The cells
# fill 77% of the free core area (without macros and keep-out), so the density target lies just
# below that and the placer raises it as it needs.
PLACE_DENSITY  ?= 0.74
PLACE_SDC      ?= constraints/dfs_func.sdc
PLACE_DIR      ?= $(BUILD_DIR)/place
# Spare cells: SPARE_CLUSTERS clusters split between the clocks by their registers, and more
# where a register would be farther than SPARE_PLACE_DISTANCE um from one of its clock's. The
# specification's rule is SPARE_DISTANCE um, checked on the placed and final databases; the
# placing distance leaves room for legalization.
SPARE_CLUSTERS       ?= 80
SPARE_PLACE_DISTANCE ?= 20
SPARE_DISTANCE       := 25
PLACE_INPUTS   := flow/place.tcl flow/scan.tcl flow/spares.tcl flow/mirror.tcl flow/load_libs.tcl \
                  $(PLACE_SDC) $(PDN_ODB)
PLACE_SETTINGS := density=$(PLACE_DENSITY) spares=$(SPARE_CLUSTERS)/$(SPARE_PLACE_DISTANCE) \
                  threads=$(THREADS) $(OPENROAD_VERSION)
PLACE_ODB      := $(PLACE_DIR)/$(DESIGN).odb

.PHONY: place clean-place
place: $(PLACE_ODB) $(PLACE_DIR)/$(DESIGN).png

$(PLACE_DIR)/inputs.sha256: $(PDN_ODB) FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(PLACE_ODB): $(PLACE_DIR)/inputs.sha256
	$(call openroad_stage, \
	  INPUT_ODB=$(PDN_ODB) OUTPUT_ODB=$@ OUTPUT_DEF=$(PLACE_DIR)/$(DESIGN).def SDC=$(PLACE_SDC) \
	  PLACE_DENSITY=$(PLACE_DENSITY) SPARE_CLUSTERS=$(SPARE_CLUSTERS) \
	  SPARE_PLACE_DISTANCE=$(SPARE_PLACE_DISTANCE), \
	  flow/place.tcl,$(PLACE_DIR)/place.log)

$(PLACE_DIR)/$(DESIGN).png: $(PLACE_ODB) flow/picture.py
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/picture.py $(PLACE_DIR)/$(DESIGN).def $@

clean-place:
	rm -rf $(PLACE_DIR)

# FLOORPLAN AND SCAN CHECK
# The second target must see the check fail on a database with a rotated macro.
.PHONY: check-floorplan check-floorplan-rotated
check-floorplan: $(PLACE_ODB)
	FLOORPLAN_ODB=$(FLOORPLAN_ODB) PLACE_ODB=$(PLACE_ODB) \
	  openroad -exit -no_init scripts/check_floorplan.tcl | tee $(PLACE_DIR)/check_floorplan.log

check-floorplan-rotated: $(PLACE_ODB)
	INPUT_ODB=$(PLACE_ODB) OUTPUT_ODB=$(PLACE_DIR)/rotated_macro.odb \
	  openroad -exit -no_init tests/cases/floorplan_rotated_macro/build.tcl > $(PLACE_DIR)/rotated_macro.log 2>&1
	! FLOORPLAN_ODB=$(FLOORPLAN_ODB) PLACE_ODB=$(PLACE_DIR)/rotated_macro.odb \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(PLACE_DIR)/check_rotated_macro.log 2>&1
	grep -q '^FAIL  macro fakeregfile_64x64 .* R180 ' $(PLACE_DIR)/check_rotated_macro.log
	grep -q '^FAIL  history orientations ' $(PLACE_DIR)/check_rotated_macro.log
	grep -E '^(FAIL|check_floorplan)' $(PLACE_DIR)/check_rotated_macro.log | $(BAD_INPUT_LINES)
	$(bad_input_passed)

# CLOCK TREE
# Trees for clk and aclk with the SRAMs on register leaves, then setup and hold repair at SS and FF.
# CTS_GATE_BALANCE (ps) evens out the gated branches. The merger's sums registers sit behind their
# entries' clock gates, whose branches came out up to 74 ps early against the registers that launch
# the update (run r14), and that lost setup at SS on every 2.0 layout. Empty, it gives the r06 trees.
CTS_SDC          ?= $(PLACE_SDC)
CTS_DIR          ?= $(BUILD_DIR)/cts
CTS_GATE_BALANCE ?= 15
CTS_INPUTS   := flow/cts.tcl flow/cts_leaves.tcl flow/cts_clock_slew.tcl flow/mirror.tcl flow/cts_gate_balance.tcl flow/corners.tcl scripts/clock_report.tcl $(CTS_SDC) $(PLACE_ODB)
CTS_SETTINGS := threads=$(THREADS) $(OPENROAD_VERSION) \
                $(if $(CTS_GATE_BALANCE),gate_balance=$(CTS_GATE_BALANCE))
CTS_ODB      := $(CTS_DIR)/$(DESIGN).odb

.PHONY: cts clean-cts
cts: $(CTS_ODB)

$(CTS_DIR)/inputs.sha256: $(PLACE_ODB) FORCE
	$(call content_stamp,$(CTS_INPUTS),$(CTS_SETTINGS))

$(CTS_ODB): $(CTS_DIR)/inputs.sha256
	$(call openroad_stage,INPUT_ODB=$(PLACE_ODB) OUTPUT_ODB=$@ SDC=$(CTS_SDC) REPORTS=$(CTS_DIR) \
	  CTS_GATE_BALANCE='$(CTS_GATE_BALANCE)', \
	  flow/cts.tcl,$(CTS_DIR)/cts.log)

clean-cts:
	rm -rf $(CTS_DIR)

# GLOBAL ROUTE
# Repair on the global routes and antenna repair. Overflow stops the stage.
# Hold is repaired to the release's target (HOLD_TARGET_PS) plus the largest drop measured from
# this stage's estimate to the routed extraction (12.6 ps at FF in run r06), rounded up.
HOLD_TARGET_PS     := 6.0
GRT_HOLD_MARGIN_PS ?= 19
GRT_ADJUSTMENT ?= 0.25
GRT_DIR        ?= $(BUILD_DIR)/grt
GRT_INPUTS     := flow/grt.tcl flow/corners.tcl scripts/clock_report.tcl $(CTS_SDC) $(CTS_ODB)
GRT_SETTINGS   := adjustment=$(GRT_ADJUSTMENT) hold=$(GRT_HOLD_MARGIN_PS) threads=$(THREADS) \
                  $(OPENROAD_VERSION)
GRT_ODB        := $(GRT_DIR)/$(DESIGN).odb

.PHONY: grt clean-grt
grt: $(GRT_ODB)

$(GRT_DIR)/inputs.sha256: $(CTS_ODB) FORCE
	$(call content_stamp,$(GRT_INPUTS),$(GRT_SETTINGS))

$(GRT_ODB): $(GRT_DIR)/inputs.sha256
	$(call openroad_stage, \
	  INPUT_ODB=$(CTS_ODB) OUTPUT_ODB=$@ SDC=$(CTS_SDC) REPORTS=$(GRT_DIR) GRT_ADJUSTMENT=$(GRT_ADJUSTMENT) \
	  GRT_HOLD_MARGIN_PS=$(GRT_HOLD_MARGIN_PS), \
	  flow/grt.tcl,$(GRT_DIR)/grt.log)

clean-grt:
	rm -rf $(GRT_DIR)

# DETAILED ROUTE
# The routed database and DEF, then the extraction that the later stages time with. The router
# runs alone and takes 14 threads. Its peak memory was 31 GB at 8 threads (run r05) and 34 GB at
# 10 (run r14), so nothing else large may run beside it.
DRT_THREADS  := 14
DRT_DIR      ?= $(BUILD_DIR)/drt
DRT_INPUTS   := flow/drt.tcl $(GRT_ODB)
DRT_SETTINGS := threads=$(DRT_THREADS) $(OPENROAD_VERSION)
DRT_ODB      := $(DRT_DIR)/$(DESIGN).odb
DRT_DEF      := $(DRT_DIR)/$(DESIGN).def
DRT_SPEF     := $(DRT_DIR)/$(DESIGN).spef

.PHONY: drt clean-drt
drt: $(DRT_ODB)

$(DRT_DIR)/inputs.sha256: $(GRT_ODB) FORCE
	$(call content_stamp,$(DRT_INPUTS),$(DRT_SETTINGS))

$(DRT_ODB): $(DRT_DIR)/inputs.sha256
	$(call openroad_stage, \
	  INPUT_ODB=$(GRT_ODB) OUTPUT_ODB=$@ OUTPUT_DEF=$(DRT_DEF) OUTPUT_SPEF=$(DRT_SPEF) REPORTS=$(DRT_DIR), \
	  flow/drt.tcl,$(DRT_DIR)/drt.log,$(DRT_THREADS))

clean-drt:
	rm -rf $(DRT_DIR)

# LEAKAGE RECOVERY
# Cells move up in threshold voltage where slack allows. The mix after recovery must keep within
# the limits below, by count of cells without taps and fill, or the flow stops ahead of fill.
RECOVER_MIN_RVT  ?= 35
RECOVER_MAX_SLVT ?= 25
RECOVER_DIR      ?= $(BUILD_DIR)/recover
RECOVER_INPUTS   := flow/recover.tcl flow/corners.tcl scripts/clock_report.tcl $(CTS_SDC) $(DRT_ODB) $(DRT_SPEF)
RECOVER_SETTINGS := threads=$(THREADS) $(OPENROAD_VERSION)
RECOVER_ODB      := $(RECOVER_DIR)/$(DESIGN).odb
RECOVER_VT       := $(RECOVER_DIR)/vt_before.rpt $(RECOVER_DIR)/vt_after.rpt

.PHONY: recover clean-recover
recover: $(RECOVER_ODB) $(RECOVER_VT)

$(RECOVER_DIR)/inputs.sha256: $(DRT_ODB) FORCE
	$(call content_stamp,$(RECOVER_INPUTS),$(RECOVER_SETTINGS))

$(RECOVER_ODB): $(RECOVER_DIR)/inputs.sha256
	$(call openroad_stage, \
	  INPUT_ODB=$(DRT_ODB) INPUT_SPEF=$(DRT_SPEF) OUTPUT_ODB=$@ SDC=$(CTS_SDC) REPORTS=$(RECOVER_DIR), \
	  flow/recover.tcl,$(RECOVER_DIR)/recover.log)

$(RECOVER_DIR)/vt_before.rpt: $(DRT_ODB) scripts/vt_report.tcl
	$(call openroad_stage,INPUT_ODB=$(DRT_ODB) REPORT=$@,scripts/vt_report.tcl,$(RECOVER_DIR)/vt_before.log)

$(RECOVER_DIR)/vt_after.rpt: $(RECOVER_ODB) scripts/vt_report.tcl
	$(call openroad_stage, \
	  INPUT_ODB=$(RECOVER_ODB) REPORT=$@ VT_MIN_RVT=$(RECOVER_MIN_RVT) VT_MAX_SLVT=$(RECOVER_MAX_SLVT), \
	  scripts/vt_report.tcl,$(RECOVER_DIR)/vt_after.log)

clean-recover:
	rm -rf $(RECOVER_DIR)

# ECO
# Hold and setup misses left on the routed database are repaired in place, and only the nets of
# new, resized or moved cells are routed again. Hold is repaired to the target plus a guard for
# the difference between this stage's extraction and sign-off's. ECO_ROUTER_PINS names pins that
# the router reports without an access point (DRT-1231) on this database read back.
HOLD_GUARD_PS   := 1.0
# Run r15 read three scan enable pins back without an access point.
ECO_ROUTER_PINS ?= u_history.g_delay[1].g_entry[6].entry[22]$$_DFF_P_/SE \
                   u_matcher.g_event[0].word[31]$$_DFF_P_/SE u_matcher.g_event[6].word[56]$$_DFF_P_/SE
ECO_DIR      ?= $(BUILD_DIR)/eco
ECO_INPUTS   := flow/eco.tcl flow/eco_route.tcl flow/corners.tcl scripts/clock_report.tcl \
                scripts/unique_net_names.tcl $(CTS_SDC) \
                $(RECOVER_ODB) $(DRT_SPEF)
ECO_SETTINGS := hold=$(HOLD_TARGET_PS)+$(HOLD_GUARD_PS) pins=$(ECO_ROUTER_PINS) threads=$(DRT_THREADS) \
                $(OPENROAD_VERSION)
ECO_ODB      := $(ECO_DIR)/$(DESIGN).odb
ECO_SPEF     := $(ECO_DIR)/$(DESIGN).spef

.PHONY: eco clean-eco
eco: $(ECO_ODB)

$(ECO_DIR)/inputs.sha256: $(RECOVER_ODB) $(RECOVER_DIR)/vt_after.rpt FORCE
	$(call content_stamp,$(ECO_INPUTS),$(ECO_SETTINGS))

define eco_route
	@mkdir -p $(5)
	$(6) INPUT_ODB=$(1) INPUT_SPEF=$(2) OUTPUT_ODB=$(3) OUTPUT_SPEF=$(4) SDC=$(CTS_SDC) REPORTS=$(5) \
	  HOLD_TARGET_PS=$(HOLD_TARGET_PS) HOLD_GUARD_PS=$(HOLD_GUARD_PS) ROUTER_PINS='$(ECO_ROUTER_PINS)' \
	  FLOW_HOME=$(FLOW_HOME) $(STAGE_TIME) $(notdir $(5)) \
	  openroad -exit -no_init -threads $(7) flow/eco.tcl > $(5)/eco.log 2>&1 \
	  || { tail -n 30 $(5)/eco.log; exit 1; }
endef

$(ECO_ODB): $(ECO_DIR)/inputs.sha256
	$(call eco_route,$(RECOVER_ODB),$(DRT_SPEF),$@,$(ECO_SPEF),$(ECO_DIR),,$(DRT_THREADS))

# ECO ROUTE PROOF
# The buffer path of the ECO, run on a copy of the routed database with a forced set of hold
# buffers, must end with no router violation and no timing miss. It is not part of the flow.
# The forced buffers' nets are routed alone, as in the ECO stage.
ECO_TEST_DIR     := $(BUILD_DIR)/eco_test
ECO_TEST_BUFFERS := 12
ECO_TEST_THREADS := $(DRT_THREADS)

.PHONY: eco-route-test
eco-route-test: $(RECOVER_ODB) $(DRT_SPEF)
	$(call eco_route,$(RECOVER_ODB),$(DRT_SPEF),$(ECO_TEST_DIR)/$(DESIGN).odb,$(ECO_TEST_DIR)/$(DESIGN).spef,$(ECO_TEST_DIR),ECO_FORCE_HOLD_BUFFERS=$(ECO_TEST_BUFFERS),$(ECO_TEST_THREADS))
	! grep -n '^ERROR' $(ECO_TEST_DIR)/eco.log
	grep -E '^(ECO|Timing)' $(ECO_TEST_DIR)/eco.log

clean-eco:
	rm -rf $(ECO_DIR)

# FILL AND FINAL DATABASE
FINISH_DIR      ?= $(BUILD_DIR)/final
FINISH_INPUTS   := flow/finish.tcl $(ECO_ODB)
FINISH_SETTINGS := $(OPENROAD_VERSION)
FINISH_ODB      := $(FINISH_DIR)/$(DESIGN).odb
FINISH_DEF      := $(FINISH_DIR)/$(DESIGN).def

.PHONY: finish clean-finish
finish: $(FINISH_ODB) $(FINISH_DIR)/$(DESIGN).png

$(FINISH_DIR)/inputs.sha256: $(ECO_ODB) FORCE
	$(call content_stamp,$(FINISH_INPUTS),$(FINISH_SETTINGS))

$(FINISH_ODB): $(FINISH_DIR)/inputs.sha256
	$(call openroad_stage,INPUT_ODB=$(ECO_ODB) OUTPUT_ODB=$@ OUTPUT_DEF=$(FINISH_DEF), \
	  flow/finish.tcl,$(FINISH_DIR)/finish.log)

$(FINISH_DIR)/$(DESIGN).png: $(FINISH_ODB) flow/picture.py
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/picture.py $(FINISH_DEF) $@ --routed

clean-finish:
	rm -rf $(FINISH_DIR)

# GDS
# KLayout streams the final DEF with the cells' own layouts.
GDS_DIR      ?= $(BUILD_DIR)/gds
GDS_INPUTS   := flow/gds.py $(FINISH_DEF)
GDS_SETTINGS := $(shell $(PYTHON_EXE) -c 'import klayout.db; print("klayout", klayout.db.__version__)')
GDS_FILE     := $(GDS_DIR)/$(DESIGN).gds

.PHONY: gds clean-gds
gds: $(GDS_FILE)

$(GDS_DIR)/inputs.sha256: $(FINISH_ODB) FORCE
	$(call content_stamp,$(GDS_INPUTS),$(GDS_SETTINGS))

$(GDS_FILE): $(GDS_DIR)/inputs.sha256
	FLOW_HOME=$(FLOW_HOME) $(STAGE_TIME) gds $(PYTHON_EXE) flow/gds.py $(FINISH_DEF) $@ \
	  > $(GDS_DIR)/gds.log 2>&1 || { tail -n 30 $(GDS_DIR)/gds.log; exit 1; }

clean-gds:
	rm -rf $(GDS_DIR)

# HAND-OFF VIEWS
# Liberty of the functional mode and SPEF for each corner, each from a session of its own, then
# the LEF abstract, the netlist and the scan chain report, and the SDC of each mode. The GDS and
# the Vt reports of the recovery stage are copied in, so the folder holds the whole hand-off.
SHIFT_SDC      := constraints/dfs_shift.sdc
VIEWS_DIR      ?= $(BUILD_DIR)/views
VIEWS_INPUTS   := flow/views.tcl flow/abstract_keepout.tcl scripts/scan_chains.tcl $(CTS_SDC) $(SHIFT_SDC) \
                  $(FINISH_ODB)
VIEWS_SETTINGS := $(OPENROAD_VERSION)
VIEWS_LEF      := $(VIEWS_DIR)/$(DESIGN).lef
VIEWS_LIBS     := $(foreach corner,slow typical fast,$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEWS_COPIES   := $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/vt_before.rpt $(VIEWS_DIR)/vt_after.rpt

.PHONY: views clean-views update-views
views: $(VIEWS_LEF) $(VIEWS_COPIES) $(SPARE_VIEW)

$(VIEWS_DIR)/inputs.sha256: $(FINISH_ODB) FORCE
	$(call content_stamp,$(VIEWS_INPUTS),$(VIEWS_SETTINGS))

# The mode sessions resolve their SDC against the slow extraction, so they come after it.
# $(1) database, $(2) folder
define write_views
	$(call openroad_stage,INPUT_ODB=$(1) SDC=$(CTS_SDC) VIEW=slow OUTPUT_DIR=$(2), \
	  flow/views.tcl,$(2)/slow.log)
	$(call openroad_stage,INPUT_ODB=$(1) SDC=$(CTS_SDC) VIEW=typical OUTPUT_DIR=$(2), \
	  flow/views.tcl,$(2)/typical.log)
	$(call openroad_stage,INPUT_ODB=$(1) SDC=$(CTS_SDC) VIEW=fast OUTPUT_DIR=$(2), \
	  flow/views.tcl,$(2)/fast.log)
	$(call openroad_stage,INPUT_ODB=$(1) SDC=$(CTS_SDC) VIEW=func OUTPUT_DIR=$(2), \
	  flow/views.tcl,$(2)/func.log)
	$(call openroad_stage,INPUT_ODB=$(1) SDC=$(SHIFT_SDC) VIEW=shift OUTPUT_DIR=$(2), \
	  flow/views.tcl,$(2)/shift.log)
	$(call openroad_stage,INPUT_ODB=$(1) VIEW=abstract OUTPUT_DIR=$(2), \
	  flow/views.tcl,$(2)/abstract.log)
endef

$(VIEWS_LEF): $(VIEWS_DIR)/inputs.sha256
	$(call write_views,$(FINISH_ODB),$(VIEWS_DIR))

$(VIEWS_DIR)/$(DESIGN).gds: $(GDS_FILE)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/vt_%.rpt: $(RECOVER_DIR)/vt_%.rpt
	@mkdir -p $(@D)
	cp $< $@

# The LEF and the Liberty files are committed under views/, and sign-off compares them with the
# ones just built. A release run refreshes them here.
update-views: $(VIEWS_LEF) $(SPARE_VIEW)
	cp $(VIEWS_LEF) $(VIEWS_LIBS) $(SPARE_VIEW) views/

clean-views:
	rm -rf $(VIEWS_DIR)

# OWN CHECKS
# Each exits non-zero on a miss. check-supplies also catches cells that a stage added without
# connecting their supply pins.
PYTHON ?= python3

.PHONY: model-check xcheck check-supplies check-supplies-unconnected
model-check:
	$(PYTHON) model/check_model.py

xcheck:
	scripts/xcheck.sh

# Bench runs with tb/dfs_bound_checks.sv, which the sign-off bench may not use since it reaches
# inside the design: gated clock edges, context macro reads, the CONTEXT read wait, the merger's
# joins and record slots, the record ring and its slot maps, and tick counters moved past 2^30 and
# the 32-bit wrap. The second target must see three faults in a copy of the RTL reported, a CONTEXT
# read that is never answered in a second copy, a record written in the cycle of a join in a
# third, a slot map that gives the top slot of a join the row above it in a fourth, and join
# requests whose top is the record count in a fifth.
.PHONY: bench-bound bench-bound-broken
bench-bound:
	scripts/bench_bound.sh

bench-bound-broken:
	scripts/bench_bound.sh --broken

check-supplies: $(PLACE_ODB)
	PLACE_ODB=$(PLACE_ODB) openroad -exit -no_init scripts/check_supplies.tcl | tee $(PLACE_DIR)/check_supplies.log

# The bad input: one buffer added to a copy of the placed database after its supplies were joined.
check-supplies-unconnected: $(PLACE_ODB)
	INPUT_ODB=$(PLACE_ODB) OUTPUT_ODB=$(PLACE_DIR)/unconnected_supply.odb \
	  openroad -exit -no_init tests/cases/unconnected_supply/build.tcl > $(PLACE_DIR)/unconnected_supply.log 2>&1
	! PLACE_ODB=$(PLACE_DIR)/unconnected_supply.odb \
	  openroad -exit -no_init scripts/check_supplies.tcl > $(PLACE_DIR)/check_unconnected_supply.log 2>&1
	grep -q '^FAIL  supply pin supply_check_buffer/VDD not on VDD' $(PLACE_DIR)/check_unconnected_supply.log
	grep -E '^(FAIL|supply pins|check_supplies)' $(PLACE_DIR)/check_unconnected_supply.log | $(BAD_INPUT_LINES)
	$(bad_input_passed)

# THRESHOLD VOLTAGE MIX OF THE FINAL DATABASE
# The second target must see the check refuse a copy with every cell in SLVT.
.PHONY: check-vt check-vt-slvt
check-vt: $(FINISH_ODB)
	$(call openroad_stage, \
	  INPUT_ODB=$(FINISH_ODB) REPORT=$(FINISH_DIR)/vt.rpt VT_MIN_RVT=$(RECOVER_MIN_RVT) \
	  VT_MAX_SLVT=$(RECOVER_MAX_SLVT),scripts/vt_report.tcl,$(FINISH_DIR)/vt.log)
	cat $(FINISH_DIR)/vt.rpt

check-vt-slvt: $(FINISH_ODB)
	FLOW_HOME=$(FLOW_HOME) INPUT_ODB=$(FINISH_ODB) OUTPUT_ODB=$(FINISH_DIR)/all_slvt.odb \
	  openroad -exit -no_init tests/cases/vt_all_slvt/build.tcl > $(FINISH_DIR)/all_slvt.log 2>&1
	! FLOW_HOME=$(FLOW_HOME) INPUT_ODB=$(FINISH_DIR)/all_slvt.odb REPORT=$(FINISH_DIR)/vt_all_slvt.rpt \
	  VT_MIN_RVT=$(RECOVER_MIN_RVT) VT_MAX_SLVT=$(RECOVER_MAX_SLVT) \
	  openroad -exit -no_init scripts/vt_report.tcl > $(FINISH_DIR)/vt_all_slvt.log 2>&1
	grep -q '^FAIL RVT share 0.0%' $(FINISH_DIR)/vt_all_slvt.rpt
	grep -E '^(pass|FAIL)' $(FINISH_DIR)/vt_all_slvt.rpt | $(BAD_INPUT_LINES)
	$(bad_input_passed)

# CLOCK TREES AND UTILIZATION
# The second target must see the check fail on a copy of the final database without the aclk
# root padding.
.PHONY: check-clock-trees check-clock-trees-unpadded
check-clock-trees: $(FINISH_ODB)
	FLOW_HOME=$(FLOW_HOME) INPUT_ODB=$(FINISH_ODB) INPUT_SPEF=$(ECO_SPEF) SDC=$(CTS_SDC) \
	  REPORT=$(FINISH_DIR)/clock_trees.rpt \
	  openroad -exit -no_init scripts/check_clock_trees.tcl > $(FINISH_DIR)/check_clock_trees.log 2>&1 \
	  || { tail -n 12 $(FINISH_DIR)/check_clock_trees.log; exit 1; }
	grep -E '^(pass|FAIL|Utilization|CLOCK)' $(FINISH_DIR)/check_clock_trees.log

check-clock-trees-unpadded: $(FINISH_ODB)
	FLOW_HOME=$(FLOW_HOME) INPUT_ODB=$(FINISH_ODB) OUTPUT_ODB=$(FINISH_DIR)/unpadded.odb \
	  openroad -exit -no_init tests/cases/clock_unpadded/build.tcl > $(FINISH_DIR)/unpadded.log 2>&1
	! FLOW_HOME=$(FLOW_HOME) INPUT_ODB=$(FINISH_DIR)/unpadded.odb SDC=$(CTS_SDC) \
	  REPORT=$(FINISH_DIR)/clock_trees_unpadded.rpt \
	  openroad -exit -no_init scripts/check_clock_trees.tcl > $(FINISH_DIR)/check_unpadded.log 2>&1
	grep -q '^FAIL  insertion match at slow ' $(FINISH_DIR)/check_unpadded.log
	grep -E '^(pass|FAIL|CLOCK)' $(FINISH_DIR)/check_unpadded.log | $(BAD_INPUT_LINES)
	$(bad_input_passed)

# LIBERTY MODEL AT THE BOUNDARY
# A top holding the SS and FF models is timed against the final database with the SPEF of the
# views, port by port. The second target must see the check fail on an SS model written with the
# driving cell counted in.
BOUNDARY_DIR  := $(BUILD_DIR)/boundary
BOUNDARY_BAD  := $(BOUNDARY_DIR)/driver_counted
BOUNDARY_FLAT := FLOW_HOME=$(FLOW_HOME) INPUT_ODB=$(FINISH_ODB) SDC=$(CTS_SDC) \
                 SPEF_SLOW=$(VIEWS_DIR)/$(DESIGN)_slow.spef SPEF_FAST=$(VIEWS_DIR)/$(DESIGN)_fast.spef

.PHONY: check-boundary check-boundary-driver
check-boundary: $(VIEWS_LEF)
	@mkdir -p $(BOUNDARY_DIR)
	$(BOUNDARY_FLAT) MODEL_SLOW=$(VIEWS_DIR)/$(DESIGN)_slow.lib MODEL_FAST=$(VIEWS_DIR)/$(DESIGN)_fast.lib \
	  OUTPUT_DIR=$(BOUNDARY_DIR) REPORT=$(BOUNDARY_DIR)/boundary.rpt \
	  openroad -exit -no_init -threads $(THREADS) scripts/check_boundary.tcl \
	  > $(BOUNDARY_DIR)/check_boundary.log 2>&1 || { tail -n 12 $(BOUNDARY_DIR)/check_boundary.log; exit 1; }
	grep -E '^(pass|FAIL|note|BOUNDARY)' $(BOUNDARY_DIR)/check_boundary.log

check-boundary-driver: $(VIEWS_LEF)
	@mkdir -p $(BOUNDARY_BAD)
	FLOW_HOME=$(FLOW_HOME) INPUT_ODB=$(FINISH_ODB) INPUT_SPEF=$(VIEWS_DIR)/$(DESIGN)_slow.spef \
	  SDC=$(CTS_SDC) OUTPUT_LIB=$(BOUNDARY_BAD)/$(DESIGN)_slow.lib \
	  openroad -exit -no_init -threads $(THREADS) tests/cases/liberty_driver_counted/build.tcl \
	  > $(BOUNDARY_BAD)/build.log 2>&1
	! $(BOUNDARY_FLAT) MODEL_SLOW=$(BOUNDARY_BAD)/$(DESIGN)_slow.lib MODEL_FAST=$(VIEWS_DIR)/$(DESIGN)_fast.lib \
	  OUTPUT_DIR=$(BOUNDARY_BAD) REPORT=$(BOUNDARY_BAD)/boundary.rpt \
	  openroad -exit -no_init -threads $(THREADS) scripts/check_boundary.tcl > $(BOUNDARY_BAD)/check.log 2>&1
	grep -q '^FAIL  slow  output_max ' $(BOUNDARY_BAD)/check.log
	grep -q '^FAIL  slow  setup ' $(BOUNDARY_BAD)/check.log
	grep -E '^(pass|FAIL|BOUNDARY)' $(BOUNDARY_BAD)/check.log | $(BAD_INPUT_LINES)
	$(bad_input_passed)

# CLOCK TREE STUDY
# Insertion spread by unit, gate and level, leaf nets, clock layers and the aclk padding. It reads
# the databases as they are and builds no stage; without a SPEF the wires are estimated.
CLOCK_STUDY_ODB    ?= $(FINISH_ODB)
CLOCK_STUDY_SPEF   ?= $(ECO_SPEF)
CLOCK_STUDY_REPORT ?= $(FINISH_DIR)/clock_tree_study.rpt

.PHONY: clock-tree-study
clock-tree-study:
	FLOW_HOME=$(FLOW_HOME) INPUT_ODB=$(CLOCK_STUDY_ODB) INPUT_SPEF=$(CLOCK_STUDY_SPEF) SDC=$(CTS_SDC) \
	  REPORT=$(CLOCK_STUDY_REPORT) openroad -exit -no_init -threads $(THREADS) scripts/clock_tree_study.tcl \
	  > $(basename $(CLOCK_STUDY_REPORT)).log 2>&1 || { tail -n 12 $(basename $(CLOCK_STUDY_REPORT)).log; exit 1; }

# Insertion delay of both trees and leakage at SS, TT and FF, one corner a session, for the
# integration notes.
.PHONY: corner-report
corner-report: $(FINISH_ODB)
	@rm -f $(FINISH_DIR)/corner_report.rpt
	for corner in SS TT FF; do \
	  FLOW_HOME=$(FLOW_HOME) CORNER=$$corner INPUT_ODB=$(FINISH_ODB) INPUT_SPEF=$(ECO_SPEF) SDC=$(CTS_SDC) \
	    REPORT=$(FINISH_DIR)/corner_report.rpt openroad -exit -no_init -threads 2 \
	    scripts/corner_report.tcl > $(FINISH_DIR)/corner_report_$$corner.log 2>&1 \
	    || { tail -n 12 $(FINISH_DIR)/corner_report_$$corner.log; exit 1; }; \
	done
	cat $(FINISH_DIR)/corner_report.rpt

# scan-shift-broken cuts chain 5 in a copy of the placed netlist and must see that chain fail alone.
SCAN_BROKEN_CHAIN := 5
SCAN_BROKEN_LOG   := build/scan/broken_chain_$(SCAN_BROKEN_CHAIN)/dfs_scan.log

.PHONY: scan-shift scan-shift-broken scan-shift-routed
scan-shift: $(PLACE_ODB)
	PLACE_ODB=$(PLACE_ODB) FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh

# The routed netlist, with its hold buffers in the chains, ahead of fill.
scan-shift-routed: $(ECO_ODB)
	PLACE_ODB=$(ECO_ODB) SCAN_DIR=$(CURDIR)/build/scan_routed FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh

scan-shift-broken: $(PLACE_ODB)
	! PLACE_ODB=$(PLACE_ODB) FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh --break $(SCAN_BROKEN_CHAIN) > /dev/null
	grep -q '^chain  $(SCAN_BROKEN_CHAIN) .* FAIL ' $(SCAN_BROKEN_LOG)
	grep -q '^SCAN FAIL: 1 of 16 chains' $(SCAN_BROKEN_LOG)
	grep -E '^(chain .* FAIL|SCAN)' $(SCAN_BROKEN_LOG) | $(BAD_INPUT_LINES)
	$(bad_input_passed)

# PATH, PORT AND UNIT RECORDS
# Worst paths, port slacks and a placement picture by unit of the final database. Each mode and
# corner is timed in a session of its own. RECORDS_ODB and RECORDS_SPEF can name another
# database, which is then read as it is, without building the flow.
RECORDS_DIR     ?= $(BUILD_DIR)/records
RECORDS_ODB     ?= $(FINISH_ODB)
RECORDS_SPEF    ?= $(ECO_SPEF)
RECORDS_THREADS ?= 2
RECORDS_MODES   := func shift
RECORDS_CORNERS := SS FF

# $(1) is path or port. The tables of scripts/$(1)_report.tcl go into $(RECORDS_DIR)/$(1)s.rpt.
define records_report
	@mkdir -p $(RECORDS_DIR)
	@rm -f $(RECORDS_DIR)/$(1)s.rpt
	for mode in $(RECORDS_MODES); do \
	  for corner in $(RECORDS_CORNERS); do \
	    name=$(RECORDS_DIR)/$(1)_$${mode}_$${corner}; \
	    FLOW_HOME=$(FLOW_HOME) INPUT_ODB=$(RECORDS_ODB) INPUT_SPEF=$(RECORDS_SPEF) \
	      SDC=constraints/$(DESIGN)_$${mode}.sdc MODE=$${mode} CORNER=$${corner} REPORT=$${name}.rpt \
	      openroad -exit -no_init -threads $(RECORDS_THREADS) scripts/$(1)_report.tcl > $${name}.log 2>&1 \
	      || { tail -n 20 $${name}.log; exit 1; }; \
	    { cat $${name}.rpt; echo; } >> $(RECORDS_DIR)/$(1)s.rpt; \
	  done; \
	done
	cat $(RECORDS_DIR)/$(1)s.rpt
endef

.PHONY: path-report port-report unit-picture
path-report: $(RECORDS_ODB)
	$(call records_report,path)

port-report: $(RECORDS_ODB)
	$(call records_report,port)

unit-picture: $(RECORDS_ODB)
	@mkdir -p $(RECORDS_DIR)
	FLOW_HOME=$(FLOW_HOME) INPUT_ODB=$(RECORDS_ODB) BOXES=$(RECORDS_DIR)/unit_boxes.tsv \
	  openroad -exit -no_init -threads 1 scripts/unit_boxes.tcl > $(RECORDS_DIR)/unit_boxes.log 2>&1 \
	  || { tail -n 20 $(RECORDS_DIR)/unit_boxes.log; exit 1; }
	$(PYTHON_EXE) scripts/unit_picture.py $(RECORDS_DIR)/unit_boxes.tsv $(RECORDS_DIR)/$(DESIGN)_units.png

# CONTINUOUS INTEGRATION
# The function checks on the sources, then the flow through placement with its own checks and
# the early sign-off of the placed database.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_DIR         := build/ci
CI_THREADS     := 8

.PHONY: ci
ci: model-check xcheck bench-bound bench-bound-broken eco-cones-test def-route-compare-test \
  lef-pin-compare-test
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function
	$(MAKE) place check-floorplan check-floorplan-rotated check-supplies check-spares check-spares-broken \
	  abstract-keepout-test THREADS=$(CI_THREADS)
	signoff run $(SIGNOFF_CONFIG) --only size --out $(CI_DIR)/size
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_ODB) --out $(CI_DIR)/early

# SIGN-OFF
# Everything from a clean checkout to GDS and the views, then the project's own checks, the
# records and the sign-off command. It takes hours and runs outside CI. SIGNOFF_FLAGS can add
# --record or --release.
SIGNOFF_CORES := 12
SIGNOFF_FLAGS :=
SIGNOFF_INPUTS := $(GDS_FILE) $(VIEWS_LEF) $(VIEWS_COPIES) $(SPARE_VIEW) $(RECOVER_VT) \
  $(FINISH_DIR)/$(DESIGN).png
.PHONY: signoff
signoff: $(SIGNOFF_INPUTS)
	$(STAGE_TIME) checks $(MAKE) -j1 xcheck check-floorplan check-supplies check-supplies-unconnected \
	  check-spares check-spares-broken check-spares-final check-pins check-keepout abstract-keepout-test \
	  scan-shift scan-shift-broken scan-shift-routed timing-judge timing-judge-high \
	  check-clock-trees check-clock-trees-unpadded check-vt check-vt-slvt \
	  check-boundary check-boundary-driver bench-bound bench-bound-broken
	$(STAGE_TIME) records $(MAKE) -j1 corner-report path-report port-report unit-picture
	$(STAGE_TIME) signoff signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  --out build/signoff/$(DESIGN)

# CONE FINDER
# Registers, clock gates and macros whose inputs compute another function in a changed netlist,
# by random simulation of both netlists, and the fan-in cones that a change has to rebuild. The
# test must see no change between renamed copies of a netlist and exactly the changed register
# between two that differ in one gate.
.PHONY: eco-cones-test
eco-cones-test:
	tests/cases/eco_cones/run.sh

# ROUTE COMPARISON
# Every net of two final DEF files by its routing statements, for a change on this layout. The
# test must see a net that differs in its rule marks alone refused.
.PHONY: def-route-compare-test
def-route-compare-test:
	tests/cases/def_route_compare/run.sh

# HOLD TARGET
# Each mode at SS, TT and FF in a session of its own, against the release's hold target. The
# second target must see the judge fail when the target lies above the database's hold.
JUDGE_DIR     := $(BUILD_DIR)/timing
JUDGE_CORNERS := SS TT FF

# $(1) database, $(2) extraction, $(3) folder, $(4) hold target in ps
define timing_judge
	@mkdir -p $(3)
	@rm -f $(3)/judge.rpt
	for mode in $(RECORDS_MODES); do \
	  for corner in $(JUDGE_CORNERS); do \
	    name=$(3)/$${mode}_$${corner}; \
	    FLOW_HOME=$(FLOW_HOME) INPUT_ODB=$(1) INPUT_SPEF=$(2) SDC=constraints/$(DESIGN)_$${mode}.sdc \
	      MODE=$${mode} CORNER=$${corner} HOLD_TARGET_PS=$(4) REPORT=$${name}.rpt \
	      openroad -exit -no_init -threads 2 scripts/timing_judge.tcl > $${name}.log 2>&1 \
	      || { tail -n 20 $${name}.log; exit 1; }; \
	    tail -n +2 $${name}.rpt >> $(3)/judge.rpt; \
	  done; \
	done
endef

.PHONY: timing-judge timing-judge-high
timing-judge: $(FINISH_ODB)
	$(call timing_judge,$(FINISH_ODB),$(ECO_SPEF),$(JUDGE_DIR),$(HOLD_TARGET_PS))
	cat $(JUDGE_DIR)/judge.rpt
	! grep -q '^FAIL' $(JUDGE_DIR)/judge.rpt

timing-judge-high: $(FINISH_ODB)
	$(call timing_judge,$(FINISH_ODB),$(ECO_SPEF),$(JUDGE_DIR)_high,100.0)
	grep -q '^FAIL  *func  *SS  *hold at least' $(JUDGE_DIR)_high/judge.rpt
	$(BAD_INPUT_LINES) $(JUDGE_DIR)_high/judge.rpt
	$(bad_input_passed)

# SPARE CELLS
# The view lists every spare with its kind, drive, clock and place. The check holds the spares to
# their ties, open outputs, clock, scan enable and chains, to the committed view, and every
# register to a cluster of its clock within SPARE_DISTANCE um. The second target must see it fail
# on a copy of the placed database with a spare input on a signal net, a spare output loaded and
# a spare moved.
SPARE_VIEW := $(VIEWS_DIR)/$(DESIGN)_spares.txt

.PHONY: spare-view check-spares check-spares-final check-spares-broken
spare-view: $(SPARE_VIEW)

$(SPARE_VIEW): $(FINISH_ODB) scripts/spare_view.tcl
	@mkdir -p $(@D)
	INPUT_ODB=$(FINISH_ODB) OUTPUT=$@ openroad -exit -no_init scripts/spare_view.tcl \
	  > $(VIEWS_DIR)/spare_view.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/spare_view.log; exit 1; }

check-spares: $(PLACE_ODB)
	FLOW_HOME=$(FLOW_HOME) INPUT_ODB=$(PLACE_ODB) DISTANCE=$(SPARE_DISTANCE) \
	  REPORT=$(PLACE_DIR)/check_spares.rpt \
	  openroad -exit -no_init -threads 4 scripts/check_spares.tcl > $(PLACE_DIR)/check_spares.log 2>&1 \
	  || { tail -n 30 $(PLACE_DIR)/check_spares.log; exit 1; }
	grep -E '^(pass|FAIL|check_spares)' $(PLACE_DIR)/check_spares.log

check-spares-final: $(FINISH_ODB)
	FLOW_HOME=$(FLOW_HOME) INPUT_ODB=$(FINISH_ODB) VIEW=views/$(DESIGN)_spares.txt DISTANCE=$(SPARE_DISTANCE) \
	  REPORT=$(FINISH_DIR)/check_spares.rpt \
	  openroad -exit -no_init -threads 4 scripts/check_spares.tcl > $(FINISH_DIR)/check_spares.log 2>&1 \
	  || { tail -n 30 $(FINISH_DIR)/check_spares.log; exit 1; }
	grep -E '^(pass|FAIL|check_spares)' $(FINISH_DIR)/check_spares.log

check-spares-broken: $(PLACE_ODB)
	INPUT_ODB=$(PLACE_ODB) OUTPUT=$(PLACE_DIR)/spares_placed.txt \
	  openroad -exit -no_init scripts/spare_view.tcl > $(PLACE_DIR)/spare_view.log 2>&1
	INPUT_ODB=$(PLACE_ODB) OUTPUT_ODB=$(PLACE_DIR)/spare_broken.odb \
	  openroad -exit -no_init tests/cases/spare_broken/build.tcl > $(PLACE_DIR)/spare_broken.log 2>&1
	! FLOW_HOME=$(FLOW_HOME) INPUT_ODB=$(PLACE_DIR)/spare_broken.odb VIEW=$(PLACE_DIR)/spares_placed.txt \
	  DISTANCE=$(SPARE_DISTANCE) REPORT=$(PLACE_DIR)/check_spares_broken.rpt \
	  openroad -exit -no_init -threads 4 scripts/check_spares.tcl > $(PLACE_DIR)/check_spares_broken.log 2>&1
	grep -q '^FAIL  gate inputs .* on .* driven by ' $(PLACE_DIR)/check_spares_broken.log
	grep -q '^FAIL  gate outputs .* with 1 other pin' $(PLACE_DIR)/check_spares_broken.log
	grep -q '^FAIL  view locations .* at .*, view ' $(PLACE_DIR)/check_spares_broken.log
	grep -E '^(FAIL|check_spares)' $(PLACE_DIR)/check_spares_broken.log | $(BAD_INPUT_LINES)
	$(bad_input_passed)

# PINS
# The LEF abstract's pins, by name, order, direction, use, layer and shape, and the macro's size
# must equal release 1.1's. The test must see a moved pin and a reordered pin refused.
PINS_REFERENCE := views/1.1/$(DESIGN).lef

.PHONY: check-pins lef-pin-compare-test
check-pins: $(VIEWS_LEF)
	python3 scripts/lef_pin_compare.py $(PINS_REFERENCE) $(VIEWS_LEF) | tee $(VIEWS_DIR)/pins.rpt

lef-pin-compare-test:
	tests/cases/lef_pin_moved/run.sh

# KEEP-OUT IN THE ABSTRACT
# The LEF abstract must leave the monitor's keep-out, the square that the database obstructs on
# M1 to M5, free of pins and obstructions on those layers, and the layout must have nothing else
# there. The test cuts a copy of release 1.1's abstract with the floorplan's square and must see
# it pass, and must see release 1.1's and the committed abstracts, faulty or unreadable copies,
# and databases with metal in the square or without the keep-out refused.
.PHONY: check-keepout abstract-keepout-test
check-keepout: $(VIEWS_LEF)
	INPUT_ODB=$(FINISH_ODB) LEF=$(VIEWS_LEF) openroad -exit -no_init scripts/check_abstract_keepout.tcl \
	  > $(VIEWS_DIR)/check_keepout.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/check_keepout.log; exit 1; }
	grep -E '^(pass|FAIL|check_abstract_keepout)' $(VIEWS_DIR)/check_keepout.log

abstract-keepout-test: $(FLOORPLAN_ODB)
	INPUT_ODB=$(FLOORPLAN_ODB) tests/cases/abstract_keepout/run.sh

# ROUTER READBACK STUDY
# A routed database read back into the detailed router with nothing changed, through the first
# pass only, and the router's pin access of two databases side by side. Neither builds a stage.
READBACK_ODB  ?= $(DRT_ODB)
READBACK_DIR  ?= $(BUILD_DIR)/readback/$(notdir $(patsubst %/,%,$(dir $(READBACK_ODB))))
READBACK_FILL ?= 0
READBACK_PINS ?=
PIN_ACCESS_BEFORE ?= $(DRT_ODB)
PIN_ACCESS_AFTER  ?= $(RECOVER_ODB)

.PHONY: route-readback pin-access-compare
route-readback:
	@mkdir -p $(READBACK_DIR)
	INPUT_ODB=$(READBACK_ODB) REPORTS=$(READBACK_DIR) REMOVE_FILL=$(READBACK_FILL) READBACK_PINS='$(READBACK_PINS)' \
	  $(STAGE_TIME) readback openroad -exit -no_init -threads $(DRT_THREADS) scripts/route_readback.tcl \
	  > $(READBACK_DIR)/readback.log 2>&1 || { tail -n 20 $(READBACK_DIR)/readback.log; exit 1; }
	grep -E 'Readback|violations|Viol/Layer' $(READBACK_DIR)/readback.log
	python3 scripts/drc_markers.py $(READBACK_DIR)/drc.rpt | tee $(READBACK_DIR)/markers.rpt

pin-access-compare:
	@mkdir -p $(BUILD_DIR)/readback
	for side in BEFORE AFTER; do \
	  odb=$$([ $$side = BEFORE ] && echo $(PIN_ACCESS_BEFORE) || echo $(PIN_ACCESS_AFTER)); \
	  INPUT_ODB=$$odb REPORT=$(BUILD_DIR)/readback/pin_access_$$side.txt \
	    openroad -exit -no_init -threads 4 scripts/pin_access_dump.tcl \
	    > $(BUILD_DIR)/readback/pin_access_$$side.log 2>&1 & \
	done; wait
	python3 scripts/pin_access_compare.py $(BUILD_DIR)/readback/pin_access_BEFORE.txt \
	  $(BUILD_DIR)/readback/pin_access_AFTER.txt | tee $(BUILD_DIR)/readback/pin_access.rpt
