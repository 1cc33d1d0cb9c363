# ----------------------------------------------------------------------------
# Makefile    Build of gdc_top from RTL through placement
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

TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach tag,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_LEFS   := $(LEF_DIR)/fakeregfile_128x64.lef $(VIEWS_DIR)/pll_core.lef

# Kit's routing bars, and flops without a scan twin
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*

# Scan flops, swapped in after the floorplan
SCAN_FLOPS   := SDF*

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

RTL_FILES    := $(shell if [ -f rtl/files.f ]; then grep -v '^\s*\(\#\|//\|$$\)' rtl/files.f; \
                  else python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; fi)
SDC_FUNC     := constraints/gdc_func.sdc
SDC_SHIFT    := constraints/gdc_shift.sdc
ASYNC_INPUTS := rst_n fabric_rst_n
SDC_ALL      := $(SDC_FUNC) $(SDC_SHIFT) $(filter-out $(SDC_FUNC) $(SDC_SHIFT),$(wildcard constraints/*.sdc))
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
export FLOW_REPORTS      := $(REPORTS)

FLOW_COMMON  := flow/settings.tcl flow/load.tcl $(SDC_ALL) $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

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

# $(1) stage script, $(2) input database or empty, $(3) output base name
define stage
	@mkdir -p $(BUILD) $(REPORTS)
	FLOW_IN_DB=$(2) FLOW_NETLIST=$(BUILD)/synth/$(TOP).v FLOW_OUT=$(BUILD)/$(3) \
	$(call layout,$(1),$(BUILD)/$(3).log)
endef

.PHONY: all synth floorplan pdn scan_swap global_place_first scan_stitch global_place place ci ci-function \
        ci-flow ci-checks equivalence signoff-early check-floorplan images clean FORCE
FORCE:

all: place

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

$(eval $(call signature,place,$(BUILD)/6_global_place.odb flow/place.tcl $(FLOW_COMMON),$(DONT_USE)))
place: $(BUILD)/7_place.odb
$(BUILD)/7_place.odb: $(STAMPS)/place.sig
	$(call stage,flow/place.tcl,$(BUILD)/6_global_place.odb,7_place)
	@grep -E '^(worst slack|tns|place:)' $(BUILD)/7_place.log

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# The test command of the README: the function checks of sign-off, then the
# flow through global placement with its own checks
ci: ci-function ci-flow

# Lock, design description, every bench run and the mutants
ci-function: tools-installed
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff-function

CI_CHECKS ?= lock,design,bench,mutants

# The flow through global placement, its checks, the proof against the RTL,
# the early sign-off and the floorplan rules
ci-flow: ci-checks equivalence signoff-early check-floorplan

# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies, in both modes
ci-checks: $(BUILD)/6_global_place.odb
	FLOW_IN_DB=$(BUILD)/6_global_place.odb FLOW_SDC=$(SDC_FUNC) \
	$(call layout,flow/checks.tcl,$(BUILD)/checks_func.log) || { grep -h 'checks:' $(BUILD)/checks_func.log; exit 1; }
	FLOW_IN_DB=$(BUILD)/6_global_place.odb FLOW_SDC=$(SDC_SHIFT) \
	$(call layout,flow/checks.tcl,$(BUILD)/checks_shift.log) || { grep -h 'checks:' $(BUILD)/checks_shift.log; exit 1; }
	@grep -h 'checks: .* passed' $(BUILD)/checks_func.log $(BUILD)/checks_shift.log

equivalence: $(BUILD)/6_global_place.odb
	$(call equivalence,$(BUILD)/equivalence,$(BUILD)/6_global_place.v,$(BUILD)/synth/stages)

signoff-early: $(BUILD)/6_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/6_global_place.def --out build/signoff-early

check-floorplan: $(BUILD)/6_global_place.odb
	FLOW_IN_DB=$(BUILD)/6_global_place.odb \
	$(call layout,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan.log) \
	  || { grep -h 'check_floorplan:' $(BUILD)/check_floorplan.log; exit 1; }
	@grep -h 'check_floorplan: passed' $(BUILD)/check_floorplan.log

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

images: $(BUILD)/6_global_place.odb
	for stage in 1_floorplan 2_pdn 6_global_place $(notdir $(basename $(wildcard $(BUILD)/7_place.def))); do \
	  IMAGE_DEF=$(BUILD)/$$stage.def IMAGE_PNG=$(REPORTS)/$$stage.png IMAGE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl > $(BUILD)/image_$$stage.log 2>&1 || exit 1; \
	done

clean:
	rm -rf $(BUILD) build/signoff-early
