# Synthesis
yosys -import

set top $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Read cell libraries and macros as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the level's RTL
set slang_args [list -D SYNTHESIS --compat=vcs --ignore-assertions --top $top]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Elaborate and map to generic gates
synth -top $top -flatten -noabc
opt -purge

# Name every flop after the register it holds
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

# Map logic for the core clock
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER)"
puts $channel "set_load $::env(ABC_LOAD_FF)"
close $channel

set lib_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend lib_args -liberty $lib
}
setundef -zero
abc -script $::env(ABC_SCRIPT) {*}$lib_args {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS)

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)
insbuf -buf {*}$::env(MIN_BUF)

# Report and write
tee -o $report_dir/synth_check.txt check -assert -mapped
# The chip area reported is that of the standard cells, since the macros and partitions are left unpriced.
tee -o $report_dir/synth_stat.txt stat {*}$lib_args
set channel [open $report_dir/synth_stat.txt]
set stat [read $channel]
close $channel
regexp {([0-9]+) +[0-9.E+]+ +cells} $stat -> cell_count
regexp {Chip area for module '[^']+': ([0-9.]+)} $stat -> cell_area
puts "synth: $top has $cell_count cells, $cell_area um2 of standard cells"
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v.tmp

# Drop the parameter lists of hard partitions, which are linked by name from their own views.
# They are elaborated with their defaults.
set channel [open $out_dir/1_synth.v.tmp]
set netlist [read $channel]
close $channel
foreach module $::env(BLACKBOXES) {
  regsub -all "\n  $module #\\(\n.*?\n  \\) " $netlist "\n  $module " netlist
}
set channel [open $out_dir/1_synth.v w]
puts -nonewline $channel $netlist
close $channel
file delete $out_dir/1_synth.v.tmp
