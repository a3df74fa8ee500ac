yosys -import
source flow/$::env(LEVEL)/config.tcl
set out $::env(STAGE_DIR)
set lib_dir $::env(LIB_DIR)
set platform $::env(PLATFORM_DIR)

# LIBERTY
set std_libs {}
foreach vt $vt_order {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend std_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_*.lib]
  }
  lappend std_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_libs $platform/lib/NLDM/$master.lib
}
foreach lib [concat $std_libs $macro_libs] {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

set lib_args {}
foreach lib $std_libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ELABORATION
set blackboxes {}
foreach lib $macro_libs {
  lappend blackboxes --blackboxed-module [file rootname [file tail $lib]]
}
read_slang -D SYNTHESIS --top $design --ignore-assertions {*}$blackboxes {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# GENERIC SYNTHESIS
synth -top $design -flatten -run :fine
opt -purge
synth -top $design -run fine:check -noabc
chformal -remove

# Each register bit gets its own wire, and its flop takes that wire's name, so that
# equivalence pairs registers by name.
splitnets -driver
yosys rename -wire -move-to-cell t:\$_*DFF*_ t:\$_DLATCH*_

# FLOPS AND LATCHES
set seq_lib [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_[lindex $vt_order 0]VT_SS_nldm_220123.lib] 0]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# LOGIC
setundef -zero
set constr $out/abc.constr
set fh [open $constr w]
puts $fh "set_driving_cell BUFx2_ASAP7_75t_[lindex $vt_order 0]"
puts $fh "set_load 3.898"
close $fh
abc -D $abc_delay_target -constr $constr {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge

# SCAN SWAP
# Each flop becomes its scan twin with SE on the scan enable. SI is tied low here, and the
# place stage stitches the chains by location.
yosys cd $design
set vt [lindex $vt_order 0]
foreach {plain scan} $scan_twins {
  set flops [tee -q -s result.string select -list t:${plain}_ASAP7_75t_$vt]
  foreach flop [split [string trim $flops] "\n"] {
    if {$flop eq ""} continue
    set name [string range $flop [string length $design/] end]
    chtype -set ${scan}_ASAP7_75t_$vt [string map {\[ \\[ \] \\] * \\* ? \\?} $name]
    connect -port $name SE $scan_enable
    connect -port $name SI 1'b0
  }
}
set plain_flops [tee -q -s result.string select -count t:DFF*]
if {[lindex $plain_flops 0] != 0} {
  error "flops without a scan twin: $plain_flops"
}

hilomap -singleton -hicell {*}[dict get $tie_cells high] -locell {*}[dict get $tie_cells low]
opt_clean -purge
check -assert -mapped

# REPORTS
tee -q -o $out/synth_stat.txt stat {*}$lib_args
proc count {pattern} {
  return [lindex [tee -q -s result.string select -count $pattern] 0]
}
set macros [expr {[count t:$bank_master] + [count t:$weight_master]}]
set cells [expr {[count t:*] - $macros}]
set slvt [count t:*_ASAP7_75t_SL]
regexp {Chip area for module '\\[^']+': ([0-9.]+)} [read [open $out/synth_stat.txt]] -> area
set fh [open $out/synth_report.txt w]
puts $fh "cells        $cells"
puts $fh "scan flops   [count t:SDF*]"
puts $fh "clock gates  [count t:ICG*]"
puts $fh "macros       $macros"
puts $fh "slvt cells   $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]] %)"
puts $fh "cell area    [format %.1f $area] um2"
close $fh
log [read [open $out/synth_report.txt]]
if {$slvt > $slvt_limit * $cells} {
  log -warning "SLVT cells above [expr {100 * $slvt_limit}] % of cells"
}
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
