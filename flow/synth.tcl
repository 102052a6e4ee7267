yosys -import
source $::env(KIT_TCL)

set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $pattern
}

# cells and macros as black boxes
foreach lib [concat $ss_libs [list $sram_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --top $::env(DESIGN) --compat=vcs --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

synth -top $::env(DESIGN) -flatten -run :fine
synth -top $::env(DESIGN) -noabc -run fine:check
opt -purge

# register names for equivalence
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# flops: LVT only, and only those with a scan twin
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
opt

setundef -zero

# LVT ahead of SLVT, so that the mapper sees LVT first
set constraints $::env(BUILD_DIR)/abc.constr
set constraints_file [open $constraints w]
puts $constraints_file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints_file "set_load $::env(ABC_LOAD_FF)"
close $constraints_file
set liberty_args {}
foreach lib $ss_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use_args -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(BUILD_DIR)/reports/synth_check.txt check
set stat_args {}
foreach lib [concat $ss_libs [list $sram_lib]] {
  lappend stat_args -liberty $lib
}
tee -o $::env(BUILD_DIR)/reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $::env(BUILD_DIR)/1_synth.v
