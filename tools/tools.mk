# ----------------------------------------------------------------------------
# tools.mk    Command lines of synthesis, layout, equivalence, simulation
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Share by which the leakiest threshold twin of a cell counts as larger
SYNTH_LEAK_PRICE ?= 0.04

# What the signature of the synthesis stage holds beside its files
SYNTH_SETTINGS    = leak_price=$(SYNTH_LEAK_PRICE) async=$(ASYNC_INPUTS)

# $(1) output folder, $(2) file list, $(3) SDC
define synthesize
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(1) SYNTH_FILE_LIST=$(2) SYNTH_SDC=$(3) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(DONT_USE) $(SCAN_FLOPS)" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_ASYNC_INPUTS="$(ASYNC_INPUTS)" \
	gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Hold repair on global routes pads no end that already meets the hold
# margin. By default the router keeps slack in hand at such ends, which took
# about 700 of the buffers after global routing.
export FLOW_ROUTED_HOLD_OPTIONS := -hold_missed_only

# $(1) stage script, $(2) log
define layout
	laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1
endef

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

# The scan outputs, which stitching rewires, are compared by neither side
EQUIV_REMOVED ?= scan_out

# Clock cycles for which the resets are held, enough for every reset
# synchronizer and the registers behind it
EQUIV_RESET_CYCLES ?= 8

# Values that the RTL leaves unknown (reads past the end of an array, which
# the reference's findings list) may take any value in the netlist
EQUIV_GOLDEN_X ?= dont_care

# Wall-clock budget of one proof, seconds
EQUIV_BUDGET ?= 1200

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level below.
# $(1) check folder, $(2) candidate netlist, $(3) synthesis stages
define equivalence
	rm -rf $(1) && mkdir -p $(1)/reference $(1)/candidate $(1)/hints
	gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port $(EQUIV_REMOVED) \
	  --findings $(1)/reference/findings.txt -o $(1)/reference/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1
	perl -0pe 's/,\s*$(EQUIV_REMOVED)\s*\)/)/; s/^\s*output \[\d+:0\] $(EQUIV_REMOVED);\n//m' $(2) \
	  | grep -v -E '^\s*assign $(EQUIV_REMOVED)\[' > $(1)/candidate/$(TOP).v
	cp -r $(3)/. $(1)/hints/
	{ echo "input_paths:"; \
	  echo "  - ['reference/reference.v', 'reference/reference.v.boxes']"; \
	  echo "  - ['candidate/$(TOP).v', 'reference/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(EQUIV_GOLDEN_X)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(EQUIV_CLOCKS))]"; \
	  echo "reset: {$$(echo $(EQUIV_RESETS) | sed 's/[^ ]*/&: 0/g; s/ 0 / 0, /g')}"; \
	  echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'check.log'"; \
	} > $(1)/job.yaml
	cd $$(realpath $(1)) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep -h Verdict run.log; exit $$status; }
endef

space := $(subst ,, )
comma := ,

# ----------------------------------------------------------------------------
# Simulation of the project's own checks
# ----------------------------------------------------------------------------

SIM_THREADS ?= 4

# Four-state, from X. $(1) top, $(2) files and plusargs, $(3) log
define simulate
	poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps --top $(1) $(2) > $(3) 2>&1
endef

# Netlist with the kit's cell models, without their timing.
# $(1) top, $(2) files and plusargs, $(3) cell model files, $(4) log
define simulate_gates
	poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify --top $(1) \
	  $(foreach cells,$(3),-v $(cells)) $(2) > $(4) 2>&1
endef

# Netlist as above, writing the switching activity of one instance as SAIF
# from a start time to the end of the run. The simulator lists the nets of
# that instance, not the pins of the cells in it.
# $(1) top, $(2) files and plusargs, $(3) cell model files, $(4) instance
# path with dots, $(5) start in ps, $(6) SAIF, $(7) log
define simulate_activity
	poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify --top $(1) \
	  $(foreach cells,$(3),-v $(cells)) --activity $(6) --activity-scope $(4) --activity-from $(5) \
	  $(2) > $(7) 2>&1
endef

# ----------------------------------------------------------------------------
# Installed tools
# ----------------------------------------------------------------------------

TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

.PHONY: tools-installed
tools-installed:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool" >&2; exit 1; }; \
	done
