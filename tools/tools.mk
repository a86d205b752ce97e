# Tool commands

SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 4
SIM_THREADS ?= 4
EQUIV_THREADS ?= 4

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(1)))]

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
$(if $(wildcard $(PLATFORM_DIR)/lib/NLDM),,$(error no ASAP7 platform under $(FLOW_HOME)))
slow_libs = $(foreach vt,$(1),$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SLOW_LIBS := $(call slow_libs,RVT LVT SLVT)

# synthesis settings
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN and the layout's
# scan step swaps it for SDFH. Clock gates are the RTL's own. Each run
# prints its share of each threshold, since the specification allows at
# most 25% SLVT cells.
SYNTH_EFFORT ?= medium
SYNTH_VT ?= RVT LVT SLVT
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# synthesize: top, output folder, SDC, sources, black boxes, macro Liberty, macro LEF, resets
define synthesize
	@echo "synthesis: $(1) into $(2)"
	@rm -rf $(2)/stages && mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_FILES='$(4)' \
	SYNTH_BLACKBOXES='$(5)' SYNTH_MACRO_LIBS='$(6)' SYNTH_MACRO_LEFS='$(7)' SYNTH_RESETS='$(8)' \
	SYNTH_THREADS='$(SYNTH_THREADS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_VT='$(SYNTH_VT)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_LIBS='$(call slow_libs,$(SYNTH_VT))' \
	gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; echo "synthesis of $(1) failed, see $(2)/synth.log"; exit 1; }
	@! grep -E "SDC-002|SDC-003" $(2)/synth.log || { echo "synthesis of $(1) could not apply its constraints"; rm -f $(2)/synth.v; exit 1; }
	@grep -E "^(cells|registers|area|worst slack|total negative slack) " $(2)/results.rpt
	@awk '$$NF ~ /_ASAP7_75t_/ { split($$NF, name, "_75t_"); count[name[2]] += $$1; total += $$1 } \
	    END { for (vt in count) printf "cells %s %d (%.1f%%)\n", vt, count[vt], 100 * count[vt] / total }' $(2)/cells.rpt | sort
endef

# reference for the equivalence check: top, output file, sources, black boxes, ports to leave out
define equivalence_reference
	@mkdir -p $(dir $(2))
	gatesyn ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$(4)) \
	    $(addprefix --remove-port ,$(5)) --threads $(EQUIV_THREADS) --findings $(2).findings -o $(2) $(3)
endef

# equivalence job: folder (real path), top, clocks, held inputs, stage hints
# The checker refuses inputs in its working folder and paths through links,
# so the job runs in the real folder with reference and netlist one below.
define equivalence_job
	@{ echo "input_paths:"; \
	   echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	   echo "  - ['net/net.v', 'ref/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(2)'"; \
	   echo "verilog_design2_top: '$(2)'"; \
	   echo "liberty_files: $(call yaml_list,$(SLOW_LIBS))"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: $(call yaml_list,$(3))"; \
	   echo "control_rule: off"; \
	   echo "constants: {$(4)}"; \
	   echo "hints: ['$(5)']"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: 1800"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
endef

# prove: folder (real path)
define prove_equivalent
	@echo "equivalence: $(1)"
	cd $(1) && eqcheck --config job.yaml > run.log 2>&1 || { tail -30 $(1)/run.log; echo "equivalence check failed in $(1)"; exit 1; }
	@tail -3 $(1)/run.log
endef

# a line that the simulator adds after the bench's own output
SIM_NOTE := ^poppy: 

# simulate one run: sources, bench top, seed, plusargs
simulate = poppy sim --threads $(SIM_THREADS) --top $(2) --seed $(3) $(1) $(4)

# simulate one run from a file list: list, bench top, seed, plusargs
simulate_list = poppy sim --threads $(SIM_THREADS) --top $(2) --seed $(3) -f $(1) $(4)

# simulate a netlist without delays: sources, bench top, seed, plusargs, include folder
simulate_netlist = poppy sim --threads $(SIM_THREADS) -nospecify +incdir+$(5) --top $(2) --seed $(3) $(1) $(4)

# layout stage: script, level, build folder, log
define layout_stage
	@echo "layout: $(2) $(notdir $(basename $(1)))"
	@mkdir -p $(3)
	LEVEL='$(2)' BUILD='$(3)' THREADS='$(LAYOUT_THREADS)' FLOW_HOOKS='$(CURDIR)/tools/hooks' \
	    laypnr -exit -no_init -no_splash -threads $(LAYOUT_THREADS) $(1) 2>&1 | tee $(4) \
	    || { echo "layout stage $(1) failed for $(2), see $(4)"; exit 1; }
endef

# write a netlist from a placed DEF: LEF files, DEF, netlist, ports to drop
# A dropped port leaves its net in place as an inner wire.
define netlist_from_def
	@mkdir -p $(dir $(3))
	printf '%s\n' \
	    'foreach lef {$(1)} { read_lef $$lef }' \
	    'read_def $(2)' \
	    'set block [ord::get_db_block]' \
	    'foreach bterm [$$block getBTerms] {' \
	    '    if {[lsearch -exact {$(4)} [regsub {\[.*} [$$bterm getName] {}]] >= 0} { odb::dbBTerm_destroy $$bterm }' \
	    '}' \
	    'write_verilog $(3)' > $(3).tcl
	laypnr -exit -no_init -no_splash $(3).tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
endef

VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
