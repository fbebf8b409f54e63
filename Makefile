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

# continuous integration: the model's checks, then three groups side by side: the bench, coverage and
# mutants on the RTL of both revisions, and the power-up runs from random starts; the flow through
# placement with its floorplan check, equivalence of the placed netlist, and the constraints judged on
# the placed design in every mode and corner; and the bench of release 2.2's patched copies
ci:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py
	$(MAKE) -j 3 ci-function ci-flow ci-change

ci-function:
	signoff run signoff/fde.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-function
	signoff run signoff/fde-final.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci-final
	$(MAKE) REVISIONS="base final" power-up
	$(MAKE) REVISIONS="base final" bench-users

# release 2.2's patched copies: the bench of each revision at both periods
ci-change:
	$(MAKE) REVISION=base eco-source
	$(MAKE) REVISION=final eco-source
	signoff run signoff/fde-base-eco.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci-base-eco
	signoff run signoff/fde-final-eco.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci-final-eco

ci-flow:
	$(MAKE) -j 1 place check-floorplan equivalence
	signoff run signoff/fde.toml --early $(BUILD)/3_place.def -j $(THREADS) --out build/signoff/ci-early

.PHONY: correlation path-classes handoff handoff-revision layout-def ci ci-function ci-flow ci-change synth outline floorplan pdn place cts grt route clock-eco port-path fill final gds signoff signoff-revision worst-paths \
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

# functional ECO of a signed-off release
# The patches in eco/ apply to a copy of the RTL and the testbench, which is synthesized for each
# revision. The ECO stages bring the changed logic into the routed database of the release, whose
# scripts and RTL stay as they are, so that the stages above still rebuild it.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BUILD := build/eco/$(REVISION)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_FILES := $(sort $(wildcard rtl/*.sv)) tb/fde_tb.sv
# the patched copy's design file lists its files, a new one included
ECO_DESIGN_FILE := eco/$(notdir $(DESIGN_FILE))
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_FILE)"))["files"]))' 2>/dev/null)
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v
ECO_START := $(BUILD)/6_1_fill.odb
# A placed change (release 1.3) adds cells beside their loads and routes on every layer. A metal-only
# change (release 2.2) takes spares for its cells, keeps every cell where it is, and routes only its own
# nets, on Metal1 to Metal3.
ECO_KIND ?= metal
ECO_PATCH_FILE := $(ECO_BUILD)/$(if $(filter metal,$(ECO_KIND)),spare_patch,patch).tcl
# release 2.2's functional constraints add the reset-loss flag's removal check to release 2.1's
ECO_AVOID := $(ECO_BUILD)/avoid.txt
ECO_SDC_FILE := $(if $(filter metal,$(ECO_KIND)),constraints/fde_func_eco.sdc)
ECO_ENV := RESULTS_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_BUILD)/reports LOG_DIR=$(ECO_BUILD)/logs ECO_START=$(ECO_START) \
    ECO_PATCH=$(ECO_PATCH_FILE) ECO_SCAN_CHAINS=$(BUILD)/scan_chains.txt ECO_SDC_FILE=$(ECO_SDC_FILE) ECO_AVOID=$(ECO_AVOID)

$(eval $(call stamp,eco_source,,$(ECO_PATCHES) $(ECO_FILES),))
$(ECO_SOURCE)/patched.sha256: $(STAMPS)/eco_source.sha256
	@test -n "$(ECO_PATCHES)" || { echo "no patches in eco/"; exit 1; }
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp --parents $(ECO_FILES) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -p1 -F0 -N -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done
	@cd $(ECO_SOURCE) && sha256sum $(ECO_FILES) > patched.sha256.new && mv patched.sha256.new patched.sha256

# synthesis follows the patched RTL alone, not the patched testbench
$(eval $(call stamp,eco_synth,,$(ECO_RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk,$(DONT_USE_CELLS) $(LIB_FILES) $(ADDITIONAL_LEFS) $(RTL_DEFINES)))
$(STAMPS)/eco_synth.sha256: | $(ECO_SOURCE)/patched.sha256
$(ECO_NETLIST): $(STAMPS)/eco_synth.sha256
	@mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" $(synth_command) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO_SYNTH_DIR)/synth.log

.PHONY: eco-source eco-synth eco-patch eco route-metal check-metal
eco-source: $(ECO_SOURCE)/patched.sha256
eco-synth: $(ECO_NETLIST)
eco-patch: $(ECO_BUILD)/patch.tcl
ifeq ($(ECO_KIND),metal)
eco:
	$(MAKE) route-metal
	$(MAKE) $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v
	$(MAKE) check-metal

# every net that the change routed is one piece from its driver to each pin, no net touches a pin it
# lost, and the antenna check finds nothing
check-metal: $(ECO_BUILD)/final.def
	$(ECO_ENV) $(metal_check_command) > $(ECO_BUILD)/logs/check_metal.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/check_metal.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(ECO_BUILD)/logs/check_metal.log | tail -1
else
eco: $(ECO_BUILD)/final.gds
endif

# logical patch from the release's netlist to the patched one, with scan held off
# A register that only the patched netlist has is taken from the spares' flip-flops.
SPARE_REGISTER := sg13g2_sdfrbpq_1
# The patch is only taken when the tool ends on a PASS line.
$(eval $(call stamp,eco_patch,$(BUILD)/final.def $(ECO_NETLIST),scripts/eco_patch.py $(BUILD)/final.v,$(LIB_FILES) $(ECO_KIND)))
$(ECO_BUILD)/patch.tcl: $(STAMPS)/eco_patch.sha256
	@mkdir -p $(ECO_BUILD)/logs
	$(PYTHON) scripts/eco_patch.py --old $(BUILD)/final.v --new $(ECO_NETLIST) $(addprefix --liberty ,$(LIB_FILES)) \
	    --hold scan_en=0 --hold scan_mode=0 --new-register-cell $(SPARE_REGISTER) $(if $(filter metal,$(ECO_KIND)),--keep-start-gates) \
	    --patch $@ --report $(ECO_BUILD)/patch.rpt \
	    > $(ECO_BUILD)/logs/patch.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/patch.log; exit 1; }
	@tail -1 $(ECO_BUILD)/logs/patch.log | grep -q '^PASS' || { tail -20 $(ECO_BUILD)/logs/patch.log; exit 1; }
	@tail -1 $(ECO_BUILD)/logs/patch.log

# ECO stages on the release's routed database: name, files read, file written
define eco_stage
$(eval $(call stamp,$(1),$(2),flow/$(1).tcl $(SETUP) $(SDC_FILE) $(ECO_SDC_FILE),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTING_LAYER_ADJUSTMENT) $(LIB_FILES) $(FAST_LIB_FILES) $(CORE_PERIOD) $(RC_SCALE_SLOW) $(RC_SCALE_FAST)))
$(3): $(STAMPS)/$(1).sha256
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	$(ECO_ENV) $$(call stage_command,$(1)) > $(ECO_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(ECO_BUILD)/logs/$(1).log; exit 1; }
endef

ifeq ($(ECO_KIND),placed)
$(eval $(call eco_stage,8_1_eco,$(ECO_START) $(ECO_BUILD)/patch.tcl,$(ECO_BUILD)/8_1_eco.odb))
$(eval $(call eco_stage,8_2_eco_final,$(ECO_BUILD)/8_1_eco.odb,$(ECO_BUILD)/final.def))
else ifeq ($(ECO_KIND),metal)
# the patch in the spares' kinds, proved again against the patched netlist
SPARE_PATCH := $(ECO_BUILD)/spare_patch.tcl
$(eval $(call stamp,spare_patch,$(ECO_BUILD)/patch.tcl,scripts/spare_patch.py scripts/eco_patch.py,))
$(SPARE_PATCH): $(STAMPS)/spare_patch.sha256
	$(PYTHON) scripts/spare_patch.py $(ECO_BUILD)/patch.tcl $@.new > $(ECO_BUILD)/logs/spare_patch.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/spare_patch.log; rm -f $@.new; exit 1; }
	$(PYTHON) scripts/eco_patch.py --old $(BUILD)/final.v --new $(ECO_NETLIST) $(addprefix --liberty ,$(LIB_FILES)) \
	    --hold scan_en=0 --hold scan_mode=0 --new-register-cell $(SPARE_REGISTER) --check $@.new >> $(ECO_BUILD)/logs/spare_patch.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/spare_patch.log; rm -f $@.new; exit 1; }
	@tail -1 $(ECO_BUILD)/logs/spare_patch.log | grep -q '^PASS' || { tail -20 $(ECO_BUILD)/logs/spare_patch.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep '^PASS' $(ECO_BUILD)/logs/spare_patch.log

$(eval $(call eco_stage,8_1_metal_eco,$(ECO_START) $(SPARE_PATCH) $(BUILD)/scan_chains.txt $(wildcard $(ECO_AVOID)),$(ECO_BUILD)/8_1_metal.def))
$(eval $(call eco_stage,8_2_metal_route,$(ECO_BUILD)/8_1_metal.def $(ECO_BUILD)/8_1_touched.txt $(ECO_BUILD)/8_1_joins.txt $(ECO_BUILD)/8_1_spares.txt $(ECO_BUILD)/8_1_dropped.txt scripts/net_wiring.tcl,$(ECO_BUILD)/8_2_scratch.def))

# The route runs up to eight times: a spare whose pins it cannot reach on Metal1 to Metal3 goes into the
# list of spares to avoid, and the next run takes other spares. A run that names only spares already on
# the list makes no progress and ends the loop.
route-metal:
	@for round in 1 2 3 4 5 6 7 8; do \
	    rm -f $(ECO_BUILD)/8_2_avoid.txt; \
	    $(MAKE) --no-print-directory $(ECO_BUILD)/8_2_scratch.def && exit 0; \
	    test -s $(ECO_BUILD)/8_2_avoid.txt || exit 1; \
	    if test -f $(ECO_AVOID) && ! grep -vxF -f $(ECO_AVOID) $(ECO_BUILD)/8_2_avoid.txt > /dev/null; then \
	        echo "route $$round: the spares to avoid are on the list already: $$(tr '\n' ' ' < $(ECO_BUILD)/8_2_avoid.txt)"; exit 1; \
	    fi; \
	    cat $(ECO_BUILD)/8_2_avoid.txt >> $(ECO_AVOID); \
	    echo "route $$round: spares to avoid: $$(tr '\n' ' ' < $(ECO_BUILD)/8_2_avoid.txt)"; \
	done; exit 1

# The routed nets go into the patched layout, whose every other line stays. The masks that the change
# needs are those on which a shape differs from the release's layout, which the route lists: Metal1 to
# Metal3 and their vias, and the layers of any start net that it had to route whole.
$(ECO_BUILD)/final.def: $(ECO_BUILD)/8_2_scratch.def $(ECO_BUILD)/8_1_metal.def scripts/def_splice.py scripts/mask_changes.py
	$(PYTHON) scripts/def_splice.py $(ECO_BUILD)/8_1_metal.def $(ECO_BUILD)/8_2_scratch.def $(ECO_BUILD)/8_2_touched.txt $@.new \
	    --joins $(ECO_BUILD)/8_2_joins.txt > $(ECO_BUILD)/logs/def_splice.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/def_splice.log; rm -f $@.new; exit 1; }
	$(PYTHON) scripts/mask_changes.py $(BUILD)/final.def $@.new --lef $(TECH_LEF) --layers-file $(ECO_BUILD)/8_2_layers_changed.txt \
	    --report $(ECO_BUILD)/reports/8_2_masks.rpt > $(ECO_BUILD)/logs/mask_changes.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/mask_changes.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $(ECO_BUILD)/logs/def_splice.log
	@tail -1 $(ECO_BUILD)/logs/mask_changes.log
$(eval $(call eco_stage,8_3_metal_final,$(ECO_BUILD)/final.def,$(ECO_BUILD)/final.v))
else
$(error ECO_KIND is metal or placed, not '$(ECO_KIND)')
endif

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/def_to_gds.py
	$(PYTHON) flow/def_to_gds.py $< $@ $(PLATFORM_DIR)/sg13g2.map $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	    -- $(CELL_GDS) > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -5 $(ECO_BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(ECO_BUILD)/logs/gds.log

# ECO=1 points sign-off, the own checks, the hand-off views and the equivalence target at the ECO
# layout of REVISION, and ECO=0 at the release's own
ECO ?= 0
ifeq ($(ECO),1)
LAYOUT := $(ECO_BUILD)
SIGNOFF_CONFIG := signoff/fde-$(REVISION)-eco.toml
SIGNOFF_NAME := fde-$(REVISION)-eco
else ifeq ($(ECO),0)
LAYOUT := $(BUILD)
SIGNOFF_NAME := fde-$(REVISION)
else
$(error ECO is 0 or 1, not '$(ECO)')
endif

# hand-off views: LEF abstract, Liberty at the slow and fast corners, netlist, SPEF, SDC and GDS,
# each timing view from a session with that corner's libraries alone, and all from the final layout
HANDOFF := build/handoff/$(patsubst fde-%,%,$(SIGNOFF_NAME))
HANDOFF_EXTRA_SDC := $(if $(filter 1metal,$(ECO)$(ECO_KIND)),$(ECO_SDC_FILE))
# make signoff and make handoff take release 2.1's layouts (ECO=0) and release 2.2's change (ECO=1),
# unless ECO is named
ECOS := $(if $(filter command line,$(origin ECO)),$(ECO),0 1)
BOTH_REVISIONS := $(and $(filter base,$(REVISIONS)),$(filter final,$(REVISIONS)))

# make handoff writes release 2.1's views and the change's, unless ECO is named, and compares the LEF
# abstracts of the two revisions, and of the change with its release
handoff:
	for eco in $(ECOS); do for revision in $(REVISIONS); do $(MAKE) REVISION=$$revision ECO=$$eco handoff-revision || exit 1; done; done
	$(if $(BOTH_REVISIONS),for eco in $(ECOS); do $(MAKE) ECO=$$eco compare-abstracts || exit 1; done)
	$(if $(and $(filter 0,$(ECOS)),$(filter 1,$(ECOS))),for revision in $(REVISIONS); do \
	    $(MAKE) compare-abstracts ABSTRACT_CHECK=compare_abstracts_$$revision-change BASE_ABSTRACT=build/handoff/$$revision/fde.lef \
	        FINAL_ABSTRACT=build/handoff/$$revision-eco/fde.lef || exit 1; done)

# sign-off of the same layout must have run first, because its extraction gives the parasitics; the DEF
# and GDS handed off must be, byte for byte, the ones that it judged
SIGNOFF_SPEF = $(SIGNOFF_OUT)/parasitics/$(1).spef
handoff-revision: $(LAYOUT)/final.gds
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) $(LOG_DIR)
	@test -f $(call SIGNOFF_SPEF,slow_1p08V_125C) -a -f $(call SIGNOFF_SPEF,fast_1p32V_m40C) \
	    || { echo "no sign-off extraction in $(SIGNOFF_OUT): run make signoff first"; exit 1; }
	@$(PYTHON) scripts/check_signed.py $(SIGNOFF_OUT)/report.json $(LAYOUT)/final.def $(LAYOUT)/final.gds \
	    || { echo "$(LAYOUT) holds another layout than the one signed off in $(SIGNOFF_OUT): run make signoff first"; exit 1; }
	RESULTS_DIR=$(LAYOUT) HANDOFF_DIR=$(HANDOFF) HANDOFF_EXTRA_SDC="$(HANDOFF_EXTRA_SDC)" HANDOFF_CORNER=slow HANDOFF_SPEF=$(call SIGNOFF_SPEF,slow_1p08V_125C) $(call stage_command,7_handoff) > $(LOG_DIR)/7_handoff_slow.log 2>&1 || { tail -20 $(LOG_DIR)/7_handoff_slow.log; exit 1; }
	RESULTS_DIR=$(LAYOUT) HANDOFF_DIR=$(HANDOFF) HANDOFF_EXTRA_SDC="$(HANDOFF_EXTRA_SDC)" HANDOFF_CORNER=fast HANDOFF_SPEF=$(call SIGNOFF_SPEF,fast_1p32V_m40C) LIB_FILES="$(FAST_LIB_FILES)" $(call stage_command,7_handoff) > $(LOG_DIR)/7_handoff_fast.log 2>&1 || { tail -20 $(LOG_DIR)/7_handoff_fast.log; exit 1; }
	cp $(LAYOUT)/final.gds $(HANDOFF)/fde.gds
	cp constraints/fde_func.sdc constraints/fde_shift.sdc $(HANDOFF_EXTRA_SDC) $(HANDOFF)/
	@ls $(HANDOFF)

# sign-off of the whole layout from synthesis on, then the project's own checks and the comparison of
# the two revisions' pins
# Every check runs even when an earlier one fails, and the target fails at the end naming them all.
SIGNOFF_OUT := build/signoff/$(SIGNOFF_NAME)
OWN_CHECKS := scan-shift reset-x clock-tree
signoff:
	@failed=""; \
	for eco in $(ECOS); do \
	    for revision in $(REVISIONS); do $(MAKE) REVISION=$$revision ECO=$$eco signoff-revision || failed="$$failed fde-$$revision-eco$$eco"; done; \
	    $(if $(BOTH_REVISIONS),$(MAKE) ECO=$$eco compare-pins PIN_DIR=build/pins/revisions-eco$$eco \
	        BASE_PINS=$$($(MAKE) -s --no-print-directory REVISION=base ECO=$$eco layout-def) \
	        FINAL_PINS=$$($(MAKE) -s --no-print-directory REVISION=final ECO=$$eco layout-def) || failed="$$failed compare-pins-eco$$eco";) \
	    for revision in $(REVISIONS); do \
	        $(MAKE) REVISION=$$revision ECO=$$eco compare-pins PIN_DIR=build/pins/$$revision-eco$$eco-outline BASE_PINS=$(FLOORPLAN_PINS) \
	            FINAL_PINS=$$($(MAKE) -s --no-print-directory REVISION=$$revision ECO=$$eco layout-def) || failed="$$failed compare-pins-$$revision-eco$$eco-outline"; \
	    done; \
	done; \
	$(if $(filter 1,$(ECOS)),for revision in $(REVISIONS); do \
	    $(MAKE) REVISION=$$revision compare-pins PIN_DIR=build/pins/$$revision-change \
	        BASE_PINS=$$($(MAKE) -s --no-print-directory REVISION=$$revision ECO=0 layout-def) \
	        FINAL_PINS=$$($(MAKE) -s --no-print-directory REVISION=$$revision ECO=1 layout-def) || failed="$$failed compare-pins-$$revision-change"; \
	done;) \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

layout-def:
	@echo $(LAYOUT)/final.def

# a change's routed layout takes the spares it names, sets the metal step and has its own chain file
ifeq ($(ECO)$(ECO_KIND),1metal)
ROUTED_CHECK := CHECK_DESIGN=$(LAYOUT)/final.def CHECK_SPARES=$(ECO_BUILD)/8_1_spares.txt CHECK_CHAINS=$(ECO_BUILD)/scan_chains.txt \
    CHECK_DROPPED=$(ECO_BUILD)/8_1_dropped.txt CHECK_METAL_STEP=1
else
ROUTED_CHECK := CHECK_DESIGN=$(LAYOUT)/final.def
endif

# SIGNOFF_ARGS passes more options to sign-off, such as --record
signoff-revision:
	@$(if $(filter 1,$(ECO)),$(MAKE) ECO=1 eco,$(MAKE) $(LAYOUT)/final.gds) || { echo "$(SIGNOFF_NAME) failed: layout"; exit 1; }
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(THREADS) --out $(SIGNOFF_OUT) || failed="$$failed sign-off"; \
	$(MAKE) worst-paths SIGNOFF_OUT=$(SIGNOFF_OUT) || failed="$$failed worst-paths"; \
	$(MAKE) check-floorplan || failed="$$failed check-floorplan"; \
	$(ROUTED_CHECK) $(MAKE) check-floorplan || failed="$$failed check-floorplan-routed"; \
	for check in $(OWN_CHECKS); do $(MAKE) ECO=$(ECO) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "$(SIGNOFF_NAME) failed:$$failed"; exit 1; fi

# the flow's routed timing against sign-off's on the 20 worst setup and hold endpoints of the func
# mode, without a capacitance scale and with the flow's; sign-off must have run on the same layout
CORRELATION := $(LAYOUT)/correlation
correlation: $(LAYOUT)/6_1_fill.odb
	@test -f $(SIGNOFF_OUT)/timing/func/slow_1p08V_125C/sta.tsv -a $(SIGNOFF_OUT)/report.json -nt $(LAYOUT)/final.def \
	    || { echo "no sign-off timing of $(LAYOUT)/final.def in $(SIGNOFF_OUT): run make signoff first"; exit 1; }
	python3 scripts/correlation.py endpoints $(SIGNOFF_OUT)/timing/func 20 > $(CORRELATION).endpoints
	CORRELATE_DB=$< CORRELATE_ENDPOINTS=$(CORRELATION).endpoints CORRELATE_SCALES="1.0:1.0 $(RC_SCALE_SLOW):$(RC_SCALE_FAST)" \
	    CORRELATE_OUT=$(CORRELATION).tsv $(call stage_command,correlate) > $(LOG_DIR)/correlate.log 2>&1 || { tail -20 $(LOG_DIR)/correlate.log; exit 1; }
	python3 scripts/correlation.py table $(SIGNOFF_OUT)/timing/func $(CORRELATION).tsv | tee $(CORRELATION).txt

# the late endpoints of the routed layout within PATH_SLACK_MAX of failing, by cause
PATH_SLACK_MAX ?= 0.3
path-classes: $(LAYOUT)/6_1_fill.odb
	PATH_DB=$< PATH_LIST=$(LAYOUT)/paths.tsv PATH_SLACK_MAX=$(PATH_SLACK_MAX) $(path_list_command) > $(LOG_DIR)/path_list.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/path_list.log; exit 1; }
	@grep "^paths listed" $(LOG_DIR)/path_list.log
	python3 scripts/path_classes.py $(LAYOUT)/paths.tsv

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

ABSTRACT_SUFFIX := $(if $(filter 1,$(ECO)),-eco)
BASE_ABSTRACT ?= build/handoff/base$(ABSTRACT_SUFFIX)/fde.lef
FINAL_ABSTRACT ?= build/handoff/final$(ABSTRACT_SUFFIX)/fde.lef
ABSTRACT_CHECK ?= compare_abstracts$(ABSTRACT_SUFFIX)
compare-abstracts:
	$(call own_check,$(ABSTRACT_CHECK),python3 scripts/compare_pins.py $(BASE_ABSTRACT) $(FINAL_ABSTRACT))

# equivalence, scan held off: the placed netlist against the RTL, or with ECO=1 the ECO layout's
# netlist against the patched RTL
ifeq ($(ECO),1)
EQUIVALENCE_DIR = $(realpath build)/eco/$(REVISION)/equivalence
EQUIVALENCE_SOURCES := $(ECO_RTL_FILES)
EQUIVALENCE_STAGES := $(ECO_SYNTH_DIR)/stages
equivalence: $(ECO_BUILD)/final.def $(ECO_NETLIST)
	@mkdir -p $(EQUIVALENCE_DIR)/work
	$(reference_command) > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -5 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	$(call equivalence_job,$(ECO_BUILD)/final.v)
	$(equivalence_command)
else
EQUIVALENCE_SOURCES := $(SOURCE_FILES)
EQUIVALENCE_STAGES := $(SYNTH_DIR)/stages
equivalence: $(BUILD)/3_place.odb $(SYNTH_NETLIST_FILES)
	@mkdir -p $(EQUIVALENCE_DIR)/work
	$(call stage_command,write_netlist) > $(LOG_DIR)/write_netlist.log 2>&1 || { tail -5 $(LOG_DIR)/write_netlist.log; exit 1; }
	$(reference_command) > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -5 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	$(call equivalence_job,$(BUILD)/3_place.v)
	$(equivalence_command)
endif

# the layout picture, the map of the spare groups, and for a release's own layout the congestion map of
# its global route
images: $(LAYOUT)/final.def $(if $(filter 0,$(ECO)),$(BUILD)/5_1_grt.odb)
	@mkdir -p $(LAYOUT)/reports $(LAYOUT)/logs
	RESULTS_DIR=$(LAYOUT) REPORTS_DIR=$(LAYOUT)/reports QT_QPA_PLATFORM=offscreen openroad -exit flow/images.tcl \
	    > $(LAYOUT)/logs/images.log 2>&1 || { tail -5 $(LAYOUT)/logs/images.log; exit 1; }
	python3 scripts/spare_map.py $(if $(filter 1metal,$(ECO)$(ECO_KIND)),--taken $(ECO_BUILD)/8_1_spares.txt) $(LAYOUT)/final.def \
	    $(LAYOUT)/reports/spare_map.png $(SC_LEF) $(ADDITIONAL_LEFS)
ifeq ($(ECO),0)
	python3 scripts/congestion_map.py $(BUILD)/5_1_grt.def $(REPORTS_DIR)/5_congestion.rpt $(REPORTS_DIR)/congestion.png $(ADDITIONAL_LEFS)
endif

versions:
	@$(tool_versions)

clean:
	rm -rf $(BUILD)

# own checks
# The scan shift and the reset run take the placed netlist until the final one exists, and the
# clock tree check the latest database after the tree. A check passes only on exit 0 with a PASS line.
# An ECO layout keeps the release's scan chains, as long as it adds no flip-flop.
ifeq ($(ECO),1)
OWN := $(ECO_BUILD)/own
NETLIST ?= $(ECO_BUILD)/final.v
CLOCK_TREE_DESIGN ?= $(ECO_BUILD)/final.def
else
OWN := $(patsubst %/flow,%/own,$(BUILD))
NETLIST ?= $(firstword $(wildcard $(BUILD)/final.v) $(BUILD)/3_place.v)
CLOCK_TREE_DESIGN ?= $(firstword $(wildcard $(BUILD)/final.def $(BUILD)/4_2_cts_repair.odb) $(BUILD)/4_1_cts.odb)
endif
SCAN_CHAINS ?= $(if $(filter 1metal,$(ECO)$(ECO_KIND)),$(ECO_BUILD),$(BUILD))/scan_chains.txt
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

.PHONY: scan-shift reset-x clock-tree power-groups write-counts

# A change's chain file comes from its spare stage, whose outputs the later stages follow by content:
# make brings the netlist up to date first, and a spare stage run again with the same outputs leaves
# it as it is. A layout's chain file must be no newer than its netlist.
scan-shift:
	$(if $(filter 1metal,$(ECO)$(ECO_KIND)),@$(MAKE) --no-print-directory $(NETLIST))
	@test -f $(NETLIST) -a -f $(SCAN_CHAINS) || { echo "FAIL: $(NETLIST) or $(SCAN_CHAINS) is missing"; exit 1; }
	$(if $(filter 1metal,$(ECO)$(ECO_KIND)),,@test ! $(SCAN_CHAINS) -nt $(NETLIST) || { echo "FAIL: $(NETLIST) is older than $(SCAN_CHAINS)"; exit 1; })
	$(call own_check,scan_shift,$(call netlist_sim_command,scan_shift_tb,scripts/scan_shift_tb.sv $(NETLIST) $(SIM_MODELS) +chains=$(SCAN_CHAINS)))

reset-x:
	$(call own_check,reset_x,$(call netlist_sim_command,reset_x_tb,scripts/reset_x_tb.sv $(NETLIST) $(SIM_MODELS)))

clock-tree:
	$(call own_check,clock_tree,RESULTS_DIR=$(OWN) CLOCK_TREE_DESIGN=$(CLOCK_TREE_DESIGN) $(clock_tree_command))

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
