DESIGN_NAME := fde
THREADS ?= 4

# revisions
# Both are built by the same scripts in the same outline, with the pins of its list. The final
# revision takes the base revision's outline settings.
REVISION ?= base
BASE_BUILD := build/flow
ifeq ($(REVISION),base)
DESIGN_FILE := design.json
BUILD := $(BASE_BUILD)
SIGNOFF_CONFIG := signoff/fde.toml
UTILIZATION_CEILING :=
else ifeq ($(REVISION),final)
DESIGN_FILE := design_final.json
BUILD := build/final/flow
SIGNOFF_CONFIG := signoff/fde-final.toml
# the final revision's logic must fit the base outline at the 65% density that the bands are sized for
UTILIZATION_CEILING := 65.0
else
$(error REVISION is base or final, not '$(REVISION)')
endif
FLOORPLAN_PINS := flow/pins.txt
# make signoff and make handoff take both revisions, unless one is named on the command line
REVISIONS := $(if $(filter command line,$(origin REVISION)),$(REVISION),base final)

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
    RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null)
RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)")).get("defines") or []))' 2>/dev/null)

export DESIGN_NAME
export NUM_CORES := $(THREADS)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
# the platform's views of the kit, which sign-off reads too; memories that the platform lacks come from the kit
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)) $(KIT)/$(2))
export ADDITIONAL_LEFS := $(foreach macro,$(MACROS),$(call view,lef/$(macro).lef,sg13g2_sram/lef/$(macro).lef))
export LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(MACROS),$(call view,lib/$(macro)_slow_1p08V_125C.lib,sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib))
export FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach macro,$(MACROS),$(call view,lib/$(macro)_fast_1p32V_m55C.lib,sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib))
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export SDC_FILE := constraints/fde_func.sdc
# the core clock's period is the constraints' own (8.138 ns); CORE_PERIOD=NS sets another for a trial
# layout, which sign-off does not read
CORE_PERIOD ?=
export CORE_PERIOD
export SHIFT_SDC_FILE := constraints/fde_shift.sdc
export RTL_FILES RTL_DEFINES FLOORPLAN_PINS
export SYNTH_DIR := $(BUILD)/synth
export SYNTH_NETLIST_FILES := $(SYNTH_DIR)/$(DESIGN_NAME).v
export SYNTH_UNITS_NETLIST := $(SYNTH_DIR)/units.v
# synthesis and the equivalence reference read one copy of the RTL, taken when synthesis starts
SOURCE_DIR := $(SYNTH_DIR)/source
SOURCE_FILES := $(addprefix $(SOURCE_DIR)/,$(RTL_FILES))
export RESULTS_DIR := $(BUILD)
export REPORTS_DIR := $(BUILD)/reports
export LOG_DIR := $(BUILD)/logs
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5
export ROUTING_LAYER_ADJUSTMENT := 0.3
export PLACE_DENSITY := 0.65
# capacitance scales at which the flow's extraction reads the corners as sign-off does (the
# specification, Timing closure)
export RC_SCALE_SLOW := 1.07
export RC_SCALE_FAST := 0.88

# the checker refuses paths through the build link, so its folder is named by its real path
EQUIVALENCE_DIR = $(realpath build)/$(patsubst build/%,%,$(BUILD))/equivalence

include tools/tools.mk

# continuous integration: the model's checks, then two groups side by side: the bench, coverage and
# mutants on the RTL of both revisions, the power-up runs from random starts and the tap cases at
# USERS 6 and 7; and the flow through placement with its floorplan check, equivalence of the placed
# netlist, and the constraints judged on the placed design in every mode and corner
ci:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py
	$(MAKE) -j 2 ci-function ci-flow

ci-function:
	signoff run signoff/fde.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-function
	signoff run signoff/fde-final.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci-final
	$(MAKE) REVISIONS="base final" power-up
	$(MAKE) REVISIONS="base final" bench-users

ci-flow:
	$(MAKE) -j 1 place check-floorplan equivalence
	signoff run signoff/fde.toml --early $(BUILD)/3_place.def -j $(THREADS) --out build/signoff/ci-early

.PHONY: correlation path-classes handoff handoff-revision layout-def ci ci-function ci-flow synth outline floorplan pdn place cts grt route clock-eco port-path fill final gds signoff signoff-revision worst-paths \
    check-floorplan compare-pins compare-abstracts images equivalence versions clean FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_NETLIST_FILES)
outline: $(BUILD)/outline.tcl
floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_2_cts_repair.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
clock-eco: $(BUILD)/5_3_clock_eco.odb
slew-eco: $(BUILD)/5_4_slew_eco.odb
port-path: $(BUILD)/5_5_port_path.odb
fill: $(BUILD)/6_1_fill.odb
final: $(BUILD)/final.def
gds: $(BUILD)/final.gds

# stamps
# a stage runs again when the content of its inputs or settings changes, not their dates
STAMPS := $(BUILD)/stamps
define stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) $(3); echo '$(4)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SETUP := flow/setup.tcl flow/extraction.tcl scripts/scale_rules.py $(FLOW_HOOKS)

$(eval $(call stamp,synth,,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk,$(DONT_USE_CELLS) $(LIB_FILES) $(ADDITIONAL_LEFS) $(RTL_DEFINES) $(CORE_PERIOD)))
$(SYNTH_NETLIST_FILES): $(STAMPS)/synth.sha256
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_FILE) has no list yet"; exit 1; }
	@rm -rf $(SOURCE_DIR) && mkdir -p $(SOURCE_DIR) && cp --parents $(RTL_FILES) $(SOURCE_DIR)/
	RTL_FILES="$(SOURCE_FILES)" $(synth_command) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# unit build, for the band heights of the outline
$(SYNTH_UNITS_NETLIST): $(SYNTH_NETLIST_FILES)
	SYNTH_UNITS=1 RTL_FILES="$(SOURCE_FILES)" $(synth_command) > $(SYNTH_DIR)/units.log 2>&1 || { tail -20 $(SYNTH_DIR)/units.log; exit 1; }

# layout stages: name, script, database read, file written
define stage
$(eval $(call stamp,$(1),$(3),flow/$(1).tcl $(SETUP) $(5),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTING_LAYER_ADJUSTMENT) $(PLACE_DENSITY) $(LIB_FILES) $(FAST_LIB_FILES) $(CORE_PERIOD) $(RC_SCALE_SLOW) $(RC_SCALE_FAST)))
$(4): $(STAMPS)/$(1).sha256
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	$$(call stage_command,$(1)) > $(LOG_DIR)/$(1).log 2>&1 || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }
endef

ifeq ($(REVISION),base)
$(eval $(call stage,outline,,$(SYNTH_NETLIST_FILES) $(SYNTH_UNITS_NETLIST),$(BUILD)/outline.tcl,))
else
$(BASE_BUILD)/outline.tcl: FORCE
	$(MAKE) REVISION=base $@

$(BUILD)/outline.tcl: $(BASE_BUILD)/outline.tcl
	@mkdir -p $(@D)
	cp $< $@
endif
$(eval $(call stage,1_floorplan,,$(BUILD)/outline.tcl $(SYNTH_NETLIST_FILES) $(FLOORPLAN_PINS),$(BUILD)/1_floorplan.odb,$(SDC_FILE)))
$(eval $(call stage,2_pdn,,$(BUILD)/1_floorplan.odb,$(BUILD)/2_pdn.odb,))
$(eval $(call stage,3_1_scan_swap,,$(BUILD)/2_pdn.odb,$(BUILD)/3_1_scan_swap.odb,))
$(eval $(call stage,3_1_spare_cells,,$(BUILD)/3_1_scan_swap.odb,$(BUILD)/3_1_spare_cells.odb,))
$(eval $(call stage,3_2_global_place,,$(BUILD)/3_1_spare_cells.odb,$(BUILD)/3_2_global_place.odb,$(SDC_FILE)))
$(eval $(call stage,3_3_scan_stitch,,$(BUILD)/3_2_global_place.odb,$(BUILD)/3_3_scan_stitch.odb,))
$(eval $(call stage,3_4_detail_place,,$(BUILD)/3_3_scan_stitch.odb,$(BUILD)/3_place.odb,$(SDC_FILE)))
$(eval $(call stage,4_1_cts,,$(BUILD)/3_place.odb,$(BUILD)/4_1_cts.odb,$(SDC_FILE)))
$(eval $(call stage,4_2_cts_repair,,$(BUILD)/4_1_cts.odb,$(BUILD)/4_2_cts_repair.odb,$(SDC_FILE) $(SHIFT_SDC_FILE)))
$(eval $(call stage,5_1_global_route,,$(BUILD)/4_2_cts_repair.odb,$(BUILD)/5_1_grt.odb,$(SDC_FILE) $(SHIFT_SDC_FILE)))
$(eval $(call stage,5_2_detail_route,,$(BUILD)/5_1_grt.odb,$(BUILD)/5_2_route.odb,$(SDC_FILE) $(SHIFT_SDC_FILE)))
$(eval $(call stage,5_3_clock_eco,,$(BUILD)/5_2_route.odb,$(BUILD)/5_3_clock_eco.odb,$(SDC_FILE)))
$(eval $(call stage,5_4_slew_eco,,$(BUILD)/5_3_clock_eco.odb,$(BUILD)/5_4_slew_eco.odb,$(SDC_FILE) $(SHIFT_SDC_FILE)))
$(eval $(call stage,5_5_port_path,,$(BUILD)/5_4_slew_eco.odb,$(BUILD)/5_5_port_path.odb,$(SDC_FILE) $(SHIFT_SDC_FILE)))
$(eval $(call stage,6_1_fill,,$(BUILD)/5_5_port_path.odb,$(BUILD)/6_1_fill.odb,))
$(eval $(call stage,6_2_final,,$(BUILD)/6_1_fill.odb,$(BUILD)/final.def,$(SDC_FILE)))

# the final layout streamed with the kit's cell and memory layouts
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
    $(foreach macro,$(MACROS),$(call view,gds/$(macro).gds,sg13g2_sram/gds/$(macro).gds))
PYTHON ?= python3
$(BUILD)/final.gds: $(BUILD)/final.def flow/def_to_gds.py
	$(PYTHON) flow/def_to_gds.py $(BUILD)/final.def $@ $(PLATFORM_DIR)/sg13g2.map $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	    -- $(CELL_GDS) > $(LOG_DIR)/gds.log 2>&1 || { tail -5 $(LOG_DIR)/gds.log; exit 1; }
	@tail -1 $(LOG_DIR)/gds.log

SIGNOFF_NAME := fde-$(REVISION)
SIGNOFF_OUT := build/signoff/$(SIGNOFF_NAME)
BOTH_REVISIONS := $(and $(filter base,$(REVISIONS)),$(filter final,$(REVISIONS)))

# hand-off views: LEF abstract, Liberty at the slow and fast corners, netlist, SPEF, SDC and GDS,
# each timing view from a session with that corner's libraries alone, and all from the final layout
HANDOFF := build/handoff/$(REVISION)

# make handoff writes the views of each revision and compares the LEF abstracts of the two
handoff:
	for revision in $(REVISIONS); do $(MAKE) REVISION=$$revision handoff-revision || exit 1; done
	$(if $(BOTH_REVISIONS),$(MAKE) compare-abstracts)

# sign-off of the same layout must have run first, because its extraction gives the parasitics; the DEF
# and GDS handed off must be, byte for byte, the ones that it judged
SIGNOFF_SPEF = $(SIGNOFF_OUT)/parasitics/$(1).spef
handoff-revision: $(BUILD)/final.gds
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) $(LOG_DIR)
	@test -f $(call SIGNOFF_SPEF,slow_1p08V_125C) -a -f $(call SIGNOFF_SPEF,fast_1p32V_m40C) \
	    || { echo "no sign-off extraction in $(SIGNOFF_OUT): run make signoff first"; exit 1; }
	@$(PYTHON) scripts/check_signed.py $(SIGNOFF_OUT)/report.json $(BUILD)/final.def $(BUILD)/final.gds \
	    || { echo "$(BUILD) holds another layout than the one signed off in $(SIGNOFF_OUT): run make signoff first"; exit 1; }
	RESULTS_DIR=$(BUILD) HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=slow HANDOFF_SPEF=$(call SIGNOFF_SPEF,slow_1p08V_125C) $(call stage_command,7_handoff) > $(LOG_DIR)/7_handoff_slow.log 2>&1 || { tail -20 $(LOG_DIR)/7_handoff_slow.log; exit 1; }
	RESULTS_DIR=$(BUILD) HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=fast HANDOFF_SPEF=$(call SIGNOFF_SPEF,fast_1p32V_m40C) LIB_FILES="$(FAST_LIB_FILES)" $(call stage_command,7_handoff) > $(LOG_DIR)/7_handoff_fast.log 2>&1 || { tail -20 $(LOG_DIR)/7_handoff_fast.log; exit 1; }
	cp $(BUILD)/final.gds $(HANDOFF)/fde.gds
	cp constraints/fde_func.sdc constraints/fde_shift.sdc $(HANDOFF)/
	@ls $(HANDOFF)

# sign-off of the whole layout from synthesis on, then the project's own checks and the comparison of
# the two revisions' pins with each other and of each with the outline's pin list
# Every check runs even when an earlier one fails, and the target fails at the end naming them all.
OWN_CHECKS := scan-shift reset-x clock-tree release-order
signoff:
	@failed=""; \
	for revision in $(REVISIONS); do $(MAKE) REVISION=$$revision signoff-revision || failed="$$failed fde-$$revision"; done; \
	$(if $(BOTH_REVISIONS),$(MAKE) compare-pins PIN_DIR=build/pins/revisions || failed="$$failed compare-pins";) \
	for revision in $(REVISIONS); do \
	    $(MAKE) REVISION=$$revision compare-pins PIN_DIR=build/pins/$$revision-outline BASE_PINS=$(FLOORPLAN_PINS) \
	        FINAL_PINS=$$($(MAKE) -s --no-print-directory REVISION=$$revision layout-def) || failed="$$failed compare-pins-$$revision-outline"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

layout-def:
	@echo $(BUILD)/final.def

# SIGNOFF_ARGS passes more options to sign-off, such as --record
signoff-revision:
	@$(MAKE) $(BUILD)/final.gds || { echo "$(SIGNOFF_NAME) failed: layout"; exit 1; }
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(THREADS) --out $(SIGNOFF_OUT) || failed="$$failed sign-off"; \
	$(MAKE) worst-paths || failed="$$failed worst-paths"; \
	$(MAKE) check-floorplan || failed="$$failed check-floorplan"; \
	CHECK_DESIGN=$(BUILD)/final.def $(MAKE) check-floorplan || failed="$$failed check-floorplan-routed"; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "$(SIGNOFF_NAME) failed:$$failed"; exit 1; fi

# the flow's routed timing against sign-off's on the 20 worst setup and hold endpoints of the func
# mode, without a capacitance scale and with the flow's; sign-off must have run on the same layout
CORRELATION := $(BUILD)/correlation
correlation: $(BUILD)/6_1_fill.odb
	@test -f $(SIGNOFF_OUT)/timing/func/slow_1p08V_125C/sta.tsv -a $(SIGNOFF_OUT)/report.json -nt $(BUILD)/final.def \
	    || { echo "no sign-off timing of $(BUILD)/final.def in $(SIGNOFF_OUT): run make signoff first"; exit 1; }
	python3 scripts/correlation.py endpoints $(SIGNOFF_OUT)/timing/func 20 > $(CORRELATION).endpoints
	CORRELATE_DB=$< CORRELATE_ENDPOINTS=$(CORRELATION).endpoints CORRELATE_SCALES="1.0:1.0 $(RC_SCALE_SLOW):$(RC_SCALE_FAST)" \
	    CORRELATE_OUT=$(CORRELATION).tsv $(call stage_command,correlate) > $(LOG_DIR)/correlate.log 2>&1 || { tail -20 $(LOG_DIR)/correlate.log; exit 1; }
	python3 scripts/correlation.py table $(SIGNOFF_OUT)/timing/func $(CORRELATION).tsv | tee $(CORRELATION).txt

# the late endpoints of the routed layout within PATH_SLACK_MAX of failing, by cause
PATH_SLACK_MAX ?= 0.3
path-classes: $(BUILD)/6_1_fill.odb
	PATH_DB=$< PATH_LIST=$(BUILD)/paths.tsv PATH_SLACK_MAX=$(PATH_SLACK_MAX) $(path_list_command) > $(LOG_DIR)/path_list.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/path_list.log; exit 1; }
	@grep "^paths listed" $(LOG_DIR)/path_list.log
	python3 scripts/path_classes.py $(BUILD)/paths.tsv

# the five worst setup and hold paths of each mode, read from sign-off's own path reports
worst-paths:
	python3 scripts/worst_paths.py $(SIGNOFF_OUT) > $(SIGNOFF_OUT)/worst_paths.txt || { cat $(SIGNOFF_OUT)/worst_paths.txt; exit 1; }
	@cat $(SIGNOFF_OUT)/worst_paths.txt

check-floorplan: $(BUILD)/3_place.odb
	UTILIZATION_CEILING=$(UTILIZATION_CEILING) $(check_command) > $(LOG_DIR)/check_floorplan.log 2>&1 || { cat $(LOG_DIR)/check_floorplan.log; exit 1; }
	@tail -3 $(LOG_DIR)/check_floorplan.log

# pins of two routed layouts that sign-off reads (the two revisions by default), of a layout and the
# outline's pin list, and of the LEF abstracts
PIN_DIR ?= build/pins
BASE_PINS ?= $(BASE_BUILD)/final.def
FINAL_PINS ?= build/final/flow/final.def
pin_list = $(if $(filter %.txt,$(1)),cp $(1) $(2),PIN_DESIGN=$(1) PIN_LIST=$(2) $(pin_list_command))
compare-pins:
	@rm -rf $(PIN_DIR) && mkdir -p $(PIN_DIR)
	$(call own_check,compare_pins_$(subst /,_,$(patsubst build/%,%,$(PIN_DIR))),$(call pin_list,$(BASE_PINS),$(PIN_DIR)/base.txt) && \
	    $(call pin_list,$(FINAL_PINS),$(PIN_DIR)/final.txt) && \
	    python3 scripts/compare_pins.py $(PIN_DIR)/base.txt $(PIN_DIR)/final.txt)

compare-abstracts:
	$(call own_check,compare_abstracts,python3 scripts/compare_pins.py build/handoff/base/fde.lef build/handoff/final/fde.lef)

# equivalence of the placed netlist with the RTL, scan held off
EQUIVALENCE_SOURCES := $(SOURCE_FILES)
EQUIVALENCE_STAGES := $(SYNTH_DIR)/stages
equivalence: $(BUILD)/3_place.odb $(SYNTH_NETLIST_FILES)
	@mkdir -p $(EQUIVALENCE_DIR)/work
	$(call stage_command,write_netlist) > $(LOG_DIR)/write_netlist.log 2>&1 || { tail -5 $(LOG_DIR)/write_netlist.log; exit 1; }
	$(reference_command) > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -5 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	$(call equivalence_job,$(BUILD)/3_place.v)
	$(equivalence_command)

# the layout picture, the map of the spare groups and the congestion map of the global route
images: $(BUILD)/final.def $(BUILD)/5_1_grt.odb
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	RESULTS_DIR=$(BUILD) REPORTS_DIR=$(REPORTS_DIR) QT_QPA_PLATFORM=offscreen openroad -exit flow/images.tcl \
	    > $(LOG_DIR)/images.log 2>&1 || { tail -5 $(LOG_DIR)/images.log; exit 1; }
	python3 scripts/spare_map.py $(BUILD)/final.def $(REPORTS_DIR)/spare_map.png $(SC_LEF) $(ADDITIONAL_LEFS)
	python3 scripts/congestion_map.py $(BUILD)/5_1_grt.def $(REPORTS_DIR)/5_congestion.rpt $(REPORTS_DIR)/congestion.png $(ADDITIONAL_LEFS)

versions:
	@$(tool_versions)

clean:
	rm -rf $(BUILD)

# own checks
# The scan shift and the reset run take the placed netlist until the final one exists, the clock tree
# check the latest database after the tree, and the release order the final layout. A check passes only
# on exit 0 with a PASS line.
OWN := $(patsubst %/flow,%/own,$(BUILD))
NETLIST ?= $(firstword $(wildcard $(BUILD)/final.v) $(BUILD)/3_place.v)
CLOCK_TREE_DESIGN ?= $(firstword $(wildcard $(BUILD)/final.def $(BUILD)/4_2_cts_repair.odb) $(BUILD)/4_1_cts.odb)
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
SIM_MODELS := $(addprefix $(KIT)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v) \
    $(addprefix $(KIT)/sg13g2_sram/verilog/,$(addsuffix .v,$(MACROS)) \
    RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

define own_check
	@mkdir -p $(OWN)/logs
	@{ $(2); } > $(OWN)/logs/$(1).log 2>&1; status=$$?; \
	grep -E '^(note|pass|FAIL|PASS)' $(OWN)/logs/$(1).log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $(OWN)/logs/$(1).log; then \
	    grep -q '^FAIL' $(OWN)/logs/$(1).log || { tail -20 $(OWN)/logs/$(1).log; echo "FAIL: $(1) stopped, see $(OWN)/logs/$(1).log"; }; \
	    exit 1; \
	fi
endef

.PHONY: scan-shift reset-x clock-tree release-order power-groups write-counts

# the chain file must list the netlist's scan flip-flops, spares aside, each once: its content, not its
# date, ties it to the netlist's layout
scan-shift:
	@test -f $(NETLIST) -a -f $(SCAN_CHAINS) || { echo "FAIL: $(NETLIST) or $(SCAN_CHAINS) is missing"; exit 1; }
	$(call own_check,chain_names,python3 scripts/chain_names.py $(SCAN_CHAINS) $(NETLIST))
	$(call own_check,scan_shift,$(call netlist_sim_command,scan_shift_tb,scripts/scan_shift_tb.sv $(NETLIST) $(SIM_MODELS) +chains=$(SCAN_CHAINS)))

reset-x:
	$(call own_check,reset_x,$(call netlist_sim_command,reset_x_tb,scripts/reset_x_tb.sv $(NETLIST) $(SIM_MODELS)))

clock-tree:
	$(call own_check,clock_tree,RESULTS_DIR=$(OWN) CLOCK_TREE_DESIGN=$(CLOCK_TREE_DESIGN) $(clock_tree_command))

# every register that core_rst_n resets through buffers alone is released no later than the
# synchronizer's first stage can see the release, on the final layout's extracted wires at the slow and
# fast corners; RELEASE_ORDER_FIRST names another register as the first stage
RELEASE_ORDER_FIRST ?=
release-order: $(BUILD)/final.def
	$(call own_check,release_order,RESULTS_DIR=$(OWN) RELEASE_ORDER_DESIGN=$< RELEASE_ORDER_FIRST=$(RELEASE_ORDER_FIRST) \
	    $(release_order_command))

# power by register group from sign-off's power step, beside an earlier table when POWER_BEFORE is set
POWER_TABLE ?= $(SIGNOFF_OUT)/power/instances.tsv
POWER_BEFORE ?=
power-groups:
	python3 scripts/power_groups.py $(if $(POWER_BEFORE),--before $(POWER_BEFORE)) $(POWER_TABLE)

# writes of each register group of the final revision in the bench's workload, the run that
# sign-off's power step takes its activity from
WRITE_COUNTS = $(OWN)/write_counts.txt
write-counts:
ifeq ($(REVISION),final)
	@mkdir -p $(OWN)/logs
	$(call bench_sim_command,fde_tb fde_write_counts,$(RTL_FILES) tb/fde_tb.sv scripts/write_counts.sv $(SIM_MODELS) +test=workload) \
	    > $(OWN)/logs/write_counts.log 2>&1 || { tail -20 $(OWN)/logs/write_counts.log; exit 1; }
	@grep -q '^BENCH PASS' $(OWN)/logs/write_counts.log && grep -q '^WRITES [0-9]' $(OWN)/logs/write_counts.log \
	    || { tail -20 $(OWN)/logs/write_counts.log; echo "FAIL: no pass or no counts in $(OWN)/logs/write_counts.log"; exit 1; }
	@sed -n '/^WRITES [0-9]/,/^WRITES rates/p' $(OWN)/logs/write_counts.log > $(WRITE_COUNTS)
	@cat $(WRITE_COUNTS)
else
	$(MAKE) REVISION=final write-counts
endif

# power-up of the RTL from random register values: the bench's power_up run once for each seed, in each
# revision of REVISIONS, THREADS runs at a time. A seed passes on exit 0 with BENCH PASS as the last line.
POWER_UP_SEEDS := $(shell seq 1 40)
POWER_UP_DIR = build/power_up/$(REVISION)
POWER_UP_LOGS = $(foreach seed,$(POWER_UP_SEEDS),$(POWER_UP_DIR)/seed_$(seed).log)

.PHONY: power-up power-up-revision
power-up:
	@failed=""; \
	for revision in $(REVISIONS); do \
	    $(MAKE) --no-print-directory -j $(THREADS) REVISION=$$revision power-up-revision || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "make power-up failed:$$failed"; exit 1; fi

power-up-revision: $(POWER_UP_LOGS)
	@failed=""; \
	for seed in $(POWER_UP_SEEDS); do \
	    log=$(POWER_UP_DIR)/seed_$$seed.log; \
	    if [ "$$(tail -1 $$log)" != "exit 0" ] || [ "$$(tail -2 $$log | head -1)" != "BENCH PASS" ]; then \
	        failed="$$failed $$seed"; \
	        { grep -m 1 'Scope:' $$log; grep -m 1 '^ERROR [0-9]' $$log; grep '^BENCH' $$log | tail -1; tail -1 $$log; } \
	            | sed "s/^ */seed $$seed: /"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: power-up of fde-$(REVISION), seeds$$failed"; exit 1; fi; \
	echo "PASS: power-up of fde-$(REVISION), $(words $(POWER_UP_SEEDS)) seeds"

# the run's exit code is kept in its log, which the summary above judges
$(POWER_UP_DIR)/seed_%.log: FORCE
	@mkdir -p $(@D)
	@$(call random_start_command,fde_tb,$*,$(RTL_FILES) tb/fde_tb.sv $(SIM_MODELS) +test=power_up) > $@ 2>&1; echo "exit $$?" >> $@

# the tap cases at the USERS values that sign-off's bench cannot build, in each revision of REVISIONS;
# a run passes on exit 0 with a BENCH PASS line
BENCH_USERS := 6 7
BENCH_USERS_TESTS := header_rejected,header_waits,header_at_claim,header_reset
BENCH_USERS_DIR = build/bench_users/$(REVISION)

.PHONY: bench-users bench-users-revision
bench-users:
	@failed=""; \
	for revision in $(REVISIONS); do \
	    $(MAKE) --no-print-directory REVISION=$$revision bench-users-revision || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "make bench-users failed:$$failed"; exit 1; fi

bench-users-revision:
	@mkdir -p $(BENCH_USERS_DIR)
	@failed=""; \
	for users in $(BENCH_USERS); do \
	    log=$(BENCH_USERS_DIR)/users_$$users.log; \
	    $(call bench_sim_command,fde_tb,-DFDE_BENCH_USERS=$$users $(RTL_FILES) tb/fde_tb.sv $(SIM_MODELS) \
	        +test=$(BENCH_USERS_TESTS)) > $$log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $$log; then \
	        failed="$$failed $$users"; grep -E '^(ERROR|BENCH)' $$log | head -5; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: bench of fde-$(REVISION) at USERS$$failed"; exit 1; fi; \
	echo "PASS: bench of fde-$(REVISION) at USERS $(BENCH_USERS)"
