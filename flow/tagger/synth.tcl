yosys -import
source flow/tagger/config.tcl
set out $::env(STAGE_DIR)
set lib_dir $::env(LIB_DIR)
set platform $::env(PLATFORM_DIR)
set engine_lib $::env(ENGINE_LIB_SLOW)

# LIBERTY
set std_libs {}
foreach vt $vt_order {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend std_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_*.lib]
  }
  lappend std_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
# The clock-gate wrapper names the RVT gate, whatever the Vt order.
set gate_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach lib [lsort -unique [concat $std_libs [list $gate_lib]]] {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# The engine is a black box from its slow timing view.
read_liberty -lib -overwrite $engine_lib

set lib_args {}
foreach lib $std_libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ELABORATION
read_slang -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# BLOCK BOUNDARIES
# Every first-level block is kept as a module up to mapping, and everything below it is
# flattened into it.
foreach block $blocks {
  set module [string trim [tee -q -s result.string select -list-mod $design/c:$block %M]]
  if {$module eq ""} {
    error "block $block is not instantiated in $design"
  }
  setattr -mod -set keep_hierarchy 1 $module
}

# PAIR REGISTERS
# Each pair of engines has its own copy of the broadcast registers beside its pins. Equal
# copies are otherwise merged, and in channel 1 one register then drove the engines of both
# rows across the spine. Their flops are kept from merging.
yosys proc
foreach module $unmerged_modules {
  setattr -set keep 1 "${module}*/t:*dff*"
}

# GENERIC SYNTHESIS
# State machines keep their RTL encoding. Recoded by the fsm pass, the ingress and hub state
# registers had no partner in the RTL, and the ready registers that they feed could not be
# proved equal to it.
synth -top $design -flatten -nofsm -run :fine
opt -purge
synth -top $design -run fine:check -noabc
chformal -remove

# Each register bit gets its own wire, and its flop takes that wire's name.
# splitnets adds its wires in an order that changes from run to run, and every later
# pass and the cell enumeration below follow that order, so the design is sorted by
# name after each split to keep the netlist the same between runs.
splitnets -driver
yosys rename -wire -move-to-cell t:\$_*DFF*_ t:\$_DLATCH*_
yosys sort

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
yosys sort
opt_clean -purge

# FLATTEN
# Cells take their block's instance name as a prefix (u_hub.), which the floorplan's
# fences query. Cells with internal names would lose it, so they are named first.
yosys rename -enumerate -pattern c%_
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge

# SCAN SWAP
# Each flop becomes its scan twin with SE on the scan enable. SI is tied low until the
# chains are stitched after placement.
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
yosys cd
set plain_flops [tee -q -s result.string select -count $design/t:DFF*]
if {[lindex $plain_flops 0] != 0} {
  error "flops without a scan twin: $plain_flops"
}

hilomap -singleton -hicell {*}[dict get $tie_cells high] -locell {*}[dict get $tie_cells low]
opt_clean -purge
check -assert -mapped

# REPORTS
tee -q -o $out/synth_stat.txt stat {*}$lib_args -liberty $gate_lib -liberty $engine_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
