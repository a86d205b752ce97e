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

# BENCH_DESIGN names the design whose RTL and bench the bench targets run.
BENCH_DESIGN ?= design.json
TOP_FILES := $(call json_field,design.json,files)
PORT_FILES := $(call json_field,designs/ord_port.json,files)
BENCH_RTL := $(call json_field,$(BENCH_DESIGN),files)
BENCH_TOP := $(call json_field,$(BENCH_DESIGN),bench top)
BENCH_FILES := $(call json_field,$(BENCH_DESIGN),bench files)
MODEL_FILES := model/fakeregfile_128x64.sv
$(if $(TOP_FILES),,$(error no RTL files read from design.json))
$(if $(PORT_FILES),,$(error no RTL files read from designs/ord_port.json))
$(if $(BENCH_TOP),,$(error no bench top read from $(BENCH_DESIGN)))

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
# that ABSTRACT_FROM names, the finished one unless the top is to start
# early from the placed one. The top streams the partition's GDS into its
# own.
PARTITION_VIEW_FILES := $(addprefix $(B)/ord_port/layout/abstract/ord_port,.lef _slow.lib _typical.lib _fast.lib \
    _slow.insertion _typical.insertion _fast.insertion)
ABSTRACT_FROM ?= finish
export ABSTRACT_FROM

# Where each release's layouts stand. The top's stages read the partition
# views that PARTITION_VIEWS names, and each stage of a release pins its
# own, since make hands a target's exports down to its prerequisites.
ECO_LAYOUT := $(B)/sitar_ord/eco
SPARES_PARTITION := $(B)/ord_port/spares
SPARES_TOP := $(B)/sitar_ord/spares
TRIAL := $(B)/sitar_ord/trial
SATURATE := $(B)/sitar_ord/saturate
PARTITION_VIEWS_1.0 := $(CURDIR)/$(B)/ord_port/layout/abstract
PARTITION_VIEWS_1.2 := $(CURDIR)/$(SPARES_PARTITION)/abstract

# A stage hashes its own script, the shared scripts, the level's files and
# the hooks that it reads, so that a new or edited later stage leaves the
# earlier ones standing.
STAGE_SETTINGS_floorplan := setup floorplan
STAGE_SETTINGS_pdn := setup pdn
STAGE_SETTINGS_place := setup clock
STAGE_SETTINGS_cts := setup clock
STAGE_SETTINGS_route := setup
STAGE_SETTINGS_finish := setup eco
STAGE_SETTINGS_abstract := setup
# A level's grade ECO goes into its own grade finish stage's hash alone.
STAGE_SCRIPTS_finish := flow/eco/threshold_swap.tcl flow/eco/clock_trim.tcl flow/eco/hold_swap.tcl flow/eco/hold_report.tcl
stage_inputs = flow/stage_$(2).tcl $(STAGE_SCRIPTS_$(2)) $(sort $(filter-out flow/stage_%,$(wildcard flow/*.tcl)) \
    $(wildcard $(foreach name,$(STAGE_SETTINGS_$(2)),flow/$(1)/$(name).tcl)) $(wildcard tools/hooks/$(2)*.tcl))

define layout_rules
$(B)/$(1)/layout/$(2).sha256: $(3) FORCE
	$$(call content_stamp,$(call stage_inputs,$(1),$(2)) constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(3),$(1) $(2))

$(4): export PARTITION_VIEWS := $(PARTITION_VIEWS_1.0)
$(4): $(B)/$(1)/layout/$(2).sha256
	$$(call layout_stage,flow/stage_$(2).tcl,$(1),$(B)/$(1)/layout,$(B)/$(1)/layout/$(2).log)
	@test -s $$@ || { echo "stage $(2) of $(1) left no $$@"; exit 1; }

.PHONY: $(2)-$(1)
$(2)-$(1): $(4)
endef

LAYOUT_CHAIN := floorplan:synth/synth.v pdn:layout/floorplan.odb place:layout/pdn.odb \
    cts:layout/place.odb route:layout/cts.odb finish:layout/route.odb
layout_input = $(B)/$(1)/$(word 2,$(subst :, ,$(2))) \
    $(if $(filter sitar_ord:floorplan,$(1):$(word 1,$(subst :, ,$(2)))),$(PARTITION_VIEW_FILES)) \
    $(if $(filter sitar_ord:finish,$(1):$(word 1,$(subst :, ,$(2)))),$(B)/ord_port/layout/finish.gds)
$(foreach level,$(LEVELS),$(foreach link,$(LAYOUT_CHAIN), \
    $(eval $(call layout_rules,$(level),$(word 1,$(subst :, ,$(link))),$(call layout_input,$(level),$(link)),$(B)/$(level)/layout/$(word 1,$(subst :, ,$(link))).odb))))
$(eval $(call layout_rules,ord_port,abstract,$(B)/ord_port/layout/$(ABSTRACT_FROM).odb,$(word 1,$(PARTITION_VIEW_FILES))))
# The 1.0 partition's views come from the stage that the command line
# names, even where a later release's target that reaches them through its
# prerequisites sets ABSTRACT_FROM to a stage of its own.
$(word 1,$(PARTITION_VIEW_FILES)): override ABSTRACT_FROM := $(ABSTRACT_FROM)
$(wordlist 2,$(words $(PARTITION_VIEW_FILES)),$(PARTITION_VIEW_FILES)): $(word 1,$(PARTITION_VIEW_FILES))
$(B)/ord_port/layout/finish.gds: $(B)/ord_port/layout/finish.odb

# The finished layout of each level. Release 1.2 adds spare islands to
# the 1.0 partition and to the 1.1 top. RELEASE=1.1 names the lane hold
# ECO on the 1.0 layouts, and RELEASE=1.0 the 1.0 layouts. Each release's
# views go to a folder of their own. A check with CHECK_STAGE=finish reads
# these, and the top's checks read the partition's views that
# PARTITION_VIEWS names.
RELEASE ?= 1.5
ifeq ($(RELEASE),1.0)
finished_layout_ord_port := $(B)/ord_port/layout
finished_stage_ord_port := finish
views_ord_port := $(B)/ord_port/views-1.0
finished_layout_sitar_ord := $(B)/sitar_ord/layout
finished_stage_sitar_ord := finish
views_sitar_ord := $(B)/sitar_ord/views-1.0
PARTITION_VIEWS := $(PARTITION_VIEWS_1.0)
SIGNOFF_PARTITION := signoff/ord_port.toml
SIGNOFF_TOP := signoff/sitar_ord.toml
else ifeq ($(RELEASE),1.1)
finished_layout_ord_port := $(B)/ord_port/layout
finished_stage_ord_port := finish
views_ord_port := $(B)/ord_port/views-1.0
finished_layout_sitar_ord := $(ECO_LAYOUT)
finished_stage_sitar_ord := lane_hold
views_sitar_ord := $(B)/sitar_ord/views-1.1
PARTITION_VIEWS := $(PARTITION_VIEWS_1.0)
SIGNOFF_PARTITION := signoff/ord_port.toml
SIGNOFF_TOP := signoff/sitar_ord_lane_hold.toml
else ifeq ($(RELEASE),1.2)
finished_layout_ord_port := $(SPARES_PARTITION)
finished_stage_ord_port := spares
views_ord_port := $(B)/ord_port/views
finished_layout_sitar_ord := $(SPARES_TOP)
finished_stage_sitar_ord := spares
views_sitar_ord := $(B)/sitar_ord/views-1.2
PARTITION_VIEWS := $(PARTITION_VIEWS_1.2)
SIGNOFF_PARTITION := signoff/ord_port_spares.toml
SIGNOFF_TOP := signoff/sitar_ord_spares.toml
else ifeq ($(RELEASE),1.3)
finished_layout_ord_port := $(SPARES_PARTITION)
finished_stage_ord_port := spares
views_ord_port := $(B)/ord_port/views
finished_layout_sitar_ord := $(SATURATE)
finished_stage_sitar_ord := saturate
views_sitar_ord := $(B)/sitar_ord/views
PARTITION_VIEWS := $(PARTITION_VIEWS_1.2)
SIGNOFF_PARTITION := signoff/ord_port_spares.toml
SIGNOFF_TOP := signoff/sitar_ord_saturate.toml
else ifeq ($(RELEASE),1.5)
finished_layout_ord_port := $(B)/ord_port/grade
finished_stage_ord_port := spares
views_ord_port := $(B)/ord_port/views-1.5
finished_layout_sitar_ord := $(B)/sitar_ord/grade
finished_stage_sitar_ord := spares
views_sitar_ord := $(B)/sitar_ord/views-1.5
PARTITION_VIEWS := $(CURDIR)/$(B)/ord_port/grade/abstract
SIGNOFF_PARTITION := signoff/ord_port_handshake.toml
SIGNOFF_TOP := signoff/sitar_ord_handshake.toml
else ifeq ($(RELEASE),1.4)
$(error release 1.4 builds from commit 516720a, since its layouts start from the 1.3 netlists)
else
$(error RELEASE is 1.0, 1.1, 1.2, 1.3 or 1.5, not $(RELEASE))
endif
export PARTITION_VIEWS

# The partition's netlist is that of the 1.5 copy for 1.5, else 1.0's.
ECO15 := $(B)/eco-1.5
release_port_synth := $(if $(filter 1.5,$(RELEASE)),$(ECO15)/ord_port,$(B)/ord_port)/synth/synth.v

check_layout = $(if $(filter finish,$(2)),$(finished_layout_$(1)),$(if $(filter trial,$(2)),$(TRIAL),$(if $(grade_suffix),$(finished_layout_$(1)),$(B)/$(1)/layout)))
check_stage = $(if $(filter finish,$(2)),$(finished_stage_$(1)),$(2))

# Release 1.5 lays both levels out anew at the 1.05 GHz grade, with every
# stage in the finished layout's folder. Its checks read the grade's
# settings over each level's own, which name the grade's functional
# constraints, and write to folders of their own.
grade_suffix := $(if $(filter 1.5,$(RELEASE)),-1.5)
mode_sdc = constraints/$(1)_$(if $(grade_suffix),$(if $(filter func,$(2)),grade_))$(2).sdc

# The top's views for the chip are written from its finished layout.
TOP_VIEWS := $(addprefix $(B)/sitar_ord/layout/abstract/sitar_ord,.lef _slow.lib _typical.lib _fast.lib \
    _slow.insertion _typical.insertion _fast.insertion)
$(eval $(call layout_rules,sitar_ord,abstract,$(B)/sitar_ord/layout/finish.odb,$(word 1,$(TOP_VIEWS))))
$(wordlist 2,$(words $(TOP_VIEWS)),$(TOP_VIEWS)): $(word 1,$(TOP_VIEWS))

ECO_VIEWS := $(addprefix $(ECO_LAYOUT)/abstract/sitar_ord,.lef _slow.lib _typical.lib _fast.lib \
    _slow.insertion _typical.insertion _fast.insertion)

$(ECO_LAYOUT)/abstract.sha256: $(ECO_LAYOUT)/lane_hold.odb FORCE
	$(call content_stamp,$(call stage_inputs,sitar_ord,abstract) constraints/sitar_ord_func.sdc \
	    constraints/sitar_ord_shift.sdc $(ECO_LAYOUT)/lane_hold.odb,sitar_ord abstract lane_hold)

# The ECO top's views come from its own stage, even where the command line
# names the stage of the partition's.
$(word 1,$(ECO_VIEWS)): override ABSTRACT_FROM := lane_hold
$(word 1,$(ECO_VIEWS)): export PARTITION_VIEWS := $(PARTITION_VIEWS_1.0)
$(word 1,$(ECO_VIEWS)): $(ECO_LAYOUT)/abstract.sha256
	$(call layout_stage,flow/stage_abstract.tcl,sitar_ord,$(ECO_LAYOUT),$(ECO_LAYOUT)/abstract.log)
	@test -s $@ || { echo "the abstract of the ECO top left no $@"; exit 1; }
$(wordlist 2,$(words $(ECO_VIEWS)),$(ECO_VIEWS)): $(word 1,$(ECO_VIEWS))

# build the hand-off views of both levels
# Each level's folder holds its GDS, LEF and netlist, the Liberty and SPEF
# of each corner, the constraints of each mode, the scan chains and the pin
# order of each edge, and the mean clock insertion behind each clock pin
# at each corner, all from the finished layout. The kit has one set of
# extraction rules, so the three SPEF files carry the same wires. Each is
# the one that its corner's Liberty view was timed on.
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
view_files = $(addprefix $(views_$(1))/$(1),.gds .lef .v _scan_chains.txt _pins.txt \
    $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef _$(corner).insertion) $(foreach mode,$(VIEW_MODES),_$(mode).sdc) \
    $(if $(filter 1.2 1.3 1.5,$(RELEASE)),_spares.txt))

ifneq ($(filter views check-views%,$(MAKECMDGOALS)),)
ifneq ($(ABSTRACT_FROM),finish)
$(error the hand-off views come from the finished layouts, so ABSTRACT_FROM must be finish)
endif
endif

define copy_view
	@mkdir -p $(@D)
	@test -s $(1) || { echo "views: $(1) is missing or empty"; exit 1; }
	cp $(1) $@
endef

define view_corner_rules
$(views_$(1))/$(1)_$(2).lib: $(finished_layout_$(1))/abstract/$(1)_$(2).lib
	$$(call copy_view,$$<)

$(views_$(1))/$(1)_$(2).spef: $(finished_layout_$(1))/abstract/$(1).lef
	$$(call copy_view,$(finished_layout_$(1))/abstract_$(2).spef)

$(views_$(1))/$(1)_$(2).insertion: $(finished_layout_$(1))/abstract/$(1)_$(2).insertion
	$$(call copy_view,$$<)
endef

define view_mode_rules
$(views_$(1))/$(1)_$(2).sdc: export STAGE := $(finished_stage_$(1))
$(views_$(1))/$(1)_$(2).sdc: export MODE := $(2)
$(views_$(1))/$(1)_$(2).sdc: export OUT := $(views_$(1))
$(views_$(1))/$(1)_$(2).sdc: $(finished_layout_$(1))/$(finished_stage_$(1)).odb $(call mode_sdc,$(1),$(2)) scripts/handoff_sdc.tcl
	$$(call layout_stage,scripts/handoff_sdc.tcl,$(1),$(finished_layout_$(1)),$(finished_layout_$(1))/reports/views_$(2)_sdc.log)
endef

define view_rules
$(views_$(1))/$(1).gds: $(finished_layout_$(1))/$(finished_stage_$(1)).odb
	$$(call copy_view,$(finished_layout_$(1))/$(finished_stage_$(1)).gds)

$(views_$(1))/$(1).v: $(finished_layout_$(1))/$(finished_stage_$(1)).odb
	$$(call copy_view,$(finished_layout_$(1))/$(finished_stage_$(1)).v)

$(views_$(1))/$(1).lef: $(finished_layout_$(1))/abstract/$(1).lef
	$$(call copy_view,$$<)

$(views_$(1))/$(1)_spares.txt: $(finished_layout_$(1))/$(finished_stage_$(1)).odb
	$$(call copy_view,$(finished_layout_$(1))/spares_list.txt)

$(views_$(1))/$(1)_pins.txt: export STAGE := $(finished_stage_$(1))
$(views_$(1))/$(1)_pins.txt: export OUT := $(views_$(1))
$(views_$(1))/$(1)_pins.txt: $(finished_layout_$(1))/$(finished_stage_$(1)).odb scripts/pin_order.tcl
	$$(call layout_stage,scripts/pin_order.tcl,$(1),$(finished_layout_$(1)),$(finished_layout_$(1))/reports/views_pins.log)

$(views_$(1))/$(1)_scan_chains.txt: export STAGE := $(finished_stage_$(1))
$(views_$(1))/$(1)_scan_chains.txt: export OUT := $(views_$(1))
$(views_$(1))/$(1)_scan_chains.txt: export PARTITION_SCAN_CHAINS := $(views_ord_port)/ord_port_scan_chains.txt
$(views_$(1))/$(1)_scan_chains.txt: $(finished_layout_$(1))/$(finished_stage_$(1)).odb scripts/scan_chains.tcl
	$$(call layout_stage,scripts/scan_chains.tcl,$(1),$(finished_layout_$(1)),$(finished_layout_$(1))/reports/views_scan_chains.log)
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))) \
    $(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner_rules,$(level),$(corner)))) \
    $(foreach mode,$(VIEW_MODES),$(eval $(call view_mode_rules,$(level),$(mode)))))

# The top's chains run through the partition's.
$(views_sitar_ord)/sitar_ord_scan_chains.txt: $(views_ord_port)/ord_port_scan_chains.txt

.PHONY: views
views: $(foreach level,$(LEVELS),$(call view_files,$(level)))
	@for folder in $(foreach level,$(LEVELS),$(views_$(level))); do echo "views in $$folder:"; ls -l $$folder; done

# compare the top's Liberty views with its layout at each corner
# Each corner's view is timed against the top's netlist and SPEF, with the
# partitions and SRAMs as their views. LIBERTY_UNDER_TEST names another
# Liberty file of the top for that corner.
VIEW_CHECK := $(views_sitar_ord)-check
LIBERTY_UNDER_TEST ?=
export LIBERTY_UNDER_TEST

.PHONY: check-views check-views-bad $(addprefix check-views-,$(VIEW_CORNERS))
check-views:
	@$(MAKE) --no-print-directory views
	@$(MAKE) --no-print-directory -k $(addprefix check-views-,$(VIEW_CORNERS)) \
	    $(if $(grade_suffix),$(addprefix check-views-ord_port-,$(VIEW_CORNERS)))

define view_check_rules
check-views-$(1): export CORNER := $(1)
check-views-$(1): export VIEWS := $(CURDIR)/$(views_sitar_ord)
check-views-$(1): export VIEWS_PARTITION := $(CURDIR)/$(views_ord_port)
check-views-$(1): export OUT := $(VIEW_CHECK)$(if $(LIBERTY_UNDER_TEST),/edited)
check-views-$(1):
	@mkdir -p $$(OUT)
	$$(call layout_stage,scripts/check_view_arcs.tcl,sitar_ord,$(B)/sitar_ord/layout,$$(OUT)/check_$(1).log)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_check_rules,$(corner))))

# The partition of release 1.5 is laid out anew, so its views are timed
# against its own layout too, in place of the comparison with 1.0's views.
PARTITION_VIEW_CHECK := $(views_ord_port)-check
define partition_view_check_rules
.PHONY: check-views-ord_port-$(1)
check-views-ord_port-$(1): export CORNER := $(1)
check-views-ord_port-$(1): export VIEWS := $(CURDIR)/$(views_ord_port)
check-views-ord_port-$(1): export OUT := $(PARTITION_VIEW_CHECK)
check-views-ord_port-$(1):
	@mkdir -p $$(OUT)
	$$(call layout_stage,scripts/check_view_arcs.tcl,ord_port,$(B)/ord_port/$(if $(grade_suffix),grade,layout),$$(OUT)/check_$(1).log)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call partition_view_check_rules,$(corner))))

# Compare a copy of the slow view with one setup table scaled by a fifth.
# It must fail on that arc.
check-views-bad:
	@$(MAKE) --no-print-directory views
	@mkdir -p $(VIEW_CHECK)/edited
	tclsh tests/cases/liberty_scale_arc.tcl $(views_sitar_ord)/sitar_ord_slow.lib $(VIEW_CHECK)/edited/sitar_ord_slow.lib
	@if LIBERTY_UNDER_TEST=$(CURDIR)/$(VIEW_CHECK)/edited/sitar_ord_slow.lib \
	    $(MAKE) --no-print-directory check-views-slow > $(VIEW_CHECK)/bad.log 2>&1; then \
	    echo "the view check passed a view with a scaled setup table"; exit 1; \
	elif grep -q '^view arcs slow: FAIL setup rise apb_paddr\[0\] pclk,' $(VIEW_CHECK)/bad.log; then \
	    grep '^view arcs slow: FAIL' $(VIEW_CHECK)/bad.log; \
	    echo "the view check failed on the scaled setup table, as it must"; \
	else \
	    tail -20 $(VIEW_CHECK)/bad.log; \
	    echo "the view check failed on the scaled setup table for another reason"; exit 1; \
	fi

# check the placed partition against the floorplan and scan targets
.PHONY: check-floorplan-ord_port
# Release 1.5 checks the partition placed at the grade, with its settings.
PLACED_PARTITION := $(B)/ord_port/$(if $(filter 1.5,$(RELEASE)),grade,layout)
ifeq ($(RELEASE),1.5)
check-floorplan-ord_port: private export GRADE_SETTINGS := $(CURDIR)/flow/ord_port/grade.tcl
endif
check-floorplan-ord_port: $(PLACED_PARTITION)/place.odb
	$(call layout_stage,scripts/check_floorplan.tcl,ord_port,$(PLACED_PARTITION),$(PLACED_PARTITION)/check_floorplan.log)

# measure the slack on both sides of the planned offset groups
.PHONY: offset-slack-sitar_ord
offset-slack-sitar_ord: $(B)/sitar_ord/layout/place.odb
	$(call layout_stage,scripts/offset_slack.tcl,sitar_ord,$(B)/sitar_ord/layout,$(B)/sitar_ord/layout/offset_slack.log)

# analyse the planned offset groups of the top at a stage with a tree
# OFFSET_STAGE names the stage: cts, route or finish. A build made with
# SRAM_OFFSET or SCOREBOARD_OFFSET set needs them set here too. With
# RELEASE=1.5 every stage is the grade's.
OFFSET_STAGE ?= finish
offset_layout_of = $(if $(grade_suffix),$(finished_layout_sitar_ord),$(or $(offset_layout_$(1)),$(B)/sitar_ord/layout))
offset_layout = $(call offset_layout_of,$(OFFSET_STAGE))
offset_layout_lane_hold := $(ECO_LAYOUT)
offset_layout_spares := $(SPARES_TOP)
offset_layout_trial := $(TRIAL)
offset_layout_saturate := $(SATURATE)

.PHONY: offset-analysis-sitar_ord offset-analysis-bad-sitar_ord clock-picture-sitar_ord
offset-analysis-sitar_ord: export STAGE := $(OFFSET_STAGE)
offset-analysis-sitar_ord: export PARTITION_VIEWS := $(if $(grade_suffix),$(PARTITION_VIEWS),$(if $(filter spares trial saturate,$(OFFSET_STAGE)),$(PARTITION_VIEWS_1.2),$(PARTITION_VIEWS_1.0)))
offset-analysis-sitar_ord: $(offset_layout)/$(OFFSET_STAGE).odb
	$(call layout_stage,scripts/offset_analysis.tcl,sitar_ord,$(offset_layout),$(offset_layout)/offset_analysis_$(OFFSET_STAGE).log)

# Run the analysis on the placed top, which has no clock tree. It must
# fail on that.
OFFSET_BAD_LOG := $(call offset_layout_of,place)/offset_analysis_bad.log

offset-analysis-bad-sitar_ord: $(call offset_layout_of,place)/place.odb
	@if $(MAKE) --no-print-directory offset-analysis-sitar_ord OFFSET_STAGE=place \
	    > $(OFFSET_BAD_LOG) 2>&1; then \
	    echo "the offset analysis passed a top without a clock tree"; exit 1; \
	elif grep -q 'has no clock tree' $(OFFSET_BAD_LOG); then \
	    grep 'has no clock tree' $(OFFSET_BAD_LOG); \
	    echo "the offset analysis failed on the placed top, as it must"; \
	else \
	    tail -20 $(OFFSET_BAD_LOG); \
	    echo "the offset analysis failed on the placed top for another reason"; exit 1; \
	fi

# draw both finished layouts, the ECO top, its patch, the spare islands of
# both levels and the top's clock tree into doc/images
.PHONY: pictures eco-picture
pictures: $(B)/ord_port/layout/finish.odb $(B)/sitar_ord/layout/finish.odb $(ECO_LAYOUT)/lane_hold.odb \
    $(SPARES_PARTITION)/spares.odb $(SPARES_TOP)/spares.odb $(SATURATE)/saturate.odb
	for level in $(LEVELS); do \
	    LEVEL=$$level BUILD='$(B)/'$$level/layout PICTURE_STAGE=finish QT_QPA_PLATFORM=offscreen \
	        openroad -exit -no_init -no_splash flow/picture.tcl; \
	done
	LEVEL=sitar_ord BUILD='$(ECO_LAYOUT)' PICTURE_STAGE=lane_hold QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash flow/picture.tcl
	$(MAKE) --no-print-directory PICTURE=$(CURDIR)/doc/images/sitar_ord_lane_hold_patch.png eco-picture
	for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory PICTURE=$(CURDIR)/doc/images/$${level}_spares.png spares-picture-$$level; \
	done
	$(MAKE) --no-print-directory OFFSET_STAGE=finish PICTURE=$(CURDIR)/doc/images/sitar_ord_clock.png clock-picture-sitar_ord
	$(MAKE) --no-print-directory PICTURE=$(CURDIR)/doc/images/sitar_ord_saturate.png saturate-picture

# draw both levels of the grade with their spare islands, and the grade
# top's clock tree with the offset groups marked
.PHONY: grade-pictures
grade-pictures: $(B)/ord_port/grade/spares.odb $(B)/sitar_ord/grade/spares.odb
	LEVEL=ord_port BUILD='$(GRADE_ord_port)' PICTURE_STAGE=spares PICTURE=$(CURDIR)/doc/images/ord_port_grade.png \
	    GRADE_SETTINGS=$(CURDIR)/flow/ord_port/grade.tcl QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash flow/picture.tcl
	LEVEL=sitar_ord BUILD='$(GRADE_sitar_ord)' PICTURE_STAGE=spares PICTURE=$(CURDIR)/doc/images/sitar_ord_grade.png \
	    GRADE_SETTINGS=$(CURDIR)/flow/sitar_ord/grade.tcl PARTITION_VIEWS='$(PARTITION_VIEWS_1.5)' QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash flow/picture.tcl
	LEVEL=sitar_ord BUILD='$(GRADE_sitar_ord)' PICTURE_STAGE=spares PICTURE=$(CURDIR)/doc/images/sitar_ord_grade_clock.png \
	    GRADE_SETTINGS=$(CURDIR)/flow/sitar_ord/grade.tcl PARTITION_VIEWS='$(PARTITION_VIEWS_1.5)' QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash scripts/clock_picture.tcl

# draw a level's spare islands
.PHONY: spares-picture-ord_port spares-picture-sitar_ord
spares-picture-ord_port: $(SPARES_PARTITION)/spares.odb
	LEVEL=ord_port BUILD='$(SPARES_PARTITION)' QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash scripts/spares_picture.tcl

spares-picture-sitar_ord: $(SPARES_TOP)/spares.odb
	LEVEL=sitar_ord BUILD='$(SPARES_TOP)' PARTITION_VIEWS='$(PARTITION_VIEWS_1.2)' QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash scripts/spares_picture.tcl

# draw the 1.3 top around its claimed spares
.PHONY: saturate-picture
saturate-picture: PICTURE ?= $(CURDIR)/doc/images/sitar_ord_saturate.png
saturate-picture: $(SATURATE)/saturate.odb
	LEVEL=sitar_ord BUILD='$(SATURATE)' PARTITION_VIEWS='$(PARTITION_VIEWS_1.2)' PICTURE='$(PICTURE)' QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash scripts/saturate_picture.tcl

# draw the ECO top with its patch and repair buffers marked
eco-picture: $(ECO_LAYOUT)/lane_hold.odb
	LEVEL=sitar_ord BUILD='$(ECO_LAYOUT)' QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash scripts/eco_picture.tcl

# draw the top's clock tree with the offset groups marked
# The renderer reads the stage's DEF and draws highlights only in its own
# window, which runs offscreen.
clock-picture-sitar_ord: $(B)/sitar_ord/layout/$(OFFSET_STAGE).odb
	LEVEL=sitar_ord BUILD='$(B)/sitar_ord/layout' PICTURE_STAGE='$(OFFSET_STAGE)' QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash scripts/clock_picture.tcl

# Run the same check with a pin plan that puts the link bus on the north
# edge. It must fail on the pin sides, which shows that it reads them.
.PHONY: check-floorplan-bad-ord_port
check-floorplan-bad-ord_port: $(PLACED_PARTITION)/place.odb
	@if CHECK_SETTINGS=$(CURDIR)/tests/cases/floorplan_link_north.tcl \
	    $(MAKE) --no-print-directory check-floorplan-ord_port > $(PLACED_PARTITION)/check_floorplan_bad.log 2>&1; then \
	    echo "the floorplan check passed a pin plan with the link bus on the north edge"; exit 1; \
	elif grep -q '^check pin_sides: FAIL' $(PLACED_PARTITION)/check_floorplan_bad.log; then \
	    echo "the floorplan check failed on the pin sides of the bad pin plan, as it must"; \
	else \
	    tail -20 $(PLACED_PARTITION)/check_floorplan_bad.log; \
	    echo "the floorplan check failed on the bad pin plan for another reason"; exit 1; \
	fi

# prove the placed partition equal to its RTL
# Scan is held off and the scan outputs are taken off both sides, because
# the RTL ties them low and the layout stitches its chains into them.
EQUIV_DIR = $(realpath $(B))/ord_port/equivalence

# Release 1.5's partition is proved against the RTL of its copy.
EQUIV_PORT_FILES = $(if $(filter 1.5,$(RELEASE)),$(ECO15_FILES_ord_port),$(PORT_FILES))
EQUIV_SYNTH := $(dir $(release_port_synth))

$(B)/ord_port/equivalence/inputs.sha256: FORCE
	$(call content_stamp,$(EQUIV_PORT_FILES) $(PLACED_PARTITION)/place.def,ord_port)

$(B)/ord_port/equivalence/inputs.sha256: $(PLACED_PARTITION)/place.odb

$(B)/ord_port/equivalence/report.json: $(B)/ord_port/equivalence/inputs.sha256 $(release_port_synth)
	@rm -rf $(EQUIV_DIR)/ref $(EQUIV_DIR)/net $(EQUIV_DIR)/stages
	$(call equivalence_reference,ord_port,$(EQUIV_DIR)/ref/ref.v,$(EQUIV_PORT_FILES),,scan_out)
	$(call netlist_from_def,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef),$(PLACED_PARTITION)/place.def,$(EQUIV_DIR)/net/net.v,scan_out)
	cp -r $(EQUIV_SYNTH)stages $(EQUIV_DIR)/stages
	$(call equivalence_job,$(EQUIV_DIR),ord_port,$(ord_port_CLOCKS),scan_en: 0,stages)
	$(call prove_equivalent,$(EQUIV_DIR))

.PHONY: equivalence-ord_port
equivalence-ord_port: $(B)/ord_port/equivalence/report.json

# run the bench on RTL
BENCH_DIR ?= $(B)/bench
BENCH_RUNS := $(BENCH_DIR)/runs.txt
CELL_MODELS := $(B)/bench/cells.sv
BENCH_SOURCES := $(CELL_MODELS) $(BENCH_RTL) $(MODEL_FILES) $(BENCH_FILES)

# Each run gets the period of the bench design's first clock, as sign-off gives it.
BENCH_PERIOD_NS := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(BENCH_DESIGN))
$(if $(BENCH_PERIOD_NS),,$(error no clock period read from $(BENCH_DESIGN)))

$(BENCH_RUNS): $(BENCH_DESIGN)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; [print(run) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $< > $@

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
	@rm -rf $(BENCH_DIR)/verilator && mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
	    -Mdir $(BENCH_DIR)/verilator/obj -o bench $(BENCH_SOURCES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	    || { tail -30 $(BENCH_DIR)/verilator/build.log; exit 1; }
	@$(call count_runs,$(BENCH_DIR)/verilator,verilator,$(BENCH_DIR)/verilator/obj/bench +verilator+quiet $$run +period_ns=$(BENCH_PERIOD_NS))

bench-four-state: $(BENCH_RUNS) $(CELL_MODELS)
	@rm -rf $(BENCH_DIR)/four-state && mkdir -p $(BENCH_DIR)/four-state
	@$(call count_runs,$(BENCH_DIR)/four-state,four-state,$(call simulate,$(BENCH_SOURCES),$(BENCH_TOP),1,$$run +period_ns=$(BENCH_PERIOD_NS)))

bench: bench-verilator bench-four-state

# apply the release 1.1 change to a copy of the RTL, model and bench
# The patches in eco/ apply in this order to a copy in build/eco/src,
# which eco/design.json describes, so the release 1.0 files stay as they
# are and still rebuild the 1.0 layout.
ECO := $(B)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/lane_hold_rtl.patch eco/lane_hold_bench.patch
ECO_DESIGN := eco/design.json

$(ECO)/source.sha256: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv)),eco source)

$(ECO_SRC)/applied: $(ECO)/source.sha256
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	touch $@

.PHONY: eco-source eco-bench
eco-source: $(ECO_SRC)/applied

eco-bench: eco-source
	$(MAKE) --no-print-directory BENCH_DESIGN=$(ECO_DESIGN) BENCH_DIR=$(ECO)/bench bench

# synthesize the patched top
# Its netlist is the reference of the ECO's equivalence check and names the
# registers that the ECO adds to the 1.0 layout.
ECO_TOP_FILES := $(call json_field,$(ECO_DESIGN),files)

$(ECO)/synth/inputs.sha256: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$(ECO_TOP_FILES) constraints/sitar_ord_func.sdc tools/synth.tcl $(SRAM_LIB),sitar_ord $(SYNTH_EFFORT) $(SYNTH_VT) $(SYNTH_DONT_USE) ord_port)

$(ECO)/synth/synth.v: $(ECO)/synth/inputs.sha256
	$(call synthesize,sitar_ord,$(ECO)/synth,constraints/sitar_ord_func.sdc,$(ECO_TOP_FILES),ord_port,$(SRAM_LIB),$(SRAM_LEF),$(sitar_ord_RESETS))

.PHONY: eco-synth
eco-synth: $(ECO)/synth/synth.v

# apply the release 1.3 change to a copy of its own
# The saturating miss counts follow the lane hold patches in build/eco-1.3,
# which eco/design-1.3.json describes, so that the 1.1 copy, its synthesis
# and the layouts built from it stay exactly as they were.
ECO13 := $(B)/eco-1.3
ECO13_SRC := $(ECO13)/src
ECO13_PATCHES := $(ECO_PATCHES) eco/miss_saturate_rtl.patch eco/miss_saturate_bench.patch
ECO13_DESIGN := eco/design-1.3.json

$(ECO13)/source.sha256: FORCE
	$(call content_stamp,$(ECO13_PATCHES) $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/unit/*)),eco 1.3 source)

$(ECO13_SRC)/applied: $(ECO13)/source.sha256
	@rm -rf $(ECO13_SRC) && mkdir -p $(ECO13_SRC)
	cp -r rtl model tb $(ECO13_SRC)/
	for patch in $(ECO13_PATCHES); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO13_SRC) < $$patch; done
	touch $@

.PHONY: eco13-source eco13-bench eco13-synth
eco13-source: $(ECO13_SRC)/applied

eco13-bench: eco13-source
	$(MAKE) --no-print-directory BENCH_DESIGN=$(ECO13_DESIGN) BENCH_DIR=$(ECO13)/bench bench

ECO13_TOP_FILES := $(call json_field,$(ECO13_DESIGN),files)

$(ECO13)/synth/inputs.sha256: $(ECO13_SRC)/applied FORCE
	$(call content_stamp,$(ECO13_TOP_FILES) constraints/sitar_ord_func.sdc tools/synth.tcl $(SRAM_LIB),sitar_ord $(SYNTH_EFFORT) $(SYNTH_VT) $(SYNTH_DONT_USE) ord_port)

$(ECO13)/synth/synth.v: $(ECO13)/synth/inputs.sha256
	$(call synthesize,sitar_ord,$(ECO13)/synth,constraints/sitar_ord_func.sdc,$(ECO13_TOP_FILES),ord_port,$(SRAM_LIB),$(SRAM_LEF),$(sitar_ord_RESETS))

eco13-synth: $(ECO13)/synth/synth.v

# apply the release 1.4 bench change to a copy of its own
# The grade runs release 1.3's RTL. Its one patch lets the bench take the
# link period apart from the core period, since the grade's core_clk is
# faster than the links. The copy goes to build/eco-1.4, which
# eco/design-1.4.json describes, so the 1.3 copy stays as it was.
ECO14 := $(B)/eco-1.4
ECO14_SRC := $(ECO14)/src
ECO14_PATCHES := $(ECO13_PATCHES) eco/grade_bench.patch
ECO14_DESIGN := eco/design-1.4.json

$(ECO14)/source.sha256: FORCE
	$(call content_stamp,$(ECO14_PATCHES) $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/unit/*)),eco 1.4 source)

$(ECO14_SRC)/applied: $(ECO14)/source.sha256
	@rm -rf $(ECO14_SRC) && mkdir -p $(ECO14_SRC)
	cp -r rtl model tb $(ECO14_SRC)/
	for patch in $(ECO14_PATCHES); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO14_SRC) < $$patch; done
	touch $@

.PHONY: eco14-source eco14-bench
eco14-source: $(ECO14_SRC)/applied

eco14-bench: eco14-source
	$(MAKE) --no-print-directory BENCH_DESIGN=$(ECO14_DESIGN) BENCH_DIR=$(ECO14)/bench bench

# apply the release 1.5 change to a copy of its own
# The link readies and the APB answer drop at once on reset. The patch
# follows those of 1.4 in build/eco-1.5, which eco/design-1.5.json and
# designs/ord_port_1.5.json describe, and both levels are synthesized
# from it.
ECO15_SRC := $(ECO15)/src
ECO15_PATCHES := $(ECO14_PATCHES) eco/reset_handshake_rtl.patch
ECO15_DESIGN := eco/design-1.5.json
ECO15_PORT_DESIGN := designs/ord_port_1.5.json

$(ECO15)/source.sha256: FORCE
	$(call content_stamp,$(ECO15_PATCHES) $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/unit/*)),eco 1.5 source)

$(ECO15_SRC)/applied: $(ECO15)/source.sha256
	@rm -rf $(ECO15_SRC) && mkdir -p $(ECO15_SRC)
	cp -r rtl model tb $(ECO15_SRC)/
	for patch in $(ECO15_PATCHES); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO15_SRC) < $$patch; done
	touch $@

.PHONY: eco15-source eco15-bench eco15-synth
eco15-source: $(ECO15_SRC)/applied

eco15-bench: eco15-source
	$(MAKE) --no-print-directory BENCH_DESIGN=$(ECO15_DESIGN) BENCH_DIR=$(ECO15)/bench bench

# synthesize both levels of the copy
ECO15_FILES_sitar_ord := $(call json_field,$(ECO15_DESIGN),files)
ECO15_FILES_ord_port := $(call json_field,$(ECO15_PORT_DESIGN),files)
$(if $(ECO15_FILES_ord_port),,$(error no RTL files read from $(ECO15_PORT_DESIGN)))

define eco15_synth_rules
$(ECO15)/$(1)/synth/inputs.sha256: $(ECO15_SRC)/applied FORCE
	$$(call content_stamp,$(ECO15_FILES_$(1)) constraints/$(1)_func.sdc tools/synth.tcl $($(1)_MACRO_LIBS),$(1) $(SYNTH_EFFORT) $(SYNTH_VT) $(SYNTH_DONT_USE) $($(1)_BOXES))

$(ECO15)/$(1)/synth/synth.v: $(ECO15)/$(1)/synth/inputs.sha256
	$$(call synthesize,$($(1)_TOP),$(ECO15)/$(1)/synth,constraints/$(1)_func.sdc,$(ECO15_FILES_$(1)),$($(1)_BOXES),$($(1)_MACRO_LIBS),$($(1)_MACRO_LEFS),$($(1)_RESETS))
endef
$(foreach level,$(LEVELS),$(eval $(call eco15_synth_rules,$(level))))

eco15-synth: $(foreach level,$(LEVELS),$(ECO15)/$(level)/synth/synth.v)

# run the reset handshake bench on RTL
# It counts every transfer that completes inside a link, core or APB reset,
# at the grade's clocks. RESET_TAKE_SOURCE names the copy whose RTL it
# runs, the 1.5 copy unless named. A run passes when its last line is
# BENCH PASS and no line reads BENCH FAIL.
RESET_TAKE_RUNS := "+test=link_reset +seed=1" "+test=core_reset +seed=2" "+test=apb_reset +seed=3"
RESET_TAKE_SOURCE ?= $(ECO15_SRC)
RESET_TAKE_DIR = $(B)/reset-take/$(notdir $(patsubst %/src,%,$(RESET_TAKE_SOURCE)))
RESET_TAKE_CLOCKS := +period_ns=0.952 +link_period_ns=0.9997

.PHONY: reset-take reset-take-bad
reset-take: $(CELL_MODELS) $(RESET_TAKE_SOURCE)/applied
	@rm -rf $(RESET_TAKE_DIR) && mkdir -p $(RESET_TAKE_DIR)
	@passed=0; failed=0; \
	for run in $(RESET_TAKE_RUNS); do \
	    name=$$(echo "$$run" | sed -e 's/^+//' -e 's/ +/,/g' | tr -c 'A-Za-z0-9=,\n' '_'); \
	    log=$(RESET_TAKE_DIR)/$$name.log; \
	    echo "reset take: $$run"; \
	    $(call simulate,$(CELL_MODELS) $(addprefix $(RESET_TAKE_SOURCE)/,$(TOP_FILES)) $(MODEL_FILES) tb/reset_take_tb.sv,reset_take_tb,1,$$run $(RESET_TAKE_CLOCKS)) > $$log 2>&1 || true; \
	    if [ "$$(grep -v -E '$(BENCH_NOTES)' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); grep -m 3 "ERROR" $$log || tail -5 $$log; echo "  failed, see $$log"; \
	    fi; \
	done; \
	echo "reset take: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Run it, and the partition's reset bench, on the 1.4 copy, whose readies
# and APB answer clear an edge or more late. Every run must fail on a
# transfer inside a reset.
reset-take-bad: eco14-source
	@mkdir -p $(B)/reset-take
	@(cd $(ECO14_SRC) && $(call simulate_list,tb/unit/ord_port_reset_tb.f,ord_port_reset_tb,1,)) > $(B)/reset-take/bad_partition.log 2>&1 || true
	@if grep -q -E '^[0-9]+ passed, 0 failed$$' $(B)/reset-take/bad_partition.log; then \
	    echo "the partition's reset bench passed the 1.4 copy"; exit 1; \
	elif grep -q 'FAIL link reset [0-9]*: [1-9][0-9]* takes inside the reset' $(B)/reset-take/bad_partition.log \
	    && grep -q 'link took class .. at an edge .* after the core reset fell' $(B)/reset-take/bad_partition.log; then \
	    grep -m 1 'takes inside the reset' $(B)/reset-take/bad_partition.log; \
	    grep -m 1 'after the core reset fell' $(B)/reset-take/bad_partition.log; \
	    grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(B)/reset-take/bad_partition.log; \
	    echo "the partition's reset bench failed on the 1.4 copy on takes inside a link and a core reset, as it must"; \
	else \
	    tail -20 $(B)/reset-take/bad_partition.log; \
	    echo "the partition's reset bench failed on the 1.4 copy for another reason"; exit 1; \
	fi
	@if RESET_TAKE_SOURCE=$(ECO14_SRC) $(MAKE) --no-print-directory reset-take > $(B)/reset-take/bad.log 2>&1; then \
	    echo "the reset handshake bench passed the 1.4 copy"; exit 1; \
	elif [ "$$(grep -c -E 'ERROR (link [0-3] took class .. at an edge .* after its (link|core) reset fell|an APB (write|read) ended while prst_n was low)' $(B)/reset-take/bad.log)" -ge 3 ] \
	    && grep -q '^reset take: 0 passed, 3 failed$$' $(B)/reset-take/bad.log; then \
	    grep -E 'ERROR|^reset take: [0-9]' $(B)/reset-take/bad.log; \
	    echo "the reset handshake bench failed every run on the 1.4 copy on a transfer inside a reset, as it must"; \
	else \
	    tail -20 $(B)/reset-take/bad.log; \
	    echo "the reset handshake bench failed on the 1.4 copy for another reason"; exit 1; \
	fi

# run the unit benches
# Each tb/unit/NAME.f names the files of bench NAME from the folder that
# it runs in, which is the checkout for the 1.0 RTL and the 1.3 or 1.5
# copy for the benches that also run there. A word of a list that is not
# an option must name a file or folder after its variables are expanded. A
# bench passes when the simulator exits 0 and its last count line reads
# "N passed, 0 failed" with N above zero and nothing skipped. The reset
# bench of the partition tests the readies of release 1.5, so it runs on
# the 1.5 copy alone. The link side's own bench stays on the 1.0 RTL,
# because its ord_link has no ready reset input.
UNIT_DIR := $(B)/unit-bench
UNIT_BENCHES_ONLY_1.5 := ord_port_reset_tb
UNIT_BENCHES := $(filter-out $(UNIT_BENCHES_ONLY_1.5),$(basename $(notdir $(wildcard tb/unit/*.f))))
UNIT_BENCHES_1.3 := ord_apb_tb
UNIT_BENCHES_1.5 := ord_apb_tb $(UNIT_BENCHES_ONLY_1.5)

# run one unit bench: release, folder, bench
define unit_bench
	log=$(CURDIR)/$(UNIT_DIR)/$(1)/$(3).log; \
	missing=$$(cd $(2) && if [ -f tb/unit/$(3).f ]; then \
	    for word in $$(envsubst < tb/unit/$(3).f); do \
	        case $$word in -*|+*) ;; *) [ -e "$$word" ] || echo "$$word";; esac; \
	    done; else echo "tb/unit/$(3).f"; fi); \
	start=$$EPOCHREALTIME; \
	status=0; \
	if [ -z "$$missing" ]; then \
	    (cd $(2) && $(call simulate_list,tb/unit/$(3).f,$(3),1,)) > $$log 2>&1 || status=$$?; \
	else \
	    echo "missing:" $$missing > $$log; \
	fi; \
	seconds=$$(awk -v start=$$start -v end=$$EPOCHREALTIME 'BEGIN { printf "%.2f", end - start }'); \
	counts=$$(grep -E '^[0-9]+ passed, [0-9]+ failed(, [0-9]+ skipped)?$$' $$log | tail -n 1 || true); \
	read -r checks errors skips <<< "$$(echo "$$counts" | sed -E 's/^([0-9]+) passed, ([0-9]+) failed(, ([0-9]+) skipped)?$$/\1 \2 \4/')"; \
	if [ -n "$$missing" ]; then result="FAIL, the file list names missing files: $$(echo $$missing)"; \
	elif [ $$status -ne 0 ]; then result="FAIL, the simulator exited with $$status"; \
	elif [ -z "$$counts" ]; then result="FAIL, no pass line"; \
	elif [ "$$errors" -ne 0 ]; then result="FAIL, $$errors of $$((checks + errors)) checks failed"; \
	elif grep -q -w FAIL $$log; then result="FAIL, a FAIL line beside a clean count"; \
	elif [ "$$checks" -eq 0 ]; then result="FAIL, no tests"; \
	elif [ "$${skips:-0}" -ne 0 ]; then result="FAIL, $$skips checks skipped"; \
	else result="PASS, $$checks checks"; fi; \
	echo "unit bench $(3) on $(1): $$result, $$seconds s"; \
	case $$result in \
	    PASS*) passed=$$((passed + 1));; \
	    *) failed=$$((failed + 1)); echo "  see $$log";; \
	esac
endef

# Every bench runs even after another has failed. Each copy is made after
# the 1.0 runs, so that a copy that cannot be made fails its own benches
# alone.
.PHONY: unit-bench
unit-bench:
	@mkdir -p $(UNIT_DIR)/1.0 $(UNIT_DIR)/1.3 $(UNIT_DIR)/1.5
	@passed=0; failed=0; \
	if [ -z "$(UNIT_BENCHES)" ]; then echo "no unit benches in tb/unit"; exit 1; fi; \
	for bench in $(UNIT_BENCHES); do \
	    $(call unit_bench,1.0,.,$$bench); \
	done; \
	if $(MAKE) --no-print-directory eco13-source > $(UNIT_DIR)/1.3/source.log 2>&1; then \
	    for bench in $(UNIT_BENCHES_1.3); do \
	        $(call unit_bench,1.3,$(ECO13_SRC),$$bench); \
	    done; \
	else \
	    tail -5 $(UNIT_DIR)/1.3/source.log; \
	    for bench in $(UNIT_BENCHES_1.3); do \
	        echo "unit bench $$bench on 1.3: FAIL, the 1.3 copy could not be made, see $(UNIT_DIR)/1.3/source.log"; \
	        failed=$$((failed + 1)); \
	    done; \
	fi; \
	if $(MAKE) --no-print-directory eco15-source > $(UNIT_DIR)/1.5/source.log 2>&1; then \
	    for bench in $(UNIT_BENCHES_1.5); do \
	        $(call unit_bench,1.5,$(ECO15_SRC),$$bench); \
	    done; \
	else \
	    tail -5 $(UNIT_DIR)/1.5/source.log; \
	    for bench in $(UNIT_BENCHES_1.5); do \
	        echo "unit bench $$bench on 1.5: FAIL, the 1.5 copy could not be made, see $(UNIT_DIR)/1.5/source.log"; \
	        failed=$$((failed + 1)); \
	    done; \
	fi; \
	echo "unit benches: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# apply the ECO to the routed 1.0 top
# The stage reads the finished 1.0 database and writes its own in a folder
# of its own, so no file that the 1.0 sign-off reads is written again.
STAGE_SETTINGS_lane_hold := setup clock lane_hold
ECO_LAYOUT := $(B)/sitar_ord/eco

$(ECO_LAYOUT)/lane_hold.sha256: $(B)/sitar_ord/layout/finish.odb $(ECO)/synth/synth.v FORCE
	$(call content_stamp,$(call stage_inputs,sitar_ord,lane_hold) constraints/sitar_ord_func.sdc \
	    $(B)/sitar_ord/layout/finish.odb $(ECO)/synth/synth.v $(PARTITION_VIEW_FILES),sitar_ord lane_hold)

$(ECO_LAYOUT)/lane_hold.odb: export PARTITION_VIEWS := $(PARTITION_VIEWS_1.0)
$(ECO_LAYOUT)/lane_hold.odb: export START_DATABASE := $(B)/sitar_ord/layout/finish.odb
$(ECO_LAYOUT)/lane_hold.odb: export PATCHED_NETLIST := $(ECO)/synth/synth.v
$(ECO_LAYOUT)/lane_hold.odb: $(ECO_LAYOUT)/lane_hold.sha256
	$(call layout_stage,flow/stage_lane_hold.tcl,sitar_ord,$(ECO_LAYOUT),$(ECO_LAYOUT)/lane_hold.log)
	@test -s $@ || { echo "the lane hold stage left no $@"; exit 1; }

.PHONY: lane-hold
lane-hold: $(ECO_LAYOUT)/lane_hold.odb

# add the spare islands of release 1.2
# The partition's stage reads the routed 1.0 partition and the top's the
# routed 1.1 top with the 1.2 partition's views, each into a folder of its
# own. Both route the tie nets with every other wire held, and then write
# their views from their own database.
STAGE_SETTINGS_spares := setup spares
SPARES_SCRIPTS := flow/eco/hold_wires.tcl flow/eco/stream.tcl
view_names = $(addprefix $(1)/abstract/$(2),.lef _slow.lib _typical.lib _fast.lib \
    _slow.insertion _typical.insertion _fast.insertion)
PARTITION_SPARES_VIEWS := $(call view_names,$(SPARES_PARTITION),ord_port)
TOP_SPARES_VIEWS := $(call view_names,$(SPARES_TOP),sitar_ord)

$(SPARES_PARTITION)/spares.sha256: $(B)/ord_port/layout/finish.odb FORCE
	$(call content_stamp,$(call stage_inputs,ord_port,spares) $(SPARES_SCRIPTS) constraints/ord_port_func.sdc \
	    $(B)/ord_port/layout/finish.odb $(B)/ord_port/layout/finish.def,ord_port spares)

$(SPARES_PARTITION)/spares.odb: export PARTITION_GDS :=
$(SPARES_PARTITION)/spares.odb: export START_DATABASE := $(B)/ord_port/layout/finish.odb
$(SPARES_PARTITION)/spares.odb: export START_DEF := $(B)/ord_port/layout/finish.def
$(SPARES_PARTITION)/spares.odb: $(SPARES_PARTITION)/spares.sha256
	$(call layout_stage,flow/stage_spares.tcl,ord_port,$(SPARES_PARTITION),$(SPARES_PARTITION)/spares.log)
	@test -s $@ || { echo "the spares stage of ord_port left no $@"; exit 1; }

$(SPARES_PARTITION)/abstract.sha256: $(SPARES_PARTITION)/spares.odb FORCE
	$(call content_stamp,$(call stage_inputs,ord_port,abstract) constraints/ord_port_func.sdc \
	    constraints/ord_port_shift.sdc $(SPARES_PARTITION)/spares.odb,ord_port abstract spares)

$(word 1,$(PARTITION_SPARES_VIEWS)): override ABSTRACT_FROM := spares
$(word 1,$(PARTITION_SPARES_VIEWS)): $(SPARES_PARTITION)/abstract.sha256
	$(call layout_stage,flow/stage_abstract.tcl,ord_port,$(SPARES_PARTITION),$(SPARES_PARTITION)/abstract.log)
	@test -s $@ || { echo "the abstract of the 1.2 partition left no $@"; exit 1; }
$(wordlist 2,$(words $(PARTITION_SPARES_VIEWS)),$(PARTITION_SPARES_VIEWS)): $(word 1,$(PARTITION_SPARES_VIEWS))

$(SPARES_TOP)/spares.sha256: $(ECO_LAYOUT)/lane_hold.odb $(PARTITION_SPARES_VIEWS) FORCE
	$(call content_stamp,$(call stage_inputs,sitar_ord,spares) $(SPARES_SCRIPTS) constraints/sitar_ord_func.sdc \
	    $(ECO_LAYOUT)/lane_hold.odb $(ECO_LAYOUT)/lane_hold.def $(PARTITION_SPARES_VIEWS) \
	    $(SPARES_PARTITION)/spares.gds,sitar_ord spares)

$(SPARES_TOP)/spares.odb: export START_DATABASE := $(ECO_LAYOUT)/lane_hold.odb
$(SPARES_TOP)/spares.odb: export START_DEF := $(ECO_LAYOUT)/lane_hold.def
$(SPARES_TOP)/spares.odb: export PARTITION_VIEWS := $(PARTITION_VIEWS_1.2)
$(SPARES_TOP)/spares.odb: export PARTITION_GDS := $(SPARES_PARTITION)/spares.gds
$(SPARES_TOP)/spares.odb: $(SPARES_TOP)/spares.sha256
	$(call layout_stage,flow/stage_spares.tcl,sitar_ord,$(SPARES_TOP),$(SPARES_TOP)/spares.log)
	@test -s $@ || { echo "the spares stage of sitar_ord left no $@"; exit 1; }

$(SPARES_TOP)/abstract.sha256: $(SPARES_TOP)/spares.odb FORCE
	$(call content_stamp,$(call stage_inputs,sitar_ord,abstract) constraints/sitar_ord_func.sdc \
	    constraints/sitar_ord_shift.sdc $(SPARES_TOP)/spares.odb $(PARTITION_SPARES_VIEWS),sitar_ord abstract spares)

$(word 1,$(TOP_SPARES_VIEWS)): override ABSTRACT_FROM := spares
$(word 1,$(TOP_SPARES_VIEWS)): export PARTITION_VIEWS := $(PARTITION_VIEWS_1.2)
$(word 1,$(TOP_SPARES_VIEWS)): $(SPARES_TOP)/abstract.sha256
	$(call layout_stage,flow/stage_abstract.tcl,sitar_ord,$(SPARES_TOP),$(SPARES_TOP)/abstract.log)
	@test -s $@ || { echo "the abstract of the 1.2 top left no $@"; exit 1; }
$(wordlist 2,$(words $(TOP_SPARES_VIEWS)),$(TOP_SPARES_VIEWS)): $(word 1,$(TOP_SPARES_VIEWS))
$(SPARES_PARTITION)/spares.gds: $(SPARES_PARTITION)/spares.odb

.PHONY: spares spares-partition spares-top
spares-partition: $(PARTITION_SPARES_VIEWS)
spares-top: $(TOP_SPARES_VIEWS)
spares: spares-partition spares-top

# claim spares in a metal-only change on a scratch copy of the 1.2 top
# The trial is not released. Its database, GDS and reports stay in a
# folder of their own.
STAGE_SETTINGS_trial := setup clock

$(TRIAL)/trial.sha256: $(SPARES_TOP)/spares.odb FORCE
	$(call content_stamp,$(call stage_inputs,sitar_ord,trial) $(SPARES_SCRIPTS) flow/eco/leaves.tcl constraints/sitar_ord_func.sdc \
	    $(SPARES_TOP)/spares.odb $(SPARES_TOP)/spares.def $(SPARES_TOP)/spares.spef,sitar_ord trial)

$(TRIAL)/trial.odb: export START_DATABASE := $(SPARES_TOP)/spares.odb
$(TRIAL)/trial.odb: export START_DEF := $(SPARES_TOP)/spares.def
$(TRIAL)/trial.odb: export PARTITION_VIEWS := $(PARTITION_VIEWS_1.2)
$(TRIAL)/trial.odb: export PARTITION_GDS := $(SPARES_PARTITION)/spares.gds
$(TRIAL)/trial.odb: $(TRIAL)/trial.sha256
	$(call layout_stage,flow/stage_trial.tcl,sitar_ord,$(TRIAL),$(TRIAL)/trial.log)
	@test -s $@ || { echo "the trial left no $@"; exit 1; }

.PHONY: trial
trial: $(TRIAL)/trial.odb

# make the miss counts saturate in the metal layers of the 1.2 top
# The stage claims spares of the routed 1.2 top and routes only the nets
# that the change cuts or joins, into a folder of its own.
STAGE_SETTINGS_saturate := setup clock saturate
TOP_SATURATE_VIEWS := $(call view_names,$(SATURATE),sitar_ord)

$(SATURATE)/saturate.sha256: $(SPARES_TOP)/spares.odb FORCE
	$(call content_stamp,$(call stage_inputs,sitar_ord,saturate) $(SPARES_SCRIPTS) flow/eco/leaves.tcl constraints/sitar_ord_func.sdc \
	    $(SPARES_TOP)/spares.odb $(SPARES_TOP)/spares.def $(SPARES_TOP)/spares.spef $(SPARES_PARTITION)/spares.gds,sitar_ord saturate)

$(SATURATE)/saturate.odb: export START_DATABASE := $(SPARES_TOP)/spares.odb
$(SATURATE)/saturate.odb: export START_DEF := $(SPARES_TOP)/spares.def
$(SATURATE)/saturate.odb: export PARTITION_VIEWS := $(PARTITION_VIEWS_1.2)
$(SATURATE)/saturate.odb: export PARTITION_GDS := $(SPARES_PARTITION)/spares.gds
$(SATURATE)/saturate.odb: $(SATURATE)/saturate.sha256
	$(call layout_stage,flow/stage_saturate.tcl,sitar_ord,$(SATURATE),$(SATURATE)/saturate.log)
	@test -s $@ || { echo "the saturate stage left no $@"; exit 1; }

$(SATURATE)/abstract.sha256: $(SATURATE)/saturate.odb FORCE
	$(call content_stamp,$(call stage_inputs,sitar_ord,abstract) constraints/sitar_ord_func.sdc \
	    constraints/sitar_ord_shift.sdc $(SATURATE)/saturate.odb $(PARTITION_SPARES_VIEWS),sitar_ord abstract saturate)

$(word 1,$(TOP_SATURATE_VIEWS)): override ABSTRACT_FROM := saturate
$(word 1,$(TOP_SATURATE_VIEWS)): export PARTITION_VIEWS := $(PARTITION_VIEWS_1.2)
$(word 1,$(TOP_SATURATE_VIEWS)): $(SATURATE)/abstract.sha256
	$(call layout_stage,flow/stage_abstract.tcl,sitar_ord,$(SATURATE),$(SATURATE)/abstract.log)
	@test -s $@ || { echo "the abstract of the 1.3 top left no $@"; exit 1; }
$(wordlist 2,$(words $(TOP_SATURATE_VIEWS)),$(TOP_SATURATE_VIEWS)): $(word 1,$(TOP_SATURATE_VIEWS))

.PHONY: saturate saturate-top
saturate: $(SATURATE)/saturate.odb
saturate-top: $(TOP_SATURATE_VIEWS)

# lay out both levels anew at the 1.05 GHz grade of release 1.5
# Each level runs the flow's stages in a folder of its own with the
# grade's settings over its own: the grade's functional constraints, the
# kept outline and the pins of the 1.2 partition and the 1.3 top. The stages
# start from the netlists of the 1.5 copy. The partition gets its spare
# islands and its views before the top is laid out with them.
GRADE_ord_port := $(B)/ord_port/grade
GRADE_sitar_ord := $(B)/sitar_ord/grade
GRADE_NETLIST_ord_port := $(ECO15)/ord_port/synth/synth.v
GRADE_NETLIST_sitar_ord := $(ECO15)/sitar_ord/synth/synth.v
PARTITION_VIEWS_1.5 := $(CURDIR)/$(GRADE_ord_port)/abstract
PARTITION_GRADE_VIEWS := $(call view_names,$(GRADE_ord_port),ord_port)
TOP_GRADE_VIEWS := $(call view_names,$(GRADE_sitar_ord),sitar_ord)
grade_inputs = flow/$(1)/grade.tcl constraints/$(1)_grade_func.sdc constraints/$(1)_shift.sdc

define grade_rules
$(GRADE_$(1))/$(2).sha256: $(3) FORCE
	$$(call content_stamp,$(call stage_inputs,$(1),$(2)) $(call grade_inputs,$(1)) $(if $(filter finish,$(2)),$(wildcard flow/$(1)/grade_eco.tcl)) $(3),$(1) $(2) grade)

$(GRADE_$(1))/$(2).odb: private export GRADE_SETTINGS := $(CURDIR)/flow/$(1)/grade.tcl
$(GRADE_$(1))/$(2).odb: private export NETLIST := $(CURDIR)/$(GRADE_NETLIST_$(1))
$(GRADE_$(1))/$(2).odb: private export PARTITION_VIEWS := $(PARTITION_VIEWS_1.5)
$(GRADE_$(1))/$(2).odb: $(GRADE_$(1))/$(2).sha256
	$$(call layout_stage,flow/stage_$(2).tcl,$(1),$(GRADE_$(1)),$(GRADE_$(1))/$(2).log)
	@test -s $$@ || { echo "the grade's $(2) stage of $(1) left no $$@"; exit 1; }

.PHONY: grade-$(2)-$(1)
grade-$(2)-$(1): $(GRADE_$(1))/$(2).odb
endef

GRADE_CHAIN := floorplan:NETLIST pdn:floorplan.odb place:pdn.odb cts:place.odb route:cts.odb finish:route.odb
grade_input = $(if $(filter NETLIST,$(2)),$(GRADE_NETLIST_$(1)),$(GRADE_$(1))/$(2)) \
    $(if $(filter sitar_ord,$(1)),$(if $(filter floorplan,$(3)),$(PARTITION_GRADE_VIEWS) $(SATURATE)/saturate.odb)$(if $(filter finish,$(3)),$(GRADE_ord_port)/spares.gds)) \
    $(if $(filter ord_port:floorplan,$(1):$(3)),$(SPARES_PARTITION)/spares.odb)
$(foreach level,$(LEVELS),$(foreach link,$(GRADE_CHAIN), \
    $(eval $(call grade_rules,$(level),$(word 1,$(subst :, ,$(link))),$(call grade_input,$(level),$(word 2,$(subst :, ,$(link))),$(word 1,$(subst :, ,$(link))))))))

# add each level's spare islands by the rules of release 1.2, and write
# its views from the database with the spares
define grade_spare_rules
$(GRADE_$(1))/spares.sha256: $(GRADE_$(1))/finish.odb $(2) FORCE
	$$(call content_stamp,$(call stage_inputs,$(1),spares) $(SPARES_SCRIPTS) $(call grade_inputs,$(1)) \
	    $(GRADE_$(1))/finish.odb $(GRADE_$(1))/finish.def $(2),$(1) spares grade)

$(GRADE_$(1))/spares.odb: private export GRADE_SETTINGS := $(CURDIR)/flow/$(1)/grade.tcl
$(GRADE_$(1))/spares.odb: private export START_DATABASE := $(GRADE_$(1))/finish.odb
$(GRADE_$(1))/spares.odb: private export START_DEF := $(GRADE_$(1))/finish.def
$(GRADE_$(1))/spares.odb: private export PARTITION_VIEWS := $(PARTITION_VIEWS_1.5)
$(GRADE_$(1))/spares.odb: private export PARTITION_GDS := $(if $(filter sitar_ord,$(1)),$(GRADE_ord_port)/spares.gds)
$(GRADE_$(1))/spares.odb: $(GRADE_$(1))/spares.sha256
	$$(call layout_stage,flow/stage_spares.tcl,$(1),$(GRADE_$(1)),$(GRADE_$(1))/spares.log)
	@test -s $$@ || { echo "the grade's spares stage of $(1) left no $$@"; exit 1; }
$(GRADE_$(1))/spares.gds $(GRADE_$(1))/spares.def: $(GRADE_$(1))/spares.odb

$(GRADE_$(1))/abstract.sha256: $(GRADE_$(1))/spares.odb $(2) FORCE
	$$(call content_stamp,$(call stage_inputs,$(1),abstract) $(call grade_inputs,$(1)) $(GRADE_$(1))/spares.odb $(2),$(1) abstract grade)

$(word 1,$(3)): override private ABSTRACT_FROM := spares
$(word 1,$(3)): private export GRADE_SETTINGS := $(CURDIR)/flow/$(1)/grade.tcl
$(word 1,$(3)): private export PARTITION_VIEWS := $(PARTITION_VIEWS_1.5)
$(word 1,$(3)): $(GRADE_$(1))/abstract.sha256
	$$(call layout_stage,flow/stage_abstract.tcl,$(1),$(GRADE_$(1)),$(GRADE_$(1))/abstract.log)
	@test -s $$@ || { echo "the grade's abstract of $(1) left no $$@"; exit 1; }
$(wordlist 2,$(words $(3)),$(3)): $(word 1,$(3))

.PHONY: grade-spares-$(1) grade-$(1)
grade-spares-$(1): $(GRADE_$(1))/spares.odb
grade-$(1): $(3)
endef
$(eval $(call grade_spare_rules,ord_port,,$(PARTITION_GRADE_VIEWS)))
$(eval $(call grade_spare_rules,sitar_ord,$(PARTITION_GRADE_VIEWS) $(GRADE_ord_port)/spares.gds,$(TOP_GRADE_VIEWS)))

.PHONY: grade
grade: grade-ord_port grade-sitar_ord

# try the finish stage's hold repair on a copy of the finished grade top,
# with a margin above the hold it has, where the repair must mend every
# endpoint under that margin by threshold swaps
HOLD_TRIAL := $(B)/sitar_ord/hold-trial
HOLD_TRIAL_MARGIN ?= 9
.PHONY: hold-repair-trial
hold-repair-trial: export TRIAL_MARGIN := $(HOLD_TRIAL_MARGIN)
hold-repair-trial: export SETUP_MARGIN := 20
hold-repair-trial: export GRADE_SETTINGS := $(CURDIR)/flow/sitar_ord/grade.tcl
hold-repair-trial: export PARTITION_VIEWS := $(PARTITION_VIEWS_1.5)
hold-repair-trial: $(GRADE_sitar_ord)/finish.odb
	@rm -rf $(HOLD_TRIAL) && mkdir -p $(HOLD_TRIAL)
	cp $(GRADE_sitar_ord)/finish.odb $(HOLD_TRIAL)/finish.odb
	$(call layout_stage,scripts/hold_repair_trial.tcl,sitar_ord,$(HOLD_TRIAL),$(HOLD_TRIAL)/trial.log)
	@grep -q '^hold trial: PASS' $(HOLD_TRIAL)/trial.log || { echo "hold trial: no PASS in $(HOLD_TRIAL)/trial.log"; exit 1; }

# check the ordering models
model:
	scripts/run_models.sh

# sign off
lock:
	$(SIGNOFF) lock

# The top's netlist is that of RELEASE: 1.0's, the 1.1 copy's for 1.1 and
# 1.2, the 1.3 copy's for 1.3 and the 1.5 copy's for 1.5. Sign-off reads
# it and the copy's sources, which the layout stages of 1.3 don't build.
# Release 1.5's bench runs on its copy, and its [frozen] tables start from
# the 1.2 partition and the 1.3 top.
release_synth = $(if $(filter 1.0,$(RELEASE)),$(B)/sitar_ord/synth/synth.v,$(if $(filter 1.5,$(RELEASE)),$(ECO15)/sitar_ord,$(if $(filter 1.3,$(RELEASE)),$(ECO13),$(ECO)))/synth/synth.v)
release_sources = $(release_synth) $(if $(filter 1.5,$(RELEASE)),eco15-synth $(SPARES_PARTITION)/spares.odb $(SATURATE)/saturate.odb)

early: synth $(release_synth) $(release_port_synth)
	$(SIGNOFF_RUN) $(SIGNOFF_PARTITION) --early $(release_port_synth)
	$(SIGNOFF_RUN) $(SIGNOFF_TOP) --early $(release_synth)

# The partition signs off first, because the top's check of levels reads its
# report. Each level of release 1.5 signs off with its own configuration,
# and the own checks then run on the finished layouts. Every step runs even
# after a failure of another, and the target fails if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, and --release applies the
# release bars. Sign-off takes the two only in runs of their own. make
# signoff-1.3, signoff-1.2, signoff-1.1 and signoff-1.0 do the same for the
# 1.0 GHz releases.
SIGNOFF_FLAGS ?=
# The partition of release 1.5 is laid out anew, so its views are not
# compared with those of 1.0.
OWN_CHECKS := scan-shift-ord_port scan-shift-sitar_ord xcheck targets-ord_port targets-sitar_ord flat-timing check-views \
    $(if $(filter 1.2 1.3 1.5,$(RELEASE)),spares-ord_port spares-sitar_ord) \
    $(if $(filter 1.2 1.3,$(RELEASE)),compare-partition-views) \
    $(if $(filter 1.3 1.5,$(RELEASE)),offset-analysis-sitar_ord)

signoff:
	$(MAKE) --no-print-directory ABSTRACT_FROM=finish views $(release_sources)
	@status=0; \
	$(SIGNOFF_RUN) $(SIGNOFF_PARTITION) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF_RUN) $(SIGNOFF_TOP) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

.PHONY: signoff-1.0
signoff-1.0:
	$(MAKE) --no-print-directory RELEASE=1.0 signoff

.PHONY: signoff-1.1
signoff-1.1:
	$(MAKE) --no-print-directory RELEASE=1.1 signoff

.PHONY: signoff-1.2
signoff-1.2:
	$(MAKE) --no-print-directory RELEASE=1.2 signoff

.PHONY: signoff-1.3
signoff-1.3:
	$(MAKE) --no-print-directory RELEASE=1.3 signoff

.PHONY: own-checks
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    echo "== $$check"; \
	    if $(MAKE) --no-print-directory CHECK_STAGE=finish ABSTRACT_FROM=finish REQUIRE_TREE=1 OFFSET_STAGE=$(finished_stage_sitar_ord) $$check; then \
	        passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== failed: $$check"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# run the landing checks
# Every step runs even after a failure, so that one landing shows all faults.
# The checks run on the configurations of release 1.5: both levels' design
# is the 1.5 copy, and the partition is placed at the grade.
CI_STEPS := \
    "$(MAKE) --no-print-directory eco15-source" \
    "$(MAKE) --no-print-directory unit-bench" \
    "$(MAKE) --no-print-directory reset-take-bad" \
    "$(SIGNOFF_RUN) signoff/sitar_ord_handshake.toml --only lock,design,bench,mutants,coverage" \
    "$(SIGNOFF_RUN) signoff/ord_port_handshake.toml --only lock,design,bench,coverage" \
    "$(MAKE) --no-print-directory eco15-synth" \
    "$(MAKE) --no-print-directory grade-place-ord_port" \
    "$(MAKE) --no-print-directory equivalence-ord_port" \
    "$(SIGNOFF_RUN) signoff/ord_port_handshake.toml --early $(B)/ord_port/grade/place.def" \
    "$(SIGNOFF_RUN) signoff/sitar_ord_handshake.toml --early $(ECO15)/sitar_ord/synth/synth.v" \
    "$(MAKE) --no-print-directory check-floorplan-ord_port" \
    "$(MAKE) --no-print-directory check-floorplan-bad-ord_port"

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if bash -c "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# own checks
# Each check reads the database of CHECK_STAGE, the placed one unless
# named. The top is read with the partition as laid out at ABSTRACT_FROM.
CHECK_STAGE ?= place
KIT_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
NETLIST_CELLS := $(B)/netlist_cells

# The kit models its RVT cells only. The LVT and SLVT cells get copies
# whose module names carry their own threshold.
$(NETLIST_CELLS)/cells_%.v: $(KIT_CELL_MODELS)
	@test -n "$(KIT_CELL_MODELS)" || { echo "no cell models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	sed '/^module /s/_ASAP7_75t_R\b/_ASAP7_75t_$*/' $^ > $@

NETLIST_MODELS := $(KIT_CELL_MODELS) $(NETLIST_CELLS)/cells_L.v $(NETLIST_CELLS)/cells_SL.v

# shift a pattern through every scan chain of a level
# SCAN_EDIT names a script that changes the database before the trace.
scan_folder = $(B)/$(1)/scan_shift$(grade_suffix)/$(2)$(if $(SCAN_EDIT),_edited)
scan_sources_ord_port :=
scan_sources_sitar_ord = $(MODEL_FILES) $(call scan_folder,ord_port,$(call check_stage,ord_port,$(ABSTRACT_FROM)))/netlist.v

define scan_rules
.PHONY: scan-trace-$(1) scan-shift-$(1)
scan-trace-$(1): export STAGE := $(call check_stage,$(1),$(CHECK_STAGE))
scan-trace-$(1): export OUT := $(call scan_folder,$(1),$(call check_stage,$(1),$(CHECK_STAGE)))
scan-trace-$(1): export CLOCKS := $($(1)_CLOCKS)
scan-trace-$(1): export RESETS := $($(1)_RESETS)
scan-trace-$(1): export PARTITION_CHAINS := $(call scan_folder,ord_port,$(call check_stage,ord_port,$(ABSTRACT_FROM)))/chains.txt
scan-trace-$(1): $(call check_layout,$(1),$(CHECK_STAGE))/$(call check_stage,$(1),$(CHECK_STAGE)).odb
	@mkdir -p $$(OUT)
	$$(call layout_stage,scripts/scan_shift.tcl,$(1),$(call check_layout,$(1),$(CHECK_STAGE)),$$(OUT)/trace.log)

scan-shift-$(1): scan_out_folder := $(call scan_folder,$(1),$(call check_stage,$(1),$(CHECK_STAGE)))
scan-shift-$(1): scan-trace-$(1) $(NETLIST_MODELS)
	$$(call simulate_netlist,$(NETLIST_MODELS) $$(scan_sources_$(1)) $$(scan_out_folder)/netlist.v \
	    $$(scan_out_folder)/scan_harness.sv tb/scan_shift_tb.sv,scan_shift_tb,1,,$$(scan_out_folder)) \
	    2>&1 | tee $$(scan_out_folder)/shift.log
	@grep -q '^SCAN SHIFT PASS' $$(scan_out_folder)/shift.log \
	    || { echo "scan shift of $(1) after $(call check_stage,$(1),$(CHECK_STAGE)) failed"; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

# The top's chains run through the partition's.
scan-trace-sitar_ord: scan-trace-ord_port-partition
.PHONY: scan-trace-ord_port-partition
scan-trace-ord_port-partition:
	$(MAKE) --no-print-directory CHECK_STAGE=$(ABSTRACT_FROM) scan-trace-ord_port

# Run the partition's shift with the scan enable of one flop tied low. It
# must fail on the chain that holds that flop.
.PHONY: scan-shift-bad-ord_port
scan-shift-bad-ord_port:
	@mkdir -p $(B)/ord_port/scan_shift$(grade_suffix)
	@if SCAN_EDIT=$(CURDIR)/tests/cases/scan_enable_cut.tcl \
	    $(MAKE) --no-print-directory scan-shift-ord_port > $(B)/ord_port/scan_shift$(grade_suffix)/bad.log 2>&1; then \
	    echo "the scan shift passed with a scan enable tied low"; exit 1; \
	elif grep -q '^scan shift: chain .*FAIL$$' $(B)/ord_port/scan_shift$(grade_suffix)/bad.log; then \
	    grep '^scan shift: chain .*FAIL$$' $(B)/ord_port/scan_shift$(grade_suffix)/bad.log; \
	    echo "the scan shift failed on the chain with the scan enable tied low, as it must"; \
	else \
	    tail -20 $(B)/ord_port/scan_shift$(grade_suffix)/bad.log; \
	    echo "the scan shift failed with the scan enable tied low for another reason"; exit 1; \
	fi

# Run the partition's trace with one flop taken off its chain, and then
# with a spare flop whose output drives a spare inverter. Each must fail
# on that flop. The shift with two unclaimed spares added must pass and
# set both apart. The three share the edited scan folder, so they must
# not run at once.
SCAN_SHIFT_LOGS := $(B)/ord_port/scan_shift$(grade_suffix)

# The chain views hold the spare rule too.
$(foreach level,$(LEVELS),$(views_$(level))/$(level)_scan_chains.txt): scripts/scan_spares.tcl

.PHONY: scan-shift-offchain-bad-ord_port scan-shift-spares-ord_port scan-shift-spare-loaded-bad-ord_port
scan-shift-offchain-bad-ord_port:
	@mkdir -p $(SCAN_SHIFT_LOGS)
	@if SCAN_EDIT=$(CURDIR)/tests/cases/scan_flop_off_chain.tcl \
	    $(MAKE) --no-print-directory scan-shift-ord_port > $(SCAN_SHIFT_LOGS)/offchain_bad.log 2>&1; then \
	    echo "the scan trace passed with a flop taken off its chain"; exit 1; \
	fi; \
	flop=$$(sed -n 's/^scan edit: \(.*\) taken off its chain$$/\1/p' $(SCAN_SHIFT_LOGS)/offchain_bad.log); \
	if [ -n "$$flop" ] && grep -F "scan trace: off chain: $$flop (" $(SCAN_SHIFT_LOGS)/offchain_bad.log; then \
	    echo "the scan trace failed on $$flop, which is off its chain, as it must"; \
	else \
	    tail -20 $(SCAN_SHIFT_LOGS)/offchain_bad.log; \
	    echo "the scan trace failed with a flop off its chain for another reason"; exit 1; \
	fi

scan-shift-spares-ord_port:
	@mkdir -p $(SCAN_SHIFT_LOGS)
	@SCAN_EDIT=$(CURDIR)/tests/cases/scan_spares_add.tcl \
	    $(MAKE) --no-print-directory scan-shift-ord_port > $(SCAN_SHIFT_LOGS)/spares.log 2>&1 \
	    || { tail -20 $(SCAN_SHIFT_LOGS)/spares.log; echo "the scan shift failed with two unclaimed spares added"; exit 1; }
	@grep '^scan trace: 2 unclaimed spare flops set apart' $(SCAN_SHIFT_LOGS)/spares.log \
	    || { echo "the scan shift passed but did not set apart the two spares"; exit 1; }
	@grep '^SCAN SHIFT PASS' $(SCAN_SHIFT_LOGS)/spares.log

scan-shift-spare-loaded-bad-ord_port:
	@mkdir -p $(SCAN_SHIFT_LOGS)
	@if SCAN_EDIT=$(CURDIR)/tests/cases/scan_spare_loaded.tcl \
	    $(MAKE) --no-print-directory scan-shift-ord_port > $(SCAN_SHIFT_LOGS)/spare_loaded_bad.log 2>&1; then \
	    echo "the scan trace passed a spare flop with a load on its output"; exit 1; \
	elif grep -F 'scan trace: off chain: spare_test_sdf1 (SDFHx1_ASAP7_75t_R), not an unclaimed spare, because QN drives spare_test_inv0/A' \
	    $(SCAN_SHIFT_LOGS)/spare_loaded_bad.log; then \
	    echo "the scan trace failed on the loaded spare, as it must"; \
	else \
	    tail -20 $(SCAN_SHIFT_LOGS)/spare_loaded_bad.log; \
	    echo "the scan trace failed with a loaded spare for another reason"; exit 1; \
	fi

# simulate the RTL in four states and look for unknown outputs after each reset
# The RTL is that of RELEASE, the patched copy from 1.1 on.
# XCHECK_PATCH names a change to a copy of it.
XCHECK_SOURCE := $(if $(filter 1.0,$(RELEASE)),.,$(if $(filter 1.5,$(RELEASE)),$(ECO15_SRC),$(if $(filter 1.3,$(RELEASE)),$(ECO13_SRC),$(ECO_SRC))))
XCHECK_DIR = $(B)/xcheck-$(RELEASE)$(if $(XCHECK_PATCH),_patched)
XCHECK_RTL = $(addprefix $(if $(XCHECK_PATCH),$(XCHECK_DIR),$(XCHECK_SOURCE))/,$(TOP_FILES))

.PHONY: xcheck xcheck-bad
# The grade's check runs core_clk at 0.952 ns, by a patch of its own on a
# copy of the check's bench.
XCHECK_BENCH := $(if $(filter 1.5,$(RELEASE)),$(B)/xcheck-grade/xcheck_tb.sv,tb/xcheck_tb.sv)

$(B)/xcheck-grade/xcheck_tb.sv: tb/xcheck_tb.sv eco/xcheck_grade.patch
	@mkdir -p $(@D)
	cp tb/xcheck_tb.sv $@
	patch --fuzz=0 --no-backup-if-mismatch $@ < eco/xcheck_grade.patch

xcheck: $(CELL_MODELS) $(XCHECK_BENCH) $(if $(filter 1.0,$(RELEASE)),,$(XCHECK_SOURCE)/applied)
	@rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	$(if $(XCHECK_PATCH),cp -r $(XCHECK_SOURCE)/rtl $(XCHECK_DIR)/ && patch -p1 -d $(XCHECK_DIR) < $(XCHECK_PATCH))
	$(call simulate,$(CELL_MODELS) $(XCHECK_RTL) $(MODEL_FILES) $(XCHECK_BENCH),xcheck_tb,1,) 2>&1 | tee $(XCHECK_DIR)/xcheck.log
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log || { echo "the four-state check found unknown outputs"; exit 1; }

# Run it with the credit counter of the link side left without reset. It
# must fail on unknown outputs.
xcheck-bad:
	@mkdir -p $(B)
	@if XCHECK_PATCH=$(CURDIR)/tests/cases/xcheck_credit_unreset.patch \
	    $(MAKE) --no-print-directory xcheck > $(B)/xcheck_bad.log 2>&1; then \
	    echo "the four-state check passed a credit counter without reset"; exit 1; \
	elif grep -q '^xcheck: unknown at .*link0_np_ready' $(B)/xcheck_bad.log; then \
	    grep -m 1 '^xcheck: unknown at' $(B)/xcheck_bad.log; \
	    echo "the four-state check failed on the counter without reset, as it must"; \
	else \
	    tail -20 $(B)/xcheck_bad.log; \
	    echo "the four-state check failed on the counter without reset for another reason"; exit 1; \
	fi

# report the targets that sign-off does not measure
# REQUIRE_TREE=1 fails on figures that need a clock tree the stage lacks.
# TARGET_EDIT names a script that changes the database before the count.
export REQUIRE_TREE

define target_rules
.PHONY: targets-$(1)
targets-$(1): export STAGE := $(call check_stage,$(1),$(CHECK_STAGE))
targets-$(1): $(call check_layout,$(1),$(CHECK_STAGE))/$(call check_stage,$(1),$(CHECK_STAGE)).odb
	$$(call layout_stage,scripts/report_targets.tcl,$(1),$(call check_layout,$(1),$(CHECK_STAGE)),$(call check_layout,$(1),$(CHECK_STAGE))/targets_$(call check_stage,$(1),$(CHECK_STAGE)).log)
endef
$(foreach level,$(LEVELS),$(eval $(call target_rules,$(level))))

# Count the partition with a third of its cells swapped to SLVT. It must
# fail on the SLVT share.
TARGETS_BAD_LOG := $(call check_layout,ord_port,place)/targets_bad.log

.PHONY: targets-bad-ord_port
targets-bad-ord_port:
	@mkdir -p $(dir $(TARGETS_BAD_LOG))
	@if TARGET_EDIT=$(CURDIR)/tests/cases/targets_slvt_swap.tcl \
	    $(MAKE) --no-print-directory targets-ord_port > $(TARGETS_BAD_LOG) 2>&1; then \
	    echo "the target report passed a third of the cells in SLVT"; exit 1; \
	elif grep -q '^target slvt: FAIL' $(TARGETS_BAD_LOG); then \
	    grep '^target slvt: FAIL' $(TARGETS_BAD_LOG); \
	    echo "the target report failed on the SLVT share, as it must"; \
	else \
	    tail -20 $(TARGETS_BAD_LOG); \
	    echo "the target report failed on the SLVT swap for another reason"; exit 1; \
	fi

# check the spare islands of releases 1.2, 1.3 and 1.5
# SPARES_DB_LEVEL names the database under check. Its log and the spare list
# LEVEL_spares.txt go to SPARES_OUT_LEVEL, never beside a database that
# may belong to another build. The area share is taken against the
# cell_area_um2 of SPARES_AREA_LEVEL in runs/signoff.csv. SPARES_EDIT names
# a script that changes the database before the check. SPARES_CLAIMED_LEVEL
# names the list of the cells that a metal-only change claimed, and turns
# on the rule of release 1.3. With RELEASE=1.3 the top's check reads the
# saturate stage's database and its list.
# With RELEASE=1.5 both checks read the grade's spares stage by the rule of
# release 1.2. Sign-off records the grade's layouts only with their spares,
# so SPARES_AREA_LEVEL is then "layout": the share is taken against the
# area of the checked layout's cells other than spares, taps, fillers and
# decaps, which is the cell area of the layout that the spares went into.
SPARES_DB_ord_port ?= $(if $(grade_suffix),$(finished_layout_ord_port)/spares.odb,$(SPARES_PARTITION)/spares.odb)
SPARES_DB_sitar_ord ?= $(if $(grade_suffix),$(finished_layout_sitar_ord)/spares.odb,$(if $(filter 1.3,$(RELEASE)),$(SATURATE)/saturate.odb,$(SPARES_TOP)/spares.odb))
SPARES_CLAIMED_ord_port ?=
SPARES_CLAIMED_sitar_ord ?= $(if $(filter 1.3,$(RELEASE)),$(SATURATE)/saturate_claimed.txt)
SPARES_OUT_ord_port ?= $(B)/ord_port/spare_check$(grade_suffix)
SPARES_OUT_sitar_ord ?= $(B)/sitar_ord/spare_check$(grade_suffix)
SPARES_AREA_ord_port ?= $(if $(grade_suffix),layout,ord_port)
SPARES_AREA_sitar_ord ?= $(if $(grade_suffix),layout,sitar_ord_lane_hold)
export SPARES_EDIT

define spare_rules
.PHONY: spares-$(1)
spares-$(1): export SPARES_DB := $(abspath $(SPARES_DB_$(1)))
spares-$(1): export SPARES_CLAIMED := $(if $(SPARES_CLAIMED_$(1)),$(abspath $(SPARES_CLAIMED_$(1))))
spares-$(1): export SPARES_AREA := $(SPARES_AREA_$(1))
spares-$(1): export OUT := $(SPARES_OUT_$(1))
spares-$(1): $(SPARES_DB_$(1))
	$$(call layout_stage,scripts/spare_check.tcl,$(1),$(SPARES_OUT_$(1)),$(SPARES_OUT_$(1))/spare_check.log)
endef
$(foreach level,$(LEVELS),$(eval $(call spare_rules,$(level))))

# Check the partition with the island nearest the south-west corner of its
# core deleted. It must fail on the distance to the nearest island.
SPARES_BAD := $(SPARES_OUT_ord_port)/island_removed

.PHONY: spares-bad-ord_port
spares-bad-ord_port: $(SPARES_DB_ord_port)
	@mkdir -p $(SPARES_BAD)
	@if SPARES_EDIT=$(CURDIR)/tests/cases/spares_island_removed.tcl \
	    $(MAKE) --no-print-directory SPARES_OUT_ord_port=$(SPARES_BAD) spares-ord_port > $(SPARES_BAD)/bad.log 2>&1; then \
	    echo "the spare check passed the partition with an island deleted"; exit 1; \
	elif grep -q '^spares ord_port distance: FAIL worst logic cell .* um from island ' $(SPARES_BAD)/bad.log; then \
	    grep '^spares ord_port distance: FAIL' $(SPARES_BAD)/bad.log; \
	    echo "the spare check failed on the distance to the islands, as it must"; \
	else \
	    tail -20 $(SPARES_BAD)/bad.log; \
	    echo "the spare check failed with an island deleted for another reason"; exit 1; \
	fi

# Check the 1.3 top with the A input of a spare NAND2 beside the claimed
# cells moved from its tie net onto a net of the change. It must fail on
# that spare, which is connected but not claimed.
SPARES_CLAIMED_BAD := $(SPARES_OUT_sitar_ord)/unclaimed_connected

.PHONY: spares-claimed-bad-sitar_ord
spares-claimed-bad-sitar_ord: $(SPARES_DB_sitar_ord)
	@test -n "$(SPARES_CLAIMED_sitar_ord)" || { echo "no claimed list for the top of release $(RELEASE)"; exit 1; }
	@mkdir -p $(SPARES_CLAIMED_BAD)
	@if SPARES_EDIT=$(CURDIR)/tests/cases/spares_unclaimed_connected.tcl \
	    $(MAKE) --no-print-directory SPARES_OUT_sitar_ord=$(SPARES_CLAIMED_BAD) spares-sitar_ord > $(SPARES_CLAIMED_BAD)/bad.log 2>&1; then \
	    echo "the spare check passed the top with an unclaimed spare connected"; exit 1; \
	fi; \
	spare=$$(sed -n 's/^spares edit: \(spare_[A-Za-z0-9_]*\)\/A moved .*/\1/p' $(SPARES_CLAIMED_BAD)/bad.log); \
	if [ -n "$$spare" ] && grep -E "^spares sitar_ord claims: FAIL .*$$spare is connected but not claimed" $(SPARES_CLAIMED_BAD)/bad.log; then \
	    echo "the spare check failed on $$spare, connected but not claimed, as it must"; \
	else \
	    tail -20 $(SPARES_CLAIMED_BAD)/bad.log; \
	    echo "the spare check failed with an unclaimed spare connected for another reason"; exit 1; \
	fi

# time the top flat, with the partition's netlist in each of its instances
# The top is read from CHECK_STAGE and the partition from ABSTRACT_FROM.
# Each mode runs at each corner in a session of its own, with its log,
# paths and list of drivers without parasitics in FLAT_OUT. FLAT_SETTINGS
# names a script that is read after the constraints, and FLAT_INSTANCE_SPEF
# ("INSTANCE FILE") a SPEF read for one partition instance in place of its
# own.
FLAT_TOP := $(B)/sitar_ord/flat$(grade_suffix)/$(call check_stage,sitar_ord,$(CHECK_STAGE))
FLAT_PARTITION := $(B)/ord_port/flat$(grade_suffix)/$(call check_stage,ord_port,$(ABSTRACT_FROM))
FLAT_OUT ?= $(FLAT_TOP)
FLAT_MODES := func shift
FLAT_CORNERS := slow typical fast
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

.PHONY: flat-views-ord_port flat-views-sitar_ord flat-timing $(FLAT_RUNS) flat-timing-bad flat-timing-bad-shift \
    flat-timing-bad-parasitics
flat-views-ord_port: export STAGE := $(call check_stage,ord_port,$(ABSTRACT_FROM))
flat-views-ord_port: export OUT := $(FLAT_PARTITION)
flat-views-ord_port: $(call check_layout,ord_port,$(ABSTRACT_FROM))/$(call check_stage,ord_port,$(ABSTRACT_FROM)).odb
	@mkdir -p $(FLAT_PARTITION)
	$(call layout_stage,scripts/flat_views.tcl,ord_port,$(call check_layout,ord_port,$(ABSTRACT_FROM)),$(FLAT_PARTITION)/views.log)

flat-views-sitar_ord: export STAGE := $(call check_stage,sitar_ord,$(CHECK_STAGE))
flat-views-sitar_ord: export OUT := $(FLAT_TOP)
flat-views-sitar_ord: $(call check_layout,sitar_ord,$(CHECK_STAGE))/$(call check_stage,sitar_ord,$(CHECK_STAGE)).odb
	@mkdir -p $(FLAT_TOP)
	$(call layout_stage,scripts/flat_views.tcl,sitar_ord,$(call check_layout,sitar_ord,$(CHECK_STAGE)),$(FLAT_TOP)/views.log)

$(FLAT_RUNS): export TOP_VIEWS := $(FLAT_TOP)
$(FLAT_RUNS): export PARTITION_VIEWS_FLAT := $(FLAT_PARTITION)
$(FLAT_RUNS): export OUT := $(FLAT_OUT)

define flat_timing_run
flat-timing-$(1)-$(2): export MODE := $(1)
flat-timing-$(1)-$(2): export CORNER := $(2)
flat-timing-$(1)-$(2):
	@mkdir -p $(FLAT_OUT)
	$$(call layout_stage,scripts/flat_timing.tcl,sitar_ord,$(B)/sitar_ord/layout,$(FLAT_OUT)/timing_$(1)_$(2).log)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_timing_run,$(mode),$(corner)))))

# Every mode and corner runs, even after another has failed.
flat-timing: flat-views-ord_port flat-views-sitar_ord
	@passed=0; failed=0; summary=; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        if $(MAKE) --no-print-directory flat-timing-$$mode-$$corner; then \
	            passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== failed: flat-timing-$$mode-$$corner"; fi; \
	        line=$$(grep -h -E "^flat $$mode $$corner( (setup|hold|parasitics)[a-z_]*)?: " $(FLAT_OUT)/timing_$${mode}_$$corner.log || echo "flat $$mode $$corner: no result"); \
	        summary="$$summary$$line"$$'\n'; \
	    done; \
	done; \
	printf '%s' "$$summary"; \
	echo "flat timing: $$passed runs passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Time the top with the cells of one partition slowed by half. It must
# fail on setup inside that partition.
flat-timing-bad: flat-views-ord_port flat-views-sitar_ord
	@if FLAT_SETTINGS=$(CURDIR)/tests/cases/flat_partition_slow.tcl \
	    $(MAKE) --no-print-directory FLAT_OUT=$(FLAT_TOP)/bad_partition_slow flat-timing-func-slow > $(FLAT_TOP)/timing_bad.log 2>&1; then \
	    echo "flat timing passed with the cells of u_port0 slowed by half"; exit 1; \
	elif grep -q '^flat func slow setup: FAIL .* to u_port0/' $(FLAT_TOP)/timing_bad.log; then \
	    grep '^flat func slow setup: FAIL' $(FLAT_TOP)/timing_bad.log; \
	    echo "flat timing failed on setup inside u_port0, as it must"; \
	else \
	    tail -20 $(FLAT_TOP)/timing_bad.log; \
	    echo "flat timing failed with the cells of u_port0 slowed by half for another reason"; exit 1; \
	fi

# Time shift with the chain from scan_in[6] into u_port0 sped up. It must
# fail on hold along that chain at the fast corner.
flat-timing-bad-shift: flat-views-ord_port flat-views-sitar_ord
	@if FLAT_SETTINGS=$(CURDIR)/tests/cases/flat_chain_fast.tcl \
	    $(MAKE) --no-print-directory FLAT_OUT=$(FLAT_TOP)/bad_chain_fast flat-timing-shift-fast > $(FLAT_TOP)/timing_bad_shift.log 2>&1; then \
	    echo "flat timing passed with the chain from scan_in[6] into u_port0 sped up"; exit 1; \
	elif grep -q '^flat shift fast hold_chains: FAIL .* from scan_in\[6\] to u_port0/' $(FLAT_TOP)/timing_bad_shift.log; then \
	    grep '^flat shift fast hold' $(FLAT_TOP)/timing_bad_shift.log; \
	    echo "flat timing failed on hold along the chain into u_port0, as it must"; \
	else \
	    tail -20 $(FLAT_TOP)/timing_bad_shift.log; \
	    echo "flat timing failed with the chain from scan_in[6] into u_port0 sped up for another reason"; exit 1; \
	fi

# Time the top with u_port0's part of the net at its fab_valid pin left out
# of that instance's parasitics. It must fail on the driver of that net.
FLAT_BAD_SPEF := $(FLAT_TOP)/bad_parasitics/ord_port.spef

flat-timing-bad-parasitics: flat-views-ord_port flat-views-sitar_ord
	@mkdir -p $(dir $(FLAT_BAD_SPEF))
	tclsh tests/cases/spef_drop_net.tcl $$(sed -n 's/^spef //p' $(FLAT_PARTITION)/views.txt) $(FLAT_BAD_SPEF) fab_valid
	@if FLAT_INSTANCE_SPEF="u_port0 $(CURDIR)/$(FLAT_BAD_SPEF)" \
	    $(MAKE) --no-print-directory FLAT_OUT=$(FLAT_TOP)/bad_parasitics flat-timing-func-slow > $(FLAT_TOP)/timing_bad_parasitics.log 2>&1; then \
	    echo "flat timing passed without u_port0's parasitics of fab_valid"; exit 1; \
	elif grep -q '^flat func slow parasitics: FAIL .*no parasitics of u_port0 at u_port0/fab_valid' $(FLAT_TOP)/timing_bad_parasitics.log; then \
	    grep '^flat func slow parasitics: FAIL' $(FLAT_TOP)/timing_bad_parasitics.log; \
	    echo "flat timing failed on the driver of u_port0's fab_valid, as it must"; \
	else \
	    tail -20 $(FLAT_TOP)/timing_bad_parasitics.log; \
	    echo "flat timing failed without u_port0's parasitics of fab_valid for another reason"; exit 1; \
	fi

# give the own checks of release 1.5 the grade's settings over each
# level's own
ifeq ($(RELEASE),1.5)
grade_checks_ord_port := targets-ord_port scan-trace-ord_port spares-ord_port flat-views-ord_port \
    $(addprefix check-views-ord_port-,$(VIEW_CORNERS)) \
    $(addprefix $(views_ord_port)/ord_port,_func.sdc _shift.sdc _pins.txt _scan_chains.txt)
grade_checks_sitar_ord := targets-sitar_ord scan-trace-sitar_ord spares-sitar_ord flat-views-sitar_ord $(FLAT_RUNS) \
    offset-analysis-sitar_ord $(addprefix check-views-,$(VIEW_CORNERS)) \
    $(addprefix $(views_sitar_ord)/sitar_ord,_func.sdc _shift.sdc _pins.txt _scan_chains.txt)
$(foreach level,$(LEVELS),$(eval $(grade_checks_$(level)): export GRADE_SETTINGS := $(CURDIR)/flow/$(level)/grade.tcl))
endif

# compare the partition's views of release 1.2 with those of release 1.0
# The views are rebuilt from the layout with spare cells. The view writer
# numbers its templates and picks its breakpoints from the design, so each
# 1.2 table is read at the 1.0 table's points, not compared as text.
VIEWS_REFERENCE ?= $(B)/ord_port/layout/abstract
VIEWS_CANDIDATE ?= $(B)/ord_port/spares/abstract
VIEWS_COMPARE ?= $(B)/ord_port/views-compare

.PHONY: compare-partition-views compare-partition-views-bad
compare-partition-views:
	@mkdir -p $(VIEWS_COMPARE)
	python3 scripts/compare_views.py --out $(VIEWS_COMPARE) $(VIEWS_REFERENCE) $(VIEWS_CANDIDATE) \
	    2>&1 | tee $(VIEWS_COMPARE)/compare.log

# Compare the 1.2 views with a copy whose slow view has the setup arc of
# cfg_data[14] scaled by 1.1. It must fail on that arc and nothing else.
VIEWS_BAD := $(VIEWS_COMPARE)/bad

compare-partition-views-bad:
	@mkdir -p $(VIEWS_BAD)
	cp $(VIEWS_CANDIDATE)/ord_port.lef $(VIEWS_CANDIDATE)/ord_port_slow.insertion $(VIEWS_BAD)/
	python3 tests/cases/liberty_scale_pin.py $(VIEWS_CANDIDATE)/ord_port_slow.lib $(VIEWS_BAD)/ord_port_slow.lib
	@if python3 scripts/compare_views.py --corners slow --out $(VIEWS_BAD) $(VIEWS_CANDIDATE) $(VIEWS_BAD) \
	    > $(VIEWS_BAD)/compare.log 2>&1; then \
	    echo "the view comparison passed a slow view with the setup arc of cfg_data[14] scaled by 1.1"; exit 1; \
	elif grep -q '^views slow liberty: FAIL .* of 1 timing group over .*, worst cfg_data\[14\] core_clk setup_rising ' $(VIEWS_BAD)/compare.log \
	    && [ "$$(grep -c '^views .*: FAIL' $(VIEWS_BAD)/compare.log)" = 1 ]; then \
	    grep -A 2 '^views slow liberty: FAIL' $(VIEWS_BAD)/compare.log; \
	    echo "the view comparison failed on the scaled arc of cfg_data[14] alone, as it must"; \
	else \
	    tail -20 $(VIEWS_BAD)/compare.log; \
	    echo "the view comparison failed on the scaled arc of cfg_data[14] for another reason"; exit 1; \
	fi

versions:
	@$(VERSIONS)

clean:
	rm -rf $(B)/ord_port $(B)/sitar_ord $(B)/bench $(B)/eco $(B)/unit-bench

FORCE:
