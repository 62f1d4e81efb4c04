# Yosys synthesis of one level, run by make as: yosys -c flow/synth.tcl
yosys -import

set top $::env(LEVEL)
set out $::env(OUT)
source $::env(FLOW_DIR)/libs.tcl

# Cell libraries at the slow corner

set cell_libs [cell_libs SS $::env(SYNTH_VT)]
set flop_lib [lindex [cell_libs SS [lindex $::env(SYNTH_VT) 0]] end]

set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}

# Off-list cells, and cells the flow keeps out of synthesis

set dont_use {}
foreach cell [read_list $::env(CELL_LISTS)/dont_use_cells.txt] {
  lappend dont_use -dont_use $cell
}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $cell
}

# Read

foreach lib $cell_libs {
  read_liberty -lib -overwrite $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib -overwrite $lib
}

set slang_args [list -D SYNTHESIS --top $top --ignore-assertions --threads $::env(THREADS)]
foreach module $::env(BLACKBOX_MODULES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SOURCES)
setattr -unset init
hierarchy -check -top $top

# A hardened block has no parameters in its views, so the default values that
# the frontend writes on its instances are dropped.
foreach module $::env(BLACKBOX_MODULES) {
  foreach parameter $::env(BLACKBOX_PARAMETERS) {
    setparam -unset $parameter t:$module
  }
}

# Generic synthesis

synth -top $top -flatten -booth -run :fine
synth -top $top -flatten -booth -noabc -run fine:check
opt -purge

# Register names survive mapping only if the flops are named before dfflibmap.
splitnets
yosys rename -wire t:*DFF*

# Map

dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

# ABC sizes gates against a port driver and a load of four x1 inputs.
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx4_ASAP7_75t_R"
puts $handle "set_load 3.9"
close $handle
abc -script $::env(FLOW_DIR)/abc.script {*}$lib_args {*}$dont_use -D $::env(CLOCK_PERIOD) -constr $constraints

splitnets
opt_clean -purge
hilomap -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
opt_clean -purge

# Check and write

tee -o $out/reports/synth_check.txt check -assert -mapped
foreach lib $::env(MACRO_LIBS) {
  lappend lib_args -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
