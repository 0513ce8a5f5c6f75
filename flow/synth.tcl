# Synthesis of acr
yosys -import

set top $::env(TOP)
set reports $::env(REPORTS)
set results $::env(RESULTS)
set std_lib $::env(STD_LIB_SLOW)
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

# Read cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $std_lib {*}$::env(SRAM_LIBS_SLOW)

# Elaborate the RTL
read_slang -j 1 -D SYNTHESIS --top $top --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top
design -save elaborated

# Count cells per unit on a hierarchical mapping
# The statistics of the whole hierarchy (stat -top) stop with an exception here, so unit_cells.py sums the modules.
synth -top $top -run :fine
synth -top $top -run fine:check
dfflibmap -liberty $std_lib {*}$dont_use
abc -liberty $std_lib {*}$dont_use -D $::env(ABC_PERIOD_PS)
opt_clean -purge
tee -q -o $reports/synth_units.json stat -json
design -load elaborated

# Map unpacked arrays to flops element by element
# memory_share would otherwise merge the write ports of an array that is written whole, and name its
# flops after one wide word that the RTL does not have, so that sign-off cannot pair the registers.
yosys proc
memory_collect
memory_map

# Flatten and map for delay
synth -top $top -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Name each flop after its register bit, which scan replacement reads to find synchronizer stages
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

dfflibmap -liberty $std_lib {*}$dont_use
opt
setundef -zero

# Map with the flow's area script, which maps for delay and then buffers and sizes
set constraint_file $results/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $::env(ABC_DRIVER)"
puts $channel "set_load $::env(ABC_LOAD_FF)"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $std_lib {*}$dont_use \
  -constr $constraint_file -D $::env(ABC_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Check and report
tee -o $reports/synth_check.txt check
check -assert -mapped
tee -o $reports/synth_stat.txt stat -liberty $std_lib
tee -q -o $reports/synth_stat.json stat -json -liberty $std_lib

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
