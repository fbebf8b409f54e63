SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQUIVALENCE_TOOL ?= eqcheck
SIMULATOR ?= poppy

synth_command = $(SYNTH_TOOL) tools/synth.tcl
stage_command = $(PNR_TOOL) -exit flow/$(1).tcl
reference_command = $(SYNTH_TOOL) ref --top $(DESIGN_NAME) --remove-port scan_out $(addprefix --lib ,$(LIB_FILES)) $(addprefix -D ,$(RTL_DEFINES)) \
    --findings $(EQUIVALENCE_DIR)/work/findings.txt -o $(EQUIVALENCE_DIR)/work/reference.v $(SOURCE_FILES)
equivalence_job = python3 tools/eqcheck_job.py $(EQUIVALENCE_DIR) $(EQUIVALENCE_DIR)/work/reference.v $(1) \
    $(SYNTH_DIR)/stages $(DESIGN_NAME) $(LIB_FILES)
equivalence_command = cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE_TOOL) --config job.yaml
tool_versions = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(EQUIVALENCE_TOOL) --version; $(SIMULATOR) --version
check_command = $(PNR_TOOL) -exit scripts/check_floorplan.tcl
pin_list_command = $(PNR_TOOL) -exit scripts/pin_list.tcl

# own checks
# gate-level benches: top and files; the cells run from X, without delays
netlist_sim_command = $(SIMULATOR) sim --top $(1) -nospecify -DFUNCTIONAL $(2)
clock_tree_command = $(PNR_TOOL) -exit scripts/clock_tree.tcl
