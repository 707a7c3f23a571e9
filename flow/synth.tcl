# Synthesis

yosys -import

set top $::env(DESIGN)
set out $::env(BUILD_DIR)

# Read the kit cells and the SRAM as black boxes
read_liberty -lib $::env(CELL_LIB)
read_liberty -lib $::env(SRAM_LIB)

# Elaborate the RTL
set includes {}
foreach dir $::env(RTL_INCLUDES) { lappend includes -I $dir }
read_slang --top $top -G REG_H=$::env(REG_H) {*}$includes {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Map to generic gates
synth -top $top -flatten -nofsm -run :fine
synth -top $top -flatten -nofsm -noabc -run fine:check
chformal -remove

# Name each flip-flop after the register bit it holds
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# Map flip-flops
set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) { lappend dont_use -dont_use $cell }
dfflibmap -liberty $::env(CELL_LIB) {*}$dont_use
opt

# Map logic with the area script, timed at the core clock
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
abc -liberty $::env(CELL_LIB) {*}$dont_use -constr $constraints -D $::env(SYNTH_PERIOD_PS) \
  -script $::env(ABC_SCRIPT)

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Write the netlist and the cell statistics
tee -o $out/synth_stat.txt stat -liberty $::env(CELL_LIB) -liberty $::env(SRAM_LIB)
tee -q -o $out/synth_stat.json stat -json -liberty $::env(CELL_LIB) -liberty $::env(SRAM_LIB)
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
