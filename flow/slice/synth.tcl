# Slice synthesis: flat, flip-flops named after their RTL registers
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :coarse {*}$synth_args

# Registers kept one bit per flop
# Synthesis merges equal bits of a register into one flop. Each bit of these
# drives its own load, placed beside it, so the bits are split and kept
# before the first merge.
if {[env_var_exists_and_non_empty SYNTH_KEEP_REGISTERS]} {
  yosys proc
  foreach name $::env(SYNTH_KEEP_REGISTERS) {
    simplemap w:$name %ci1 t:\$dff %i
    setattr -set keep 1 w:$name %ci1 t:\$_DFF_P_ %i
  }
}
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
opt -purge

# Name each flop after its register bit before mapping, so that the scan
# swap, chain order and equivalence all see RTL names.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

# Map to the primary Vt alone. The other libraries are loaded only for cells
# that the RTL instantiates (the clock gate).
set primary_libs {}
foreach lib $::env(LIB_FILES) {
  if {[string match "*_$::env(PRIMARY_VT)_*" $lib]} {
    lappend primary_libs -liberty $lib
  }
}
dfflibmap {*}$primary_libs {*}$lib_dont_use_args
opt
setundef -zero
abc -script $abc_script {*}$primary_libs {*}$lib_dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
