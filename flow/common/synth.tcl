# Synthesis with clock-gate inference ahead of flop mapping
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse
# Synchronous resets stay in the logic (-nosdff throughout), because clockgate skips a flop
# whose merged reset can load it while the enable is low.
yosys proc

# Hierarchy
# A block built with SYNTH_HIERARCHICAL keeps every module boundary, so that cells and area can
# be reported by unit. Otherwise the design is flattened, and registers keep dotted names.
if {![env_var_equals SYNTH_HIERARCHICAL 1]} {
  flatten
}

# Kept registers
# A register whose signal is marked keep stays a cell of its own, even where another register
# holds the same value, because opt_merge honours keep on cells only.
setattr -set keep 1 a:keep w:* %i %ci1 t:\$dff %i

opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt -nosdff
wreduce
peepopt
opt_clean
alumacc
share
opt -nosdff
# Memories
# An array that is written one word at a time (the top's router queues and merge pool) is a memory here.
# 'memory -nomap' narrows such a memory to the bits that can change and widens it by joining words, and
# memory_map then names the flops by the memory's new shape: valid[0][23] for the RTL's valid[7][2], and
# ahead[i][j] for the RTL's ahead[i][j+1]. Sign-off's RTL check pairs registers by name and found no
# partner for 2,221 of them in run top-12. With QSA_MEM_MAP_EARLY = 1 every memory is mapped to flops at
# its RTL shape before any memory optimization, so that each flop keeps its RTL name. The slice keeps
# 'memory -nomap', as in its signed-off netlist.
if {[env_var_equals QSA_MEM_MAP_EARLY 1]} {
  memory_collect
  memory_map
} else {
  memory -nomap
}
opt_clean

# Fine
opt -fast -full -nosdff
memory_map
opt -full -nosdff
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -nosdff
chformal -remove
delete t:\$print
opt -purge -nosdff

# Clock gates
# SE is tied low here; the scan swap ties it to test_scan_en.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE
opt_clean

# Flops keep their register names
splitnets
yosys rename -wire t:\$_DFF*
dfflibmap -liberty [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0] {*}$lib_dont_use_args
opt -nosdff
setundef -zero

# Logic on the primary Vt only; timing repair swaps to SLVT where a path needs it.
abc {*}$abc_args -dont_use *_ASAP7_75t_SL
splitnets
opt_clean -purge

# Ties and buffers
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
