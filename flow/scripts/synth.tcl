# Occlusion filler synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Elaborate and flatten the block
set adder_map "-extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"
synth -flatten -run :coarse {*}$adder_map
yosys proc
flatten

# Keep each lane's fraction registers
# The lanes of a slot copy the same fractions, so without this the merge of
# equal registers leaves one copy a slot, and its weight logic drives all eight
# lanes from far away.
setattr -set keep 1 w:*rd_frac {%ci1:+[Q]} w:*rd_frac %d
synth -flatten -run coarse:fine {*}$adder_map
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
synth -top $::env(DESIGN_NAME) -run fine: {*}$adder_map
chformal -remove
delete t:\$print

# Name each register after the RTL signal it drives
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# Map latches and flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Map the logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

# Name the flops that the flop mapping rebuilt
# A flop that resets to one is mapped with inverters around it, and takes the
# name of its RTL signal once its output drives that signal again.
yosys rename -wire -suffix _reg t:sg13g2_dfrbpq_1

# Tie constants and buffer feed-through ports
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Check and write the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Count the fraction registers, 8 bits in each of 16 lanes
tee -o $::env(REPORTS_DIR)/synth_fraction_registers.txt select -count c:*rd_frac*
select -assert-count 128 c:*rd_frac*
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
