# Cell count by unit

# Maps the design as the flat synthesis does, but keeps every module, so that
# each unit's cells and area can be counted.
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set adder_map "-extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"
synth -run :fine {*}$adder_map
synth -top $::env(DESIGN_NAME) -run fine: {*}$adder_map
chformal -remove
delete t:\$print
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
tee -q -o $::env(REPORTS_DIR)/unit_stat.json stat -json {*}$lib_args
