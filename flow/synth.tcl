# Yosys synthesis of kiska_irc to ASAP7 RVT and LVT cells
yosys -import

set build $::env(BUILD)
set cell_libs $::env(SYNTH_LIBS)
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $cell_libs {
  lappend liberty -liberty $lib
}

# Cells and macros as black boxes
foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
read_slang -D SYNTHESIS --top $::env(DESIGN) -G LANES=$::env(LANES) \
  --keep-hierarchy --ignore-assertions --no-implicit-memories {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# The RTL's own clock gates stay as written
setattr -set keep 1 t:ICG*

# Coarse synthesis with Booth multipliers and Kogge-Stone carries. The
# hierarchy is kept, so that every cell carries its unit's name into the
# floorplan.
synth -top $::env(DESIGN) -booth -run :fine
opt -purge
synth -top $::env(DESIGN) -run fine: -noabc -extra-map $::env(SYNTH_CARRY_MAP)

# Registers take the name of the signal they drive
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops, then logic
dfflibmap -liberty $::env(SYNTH_FLOP_LIB) {*}$dont_use
opt

setundef -zero
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $::env(SYNTH_DRIVER)"
puts $constraints "set_load $::env(SYNTH_LOAD_FF)"
close $constraints
abc -script $::env(SYNTH_ABC_SCRIPT) {*}$liberty {*}$dont_use \
  -constr $build/abc.constr -D $::env(SYNTH_PERIOD_PS)

# Clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIE_HIGH) -locell {*}$::env(SYNTH_TIE_LOW)
insbuf -buf {*}$::env(SYNTH_BUFFER)
opt_clean -purge

# Reports and netlist
tee -o $build/reports/synth_check.txt check -mapped
set macro_liberty {}
foreach lib $::env(MACRO_LIBS) {
  lappend macro_liberty -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$liberty {*}$macro_liberty
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
