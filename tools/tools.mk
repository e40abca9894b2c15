SYNTHESIS_TOOL := gatesyn
ROUTER_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck
TOOL_VERSIONS = $(SYNTHESIS_TOOL) --version; $(ROUTER_TOOL) --version; $(EQUIVALENCE_TOOL) --version

# synthesis
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIS_DONT_USE := sg13g2_IOPad* sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp \
  sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2
SYNTHESIS_RUN = $(SYNTHESIS_TOOL) $(SYNTHESIS_SCRIPT)

# router
ROUTER_RUN = $(ROUTER_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# laypnr's tree builder spends skew on timing unless a limit bounds it
CTS_ARGS = -max_skew $(CTS_MAX_SKEW)

# repair on extracted wires after detailed routing, a command of laypnr's own
ROUTED_REPAIR := tools/routed_repair.tcl

# detailed routes of the metal-only change stage, with options of laypnr's own
METAL_ROUTE_COMMANDS := tools/metal_route.tcl
export METAL_ROUTE_COMMANDS

# equivalence
# the RTL as the reference of the equivalence check, scan outputs removed
REFERENCE_RUN = $(SYNTHESIS_TOOL) ref --threads $(THREADS) --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
  $(foreach box,$(BLACKBOXES),--blackbox $(box)) $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) -o $(1) $(SOURCES)
EQUIVALENCE_RUN = $(EQUIVALENCE_TOOL) --config

# job for the equivalence check: reference and netlist lie one folder below
# the run folder, since the checker refuses inputs in its own folder
define EQUIVALENCE_JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(abspath $(lib))'))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(subst $(space),$(comma) ,$(foreach clock,$(CLOCK_PORTS),'$(clock)'))]
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: $(EQUIVALENCE_WALL_S)
report_json: 'report.json'
log_file: 'equivalence.log'
endef
export EQUIVALENCE_JOB

# simulator, four states from X, kit cell models without their timing
SIMULATOR_TOOL := poppy
SIMULATION_RUN = $(SIMULATOR_TOOL) sim --threads 4 --seed 1 -nospecify

# the power-up reset check: wce_top from a random start state, the kit's
# models for the gate-level netlists; SEED is replaced by each run's seed
POWERUP_RUN = $(SIMULATOR_TOOL) sim --threads 1 --seed 1 -nospecify -D GATE_LEVEL --two-state=random:SEED --two-state-module wce_top

