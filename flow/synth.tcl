# Synthesis

yosys -import

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Unpack the slow-corner Liberty, which ABC cannot read compressed
file mkdir $out_dir/lib
set liberty_files {}
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        set packed [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
        set plain $out_dir/lib/[file rootname [file tail $packed]]
        exec gzip -dc $packed > $plain
        lappend liberty_files $plain
    }
    lappend liberty_files [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
foreach file $liberty_files {
    read_liberty -lib -overwrite $file
}

# Read the macros as black boxes
read_liberty -lib $lib_dir/fakeregfile_128x64.lib
if {$level eq "kamenz_sched"} {
    read_liberty -lib $lib_dir/fakeram7_256x256.lib
}

# Read the RTL, with the mapped clock gate in place of the behavioural one
set rtl_files {}
foreach file [lsort [glob $::env(RTL_DIR)/*.v]] {
    set name [file tail $file]
    if {$name eq "kamenz_clock_gate.v"} {
        continue
    }
    if {$level eq "kamenz_sched" && $name eq "kamenz_port.v"} {
        continue
    }
    lappend rtl_files $file
}
lappend rtl_files $::env(FLOW_DIR)/cells/kamenz_clock_gate.v
foreach file $rtl_files {
    read_verilog -defer $file
}

# Read the hardened partition at the top as a black box of its RTL ports, which keeps its WAYS parameter
if {$level eq "kamenz_sched"} {
    read_verilog -lib $::env(RTL_DIR)/kamenz_port.v
}

hierarchy -check -top $level

# The partition is hardened with WAYS = 4, so the netlist names it without the parameter
if {$level eq "kamenz_sched"} {
    select -assert-count 4 t:kamenz_port
    select -assert-none t:kamenz_port r:WAYS!=4 %i
    setparam -unset WAYS t:kamenz_port
}

# Generic synthesis, keeping the units apart
synth -top $level -noabc
opt_clean -purge

# Name each register after its output
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops to DFFHQNx1 alone, the flop with a scan twin
set dff_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib] 0]
dfflibmap -liberty $dff_lib -dont_use *DFFHQNx2* -dont_use *DFFHQNx3* -dont_use *DFFHQx4* \
    -dont_use *DFFL* -dont_use SDF* -dont_use ASYNC* -dont_use ICG* -dont_use DHL* -dont_use DLL*
opt

setundef -zero

# Map the logic for the clock period at SS
set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr

set abc_args [list -D $period_ps -constr $constr_file \
    -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use *DFF*]
foreach file $liberty_files {
    lappend abc_args -liberty $file
}
abc {*}$abc_args

splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

check -assert -mapped

# Count cells by unit
set stat_args {}
foreach file $liberty_files {
    lappend stat_args -liberty $file
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_args -top $level

# Flatten for placement
flatten
opt_clean -purge
tee -o $out_dir/synth_flat_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
