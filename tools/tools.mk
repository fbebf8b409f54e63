SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQUIVALENCE_TOOL ?= eqcheck
SIMULATOR ?= poppy

synth_command = $(SYNTH_TOOL) tools/synth.tcl
# the layout scripts call the procedures of the hooks for what the tool does with its own commands
export FLOW_HOOKS := tools/hooks.tcl
stage_command = $(PNR_TOOL) -exit flow/$(1).tcl
reference_command = $(SYNTH_TOOL) ref --top $(DESIGN_NAME) --remove-port scan_out $(addprefix --lib ,$(LIB_FILES)) $(addprefix -D ,$(RTL_DEFINES)) \
    --findings $(EQUIVALENCE_DIR)/work/findings.txt -o $(EQUIVALENCE_DIR)/work/reference.v $(EQUIVALENCE_SOURCES)
equivalence_job = python3 tools/eqcheck_job.py $(EQUIVALENCE_DIR) $(EQUIVALENCE_DIR)/work/reference.v $(1) \
    $(EQUIVALENCE_STAGES) $(DESIGN_NAME) $(LIB_FILES)
equivalence_command = cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE_TOOL) --config job.yaml
tool_versions = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(EQUIVALENCE_TOOL) --version; $(SIMULATOR) --version
check_command = $(PNR_TOOL) -exit scripts/check_floorplan.tcl
pin_list_command = $(PNR_TOOL) -exit scripts/pin_list.tcl
path_list_command = $(PNR_TOOL) -exit scripts/path_list.tcl

# own checks
# gate-level benches: top and files; the cells run from X, without delays
netlist_sim_command = $(SIMULATOR) sim --top $(1) -nospecify -DFUNCTIONAL $(2)
# RTL benches with more than one top: tops and files, the revision's defines
# Registers start at 0, because in four states the design's immediate assertions fail on the reset
# synchronizers' unknown start (see README.rst). The testbench has no time scale of its own and the
# cell models set 10 ps, so without 1ns/1ps its 8.138 ns clock rounds to 8 ns.
bench_sim_command = $(SIMULATOR) sim $(addprefix --top ,$(1)) --timescale 1ns/1ps --x-initial 0 -nospecify -DFUNCTIONAL \
    $(addprefix -D,$(RTL_DEFINES)) --threads $(THREADS) --build-threads $(THREADS) $(2)
# RTL bench from a random start: top, seed, then files and plusargs
# Every register of the design starts at a value drawn from the seed, and the bench's variables at their
# declared values. Each run takes one thread, so that make can run the seeds side by side.
random_start_command = $(SIMULATOR) sim --top $(1) --timescale 1ns/1ps -nospecify -DFUNCTIONAL $(addprefix -D,$(RTL_DEFINES)) \
    --two-state=random:$(2) --two-state-module $(DESIGN_NAME) --seed $(2) --threads 1 --build-threads 1 $(3)
clock_tree_command = $(PNR_TOOL) -exit scripts/clock_tree.tcl
release_order_command = $(PNR_TOOL) -exit scripts/release_order.tcl
