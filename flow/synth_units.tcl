# Trial synthesis by unit

yosys -import

set top $::env(DESIGN)
set out $::env(TRIAL_DIR)

# Read the kit cells and the SRAM as black boxes
read_liberty -lib $::env(CELL_LIB)
read_liberty -lib $::env(SRAM_LIB)

# Elaborate the RTL at the trial height
read_slang --top $top --keep-hierarchy -G REG_H=$::env(REG_H) {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Map each unit on its own, with the main flow's flip-flop and logic mapping
synth -top $top -nofsm
set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) { lappend dont_use -dont_use $cell }
dfflibmap -liberty $::env(CELL_LIB) {*}$dont_use
abc -liberty $::env(CELL_LIB) {*}$dont_use -D $::env(SYNTH_PERIOD_PS) -script $::env(ABC_SCRIPT)
opt_clean -purge

# Write the cell counts of every module
tee -q -o $out/units.json stat -json -liberty $::env(CELL_LIB) -liberty $::env(SRAM_LIB)
