# Synthesis with clock gating

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Map register arrays to flops word by word where the level asks for it
# Synth would otherwise widen the arrays and copy their address registers, and
# name those flops by words and numbers that the RTL does not have.
if {[env_var_equals ATTN_ARRAYS_TO_FLOPS 1]} {
  yosys proc
  flatten
  memory_collect
  memory_map
  opt_clean
}

# Elaborate and optimise coarse logic
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# Name registers after their RTL signals
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Gate register groups that share an enable
# Registers behind the RTL's own clock gates first turn their enables into
# logic, so no gate is cascaded behind another. SE is tied low here and joined
# to test_mode by the scan step.
set port_clocks [lmap clock $::env(ATTN_CLOCKS) {string cat w:$clock}]
set unions [lrepeat [expr {[llength $port_clocks] - 1}] %u]
dffunmap -ce-only t:\$_DFFE_* t:\$_SDFFE_* t:\$_SDFFCE_* %u %u {*}$port_clocks {*}$unions %co1:+\[C\] %d
clockgate -pos ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(ATTN_CLOCKGATE_MIN)

# Map registers and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
