yosys -import

set level $::env(LEVEL)
set out $::env(LEVEL_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set flop_vt [lindex $::env(VT_LIST) 0]

# LIBRARIES
# The slow corner drives mapping. The first threshold flavour gives the flops.
set liberty_files {}
foreach vt $::env(VT_LIST) {
  set tag [string map {VT ""} $vt]
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    lappend liberty_files $lib_dir/asap7sc7p5t_${group}_${tag}VT_SS_nldm_${date}.lib.gz
  }
  lappend liberty_files $lib_dir/asap7sc7p5t_SEQ_${tag}VT_SS_nldm_220123.lib
}
set flop_tag [string map {VT ""} $flop_vt]
set flop_liberty $lib_dir/asap7sc7p5t_SEQ_${flop_tag}VT_SS_nldm_220123.lib

foreach file $liberty_files {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}
# The blocks' own macros are read too, so that their RTL elaborates.
foreach macro $::env(SYNTH_MACROS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/$macro.lib
}

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# ELABORATION
set slang_args [list --top $level --keep-hierarchy --ignore-assertions]
foreach module $::env(BLACKBOX_MODULES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# Wrappers around single kit cells are dissolved. Every other module keeps
# its boundary, so placement can find its cells by instance name.
synth -top $level -run :fine
foreach module [tee -q -s result.string select -list-mod A:top %n] {
  set base [lindex [split $module \$] 0]
  if {$base in $::env(FLATTEN_MODULES)} {
    continue
  }
  setattr -mod -set keep_hierarchy 1 $module
}
synth -top $level -flatten -run coarse:fine -noabc
synth -top $level -run fine: -noabc
yosys rename -wire
opt -purge

# FLOPS
dfflibmap -liberty $flop_liberty {*}$dont_use
opt

# LOGIC
setundef -zero
# The load is four BUFx2 inputs, as the platform gives it.
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_${flop_tag}"
puts $file "set_load 3.898"
close $file
set liberty_args {}
foreach file $liberty_files {
  lappend liberty_args -liberty $file
}
abc -D $::env(CLOCK_PERIOD) {*}$liberty_args {*}$dont_use -constr $constraints
splitnets
opt_clean -purge

# SCAN FLOPS
# SDFH is the scan twin of DFFHQN, with QN alone. Scan enable and scan in
# are tied low here and joined to the chains at floorplan and placement.
set scan_map $out/scan_map.v
set file [open $scan_map w]
foreach size {1 2 3} {
  puts $file "module DFFHQNx${size}_ASAP7_75t_${flop_tag} (input D, input CLK, output QN);"
  puts $file "  SDFHx${size}_ASAP7_75t_${flop_tag} _TECHMAP_REPLACE_ (.D(D), .CLK(CLK), .SE(1'b0), .SI(1'b0), .QN(QN));"
  puts $file "endmodule"
}
close $file
techmap -map $scan_map
opt_clean -purge

# TIES
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_${flop_tag} H -locell TIELOx1_ASAP7_75t_${flop_tag} L
insbuf -buf BUFx2_ASAP7_75t_${flop_tag} A Y

# HARDENED BLOCKS
# Elaboration leaves the blocks' internal parameters on their instances,
# which a block's LEF and Liberty views do not have.
foreach module $::env(BLACKBOX_MODULES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach name [lsort -unique [regexp -all -inline -line {parameter \\(\S+)} $dump]] {
    if {![string match parameter* $name]} {
      setparam -unset $name t:$module
    }
  }
}

# REPORTS
tee -o $out/reports/synth_check.txt check
set macro_args {}
foreach macro $::env(MACROS) {
  lappend macro_args -liberty $lib_dir/$macro.lib
}
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args {*}$macro_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
