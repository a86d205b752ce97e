# Sitar-ORD build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

B := build
LEVELS := ord_port sitar_ord
SIGNOFF := signoff
SIGNOFF_CORES ?= 4
SIGNOFF_RUN = $(SIGNOFF) run -j $(SIGNOFF_CORES)

include tools/tools.mk

# read the design descriptions
json_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])); [value := value[key] for key in sys.argv[2:]]; print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2))

TOP_FILES := $(call json_field,design.json,files)
PORT_FILES := $(call json_field,designs/ord_port.json,files)
BENCH_TOP := $(call json_field,design.json,bench top)
BENCH_FILES := $(call json_field,design.json,bench files)
MODEL_FILES := model/fakeregfile_128x64.sv
$(if $(TOP_FILES),,$(error no RTL files read from design.json))
$(if $(PORT_FILES),,$(error no RTL files read from designs/ord_port.json))
$(if $(BENCH_TOP),,$(error no bench top read from design.json))

SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

ord_port_TOP := ord_port
ord_port_FILES := $(PORT_FILES)
ord_port_BOXES :=
ord_port_MACRO_LIBS :=
ord_port_MACRO_LEFS :=
ord_port_CLOCKS := core_clk lclk
ord_port_RESETS := core_rst_n lrst_n

sitar_ord_TOP := sitar_ord
sitar_ord_FILES := $(TOP_FILES)
sitar_ord_BOXES := ord_port
sitar_ord_MACRO_LIBS := $(SRAM_LIB)
sitar_ord_MACRO_LEFS := $(SRAM_LEF)
sitar_ord_CLOCKS := core_clk lclk0 lclk1 lclk2 lclk3 pclk
sitar_ord_RESETS := core_rst_n lrst0_n lrst1_n lrst2_n lrst3_n prst_n

.PHONY: all synth bench bench-verilator bench-four-state model early lock ci signoff versions clean FORCE
all: synth

# Each stage depends on a stamp that holds the hashes of its inputs and
# settings. The stamp is rewritten only when they change, so a stage is
# redone on new content and never on a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# synthesize each level
define synth_rules
$(B)/$(1)/synth/inputs.sha256: FORCE
	$$(call content_stamp,$($(1)_FILES) constraints/$(1)_func.sdc tools/synth.tcl $($(1)_MACRO_LIBS),$(1) $(SYNTH_EFFORT) $(SYNTH_VT) $(SYNTH_DONT_USE) $($(1)_BOXES))

$(B)/$(1)/synth/synth.v: $(B)/$(1)/synth/inputs.sha256
	$$(call synthesize,$($(1)_TOP),$(B)/$(1)/synth,constraints/$(1)_func.sdc,$($(1)_FILES),$($(1)_BOXES),$($(1)_MACRO_LIBS),$($(1)_MACRO_LEFS),$($(1)_RESETS))

.PHONY: synth-$(1)
synth-$(1): $(B)/$(1)/synth/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

synth: $(foreach level,$(LEVELS),synth-$(level))

# run the layout stages
# Each stage is flow/stage_NAME.tcl, run by the router with LEVEL and BUILD
# set. It reads the database of the stage before it from BUILD and leaves
# NAME.odb and NAME.def there. The floorplan reads the netlist in
# BUILD/../synth. The abstract of the partition is written from the stage
# that ABSTRACT_FROM names, the placed one for early work on the top.
PARTITION_VIEWS := $(B)/ord_port/layout/abstract/ord_port.lef $(B)/ord_port/layout/abstract/ord_port_slow.lib
ABSTRACT_FROM ?= place
export ABSTRACT_FROM

define layout_rules
$(B)/$(1)/layout/$(2).sha256: $(3) FORCE
	$$(call content_stamp,flow/stage_$(2).tcl $$(sort $$(wildcard flow/*.tcl flow/$(1)/*.tcl)) constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(3),$(1) $(2))

$(4): $(B)/$(1)/layout/$(2).sha256
	$$(call layout_stage,flow/stage_$(2).tcl,$(1),$(B)/$(1)/layout,$(B)/$(1)/layout/$(2).log)
	@test -s $$@ || { echo "stage $(2) of $(1) left no $$@"; exit 1; }

.PHONY: $(2)-$(1)
$(2)-$(1): $(4)
endef

LAYOUT_CHAIN := floorplan:synth/synth.v pdn:layout/floorplan.odb place:layout/pdn.odb \
    cts:layout/place.odb route:layout/cts.odb finish:layout/route.odb
layout_input = $(B)/$(1)/$(word 2,$(subst :, ,$(2))) $(if $(filter sitar_ord:floorplan,$(1):$(word 1,$(subst :, ,$(2)))),$(PARTITION_VIEWS))
$(foreach level,$(LEVELS),$(foreach link,$(LAYOUT_CHAIN), \
    $(eval $(call layout_rules,$(level),$(word 1,$(subst :, ,$(link))),$(call layout_input,$(level),$(link)),$(B)/$(level)/layout/$(word 1,$(subst :, ,$(link))).odb))))
$(eval $(call layout_rules,ord_port,abstract,$(B)/ord_port/layout/$(ABSTRACT_FROM).odb,$(word 1,$(PARTITION_VIEWS))))
$(word 2,$(PARTITION_VIEWS)): $(word 1,$(PARTITION_VIEWS))

# check the placed partition against the floorplan and scan targets
.PHONY: check-floorplan-ord_port
check-floorplan-ord_port: $(B)/ord_port/layout/place.odb
	$(call layout_stage,scripts/check_floorplan.tcl,ord_port,$(B)/ord_port/layout,$(B)/ord_port/layout/check_floorplan.log)

# prove the placed partition equal to its RTL
# Scan is held off and the scan outputs are taken off both sides, because
# the RTL ties them low and the layout stitches its chains into them.
EQUIV_DIR = $(realpath $(B))/ord_port/equivalence

$(B)/ord_port/equivalence/inputs.sha256: FORCE
	$(call content_stamp,$(PORT_FILES) $(B)/ord_port/layout/place.def,ord_port)

$(B)/ord_port/equivalence/inputs.sha256: $(B)/ord_port/layout/place.odb

$(B)/ord_port/equivalence/report.json: $(B)/ord_port/equivalence/inputs.sha256 $(B)/ord_port/synth/synth.v
	@rm -rf $(EQUIV_DIR)/ref $(EQUIV_DIR)/net $(EQUIV_DIR)/stages
	$(call equivalence_reference,ord_port,$(EQUIV_DIR)/ref/ref.v,$(PORT_FILES),,scan_out)
	$(call netlist_from_def,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef),$(B)/ord_port/layout/place.def,$(EQUIV_DIR)/net/net.v,scan_out)
	cp -r $(B)/ord_port/synth/stages $(EQUIV_DIR)/stages
	$(call equivalence_job,$(EQUIV_DIR),ord_port,$(ord_port_CLOCKS),scan_en: 0,stages)
	$(call prove_equivalent,$(EQUIV_DIR))

.PHONY: equivalence-ord_port
equivalence-ord_port: $(B)/ord_port/equivalence/report.json

# run the bench on RTL
BENCH_RUNS := $(B)/bench/runs.txt
CELL_MODELS := $(B)/bench/cells.sv
BENCH_SOURCES := $(CELL_MODELS) $(TOP_FILES) $(MODEL_FILES) $(BENCH_FILES)

$(BENCH_RUNS): design.json
	@mkdir -p $(@D)
	python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' > $@

# The kit's clock gate model is built on a primitive that neither simulator
# runs, so the bench gets a latch of its own with the same function.
$(CELL_MODELS):
	@mkdir -p $(@D)
	printf '%s\n' \
	    '`timescale 1ns/1ps' \
	    'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);' \
	    '  logic open_latch;' \
	    '  always_latch if (!CLK) open_latch = ENA | SE;' \
	    '  assign GCLK = CLK & open_latch;' \
	    'endmodule' > $@

# Each run counts when its last line is BENCH PASS, as the sign-off check
# reads it. Closing notes of the simulators themselves are passed over.
BENCH_NOTES := $(SIM_NOTE)|^- .*: Verilog .finish$$
define count_runs
	passed=0; failed=0; \
	while IFS= read -r run; do \
	    name=$$(echo "$$run" | sed -e 's/^+//' -e 's/ +/,/g' | tr -c 'A-Za-z0-9=,\n' '_'); \
	    log=$(1)/$$name.log; \
	    echo "bench $(2): $$run"; \
	    $(3) > $$log 2>&1 || true; \
	    if [ "$$(grep -v -E '$(BENCH_NOTES)' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|\\\$$error" $$log; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "  failed, see $$log"; \
	    fi; \
	done < $(BENCH_RUNS); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

bench-verilator: $(BENCH_RUNS) $(CELL_MODELS)
	@rm -rf $(B)/bench/verilator && mkdir -p $(B)/bench/verilator
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
	    -Mdir $(B)/bench/verilator/obj -o bench $(BENCH_SOURCES) > $(B)/bench/verilator/build.log 2>&1 \
	    || { tail -30 $(B)/bench/verilator/build.log; exit 1; }
	@$(call count_runs,$(B)/bench/verilator,verilator,$(B)/bench/verilator/obj/bench +verilator+quiet $$run +period_ns=1)

bench-four-state: $(BENCH_RUNS) $(CELL_MODELS)
	@rm -rf $(B)/bench/four-state && mkdir -p $(B)/bench/four-state
	@$(call count_runs,$(B)/bench/four-state,four-state,$(call simulate,$(BENCH_SOURCES),$(BENCH_TOP),1,$$run +period_ns=1))

bench: bench-verilator bench-four-state

# check the ordering models
model:
	scripts/run_models.sh

# sign off
lock:
	$(SIGNOFF) lock

early: synth
	$(SIGNOFF_RUN) signoff/ord_port.toml --early $(B)/ord_port/synth/synth.v
	$(SIGNOFF_RUN) signoff/sitar_ord.toml --early $(B)/sitar_ord/synth/synth.v

# The partition signs off first, because the top's check of levels reads its report.
signoff:
	$(MAKE) --no-print-directory ABSTRACT_FROM=finish finish-ord_port abstract-ord_port finish-sitar_ord
	$(SIGNOFF_RUN) signoff/ord_port.toml
	$(SIGNOFF_RUN) signoff/sitar_ord.toml

# run the landing checks
# Every step runs even after a failure, so that one landing shows all faults.
CI_STEPS := \
    "$(SIGNOFF_RUN) signoff/sitar_ord.toml --only lock,design,bench,mutants" \
    "$(SIGNOFF_RUN) signoff/ord_port.toml --only lock,design" \
    "$(MAKE) --no-print-directory synth" \
    "$(MAKE) --no-print-directory place-ord_port" \
    "$(MAKE) --no-print-directory equivalence-ord_port" \
    "$(SIGNOFF_RUN) signoff/ord_port.toml --early $(B)/ord_port/layout/place.def" \
    "$(SIGNOFF_RUN) signoff/sitar_ord.toml --early $(B)/sitar_ord/synth/synth.v" \
    "$(MAKE) --no-print-directory check-floorplan-ord_port"

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if bash -c "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

versions:
	@$(VERSIONS)

clean:
	rm -rf $(B)/ord_port $(B)/sitar_ord $(B)/bench

FORCE:
