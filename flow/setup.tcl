# Libraries and parasitics

set_thread_count $::env(THREADS)
suppress_message STA 1212

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Read the cells of every Vt at one corner
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}

# Read the macros, whose views are typical only
read_liberty $lib_dir/fakeregfile_128x64.lib
if {$level eq "kamenz_sched"} {
    read_liberty $lib_dir/fakeram7_256x256.lib
    read_liberty $::env(PORT_VIEW_DIR)/kamenz_port_${corner}.lib
}

# Read the layout, or the LEFs for a new floorplan
if {[info exists input_db]} {
    read_db $input_db

    # Bar the platform's narrow and hold cells, the scan flops and the clock gates from repair
    set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFF* */DHL* */DLL* */ASYNC*}]

    # Give M8 and M9 the extraction rules' resistance and M7's capacitance, since the platform has none
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeregfile_128x64.lef
    if {$level eq "kamenz_sched"} {
        read_lef $platform_dir/lef/fakeram7_256x256.lef
        read_lef $::env(PORT_VIEW_DIR)/kamenz_port.lef
    }
}

# Set the routing layers by level
set top_layer [expr {$level eq "kamenz_port" ? "M6" : "M7"}]
proc set_level_layers {} {
    set_routing_layers -signal M2-$::top_layer -clock M4-$::top_layer
}
