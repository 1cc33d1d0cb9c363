# ----------------------------------------------------------------------------
# Makefile    Build of gdc_top from RTL to GDS, views and sign-off
# ----------------------------------------------------------------------------

include tools/tools.mk

DESIGN       := gdc
TOP          := gdc_top
THREADS      ?= 8
BUILD        := build/$(DESIGN)
STAMPS       := $(BUILD)/stamps
REPORTS      := $(BUILD)/reports

# ----------------------------------------------------------------------------
# Kit and views
# ----------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
VIEWS_DIR    ?= views

# Slow corner in the three threshold flavours; macros last
FLAVOURS     := RVT LVT SLVT
CELL_GROUPS  := AO INVBUF OA SIMPLE SEQ
SLOW_LIBS    := $(foreach vt,$(FLAVOURS),$(foreach group,$(CELL_GROUPS), \
                  $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))) \
                $(LIB_DIR)/fakeregfile_128x64.lib \
                $(VIEWS_DIR)/pll_core_ss.lib

# Fast corner, for hold from the clock tree on; the SRAM has its typical view
FAST_LIBS    := $(foreach vt,$(FLAVOURS),$(foreach group,$(CELL_GROUPS), \
                  $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_2*.lib*)))) \
                $(LIB_DIR)/fakeregfile_128x64.lib \
                $(VIEWS_DIR)/pll_core_ff.lib

# Typical corner, for the timing models and power
TYPICAL_LIBS := $(foreach vt,$(FLAVOURS),$(foreach group,$(CELL_GROUPS), \
                  $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))) \
                $(LIB_DIR)/fakeregfile_128x64.lib \
                $(VIEWS_DIR)/pll_core_tt.lib

TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach tag,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_LEFS   := $(LEF_DIR)/fakeregfile_128x64.lef $(VIEWS_DIR)/pll_core.lef

# Cell layouts for the GDS merge, and the layer map of the platform. The SRAM
# and the PLL have no layout and stay abstract in the GDS.
CELL_GDS     := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
LAYER_MAP    := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_ABSTRACT := fakeregfile_128x64 pll_core

# Kit's routing bars, and flops without a scan twin
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*

# Scan flops, swapped in after the floorplan
SCAN_FLOPS   := SDF*

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The frozen RTL, by path from the top of a source tree
RTL_NAMES    := $(shell if [ -f rtl/files.f ]; then grep -v '^\s*\(\#\|//\|$$\)' rtl/files.f; \
                  else python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; fi)

# The gdc level is the frozen RTL with the repairs, in a patched copy (see
# Repairs below). Other levels give their own copy's files.
BASE_BUILD   := build/gdc
BASE_SRC     := $(BASE_BUILD)/src
BASE_RTL     := $(addprefix $(BASE_SRC)/,$(RTL_NAMES))
RTL_FILES    := $(BASE_RTL)
SDC_FUNC     := constraints/gdc_func.sdc
SDC_SHIFT    := constraints/gdc_shift.sdc
ASYNC_INPUTS := rst_n fabric_rst_n
# The files of the 1.2 GHz grade stand beside these; the grade lists its own set
SDC_ALL      := $(SDC_FUNC) $(SDC_SHIFT) $(filter-out $(SDC_FUNC) $(SDC_SHIFT) constraints/gdc_1200_%,$(wildcard constraints/*.sdc))
EQUIV_CLOCKS := clk_ref clk_fabric
EQUIV_RESETS := rst_n fabric_rst_n

# Sign-off configuration of the early run
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

# ----------------------------------------------------------------------------
# Layout settings for every stage
# ----------------------------------------------------------------------------

export FLOW_SLOW_LIBS    := $(SLOW_LIBS)
export FLOW_TECH_LEF     := $(TECH_LEF)
export FLOW_CELL_LEFS    := $(CELL_LEFS)
export FLOW_MACRO_LEFS   := $(MACRO_LEFS)
export FLOW_PLATFORM_DIR := $(PLATFORM_DIR)
export FLOW_DONT_USE     := $(DONT_USE)
export FLOW_SDC          := $(SDC_FUNC)
export FLOW_SDC_SHIFT    := $(SDC_SHIFT)
export FLOW_REPORTS      := $(REPORTS)

# Settings file of a level, read after flow/settings.tcl, and the DEF whose
# signal pins it copies. The gdc level copies those of release 1.3, which the
# frozen RTL and scripts rebuild in build/release_1_3 (see Release 1.3 below).
RELEASE_BUILD := build/release_1_3
export FLOW_GRADE_SETTINGS ?= flow/settings_gdc.tcl
export FLOW_PIN_SOURCE ?= $(RELEASE_BUILD)/12_final.def

# Scripts that only a grade or a derivative runs
FLOW_LEVEL_SCRIPTS ?=

FLOW_COMMON  := flow/settings.tcl flow/load.tcl $(SDC_ALL) $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
                $(FLOW_GRADE_SETTINGS) $(FLOW_PIN_SOURCE) $(FLOW_LEVEL_SCRIPTS)

# ----------------------------------------------------------------------------
# Content signatures
# ----------------------------------------------------------------------------

# A stage's signature holds a hash of its inputs' content and settings. The
# file is rewritten only when that hash changes, so a stage is redone only
# when what it reads has changed, whatever the dates say.
# $(1) stage, $(2) input files, $(3) settings
define signature
$(STAMPS)/$(1).sig: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(sort $(2)) | cut -c1-64; echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "signature: $(1) changed"; fi
endef

# $(1) stage script, $(2) input database or empty, $(3) output base name,
# $(4) further settings of the stage
define stage
	@mkdir -p $(BUILD) $(REPORTS)
	FLOW_IN_DB=$(2) FLOW_NETLIST=$(BUILD)/synth/$(TOP).v FLOW_OUT=$(BUILD)/$(3) $(4) \
	$(call layout,$(1),$(BUILD)/$(3).log)
endef

# Stages from the clock tree on time the slow and the fast corner
CORNERS      := FLOW_FAST_LIBS="$(FAST_LIBS)"

.PHONY: all synth floorplan pdn power-sources scan_swap global_place_first scan_stitch global_place spares place cts global_route \
        detail_route eco fill gds views signoff ci ci-function \
        ci-flow ci-checks equivalence signoff-early check-floorplan check-floorplan-final own-checks check-reset check-latency \
        check-shares check-scan check-clocks check-pll-drop check-power hold-buffers bench-sustained bench-phases bench-corners \
        bench-cut images ir-map \
        region-cells \
        clean FORCE
FORCE:

all: gds

# ----------------------------------------------------------------------------
# Sources of the gdc level
# ----------------------------------------------------------------------------

# The frozen RTL and benches with the repairs, applied to a copy. The copy's
# signature stands in the level's own folder, so that the stages of another
# folder, such as CI's, reuse the copy.
REPAIR_PATCH := eco/repair.patch
BASE_INPUTS  := $(REPAIR_PATCH) $(RTL_NAMES) $(wildcard tb/*.sv tb/*.f tests/*.sv) design.json

# $(1) design description of a copy, $(2) its source folder, $(3) copy's own
define describe_copy
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(3) $(2) $(1)
endef

$(BASE_BUILD)/stamps/base_source.sig: $(BASE_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(BASE_INPUTS)) | cut -c1-64 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "signature: base_source changed"; fi

.PHONY: base-source release-1.3
base-source: $(BASE_BUILD)/design.json
$(BASE_BUILD)/design.json: $(BASE_BUILD)/stamps/base_source.sig
	rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC)
	cp -r rtl tb tests design.json $(BASE_SRC)/
	patch -d $(BASE_SRC) -p1 --forward --no-backup-if-mismatch < $(REPAIR_PATCH)
	$(call describe_copy,$@,$(BASE_SRC),$(BASE_SRC)/design.json)

$(BASE_RTL): $(BASE_BUILD)/design.json ;

# ----------------------------------------------------------------------------
# Release 1.3
# ----------------------------------------------------------------------------

# The frozen RTL through the frozen scripts rebuilds the release 1.3 database
# in a folder of its own. The gdc level and the grade copy its signal pins,
# the derivative keeps their order, and the frozen tables of all three
# compare with it. The make below starts without the variables that the make
# calling it was given, since a level's make sets its own constraints and
# settings, and command-line variables also reach a sub-make's environment.
RELEASE_VARS  = BUILD=$(RELEASE_BUILD) RTL_FILES="$(RTL_NAMES)" FLOW_GRADE_SETTINGS= FLOW_PIN_SOURCE= THREADS=$(THREADS)
CALLER_VARS   = $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name)))

release-1.3: $(RELEASE_BUILD)/12_final.def
$(RELEASE_BUILD)/12_final.def: FORCE
	env -u MAKEFLAGS -u MFLAGS $(addprefix -u ,$(CALLER_VARS)) $(MAKE) fill $(RELEASE_VARS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(eval $(call signature,synth,$(RTL_FILES) tools/synth.tcl $(SDC_ALL) $(SLOW_LIBS),$(TOP) $(RTL_FILES) $(DONT_USE) $(SCAN_FLOPS) $(SLOW_LIBS) $(SYNTH_SETTINGS)))

synth: $(BUILD)/synth/$(TOP).v
$(BUILD)/synth/$(TOP).v: $(STAMPS)/synth.sig
	@rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	printf '%s\n' $(RTL_FILES) > $(BUILD)/synth/files.f
	$(call synthesize,$(BUILD)/synth,$(BUILD)/synth/files.f,$(SDC_FUNC))
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD)/synth/synth.log

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan
# ----------------------------------------------------------------------------

$(eval $(call signature,floorplan,$(BUILD)/synth/$(TOP).v flow/floorplan.tcl flow/pins.tcl $(FLOW_COMMON)))
floorplan: $(BUILD)/1_floorplan.odb
$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.sig
	$(call stage,flow/floorplan.tcl,,1_floorplan)

$(eval $(call signature,pdn,$(BUILD)/1_floorplan.odb flow/pdn.tcl flow/bumps.tcl $(FLOW_COMMON)))
pdn: $(BUILD)/2_pdn.odb
$(BUILD)/2_pdn.odb: $(STAMPS)/pdn.sig
	$(call stage,flow/pdn.tcl,$(BUILD)/1_floorplan.odb,2_pdn)
	@cmp -s $(REPORTS)/power_sources.toml $(POWER_SOURCES) \
	  || { echo "pdn: $(POWER_SOURCES) differs from the grid's feed points; run make power-sources" >&2; \
	       rm -f $@; exit 1; }

# Feed points of the supplies for sign-off's drop analysis, from the bumps
POWER_SOURCES ?= signoff/$(DESIGN)_power.toml
export FLOW_POWER_SOURCES = $(POWER_SOURCES)

power-sources: $(BUILD)/1_floorplan.odb
	$(call stage,flow/pdn.tcl,$(BUILD)/1_floorplan.odb,2_pdn)
	cp $(REPORTS)/power_sources.toml $(POWER_SOURCES)

$(eval $(call signature,scan_swap,$(BUILD)/2_pdn.odb flow/scan_swap.tcl $(FLOW_COMMON)))
scan_swap: $(BUILD)/3_scan_swap.odb
$(BUILD)/3_scan_swap.odb: $(STAMPS)/scan_swap.sig
	$(call stage,flow/scan_swap.tcl,$(BUILD)/2_pdn.odb,3_scan_swap)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# First global placement, by which the chains are stitched
$(eval $(call signature,global_place_first,$(BUILD)/3_scan_swap.odb flow/global_place.tcl $(FLOW_COMMON),$(DONT_USE)))
global_place_first: $(BUILD)/4_global_place_first.odb
$(BUILD)/4_global_place_first.odb: $(STAMPS)/global_place_first.sig
	$(call stage,flow/global_place.tcl,$(BUILD)/3_scan_swap.odb,4_global_place_first)

$(eval $(call signature,scan_stitch,$(BUILD)/4_global_place_first.odb flow/scan_stitch.tcl flow/scan.tcl flow/pins.tcl $(FLOW_COMMON)))
scan_stitch: $(BUILD)/5_scan_stitch.odb
$(BUILD)/5_scan_stitch.odb: $(STAMPS)/scan_stitch.sig
	$(call stage,flow/scan_stitch.tcl,$(BUILD)/4_global_place_first.odb,5_scan_stitch)

$(eval $(call signature,global_place,$(BUILD)/5_scan_stitch.odb flow/global_place.tcl $(FLOW_COMMON),$(DONT_USE)))
global_place: $(BUILD)/6_global_place.odb
$(BUILD)/6_global_place.odb: $(STAMPS)/global_place.sig
	$(call stage,flow/global_place.tcl,$(BUILD)/5_scan_stitch.odb,6_global_place)

# Spare cell groups over the placed core, legalized with the rest by the
# detailed placement of the next stage
$(eval $(call signature,spares,$(BUILD)/6_global_place.odb flow/spares.tcl $(FLOW_COMMON),$(DONT_USE)))
spares: $(BUILD)/6_1_spares.odb
$(BUILD)/6_1_spares.odb: $(STAMPS)/spares.sig
	$(call stage,flow/spares.tcl,$(BUILD)/6_global_place.odb,6_1_spares)
	@grep -E '^spares: ' $(BUILD)/6_1_spares.log

$(eval $(call signature,place,$(BUILD)/6_1_spares.odb flow/place.tcl flow/report.tcl $(FLOW_COMMON),$(DONT_USE)))
place: $(BUILD)/7_place.odb
$(BUILD)/7_place.odb: $(STAMPS)/place.sig
	$(call stage,flow/place.tcl,$(BUILD)/6_1_spares.odb,7_place)
	@grep -E '^(worst slack|tns|place:)' $(BUILD)/7_place.log

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

FLOW_ROUTE   := $(FLOW_COMMON) $(FAST_LIBS) flow/report.tcl

$(eval $(call signature,cts,$(BUILD)/7_place.odb flow/cts.tcl $(FLOW_ROUTE),$(DONT_USE)))
cts: $(BUILD)/8_cts.odb
$(BUILD)/8_cts.odb: $(STAMPS)/cts.sig
	$(call stage,flow/cts.tcl,$(BUILD)/7_place.odb,8_cts,$(CORNERS))
	@grep -E '^cts: ' $(BUILD)/8_cts.log

$(eval $(call signature,global_route,$(BUILD)/8_cts.odb flow/global_route.tcl $(FLOW_ROUTE),$(DONT_USE) $(FLOW_ROUTED_HOLD_OPTIONS)))
global_route: $(BUILD)/9_global_route.odb
$(BUILD)/9_global_route.odb: $(STAMPS)/global_route.sig
	$(call stage,flow/global_route.tcl,$(BUILD)/8_cts.odb,9_global_route,$(CORNERS))
	python3 scripts/congestion_image.py $(REPORTS)/congestion_map.txt $(REPORTS)/9_congestion.png
	@grep -E '^global_route: ' $(BUILD)/9_global_route.log

$(eval $(call signature,detail_route,$(BUILD)/9_global_route.odb flow/detail_route.tcl $(FLOW_ROUTE),$(DONT_USE)))
detail_route: $(BUILD)/10_detail_route.odb
$(BUILD)/10_detail_route.odb: $(STAMPS)/detail_route.sig
	$(call stage,flow/detail_route.tcl,$(BUILD)/9_global_route.odb,10_detail_route,$(CORNERS))
	@grep -E '^detail_route: ' $(BUILD)/10_detail_route.log

# Repair of what the extracted wires still miss, routed again in place
$(eval $(call signature,eco,$(BUILD)/10_detail_route.odb flow/eco.tcl $(FLOW_ROUTE),$(DONT_USE)))
eco: $(BUILD)/11_eco.odb
$(BUILD)/11_eco.odb: $(STAMPS)/eco.sig
	$(call stage,flow/eco.tcl,$(BUILD)/10_detail_route.odb,11_eco,$(CORNERS))
	@grep -E '^eco: ' $(BUILD)/11_eco.log

# Fill and the final database, DEF, netlist and SPEF
$(eval $(call signature,fill,$(BUILD)/11_eco.odb flow/final.tcl $(FLOW_ROUTE)))
fill: $(BUILD)/12_final.odb
$(BUILD)/12_final.odb: $(STAMPS)/fill.sig
	$(call stage,flow/final.tcl,$(BUILD)/11_eco.odb,12_final,$(CORNERS))
	@grep -E '^final: ' $(BUILD)/12_final.log

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

GDS_INPUTS   := $(BUILD)/12_final.odb scripts/merge_gds.py $(CELL_GDS) $(LAYER_MAP) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

$(eval $(call signature,gds,$(GDS_INPUTS),$(GDS_ABSTRACT)))
gds: $(BUILD)/$(TOP).gds
$(BUILD)/$(TOP).gds: $(STAMPS)/gds.sig
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(BUILD)/12_final.def -rd tech_file=$(LAYER_MAP) \
	  -rd lef_files="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))" -rd gds_files="$(CELL_GDS)" \
	  -rd abstract_cells="$(GDS_ABSTRACT)" -rd out_file=$@ > $(BUILD)/gds.log 2>&1 \
	  || { tail -5 $(BUILD)/gds.log; exit 1; }
	@grep -h 'merge_gds:' $(BUILD)/gds.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS        := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
VIEW_SDCS    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).sdc))

# Views of the four levels: gdc in build/gdc/views, ECO 1 in
# build/gdc_eco1/views and the 1.2 GHz grade in build/gdc_1200/views
views: level-views eco-views grade-views compact-views

level-views: $(VIEWS)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib) $(VIEW_SDCS)
	@grep -h '^timing_view: ' $(VIEW_SDCS:.sdc=.log)
	grep -l -r /opt/signoff $(VIEWS); test $$? -eq 1

# Abstract and netlists
$(VIEWS)/$(TOP).lef: $(BUILD)/12_final.odb flow/views.tcl $(FLOW_COMMON) $(FAST_LIBS)
	@mkdir -p $(VIEWS)
	$(call stage,flow/views.tcl,$(BUILD)/12_final.odb,views/$(TOP),$(CORNERS)) \
	  || { grep -h 'views: ' $(VIEWS)/$(TOP).log; exit 1; }
	@grep -h '^views: ' $(VIEWS)/$(TOP).log

# Functional constraints without the port drivers, which a timing model
# counts into every arc. A driver that the copy still holds, in a loop or a
# condition, stops the build. The copy sources the sign-off helper, so it
# stays in the build folder and is not handed off.
MODEL_SDC    := $(BUILD)/model_constraints/$(notdir $(SDC_FUNC))

$(MODEL_SDC): $(SDC_ALL)
	@mkdir -p $(@D)
	for file in $(SDC_ALL); do \
	  sed -e '/^\s*set_driving_cell/d' -e 's|^\(\s*source\s\+\)constraints/|\1$(@D)/|' $$file \
	    > $(@D)/$$(basename $$file) || exit 1; \
	done
	grep -n set_driving_cell $(@D)/*.sdc; test $$? -eq 1

# Parasitics and timing model, one session a corner with that corner's
# libraries alone
VIEW_LIBS     = FLOW_VIEW_CORNER=$(1) FLOW_TYPICAL_LIBS="$(TYPICAL_LIBS)" $(CORNERS)

$(VIEWS)/$(TOP)_%.lib: $(BUILD)/12_final.odb flow/timing_view.tcl flow/settings.tcl $(MODEL_SDC) \
                       $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)
	@mkdir -p $(VIEWS)
	$(call stage,flow/timing_view.tcl,$(BUILD)/12_final.odb,views/$(TOP)_$*,$(call VIEW_LIBS,$*) FLOW_SDC=$(MODEL_SDC))

# Constraints of each mode and corner that stand alone, with the budgets
# that count from the mean clock arrival written as plain delays. Each takes
# a session of its own on the netlist and SPEF of the views, and the six run
# side by side, since reading the SPEF takes most of their time. The arrival
# is resolved by the static timer, which finds the registers behind the mean
# as sign-off does. The layout tool's helper counts a different set in shift
# mode, which put the mean of clk_core 13 ps early at SS.
VIEW_SDC_THREADS ?= 2

$(VIEW_SDCS) &: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib) $(VIEWS)/$(TOP).lef \
                flow/timing_view.tcl $(SDC_ALL)
	@rm -f $(VIEW_SDCS); \
	pids=; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    sdc=$$(if [ $$mode = func ]; then echo $(SDC_FUNC); else echo $(SDC_SHIFT); fi); \
	    out=$(VIEWS)/$(TOP)_$${mode}_$$corner; \
	    $(call VIEW_LIBS,$$corner) FLOW_VIEW_MODE=$$mode FLOW_SDC=$$sdc FLOW_OUT=$$out \
	      FLOW_VIEW_NETLIST=$(VIEWS)/$(TOP).v FLOW_VIEW_SPEF=$(VIEWS)/$(TOP)_$$corner.spef \
	      sta -no_splash -exit -threads $(VIEW_SDC_THREADS) flow/timing_view.tcl > $$out.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for sdc in $(VIEW_SDCS); do \
	  test -s $$sdc || { echo "views: $$sdc not written"; tail -3 $${sdc%.sdc}.log; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Pin table of the integration notes
# ----------------------------------------------------------------------------

PIN_TABLE    := doc/pins.rst

.PHONY: pin-table
pin-table: $(VIEWS)/$(TOP).lef
	python3 scripts/pin_table.py $< --out $(PIN_TABLE)

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# The test command of the README: the function checks of sign-off on the
# four levels, then the flow through global placement with its own checks,
# the placed DEFs of the grade and the derivative, and the repair tests
ci: ci-function ci-function-eco ci-function-grade ci-function-compact ci-flow signoff-early-grade \
    signoff-early-compact repair-bench eco-repair-bench grade-repair-bench

# Lock, design description, every bench run and the mutants
ci-function: tools-installed $(BASE_BUILD)/design.json
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff-function

# Coverage joined at RTL freeze
CI_CHECKS ?= lock,design,bench,coverage,mutants

# The flow through global placement and the spare cells, its checks, the
# proof against the RTL, the early sign-off and the floorplan rules, with the
# slot's rule seen to fail. CI builds no routed layout of release 1.3, so
# this placement takes the tool's own pins, in a folder of its own.
GDC_CI_BUILD := build/gdc_ci

ci-flow: tools-installed $(BASE_BUILD)/design.json
	$(MAKE) ci-checks equivalence signoff-early check-floorplan check-floorplan-slot BUILD=$(GDC_CI_BUILD) \
	  FLOW_PIN_SOURCE=

# Database, DEF and netlist that CI holds
PLACED       := $(BUILD)/6_1_spares

# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies, in both modes
ci-checks: $(PLACED).odb
	FLOW_IN_DB=$(PLACED).odb FLOW_SDC=$(SDC_FUNC) \
	$(call layout,flow/checks.tcl,$(BUILD)/checks_func.log) || { grep -h 'checks:' $(BUILD)/checks_func.log; exit 1; }
	FLOW_IN_DB=$(PLACED).odb FLOW_SDC=$(SDC_SHIFT) \
	$(call layout,flow/checks.tcl,$(BUILD)/checks_shift.log) || { grep -h 'checks:' $(BUILD)/checks_shift.log; exit 1; }
	@grep -h 'checks: .* passed' $(BUILD)/checks_func.log $(BUILD)/checks_shift.log

equivalence: $(PLACED).odb
	$(call equivalence,$(BUILD)/equivalence,$(PLACED).v,$(BUILD)/synth/stages)

signoff-early: $(PLACED).odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED).def --out build/signoff-early

check-floorplan: $(PLACED).odb
	FLOW_IN_DB=$(PLACED).odb \
	$(call layout,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan.log) \
	  || { grep -h 'check_floorplan:' $(BUILD)/check_floorplan.log; exit 1; }
	@grep -h 'check_floorplan: passed' $(BUILD)/check_floorplan.log

# The same rules on the final database, where legalization, repair and fill
# have moved cells since the spares stage
check-floorplan-final: $(BUILD)/12_final.odb
	FLOW_IN_DB=$(BUILD)/12_final.odb FLOOR_CHECK_FINAL=1 \
	$(call layout,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan_final.log) \
	  || { grep -h 'check_floorplan:' $(BUILD)/check_floorplan_final.log; exit 1; }
	@grep -h 'check_floorplan: passed' $(BUILD)/check_floorplan_final.log

# ----------------------------------------------------------------------------
# Project checks beside sign-off
# ----------------------------------------------------------------------------

CHECKS         ?= $(BUILD)/checks

# RTL and benches of the checks; a revision's checks take those of its
# patched copy. RTL_FILES itself stays, since the synthesis signature holds it.
CHECK_RTL      ?= $(RTL_FILES)
BENCH_DIR      ?= $(BASE_SRC)/tb
TESTS_DIR      ?= $(BASE_SRC)/tests
MODEL_FILES    := tb/pll_observe_pkg.sv models/pll_core.v tb/sram_observe_pkg.sv models/fakeregfile_128x64.v
KIT_VERILOG    := $(PLATFORM_DIR)/verilog/stdcell
# Kit cells that the RTL instantiates: the clock gate, and the inverter and
# AND-OR cell of the reset synchronizers' scan bypass
CELL_MODELS    := $(foreach group,SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 SIMPLE_RVT_TT_201020, \
                    -v $(KIT_VERILOG)/asap7sc7p5t_$(group).v)

# Limits of the specification
LATENCY_LIMIT        := 18
SLVT_LIMIT_PCT       := 28
CLOCK_SKEW_LIMIT_PCT := 5
PLL_DROP_LIMIT_PCT   := 2
IDLE_LIMIT_PCT       := 15

# PLL lock time of the reset check, long enough for the fabric side to run
# through its reset and several register accesses with the core clock stopped
RESET_LOCK_NS  ?= 1500

SHARES_DB      ?= $(BUILD)/7_place.odb
SCAN_NETLIST   ?= $(BUILD)/6_global_place.v
SCAN_CHAINS    ?= $(REPORTS)/scan_chains.txt

FINAL          := $(BUILD)/12_final
CLOCKS_DB      ?= $(FINAL).odb
CLOCKS_SPEF    ?= $(FINAL).spef

own-checks: check-reset check-latency check-shares check-scan check-clocks check-power check-pll-drop

# The benches of the gdc level's checks stand in its copy
check-reset check-latency check-scan check-power bench-sustained bench-phases bench-corners bench-cut: \
  | $(BASE_BUILD)/design.json

# Single-bit outputs from X through reset and the PLL lock time
check-reset:
	@mkdir -p $(CHECKS)
	$(call simulate,reset_check_tb,$(MODEL_FILES) $(CHECK_RTL) $(CELL_MODELS) $(TESTS_DIR)/reset_check_tb.sv \
	  +pll_lock_ns=$(RESET_LOCK_NS),$(CHECKS)/reset.log) \
	  || { grep -h -e '^ERROR' -e '^unknown' -e '^FIGURE' $(CHECKS)/reset.log; exit 1; }
	@grep -h '^FIGURE' $(CHECKS)/reset.log
	@grep -q '^CHECK PASS' $(CHECKS)/reset.log

# Core cycles from the input register to each output-bank write
check-latency:
	@mkdir -p $(CHECKS)
	$(call simulate,latency_tb,$(MODEL_FILES) $(BENCH_DIR)/gdc_model_pkg.sv $(CHECK_RTL) $(CELL_MODELS) \
	  $(BENCH_DIR)/gdc_tb_isp.sv $(BENCH_DIR)/gdc_tb_axi_memory.sv $(BENCH_DIR)/gdc_tb_ahb_master.sv $(TESTS_DIR)/latency_tb.sv \
	  +pll_lock_ns=200 +limit=$(LATENCY_LIMIT),$(CHECKS)/latency.log) \
	  || { grep -h -e '^ERROR' -e '^FIGURE' $(CHECKS)/latency.log; exit 1; }
	@grep -h '^FIGURE' $(CHECKS)/latency.log
	@grep -q '^CHECK PASS' $(CHECKS)/latency.log

# ----------------------------------------------------------------------------
# Sustained runs at the limits of the transform range
# ----------------------------------------------------------------------------

# Each run streams three frames of 2,048-pixel rows back to back and prints
# its throughput and the fewest spare cycles of the row limit. The fabric
# answers every burst 24 cycles after it completes and takes an address and a
# data beat on 11 of every 12 cycles, which lies within the conditions of the
# interface document (section 3).
SUSTAINED_FABRIC ?= +axi_b_latency=24 +axi_aw_period=12 +axi_aw_high=11 +axi_w_period=12 +axi_w_high=11
SUSTAINED_RUNS   ?= sustained_plus2 sustained_minus2 sustained_small
SUSTAINED_FILES  := $(MODEL_FILES) $(BENCH_DIR)/gdc_model_pkg.sv $(RTL_FILES) $(CELL_MODELS) $(BENCH_DIR)/gdc_tb_isp.sv \
                    $(BENCH_DIR)/gdc_tb_axi_memory.sv $(BENCH_DIR)/gdc_tb_ahb_master.sv $(BENCH_DIR)/gdc_tb.sv $(TESTS_DIR)/sustained_tb.sv

# At most 4 bursts in flight at latency 24, one step past the limit that was
# measured alone, where row 2 of the second frame at -2 degrees stalls
LIMIT_FABRIC     ?= +axi_b_latency=24 +axi_outstanding=4 +expect_stall=1
LIMIT_RUNS       ?= sustained_minus2

# The 0.70 runs again with wready on 1 of 4 edges, where row 1 overtakes the
# first pass, so the input's row 1 bound decides when its beats are taken
BOUND_FABRIC     ?= +axi_b_latency=24 +axi_w_period=4 +axi_w_high=1 +expect_stall=1
BOUND_RUNS       ?= sustained_plus2 sustained_minus2

# Twelve frames of one size back to back, each size given as width.rows, at
# the long-run set of the interface document (section 3). Three frames are
# too few: a frame whose grid takes the drain longer than its input adds to
# the backlog, and the input stalls only once the backlog fills the tile
# store, from the seventh 2,048 x 80 frame at the combined set. Of the 80-row
# frames of the width set, 1,792 pixels needs the most.
LONG_FABRIC      ?= +axi_b_latency=20 +axi_aw_period=3 +axi_aw_high=1 +axi_w_period=24 +axi_w_high=23 \
                    +axi_outstanding=6
LONG_FRAMES      ?= 12
LONG_SIZES       ?= 2048.80 1792.80 2048.160 2048.320

# Twelve-frame runs that must stall, each given as width.rows.fabric with
# the fabric ideal or combined
LONG_PAST        ?= 2048.80.combined

# Widths from 256 to 2,048 pixels in steps of 64, and one width drawn in each
# 56-pixel band from 256 up, a multiple of 4 and not of 64, from a fixed
# seed. Each runs at +2 and -2 degrees with an ideal slave, the loaded set
# above and the combined set below. The runs of 256, 512, 1,024, 1,536 and
# 1,792 pixels with an ideal slave and of 384, 512 and 1,792 with the loaded
# set are the earlier narrow runs.
STEP_WIDTHS      := $(shell seq 256 64 2048)
DRAWN_SEED       ?= 1206
DRAWN_WIDTHS     := $(shell state=$(DRAWN_SEED); band=0; \
                      while [ $$band -lt 32 ]; do \
                        state=$$(( (state * 1103515245 + 12345) % 2147483648 )); \
                        step=$$(( (state >> 16) % 14 )); \
                        width=$$(( 256 + band * 56 + 4 * step )); \
                        if [ $$(( width % 64 )) -eq 0 ]; then \
                          if [ $$step -lt 13 ]; then width=$$(( width + 4 )); else width=$$(( width - 4 )); fi; \
                        fi; \
                        echo $$width; band=$$(( band + 1 )); \
                      done)
SWEEP_WIDTHS     ?= $(STEP_WIDTHS) $(DRAWN_WIDTHS)
SWEEP_RUNS       ?= sustained_plus2 sustained_minus2

# Frames of changing size back to back, with each fabric set, at each width
# of 64-pixel steps: a 2,048-pixel frame behind each narrower one, so that it
# passes from store column 39 to 0, and frames around a 2-row frame, which
# share store columns with the frame before it. Every one of them that stalls
# is a listed miss.
WIDE_AFTER       ?= $(STEP_WIDTHS)
SHORT_BETWEEN    ?= $(STEP_WIDTHS)

# The same frames, each frame of another size held until the block reports
# the frames before it done, as the interface document (section 3) asks.
# These runs must keep spare cycles.
WAIT_WIDE_AFTER  ?= $(WIDE_AFTER)
WAIT_SHORT_BETWEEN ?= $(SHORT_BETWEEN)

# Latency, ready shares and bursts in flight all at once at the limits of the
# interface document (section 3)
COMBINED_FABRIC  ?= +axi_b_latency=27 +axi_aw_period=3 +axi_aw_high=1 +axi_w_period=6 +axi_w_high=5 \
                    +axi_outstanding=6

# One step past that set in a single condition each, on the run with the
# fewest spare cycles there. The first of two equal plusargs counts, so the
# step goes ahead of the set.
PAST_LATENCY     ?= sustained_minus2 +in_w=1856 +axi_b_latency=28
PAST_AW          ?= sustained_minus2 +in_w=1856 +axi_aw_period=4 +axi_aw_high=1
PAST_W           ?= sustained_minus2 +in_w=1856 +axi_w_period=4 +axi_w_high=3
PAST_OUTSTANDING ?= sustained_minus2 +in_w=1856 +axi_outstanding=5

# Runs at once; each simulation takes one thread
SUSTAINED_JOBS   ?= 8

bench-sustained: SIM_THREADS = 1
bench-sustained:
	@mkdir -p $(CHECKS)
	@{ \
	  for run in $(SUSTAINED_RUNS); do echo "$$run +test=$$run $(SUSTAINED_FABRIC)"; done; \
	  for run in $(LIMIT_RUNS); do echo "$$run.limit +test=$$run $(LIMIT_FABRIC)"; done; \
	  for run in $(BOUND_RUNS); do echo "$$run.bound +test=$$run $(BOUND_FABRIC)"; done; \
	  for size in $(LONG_SIZES); do \
	    for run in $(SWEEP_RUNS); do \
	      echo "$$run.long_$$size +test=$$run +frames=$(LONG_FRAMES) +in_w=$${size%.*} +rows=$${size#*.} $(LONG_FABRIC)"; \
	    done; \
	  done; \
	  for past in $(LONG_PAST); do \
	    size=$${past%.*}; \
	    case $${past##*.} in ideal) set=;; combined) set="$(COMBINED_FABRIC)";; esac; \
	    for run in $(SWEEP_RUNS); do \
	      echo "$$run.long_$$past +test=$$run +frames=$(LONG_FRAMES) +in_w=$${size%.*} +rows=$${size#*.} $$set \
	            +expect_stall=1"; \
	    done; \
	  done; \
	  for width in $(WIDE_AFTER); do \
	    for run in $(SWEEP_RUNS); do \
	      for fabric in ideal loaded combined; do \
	        case $$fabric in ideal) set=;; loaded) set="$(SUSTAINED_FABRIC)";; combined) set="$(COMBINED_FABRIC)";; esac; \
	        echo "$$run.wide_after_$$width.$$fabric +test=$$run +sequence=wide_after_narrow +narrow_w=$$width $$set"; \
	      done; \
	    done; \
	  done; \
	  for width in $(SWEEP_WIDTHS); do \
	    for run in $(SWEEP_RUNS); do \
	      echo "$$run.$$width +test=$$run +in_w=$$width"; \
	      echo "$$run.$$width.loaded +test=$$run +in_w=$$width $(SUSTAINED_FABRIC)"; \
	      echo "$$run.$$width.combined +test=$$run +in_w=$$width $(COMBINED_FABRIC)"; \
	    done; \
	  done; \
	  for width in $(SHORT_BETWEEN); do \
	    for run in $(SWEEP_RUNS); do \
	      for fabric in ideal loaded combined; do \
	        case $$fabric in ideal) set=;; loaded) set="$(SUSTAINED_FABRIC)";; combined) set="$(COMBINED_FABRIC)";; esac; \
	        echo "$$run.short_between_$$width.$$fabric +test=$$run +sequence=short_between_narrow +narrow_w=$$width $$set"; \
	      done; \
	    done; \
	  done; \
	  for width in $(WAIT_WIDE_AFTER); do \
	    for run in $(SWEEP_RUNS); do \
	      for fabric in ideal loaded combined; do \
	        case $$fabric in ideal) set=;; loaded) set="$(SUSTAINED_FABRIC)";; combined) set="$(COMBINED_FABRIC)";; esac; \
	        echo "$$run.wide_after_$$width.$$fabric.wait +test=$$run +sequence=wide_after_narrow +narrow_w=$$width \
	              +size_change_wait=1 $$set"; \
	      done; \
	    done; \
	  done; \
	  for width in $(WAIT_SHORT_BETWEEN); do \
	    for run in $(SWEEP_RUNS); do \
	      for fabric in ideal loaded combined; do \
	        case $$fabric in ideal) set=;; loaded) set="$(SUSTAINED_FABRIC)";; combined) set="$(COMBINED_FABRIC)";; esac; \
	        echo "$$run.short_between_$$width.$$fabric.wait +test=$$run +sequence=short_between_narrow \
	              +narrow_w=$$width +size_change_wait=1 $$set"; \
	      done; \
	    done; \
	  done; \
	  echo "past_latency +test=$(PAST_LATENCY) $(COMBINED_FABRIC) +expect_stall=1"; \
	  echo "past_awready +test=$(PAST_AW) $(COMBINED_FABRIC) +expect_stall=1"; \
	  echo "past_wready +test=$(PAST_W) $(COMBINED_FABRIC) +expect_stall=1"; \
	  echo "past_outstanding +test=$(PAST_OUTSTANDING) $(COMBINED_FABRIC) +expect_stall=1"; \
	} | sed 's/  */ /g; s/ *$$//' > $(CHECKS)/sustained.jobs
	@while read name plusargs; do rm -f $(CHECKS)/$$name.log; done < $(CHECKS)/sustained.jobs
	@xargs -P $(SUSTAINED_JOBS) -L 1 \
	  sh -c '$(call simulate,sustained_tb,$(SUSTAINED_FILES) +pll_lock_ns=200 "$$@",$(CHECKS)/$$0.log)' \
	  < $(CHECKS)/sustained.jobs || true
	@status=0; \
	while read name plusargs; do \
	  log=$(CHECKS)/$$name.log; \
	  figures=$$(grep -h -e '^FIGURE throughput' -e '^FIGURE ready_drops' -e '^FIGURE .*spare' \
	             -e '^FIGURE size_change_wait' $$log 2> /dev/null \
	             | awk '{ printf " %s %s", $$2, $$3 }'); \
	  if grep -q '^BENCH PASS' $$log 2> /dev/null; then \
	    echo "$$name:$$figures"; \
	  else \
	    echo "$$name:$$figures BENCH FAIL"; \
	    grep -h '^ERROR' $$log 2> /dev/null | head -n 3; \
	    status=1; \
	  fi; \
	done < $(CHECKS)/sustained.jobs; \
	exit $$status

# Runs of three frames of one size at the combined set, at every phase of
# the ready patterns against the frames: the patterns of the combined set
# repeat every 6 fabric edges, and those of the grade's set every 12. Runs
# that stall are the listed miss of the phases (signoff/pending).
PHASES           ?= 6
PHASE_FABRIC     ?= $(COMBINED_FABRIC)

bench-phases: SIM_THREADS = 1
bench-phases:
	@mkdir -p $(CHECKS)
	@for width in $(SWEEP_WIDTHS); do \
	  for run in $(SWEEP_RUNS); do \
	    phase=0; \
	    while [ $$phase -lt $(PHASES) ]; do \
	      echo "$$run.$$width.phase$$phase +test=$$run +in_w=$$width $(PHASE_FABRIC) +axi_phase=$$phase"; \
	      phase=$$(( phase + 1 )); \
	    done; \
	  done; \
	done | sed 's/  */ /g; s/ *$$//' > $(CHECKS)/phases.jobs
	@while read name plusargs; do rm -f $(CHECKS)/$$name.log; done < $(CHECKS)/phases.jobs
	@xargs -P $(SUSTAINED_JOBS) -L 1 \
	  sh -c '$(call simulate,sustained_tb,$(SUSTAINED_FILES) +pll_lock_ns=200 "$$@",$(CHECKS)/$$0.log)' \
	  < $(CHECKS)/phases.jobs || true
	@status=0; stalled=0; \
	while read name plusargs; do \
	  log=$(CHECKS)/$$name.log; \
	  if grep -q '^BENCH PASS' $$log 2> /dev/null; then continue; fi; \
	  figures=$$(grep -h -e '^FIGURE throughput' -e '^FIGURE ready_drops' -e '^FIGURE .*spare' $$log 2> /dev/null \
	             | awk '{ printf " %s %s", $$2, $$3 }'); \
	  longest=$$(sed -n 's/^note: longest s_axis_tready drop \([0-9]*\).*/ longest_drop \1/p' $$log 2> /dev/null); \
	  echo "$$name:$$figures$$longest BENCH FAIL"; \
	  grep -h '^ERROR' $$log 2> /dev/null | grep -v 's_axis_tready' | head -n 3; \
	  stalled=$$(( stalled + 1 )); status=1; \
	done < $(CHECKS)/phases.jobs; \
	echo "bench-phases: $$stalled of $$(wc -l < $(CHECKS)/phases.jobs) runs stalled or failed"; \
	exit $$status

# Runs of three frames of one size at the combined set with every image at
# the corner of its output grid, at every phase of the ready patterns and at
# several starts of the fabric clock. A case is given as angle.width.latency,
# with the angle plus2 or minus2 for the runs of +2 or -2 degrees at 0.70 and
# the response latency ahead of the set. There B is -1,601 and D is 1,601 in
# 1/65,536 pixel, both negated at -2 degrees, so the image meets the grid's
# corner at a u offset of 1,601 (rows - 1) at +2 degrees and at a v offset of
# 1,601 (width - 1) at -2 degrees. These runs stall within the set, which is
# the listed miss of the phases (signoff/pending). A run fails the target only
# if it ends without a verdict or with any error but the stall.
CORNER_CASES     ?= minus2.1728.27 minus2.1728.26 plus2.256.27 plus2.256.26
CORNER_ROWS      ?= 80

# +seed moves the fabric clock's start by 0.0173 ns a step, so these seeds
# spread it over about one core period
CORNER_SEEDS     ?= 1 15 28 42

bench-corners: SIM_THREADS = 1
bench-corners:
	@mkdir -p $(CHECKS)
	@for case in $(CORNER_CASES); do \
	  angle=$${case%%.*}; rest=$${case#*.}; width=$${rest%.*}; latency=$${rest#*.}; \
	  case $$angle in \
	    plus2)  offset_u=$$(( 1601 * ($(CORNER_ROWS) - 1) )); offset_v=0;; \
	    minus2) offset_u=0; offset_v=$$(( 1601 * (width - 1) ));; \
	    *)      echo "bench-corners: unknown angle in case $$case" >&2; exit 1;; \
	  esac; \
	  offsets=$$(awk -v u=$$offset_u -v v=$$offset_v 'function pixels(fixed, text) { \
	    text = sprintf("%.16f", fixed / 65536); sub(/0+$$/, "", text); sub(/\.$$/, "", text); return text } \
	    BEGIN { printf "+offset_u=%s +offset_v=%s", pixels(u), pixels(v) }'); \
	  for seed in $(CORNER_SEEDS); do \
	    phase=0; \
	    while [ $$phase -lt $(PHASES) ]; do \
	      echo "$$case.phase$$phase.seed$$seed +test=sustained_$$angle +in_w=$$width +rows=$(CORNER_ROWS) $$offsets \
	            +axi_b_latency=$$latency $(PHASE_FABRIC) +axi_phase=$$phase +seed=$$seed"; \
	      phase=$$(( phase + 1 )); \
	    done; \
	  done; \
	done > $(CHECKS)/corners.jobs
	@sed -i 's/  */ /g; s/ *$$//' $(CHECKS)/corners.jobs
	@test -s $(CHECKS)/corners.jobs || { echo "bench-corners: no runs"; exit 1; }
	@while read name plusargs; do rm -f $(CHECKS)/$$name.log; done < $(CHECKS)/corners.jobs
	@xargs -P $(SUSTAINED_JOBS) -L 1 \
	  sh -c '$(call simulate,sustained_tb,$(SUSTAINED_FILES) +pll_lock_ns=200 "$$@",$(CHECKS)/$$0.log)' \
	  < $(CHECKS)/corners.jobs || true
	@rm -f $(CHECKS)/corners.results; \
	while read name plusargs; do \
	  log=$(CHECKS)/$$name.log; \
	  errors=$$(sed -n 's/^summary: .*, \([0-9]*\) errors$$/\1/p' $$log 2> /dev/null); \
	  stalls=$$(grep -c '^ERROR .*: input stalled within the stated fabric conditions$$' $$log 2> /dev/null); \
	  drops=$$(sed -n 's/^FIGURE ready_drops //p' $$log 2> /dev/null); \
	  throughput=$$(sed -n 's/^FIGURE throughput_mpix_s //p' $$log 2> /dev/null); \
	  longest=$$(sed -n 's/^note: longest s_axis_tready drop \([0-9]*\).*/\1/p' $$log 2> /dev/null); \
	  drop_runs=$$(sed -n 's/^note: s_axis_tready dropped on [0-9]* cycles in \([0-9]*\) runs.*/\1/p' $$log 2> /dev/null); \
	  if [ -z "$$drops" ] || [ -z "$$throughput" ]; then verdict=fail; \
	  elif grep -q '^BENCH PASS' $$log && [ "$$errors" = 0 ] && [ "$$drops" = 0 ]; then verdict=pass; \
	  elif grep -q '^BENCH FAIL' $$log && [ "$$errors" = 1 ] && [ "$$stalls" = 1 ] && [ "$$drops" != 0 ] \
	       && [ -n "$$longest" ]; then \
	    verdict=stall; \
	  else verdict=fail; fi; \
	  echo "$$name $$verdict $${longest:-0} $${drops:--} $${drop_runs:-0} $${throughput:--}" >> $(CHECKS)/corners.results; \
	  case $$verdict in \
	    stall) echo "$$name: longest_drop $${longest:-0} ready_drops $$drops drop_runs $${drop_runs:-0}" \
	                "throughput_mpix_s $$throughput";; \
	    fail)  if grep -q -e '^BENCH PASS' -e '^BENCH FAIL' $$log 2> /dev/null; then echo "$$name: BENCH FAIL"; \
	           else echo "$$name: no verdict in $$log"; fi; \
	           grep -h '^ERROR' $$log 2> /dev/null | grep -v 'input stalled within' | head -n 3;; \
	  esac; \
	done < $(CHECKS)/corners.jobs
	@awk '{ split($$1, part, ".phase"); key = part[1]; \
	        if (!(key in runs)) order[++cases] = key; \
	        runs[key]++; \
	        if ($$2 == "stall") stalled[key]++; \
	        if ($$2 == "fail") failed[key]++; \
	        if ($$3 + 0 > longest[key]) longest[key] = $$3 + 0; \
	        if ($$4 + 0 > drops[key]) drops[key] = $$4 + 0; \
	        if ($$6 != "-") { \
	          if (!(key in low) || $$6 + 0 < low[key]) low[key] = $$6 + 0; \
	          if ($$6 + 0 > high[key]) high[key] = $$6 + 0; \
	        } } \
	      END { for (i = 1; i <= cases; i++) { key = order[i]; \
	        printf "%s: %d of %d runs stalled, %d failed, longest drop %d, most ready drops %d, throughput %s to %s\n", \
	          key, stalled[key], runs[key], failed[key], longest[key], drops[key], \
	          (key in low) ? low[key] : "-", (key in low) ? high[key] : "-" } }' $(CHECKS)/corners.results
	@stalled=$$(grep -c ' stall ' $(CHECKS)/corners.results); failed=$$(grep -c ' fail ' $(CHECKS)/corners.results); \
	echo "bench-corners: $$stalled of $$(wc -l < $(CHECKS)/corners.jobs) runs stalled, $$failed failed"; \
	[ $$failed -eq 0 ]

# A frame cut in its first row after its settings switch, behind a frame that
# leaves tile columns with two done slots. The bench watches the settings
# switch, so no beat of row 1 of the next frame may be taken before it.
CUT_FILES := $(MODEL_FILES) $(BENCH_DIR)/gdc_model_pkg.sv $(RTL_FILES) $(CELL_MODELS) $(BENCH_DIR)/gdc_tb_isp.sv \
             $(BENCH_DIR)/gdc_tb_axi_memory.sv $(BENCH_DIR)/gdc_tb_ahb_master.sv $(BENCH_DIR)/gdc_tb.sv $(TESTS_DIR)/cut_switch_tb.sv

bench-cut:
	@mkdir -p $(CHECKS)
	@$(call simulate,cut_switch_tb,$(CUT_FILES) +test=cut_switch +pll_lock_ns=200,$(CHECKS)/cut_switch.log); \
	grep -h -e '^note' -e '^ERROR' $(CHECKS)/cut_switch.log; \
	grep -q '^BENCH PASS' $(CHECKS)/cut_switch.log || { echo "cut_switch: BENCH FAIL"; exit 1; }

# SLVT share of the standard cells, and utilization for the record
check-shares: $(SHARES_DB)
	@mkdir -p $(CHECKS)
	FLOW_IN_DB=$(SHARES_DB) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	$(call layout,scripts/check_shares.tcl,$(CHECKS)/shares.log) \
	  || { grep -h -e '^FIGURE' -e 'check_shares: FAIL' $(CHECKS)/shares.log; exit 1; }
	@grep -h -e '^FIGURE' -e 'check_shares: passed' $(CHECKS)/shares.log

# Hold buffers of a routed database by endpoint class, mode and corner, each
# counted at the stage whose netlist first holds it
HOLD_DB        ?= $(FINAL).odb
HOLD_STAGES    ?= $(BUILD)/8_cts.v $(BUILD)/9_global_route.v $(BUILD)/11_eco.v

hold-buffers: $(HOLD_DB)
	@mkdir -p $(CHECKS)
	FLOW_IN_DB=$(HOLD_DB) HOLD_STAGES="$(HOLD_STAGES)" HOLD_POWER=$(CHECKS)/hold_buffers_power.json $(CORNERS) \
	$(call layout,scripts/hold_buffers.tcl,$(CHECKS)/hold_buffers.log) \
	  || { grep -h -e '^hold_buffers' -e '^Error' -e '^\[ERROR' $(CHECKS)/hold_buffers.log; exit 1; }
	@sed -n '/^hold_buffers: table/,/^hold_buffers: end/p' $(CHECKS)/hold_buffers.log

# The kit models the regular threshold flavour only. The other two flavours
# have the same functions, so their models are renamed copies, made at run
# time without the primitives that the copies share. The fill and tap cells
# of a routed netlist take the kit's empty models, renamed alike.
check-scan: $(BUILD)/6_global_place.odb
	@mkdir -p $(CHECKS)/cells
	for flavour in L SL; do \
	  awk '/^primitive/,/^endprimitive/ {next} {print}' $(KIT_VERILOG)/asap7sc7p5t_*_RVT_TT_*.v $(KIT_VERILOG)/empty.v \
	    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" > $(CHECKS)/cells/asap7sc7p5t_$$flavour.v; \
	done
	$(call simulate_gates,scan_shift_tb,$(MODEL_FILES) $(SCAN_NETLIST) $(TESTS_DIR)/scan_shift_tb.sv +chains=$(SCAN_CHAINS), \
	  $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*_RVT_TT_*.v) $(KIT_VERILOG)/empty.v $(CHECKS)/cells/asap7sc7p5t_L.v \
	  $(CHECKS)/cells/asap7sc7p5t_SL.v,$(CHECKS)/scan.log) \
	  || { grep -h -e '^chain' -e '^FIGURE' $(CHECKS)/scan.log; exit 1; }
	@grep -h '^FIGURE' $(CHECKS)/scan.log
	@grep -q '^CHECK PASS' $(CHECKS)/scan.log

# Insertion delay and register skew of each clock, one corner a session
check-clocks: $(CLOCKS_DB)
	@mkdir -p $(CHECKS)
	status=0; \
	for corner in slow fast; do \
	  FLOW_IN_DB=$(CLOCKS_DB) FLOW_IN_SPEF=$(CLOCKS_SPEF) FLOW_FAST_LIBS="$(FAST_LIBS)" CLOCK_CORNER=$$corner \
	  CLOCK_SKEW_LIMIT_PCT=$(CLOCK_SKEW_LIMIT_PCT) \
	  $(call layout,scripts/check_clocks.tcl,$(CHECKS)/clocks_$$corner.log) \
	    || { grep -h -e '^FIGURE' -e 'check_clocks: FAIL' -e '^\[ERROR' $(CHECKS)/clocks_$$corner.log; status=1; }; \
	done; \
	exit $$status
	@grep -h -e '^FIGURE' -e 'check_clocks: passed' $(CHECKS)/clocks_slow.log $(CHECKS)/clocks_fast.log

# Static drop on the PLL pair, from the voltage files of the sign-off run.
# The drop is solved at the typical corner, whose cells state the supply.
check-pll-drop:
	@mkdir -p $(CHECKS)
	python3 scripts/check_pll_drop.py $(SIGNOFF_OUT) --liberty $(firstword $(TYPICAL_LIBS)) \
	  --limit-pct $(PLL_DROP_LIMIT_PCT) > $(CHECKS)/pll_drop.log 2>&1 || { cat $(CHECKS)/pll_drop.log; exit 1; }
	@grep -h -e '^FIGURE' -e 'check_pll_drop: passed' $(CHECKS)/pll_drop.log

# Idle against full-load standard-cell power on the routed netlist
POWER_NETLIST  ?= $(FINAL).v
POWER_SPEF     ?= $(FINAL).spef
POWER_DB       ?= $(FINAL).odb
POWER_DIR      ?= $(CHECKS)/power
POWER_SCOPE    := power_window_tb.bench.dut
POWER_FILES    := $(MODEL_FILES) $(BENCH_DIR)/gdc_model_pkg.sv $(POWER_NETLIST) $(BENCH_DIR)/gdc_tb_isp.sv $(BENCH_DIR)/gdc_tb_axi_memory.sv \
                  $(BENCH_DIR)/gdc_tb_ahb_master.sv $(BENCH_DIR)/gdc_tb.sv $(TESTS_DIR)/power_window_tb.sv +pll_lock_ns=200
POWER_CELLS    := $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*_RVT_TT_*.v) $(KIT_VERILOG)/empty.v \
                  $(POWER_DIR)/cells/asap7sc7p5t_L.v $(POWER_DIR)/cells/asap7sc7p5t_SL.v

# Window of each test in ps, from the whole run's log
IDLE_WINDOW    = awk '$$2 == "idle_start_ns" {start = $$3 * 1000} $$2 == "idle_end_ns" {print start, $$3 * 1000}'
LOAD_WINDOW    = sed -n 's/^power_window: ended .* stream \([0-9]*\) ps to \([0-9]*\) ps.*/\1 \2/p'

# A test runs whole on the netlist for its window, then again with its
# activity recorded from the window's start and cut at the window's end.
# $(1) test, $(2) window command
define power_run
	$(call simulate_gates,power_window_tb,$(POWER_FILES) +test=$(1),$(POWER_CELLS),$(POWER_DIR)/$(1)_run.log) \
	  || { tail -5 $(POWER_DIR)/$(1)_run.log; echo "CHECK FAIL"; exit 1; }
	set -- $$($(2) $(POWER_DIR)/$(1)_run.log); \
	test $$# -eq 2 || { echo "check_power: no window in $(POWER_DIR)/$(1)_run.log"; echo "CHECK FAIL"; exit 1; }; \
	$(call simulate_activity,power_window_tb,$(POWER_FILES) +test=$(1) +window_end_ps=$$2,$(POWER_CELLS),$(POWER_SCOPE),$$1, \
	  $(POWER_DIR)/$(1).saif,$(POWER_DIR)/$(1)_window.log) \
	  || { tail -5 $(POWER_DIR)/$(1)_window.log; echo "CHECK FAIL"; exit 1; }
endef

# The filler cells of the routed netlist need the kit's empty models in the
# renamed copies too.
check-power: $(POWER_DB)
	@for file in $(POWER_NETLIST) $(POWER_SPEF); do \
	  test -f $$file || { echo "check_power: missing $$file"; echo "CHECK FAIL"; exit 1; }; \
	done
	@mkdir -p $(POWER_DIR)/cells
	@rm -f $(POWER_DIR)/*.log $(POWER_DIR)/*.saif $(POWER_DIR)/*.json $(POWER_DIR)/*.rpt
	for flavour in L SL; do \
	  awk '/^primitive/,/^endprimitive/ {next} {print}' $(KIT_VERILOG)/asap7sc7p5t_*_RVT_TT_*.v $(KIT_VERILOG)/empty.v \
	    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" > $(POWER_DIR)/cells/asap7sc7p5t_$$flavour.v; \
	done
	$(call power_run,idle,$(IDLE_WINDOW))
	$(call power_run,workload,$(LOAD_WINDOW))
	POWER_LIBS="$(TYPICAL_LIBS)" FLOW_IN_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_DIR=$(POWER_DIR) \
	POWER_SCOPE=$(POWER_SCOPE) IDLE_LIMIT_PCT=$(IDLE_LIMIT_PCT) \
	$(call layout,scripts/check_power.tcl,$(POWER_DIR)/power.log) \
	  || { grep -h -e '^check_power' -e '^FIGURE' -e '^\[ERROR' $(POWER_DIR)/power.log; echo "CHECK FAIL"; exit 1; }
	@grep -h -e '^check_power' -e '^FIGURE' -e '^CHECK' $(POWER_DIR)/power.log

# ----------------------------------------------------------------------------
# ECO 1
# ----------------------------------------------------------------------------

# ECO 1's patch of RTL and benches and the repairs are applied to a copy of
# the frozen sources, which is synthesized with the same script and settings
# into the reference netlist of the ECO level. The ECO script rewires spares
# of the gdc level's database and routes the touched nets alone.
ECO             := eco1
ECO_PATCH       := eco/$(ECO).patch
ECO_BUILD       := build/$(DESIGN)_$(ECO)
ECO_SRC         := $(ECO_BUILD)/src
ECO_RTL         := $(addprefix $(ECO_SRC)/,$(RTL_NAMES))
ECO_CONFIG      := signoff/$(DESIGN)_$(ECO).toml
ECO_SIGNOFF_OUT := build/signoff/$(DESIGN)_$(ECO)
ECO_FINAL       := $(ECO_BUILD)/12_final

.PHONY: level-views eco-source eco-synth eco-layout eco-gds eco-views eco-bench eco-bench-frozen eco-bench-sustained \
        eco-images eco-signoff ci-function-eco

# Patched copy, with a design description whose paths lead into it
$(eval $(call signature,eco_source,$(ECO_PATCH) $(REPAIR_PATCH) $(RTL_NAMES) $(wildcard tb/*.sv tb/*.f tests/*.sv) \
  design.json))
eco-source: $(ECO_BUILD)/design.json
$(ECO_BUILD)/design.json: $(STAMPS)/eco_source.sig
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb tests design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $(REPAIR_PATCH)
	$(call describe_copy,$@,$(ECO_SRC),$(ECO_SRC)/design.json)

# Version 2 without the repairs, ECO 1's patch alone, on which the repair
# tests of the version 2 levels must fail
V2_BUILD        := build/version2
V2_SRC          := $(V2_BUILD)/src
V2_RTL          := $(addprefix $(V2_SRC)/,$(RTL_NAMES))
V2_INPUTS       := $(ECO_PATCH) $(RTL_NAMES) $(wildcard tb/*.sv tb/*.f tests/*.sv) design.json

$(V2_BUILD)/stamps/v2_source.sig: $(V2_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(V2_INPUTS)) | cut -c1-64 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "signature: v2_source changed"; fi

$(V2_BUILD)/design.json: $(V2_BUILD)/stamps/v2_source.sig
	rm -rf $(V2_SRC) && mkdir -p $(V2_SRC)
	cp -r rtl tb tests design.json $(V2_SRC)/
	patch -d $(V2_SRC) -p1 --forward --no-backup-if-mismatch < $(ECO_PATCH)
	$(call describe_copy,$@,$(V2_SRC),$(V2_SRC)/design.json)

$(eval $(call signature,eco_synth,$(STAMPS)/eco_source.sig tools/synth.tcl $(SDC_ALL) $(SLOW_LIBS),$(TOP) $(DONT_USE) $(SCAN_FLOPS) $(SLOW_LIBS) $(SYNTH_SETTINGS)))
eco-synth: $(ECO_BUILD)/synth/$(TOP).v
$(ECO_BUILD)/synth/$(TOP).v: $(STAMPS)/eco_synth.sig $(ECO_BUILD)/design.json
	@rm -rf $(ECO_BUILD)/synth && mkdir -p $(ECO_BUILD)/synth
	printf '%s\n' $(ECO_RTL) > $(ECO_BUILD)/synth/files.f
	$(call synthesize,$(ECO_BUILD)/synth,$(ECO_BUILD)/synth/files.f,$(SDC_FUNC))
	@grep -E '^(cells|registers|area|worst slack)' $(ECO_BUILD)/synth/synth.log

# Spares rewired on the gdc level's database, written as the revision's
# final database, DEF, netlist and SPEF, with the list of rerouted nets
$(eval $(call signature,eco_layout,$(BUILD)/12_final.odb flow/eco1.tcl $(FLOW_ROUTE)))
eco-layout: $(ECO_FINAL).odb
$(ECO_FINAL).odb: $(STAMPS)/eco_layout.sig
	@mkdir -p $(ECO_BUILD)/reports
	FLOW_IN_DB=$(BUILD)/12_final.odb FLOW_NETLIST=$(BUILD)/synth/$(TOP).v FLOW_OUT=$(ECO_FINAL) \
	FLOW_REPORTS=$(ECO_BUILD)/reports $(CORNERS) $(call layout,flow/eco1.tcl,$(ECO_FINAL).log) \
	  || { grep -h -e '^eco1:' -e '^\[ERROR' -e '^Error' $(ECO_FINAL).log; exit 1; }
	@grep -E '^eco1: ' $(ECO_FINAL).log

$(eval $(call signature,eco_gds,$(ECO_FINAL).odb scripts/merge_gds.py $(CELL_GDS) $(LAYER_MAP) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(GDS_ABSTRACT)))
eco-gds: $(ECO_BUILD)/$(TOP).gds
$(ECO_BUILD)/$(TOP).gds: $(STAMPS)/eco_gds.sig
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(ECO_FINAL).def -rd tech_file=$(LAYER_MAP) \
	  -rd lef_files="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))" -rd gds_files="$(CELL_GDS)" \
	  -rd abstract_cells="$(GDS_ABSTRACT)" -rd out_file=$@ > $(ECO_BUILD)/gds.log 2>&1 \
	  || { tail -5 $(ECO_BUILD)/gds.log; exit 1; }
	@grep -h 'merge_gds:' $(ECO_BUILD)/gds.log

# Hand-off views of the revision, by the rules of the base level on the
# revision's database, in build/gdc_eco1/views/
eco-views: $(ECO_FINAL).odb
	$(MAKE) -o $(ECO_FINAL).odb level-views BUILD=$(ECO_BUILD)

# The event runs of the patch, each of which must pass on the revision, and
# on the frozen sources must fail but for the two whose events come from
# lane writes. The list is that of the ECO level's sign-off configuration.
EVENT_RUNS      := id:1 tuser_pair:1 cut_pair:2 mid_frame_pair:3 core_reset:4 fabric_reset:5 bank_conflict:1 \
                   slot_miss:1
EVENT_UNCHANGED := bank_conflict slot_miss
EVENT_BENCH     := $(ECO_SRC)/tests/event_tb.sv +pll_lock_ns=200
ECO_CHECKS      := $(ECO_BUILD)/checks

# $(1) log folder, $(2) files, $(3) runs that must pass, $(4) runs that must fail
define event_runs
	@mkdir -p $(1)
	@status=0; \
	for item in $(EVENT_RUNS); do \
	  test=$${item%%:*}; seed=$${item##*:}; log=$(1)/event_$$test.log; \
	  $(call simulate,event_tb,$(2) +test=$$test +seed=$$seed,$$log); \
	  if grep -q '^BENCH PASS' $$log; then result=pass; else result=fail; fi; \
	  if echo " $(3) " | grep -q " $$test "; then expected=pass; else expected=fail; fi; \
	  echo "event_tb $$test: $$result, expected $$expected"; \
	  test $$result = $$expected || { grep -h '^ERROR' $$log | head -n 3; status=1; }; \
	done; \
	exit $$status
endef

eco-bench: $(ECO_BUILD)/design.json
	$(call event_runs,$(ECO_CHECKS),$(MODEL_FILES) $(ECO_SRC)/tb/gdc_model_pkg.sv $(ECO_RTL) $(CELL_MODELS) \
	  $(ECO_SRC)/tb/gdc_tb_isp.sv $(ECO_SRC)/tb/gdc_tb_axi_memory.sv $(ECO_SRC)/tb/gdc_tb_ahb_master.sv \
	  $(EVENT_BENCH),$(foreach item,$(EVENT_RUNS),$(firstword $(subst :, ,$(item)))))

eco-bench-frozen: $(ECO_BUILD)/design.json
	$(call event_runs,$(ECO_CHECKS)/frozen,$(MODEL_FILES) tb/gdc_model_pkg.sv $(RTL_NAMES) $(CELL_MODELS) \
	  tb/gdc_tb_isp.sv tb/gdc_tb_axi_memory.sv tb/gdc_tb_ahb_master.sv $(EVENT_BENCH),$(EVENT_UNCHANGED))

# The sustained runs of the block on the revision's sources
eco-bench-sustained: $(ECO_BUILD)/design.json
	$(MAKE) bench-sustained RTL_FILES="$(ECO_RTL)" BENCH_DIR=$(ECO_SRC)/tb TESTS_DIR=$(ECO_SRC)/tests \
	  CHECKS=$(ECO_CHECKS)/sustained

# The revision's routed block by unit, with the spares that it rewired
eco-images: $(ECO_FINAL).odb
	klayout -zz -r scripts/layout_image.py -rd def_file=$(ECO_FINAL).def -rd lef_files="$(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd out_file=runs/layout_eco1.png -rd width=1000 -rd legend=1 > $(ECO_BUILD)/image_layout_eco1.log 2>&1 \
	  || { tail -5 $(ECO_BUILD)/image_layout_eco1.log; exit 1; }
	@grep -h '^layout_image:' $(ECO_BUILD)/image_layout_eco1.log

# The whole sign-off run of the revision, then the event runs and the
# project checks that apply to a metal change, on the revision's layout and
# patched sources
eco-signoff: eco-gds eco-views eco-synth
	status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) eco-bench eco-bench-frozen eco-repair-bench || status=1; \
	$(MAKE) -k check-reset check-latency check-scan check-clocks check-power check-pll-drop \
	  -o $(ECO_FINAL).odb -o $(BUILD)/6_global_place.odb CHECKS=$(ECO_CHECKS) CHECK_RTL="$(ECO_RTL)" \
	  BENCH_DIR=$(ECO_SRC)/tb \
	  TESTS_DIR=$(ECO_SRC)/tests SCAN_NETLIST=$(ECO_FINAL).v CLOCKS_DB=$(ECO_FINAL).odb \
	  CLOCKS_SPEF=$(ECO_FINAL).spef POWER_DB=$(ECO_FINAL).odb POWER_NETLIST=$(ECO_FINAL).v \
	  POWER_SPEF=$(ECO_FINAL).spef SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) || status=1; \
	exit $$status

# Lock, design description and bench of the revision, for CI
ci-function-eco: tools-installed $(ECO_BUILD)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff-function-eco

# The repair tests on the revision's copy, against version 2 without them
.PHONY: eco-repair-bench
eco-repair-bench: $(ECO_BUILD)/design.json $(V2_BUILD)/design.json
	$(MAKE) repair-bench REPAIR_SRC=$(ECO_SRC) PRIOR_RTL="$(V2_RTL)" PRIOR_BENCH=$(V2_SRC)/tb \
	  REPAIR_CHECKS=$(ECO_CHECKS)/repair

# ----------------------------------------------------------------------------
# The 1.2 GHz grade
# ----------------------------------------------------------------------------

# The grade is the version 2 function at a core clock of 1.2 GHz on the
# outline and pins of release 1.3. Its sources are the frozen RTL and benches
# with ECO 1's patch, the repairs and then the grade's own, applied to a
# copy. Its layout runs the stages above in build/gdc_1200 with the grade's
# constraints, its settings file and the signal pins of release 1.3's final
# DEF, through a second make with these variables.
GRADE           := gdc_1200
GRADE_PATCH     := eco/$(GRADE).patch
GRADE_BUILD     := build/$(GRADE)
GRADE_SRC       := $(GRADE_BUILD)/src
GRADE_RTL       := $(addprefix $(GRADE_SRC)/,$(RTL_NAMES))
GRADE_CONFIG    := signoff/$(GRADE).toml
GRADE_SDC_ALL   := constraints/$(GRADE)_func.sdc constraints/$(GRADE)_shift.sdc constraints/$(GRADE)_crossings.sdc \
                   constraints/gdc_clocks.sdc constraints/gdc_ports.sdc constraints/gdc_interfaces.sdc
GRADE_FINAL     := $(GRADE_BUILD)/12_final
GRADE_CHECKS    := $(GRADE_BUILD)/checks

GRADE_VARS       = DESIGN=$(GRADE) RTL_FILES="$(GRADE_RTL)" SDC_FUNC=constraints/$(GRADE)_func.sdc \
                   SDC_SHIFT=constraints/$(GRADE)_shift.sdc SDC_ALL="$(GRADE_SDC_ALL)" \
                   FLOW_GRADE_SETTINGS=flow/settings_$(GRADE).tcl FLOW_PIN_SOURCE=$(RELEASE_BUILD)/12_final.def \
                   POWER_SOURCES=$(POWER_SOURCES)

# Benches and tests of the grade's checks, from its patched copy
GRADE_CHECK_VARS = CHECK_RTL="$(GRADE_RTL)" BENCH_DIR=$(GRADE_SRC)/tb TESTS_DIR=$(GRADE_SRC)/tests

.PHONY: grade-source grade-gds grade-views grade-bench grade-signoff grade-images grade-bench-sustained grade-repair-bench \
        grade-bench-phases grade-bench-corners \
        ci-function-grade signoff-early-grade

# Patched copy, with a design description whose paths lead into it
$(eval $(call signature,grade_source,$(ECO_PATCH) $(REPAIR_PATCH) $(GRADE_PATCH) $(RTL_NAMES) \
  $(wildcard tb/*.sv tb/*.f tests/*.sv) \
  design.json))
grade-source: $(GRADE_BUILD)/design.json
$(GRADE_BUILD)/design.json: $(STAMPS)/grade_source.sig
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r rtl tb tests design.json $(GRADE_SRC)/
	patch -d $(GRADE_SRC) -p1 --forward --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(GRADE_SRC) -p1 --forward --no-backup-if-mismatch < $(REPAIR_PATCH)
	patch -d $(GRADE_SRC) -p1 --forward --no-backup-if-mismatch < $(GRADE_PATCH)
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  design["flow"]["sdc"] = [sys.argv[4]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(GRADE_SRC)/design.json $(GRADE_SRC) $@ constraints/$(GRADE)_func.sdc

# Synthesis at the grade's period to GDS, with the pins of release 1.3
grade-gds: $(GRADE_BUILD)/design.json $(RELEASE_BUILD)/12_final.def
	$(MAKE) gds $(GRADE_VARS)

grade-views: grade-gds
	$(MAKE) level-views $(GRADE_VARS)

# The grade's routed block by unit, with its spares
grade-images: $(GRADE_FINAL).def
	klayout -zz -r scripts/layout_image.py -rd def_file=$(GRADE_FINAL).def -rd lef_files="$(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd out_file=runs/layout_gdc_1200.png -rd width=1000 -rd legend=1 > $(GRADE_BUILD)/image_layout.log 2>&1 \
	  || { tail -5 $(GRADE_BUILD)/image_layout.log; exit 1; }
	@grep -h '^layout_image:' $(GRADE_BUILD)/image_layout.log

# The PLL reset run must pass on the grade and fail on ECO 1's copy, whose
# PLL pins hold 53/5 through reset. It runs at the model's own lock time.
GRADE_RESET_BENCH := $(GRADE_SRC)/tb/gdc_model_pkg.sv $(GRADE_SRC)/tb/gdc_tb_ahb_master.sv $(GRADE_SRC)/tests/pll_reset_tb.sv

grade-bench: $(GRADE_BUILD)/design.json $(ECO_BUILD)/design.json
	@mkdir -p $(GRADE_CHECKS)
	@status=0; \
	$(call simulate,pll_reset_tb,$(MODEL_FILES) $(GRADE_RTL) $(CELL_MODELS) $(GRADE_RESET_BENCH),$(GRADE_CHECKS)/pll_reset.log); \
	if grep -q '^BENCH PASS' $(GRADE_CHECKS)/pll_reset.log; then echo "pll_reset_tb on the grade: pass, expected pass"; \
	else echo "pll_reset_tb on the grade: fail, expected pass"; grep -h '^ERROR' $(GRADE_CHECKS)/pll_reset.log | head -n 3; status=1; fi; \
	$(call simulate,pll_reset_tb,$(MODEL_FILES) $(ECO_RTL) $(CELL_MODELS) $(GRADE_RESET_BENCH),$(GRADE_CHECKS)/pll_reset_eco1.log); \
	if grep -q '^BENCH PASS' $(GRADE_CHECKS)/pll_reset_eco1.log; then echo "pll_reset_tb on ECO 1: pass, expected fail"; status=1; \
	else echo "pll_reset_tb on ECO 1: fail, expected fail"; grep -h '^ERROR' $(GRADE_CHECKS)/pll_reset_eco1.log | head -n 1; fi; \
	exit $$status

# The sustained runs of the 1.06 GHz block on the grade's sources, with the
# grade's fabric set of the interface document (section 3) and the steps
# past it. The address share and the bursts in flight are those of the
# 1.06 GHz block, and so are their steps.
GRADE_COMBINED_FABRIC ?= +axi_b_latency=24 +axi_aw_period=3 +axi_aw_high=1 +axi_w_period=12 +axi_w_high=11 \
                         +axi_outstanding=6
GRADE_PAST_LATENCY    ?= sustained_minus2 +in_w=1856 +axi_b_latency=25
GRADE_PAST_W          ?= sustained_minus2 +in_w=1856 +axi_w_period=8 +axi_w_high=7

# The block's long-run set, with 1,792-pixel frames of 160 rows. At 1.2 GHz
# the drain needs more than every edge for 80-row frames of that width, so
# they run with an ideal slave and must stall.
GRADE_LONG_SIZES      ?= 2048.80 1792.160 2048.160 2048.320
GRADE_LONG_PAST       ?= 2048.80.combined 1792.80.ideal

grade-bench-sustained: $(GRADE_BUILD)/design.json
	$(MAKE) bench-sustained $(GRADE_VARS) $(GRADE_CHECK_VARS) CHECKS=$(GRADE_CHECKS)/sustained \
	  COMBINED_FABRIC="$(GRADE_COMBINED_FABRIC)" PAST_LATENCY="$(GRADE_PAST_LATENCY)" PAST_W="$(GRADE_PAST_W)" \
	  LONG_SIZES="$(GRADE_LONG_SIZES)" LONG_PAST="$(GRADE_LONG_PAST)"

# The repair tests on the grade's copy, at its PLL setting
grade-repair-bench: $(GRADE_BUILD)/design.json $(V2_BUILD)/design.json
	$(MAKE) repair-bench REPAIR_SRC=$(GRADE_SRC) PRIOR_RTL="$(V2_RTL)" PRIOR_BENCH=$(V2_SRC)/tb \
	  REPAIR_CHECKS=$(GRADE_CHECKS)/repair

# The phase runs on the grade's sources, with the grade's set
grade-bench-phases: $(GRADE_BUILD)/design.json
	$(MAKE) bench-phases $(GRADE_VARS) $(GRADE_CHECK_VARS) CHECKS=$(GRADE_CHECKS)/phases PHASES=12 \
	  PHASE_FABRIC="$(GRADE_COMBINED_FABRIC)"

# The corner runs on the grade's sources, with the grade's set
GRADE_CORNER_CASES ?= minus2.1728.24 minus2.1796.24 plus2.260.24

grade-bench-corners: $(GRADE_BUILD)/design.json
	$(MAKE) bench-corners $(GRADE_VARS) $(GRADE_CHECK_VARS) CHECKS=$(GRADE_CHECKS)/corners PHASES=12 \
	  PHASE_FABRIC="$(GRADE_COMBINED_FABRIC)" CORNER_CASES="$(GRADE_CORNER_CASES)"

# The whole sign-off run of the grade, the reset run, and the project checks
# on the grade's layout. The frozen table compares with the release 1.3
# database.
grade-signoff: grade-gds grade-views $(RELEASE_BUILD)/12_final.def
	status=0; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(GRADE) || status=1; \
	$(MAKE) grade-bench || status=1; \
	$(MAKE) grade-repair-bench || status=1; \
	$(MAKE) -k own-checks check-floorplan-final hold-buffers $(GRADE_VARS) $(GRADE_CHECK_VARS) \
	  SHARES_DB=$(GRADE_FINAL).odb SCAN_NETLIST=$(GRADE_FINAL).v IR_RESULTS=build/signoff/$(GRADE)/ir \
	  SIGNOFF_OUT=build/signoff/$(GRADE) || status=1; \
	exit $$status

# Lock, design description and bench of the grade, for CI
ci-function-grade: tools-installed $(GRADE_BUILD)/design.json
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff-function-grade

# The grade's constraints and taps on its placed DEF, for CI. CI builds no
# routed layout of release 1.3, whose pins the grade copies, so this
# placement takes the tool's own pins, in a folder of its own. The check
# judges neither pin places nor timing.
GRADE_CI_BUILD  := build/$(GRADE)_ci

signoff-early-grade: tools-installed $(GRADE_BUILD)/design.json
	$(MAKE) $(GRADE_CI_BUILD)/6_1_spares.odb $(GRADE_VARS) BUILD=$(GRADE_CI_BUILD) FLOW_PIN_SOURCE=
	signoff run $(GRADE_CONFIG) --early $(GRADE_CI_BUILD)/6_1_spares.def --out build/signoff-early-grade

# ----------------------------------------------------------------------------
# The compact derivative
# ----------------------------------------------------------------------------

# The derivative is the version 2 function at 1.06 GHz in the smaller slot of
# a second SoC. Its sources are ECO 1's patched copy with the repairs, made
# in its own folder and equal to ECO 1's copy file for file. Its layout runs
# the stages above in build/gdc_compact with the block's constraints, its
# settings file, and the pin order of release 1.3's final DEF on the new
# outline.
COMPACT         := gdc_compact
COMPACT_BUILD   := build/$(COMPACT)
COMPACT_SRC     := $(COMPACT_BUILD)/src
COMPACT_RTL     := $(addprefix $(COMPACT_SRC)/,$(RTL_NAMES))
COMPACT_CONFIG  := signoff/$(COMPACT).toml
COMPACT_FINAL   := $(COMPACT_BUILD)/12_final
COMPACT_CHECKS  := $(COMPACT_BUILD)/checks

COMPACT_VARS     = DESIGN=$(COMPACT) RTL_FILES="$(COMPACT_RTL)" FLOW_GRADE_SETTINGS=flow/settings_$(COMPACT).tcl \
                   FLOW_PIN_SOURCE=$(RELEASE_BUILD)/12_final.def FLOW_LEVEL_SCRIPTS=flow/pins_in_order.tcl
COMPACT_CHECK_VARS = CHECK_RTL="$(COMPACT_RTL)" BENCH_DIR=$(COMPACT_SRC)/tb TESTS_DIR=$(COMPACT_SRC)/tests

.PHONY: compact-source compact-gds compact-views compact-images compact-signoff compact-pins ci-function-compact \
        signoff-early-compact check-floorplan-slot compact-bench-sustained compact-bench-phases compact-repair-bench \
        compact-bench-corners

# Patched copy, with a design description whose paths lead into it, which
# must equal ECO 1's copy
$(eval $(call signature,compact_source,$(ECO_PATCH) $(REPAIR_PATCH) $(RTL_NAMES) $(wildcard tb/*.sv tb/*.f tests/*.sv) \
  design.json))
compact-source: $(COMPACT_BUILD)/design.json
$(COMPACT_BUILD)/design.json: $(STAMPS)/compact_source.sig $(ECO_BUILD)/design.json
	rm -rf $(COMPACT_SRC) && mkdir -p $(COMPACT_SRC)
	cp -r rtl tb tests design.json $(COMPACT_SRC)/
	patch -d $(COMPACT_SRC) -p1 --forward --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(COMPACT_SRC) -p1 --forward --no-backup-if-mismatch < $(REPAIR_PATCH)
	diff -r -q $(COMPACT_SRC) $(ECO_SRC) || { echo "compact-source: the copy differs from $(ECO_SRC)"; exit 1; }
	@echo "compact-source: $$(find $(COMPACT_SRC) -type f | wc -l) files, equal to $(ECO_SRC)"
	$(call describe_copy,$@,$(COMPACT_SRC),$(COMPACT_SRC)/design.json)

# The sustained runs of the 1.06 GHz block on the derivative's sources,
# which carry the repairs
compact-bench-sustained: $(COMPACT_BUILD)/design.json
	$(MAKE) bench-sustained RTL_FILES="$(COMPACT_RTL)" BENCH_DIR=$(COMPACT_SRC)/tb TESTS_DIR=$(COMPACT_SRC)/tests \
	  CHECKS=$(COMPACT_CHECKS)/sustained

# The repair tests on the derivative's copy, against version 2 without them
compact-repair-bench: $(COMPACT_BUILD)/design.json $(V2_BUILD)/design.json
	$(MAKE) repair-bench REPAIR_SRC=$(COMPACT_SRC) PRIOR_RTL="$(V2_RTL)" PRIOR_BENCH=$(V2_SRC)/tb \
	  REPAIR_CHECKS=$(COMPACT_CHECKS)/repair

# The phase runs on the derivative's sources
compact-bench-phases: $(COMPACT_BUILD)/design.json
	$(MAKE) bench-phases RTL_FILES="$(COMPACT_RTL)" BENCH_DIR=$(COMPACT_SRC)/tb TESTS_DIR=$(COMPACT_SRC)/tests \
	  CHECKS=$(COMPACT_CHECKS)/phases

# The corner runs on the derivative's sources
compact-bench-corners: $(COMPACT_BUILD)/design.json
	$(MAKE) bench-corners RTL_FILES="$(COMPACT_RTL)" BENCH_DIR=$(COMPACT_SRC)/tb TESTS_DIR=$(COMPACT_SRC)/tests \
	  CHECKS=$(COMPACT_CHECKS)/corners

# Synthesis to GDS on the new outline, with the pin order of release 1.3
compact-gds: $(COMPACT_BUILD)/design.json $(RELEASE_BUILD)/12_final.def
	$(MAKE) gds $(COMPACT_VARS)

compact-views: compact-gds
	$(MAKE) level-views $(COMPACT_VARS)

# The derivative's routed block by unit, with its spares
compact-images: $(COMPACT_FINAL).def
	klayout -zz -r scripts/layout_image.py -rd def_file=$(COMPACT_FINAL).def -rd lef_files="$(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd out_file=runs/layout_gdc_compact.png -rd width=1000 -rd legend=1 > $(COMPACT_BUILD)/image_layout.log 2>&1 \
	  || { tail -5 $(COMPACT_BUILD)/image_layout.log; exit 1; }
	@grep -h '^layout_image:' $(COMPACT_BUILD)/image_layout.log

# The whole sign-off run of the derivative and the project checks on its
# layout. The frozen table compares with the release 1.3 database.
compact-signoff: compact-gds compact-views $(RELEASE_BUILD)/12_final.def
	status=0; \
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(COMPACT) || status=1; \
	$(MAKE) compact-repair-bench || status=1; \
	$(MAKE) -k own-checks check-floorplan-final hold-buffers $(COMPACT_VARS) $(COMPACT_CHECK_VARS) \
	  SHARES_DB=$(COMPACT_FINAL).odb SCAN_NETLIST=$(COMPACT_FINAL).v IR_RESULTS=build/signoff/$(COMPACT)/ir \
	  SIGNOFF_OUT=build/signoff/$(COMPACT) || status=1; \
	exit $$status

# Pin tables of the derivative's integration notes
compact-pins: compact-views
	python3 scripts/pin_table.py $(COMPACT_BUILD)/views/$(TOP).lef --target compact-pins --out doc/pins_compact.rst

# Lock, design description and bench of the derivative, for CI
ci-function-compact: tools-installed $(COMPACT_BUILD)/design.json
	signoff run $(COMPACT_CONFIG) --only lock,design,bench --out build/signoff-function-compact

# The derivative's placement for CI, with the tool's own pins, since CI
# builds no routed layout of release 1.3: its constraints and taps by the
# early sign-off, and the floorplan rules with the slot
COMPACT_CI_BUILD := build/$(COMPACT)_ci

signoff-early-compact: tools-installed $(COMPACT_BUILD)/design.json
	$(MAKE) $(COMPACT_CI_BUILD)/6_1_spares.odb $(COMPACT_VARS) BUILD=$(COMPACT_CI_BUILD) FLOW_PIN_SOURCE=
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_CI_BUILD)/6_1_spares.def --out build/signoff-early-compact
	$(MAKE) check-floorplan $(COMPACT_VARS) BUILD=$(COMPACT_CI_BUILD) FLOW_PIN_SOURCE= -o $(COMPACT_CI_BUILD)/6_1_spares.odb

# The floorplan check with the derivative's slot on the block's placed
# layout, whose die lies outside the slot, must fail on the slot
check-floorplan-slot: $(PLACED).odb
	FLOW_IN_DB=$(PLACED).odb FLOW_GRADE_SETTINGS=flow/settings_$(COMPACT).tcl \
	$(call layout,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan_slot.log); \
	grep -h 'check_floorplan: FAIL .*slot' $(BUILD)/check_floorplan_slot.log \
	  || { echo "check-floorplan-slot: the check passed an outline outside the slot"; exit 1; }

# ----------------------------------------------------------------------------
# Repair tests
# ----------------------------------------------------------------------------

# Sources of a level's repaired copy, the gdc level's by default, and of the
# same function without the repairs, the frozen RTL by default. The tests
# stand in the repaired copy's tests folder and run unchanged on both.
REPAIR_SRC      ?= $(BASE_SRC)
REPAIR_RTL      ?= $(addprefix $(REPAIR_SRC)/,$(RTL_NAMES))
REPAIR_BENCH    ?= $(REPAIR_SRC)/tb
REPAIR_TESTS    ?= $(REPAIR_SRC)/tests
PRIOR_RTL       ?= $(RTL_NAMES)
PRIOR_BENCH     ?= tb
REPAIR_CHECKS   ?= $(BASE_BUILD)/checks/repair

# One test a fault: STATUS.BUSY against FRAME_COUNT (interface document,
# section 5), a frame cut in the cycle of its settings switch (section 2),
# and the AXI master after rst_n within a setup window (specification,
# section 5.2). Each must pass on the repaired copy and fail without the
# repairs.
REPAIR_RUNS     := busy_status_tb cut_at_switch_tb reset_capture_tb

# $(1) RTL, $(2) bench folder
repair_files     = $(MODEL_FILES) $(2)/gdc_model_pkg.sv $(1) $(CELL_MODELS) $(2)/gdc_tb_isp.sv \
                   $(2)/gdc_tb_axi_memory.sv $(2)/gdc_tb_ahb_master.sv

.PHONY: repair-bench

# A run without a verdict line counts as unmet, whatever was expected
repair-bench: $(BASE_BUILD)/design.json
	@mkdir -p $(REPAIR_CHECKS)
	@status=0; \
	for test in $(REPAIR_RUNS); do \
	  log=$(REPAIR_CHECKS)/$$test.log; \
	  $(call simulate,$$test,$(call repair_files,$(REPAIR_RTL),$(REPAIR_BENCH)) $(REPAIR_TESTS)/$$test.sv +pll_lock_ns=200,$$log); \
	  if grep -q '^BENCH PASS' $$log; then result=pass; elif grep -q '^BENCH FAIL' $$log; then result=fail; \
	  else result="no verdict"; fi; \
	  echo "$$test on the repaired copy: $$result, expected pass"; \
	  test "$$result" = pass || { grep -h '^ERROR' $$log | head -n 3; grep -q '^BENCH' $$log || tail -n 3 $$log; status=1; }; \
	  log=$(REPAIR_CHECKS)/$${test}_unrepaired.log; \
	  $(call simulate,$$test,$(call repair_files,$(PRIOR_RTL),$(PRIOR_BENCH)) $(REPAIR_TESTS)/$$test.sv +pll_lock_ns=200,$$log); \
	  if grep -q '^BENCH PASS' $$log; then result=pass; elif grep -q '^BENCH FAIL' $$log; then result=fail; \
	  else result="no verdict"; fi; \
	  echo "$$test without the repairs: $$result, expected fail"; \
	  if [ "$$result" = fail ]; then grep -h '^ERROR' $$log | head -n 1; \
	  else grep -q '^BENCH' $$log || tail -n 3 $$log; status=1; fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_OUT  ?= build/signoff/$(DESIGN)
SIGNOFF_JOBS ?= 8

# Extra options of the sign-off command, such as --record or --release
SIGNOFF_FLAGS ?=

# The whole sign-off run on the final layout, then the repair tests and the
# project checks on the same build, then the same for ECO 1, the 1.2 GHz grade
# and the derivative. The checks run whatever the verdict, and a miss of any
# fails the target.
signoff: gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) repair-bench || status=1; \
	$(MAKE) -k own-checks check-floorplan-final hold-buffers SHARES_DB=$(BUILD)/12_final.odb \
	  SCAN_NETLIST=$(BUILD)/12_final.v IR_RESULTS=$(SIGNOFF_OUT)/ir || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) grade-signoff || status=1; \
	$(MAKE) compact-signoff || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# $(1) picture in runs/, $(2) width in pixels, $(3) 1 with the legend
define layout_image
	klayout -zz -r scripts/layout_image.py -rd def_file=$(BUILD)/12_final.def -rd lef_files="$(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd out_file=runs/$(1).png -rd width=$(2) -rd legend=$(3) > $(BUILD)/image_$(1).log 2>&1 \
	  || { tail -5 $(BUILD)/image_$(1).log; exit 1; }
	@grep -h '^layout_image:' $(BUILD)/image_$(1).log
endef

# The grid of the early stages, then the routed block by unit with a small
# copy for the README
images: $(BUILD)/6_global_place.odb $(BUILD)/12_final.odb
	for stage in 1_floorplan 2_pdn 6_global_place $(notdir $(basename $(wildcard $(BUILD)/7_place.def))); do \
	  IMAGE_DEF=$(BUILD)/$$stage.def IMAGE_PNG=$(REPORTS)/$$stage.png IMAGE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl > $(BUILD)/image_$$stage.log 2>&1 || exit 1; \
	done
	$(call layout_image,layout_final,1000,1)
	$(call layout_image,layout_final_small,480,0)

# Standard-cell area by unit and floorplan region, placed and routed, from
# which a new outline's region budgets are derived
region-cells: $(BUILD)/7_place.odb $(BUILD)/12_final.odb
	for stage in 7_place 12_final; do \
	  FLOW_IN_DB=$(BUILD)/$$stage.odb $(call layout,scripts/region_cells.tcl,$(BUILD)/region_cells_$$stage.log) \
	    || { tail -5 $(BUILD)/region_cells_$$stage.log; exit 1; }; \
	  echo "$$stage:"; grep -h '^region_cells:' $(BUILD)/region_cells_$$stage.log; \
	done

# Drop map of VDD and VSS from the voltage files of a sign-off ir check
IR_RESULTS   ?= $(SIGNOFF_OUT)/ir

ir-map: $(BUILD)/12_final.odb
	klayout -zz -r scripts/ir_map.py -rd ir_dir=$(IR_RESULTS) -rd def_file=$(BUILD)/12_final.def \
	  -rd lef_files="$(MACRO_LEFS)" -rd out_file=runs/ir_drop_final.png -rd width=1000 > $(BUILD)/ir_map.log 2>&1 \
	  || { tail -5 $(BUILD)/ir_map.log; exit 1; }
	@grep -h '^ir_map:' $(BUILD)/ir_map.log

clean:
	rm -rf $(BUILD) $(RELEASE_BUILD) $(GDC_CI_BUILD) build/signoff-early
