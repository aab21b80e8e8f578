# ============================================================================
# synth.tcl                    Flat synthesis with inferred clock gates
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# The default multiplier map is an array of ripple rows, and chains of adds
# get one carry chain each. Booth recoding and carry-save trees leave one
# carry chain for each product and each multi-operand sum of the lift path.
set synth_args [list -flatten -booth -arith_tree \
                    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine:check {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Registers that share an enable get one sg13g2_slgcp_1 in place of their
# hold muxes. The gates that the RTL instantiates already have their test
# enable, so only the new ones are tied to scan_en here.
#
# Registers that a gate of the RTL clocks already keep their own enable as a
# hold mux. On run full-6 a second gate behind the first clocked its
# registers up to 0.7 ns after the mean of all registers (two gate delays
# and a second leaf tree), and its enable check, against a clock that the
# first gate had already delayed, ended the worst setup path (-0.428 ns,
# into the gate behind a camera's position gate).
set rtl_gates [tee -q -s result.string select -list t:sg13g2_slgcp_1]
select -set behind_rtl_gates t:sg13g2_slgcp_1 %co2:+\[GCLK,C\] t:\$_*DFF* %i
tee -q -o $::env(REPORTS_DIR)/synth_behind_rtl_gates.txt select -count @behind_rtl_gates
dffunmap -ce-only @behind_rtl_gates
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_REGISTERS)

yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:sg13g2_slgcp_1] {
    if {$gate in $rtl_gates} continue
    connect -port [lindex [split $gate /] 1] SCE scan_en
}
yosys cd ..

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------

# Each flop is named after the register bit it holds, for equivalence and
# for the scan and floorplan scripts.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

# The area script ends with buffer trees of fanout 10, about as many cells as
# the logic, which the floorplan removes before placement buffers from wire
# loads. They are bypassed here, so the netlist holds the design's own cells
# and the floorplan netlist keeps the gates as ABC sized them.
techmap -map $::env(FLOW_SCRIPTS)/buffer_bypass.v
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:sg13g2_slgcp_1
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
