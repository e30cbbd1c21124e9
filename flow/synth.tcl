# Synthesis of dmas_slice to ASAP7 LVT and RVT cells at SS
yosys -import
source flow/settings.tcl

set out $::env(FLOW_DIR)/synth
set top $::env(DESIGN_TOP)
file mkdir $out/lib

# Liberty, unpacked for ABC
set libs {}
foreach lib [liberty_files $synth_corner $synth_vt_flavours] {
  set name [file rootname [file tail $lib]]
  if {[file extension $lib] ne ".gz"} { set name [file tail $lib] }
  exec gzip -dcf $lib > $out/lib/$name
  lappend libs $out/lib/$name
}
set seq_lib [lsearch -inline $libs *_SEQ_[lindex $synth_vt_flavours 0]VT_*]

set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }
set dont_use_args {}
foreach pattern $dont_use_cells { lappend dont_use_args -dont_use $pattern }

# Cells and the SRAM as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

# RTL
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top]
foreach dir $::env(RTL_INC) { lappend slang_args -I$dir }
# The grade's defines from its design description (none for the 1.0 grade)
foreach define $::env(RTL_DEFINES) { lappend slang_args -D$define }
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Generic synthesis, hierarchy kept for the count by unit. Every instance
# is its own module here, so constants and unused outputs are pushed across
# the module boundaries before mapping.
synth -top $top -noabc -hieropt -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Flops keep their register names
splitnets
yosys rename -wire t:*DFF*

# Flops, then logic for delay at the core period. The kit's full-adder map
# is left out, because at this size it gives slower adders than ABC.
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $synth_driver_cell"
puts $constraints "set_load $synth_load_ff"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $out/abc.constr -D $::env(CORE_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Count by unit
tee -q -o $out/synth_stat.json stat -json {*}$lib_args -top $top
tee -q -o $out/synth_stat.txt stat {*}$lib_args -top $top
write_verilog -noattr -noexpr -nohex -nodec $out/synth_hier.v

# Flat netlist for the flow
flatten
opt_clean -purge
tee -o $out/synth_check.txt check -assert -mapped
tee -q -o $out/synth_flat_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
