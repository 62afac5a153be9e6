# Slow and fast corners

set_thread_count $::env(THREADS)
suppress_message STA 1212

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set reports $out_dir/reports
file mkdir $reports

# Read the cells, macros and partition views of each corner
# The macros have only a typical view, so both corners read the same file and the SDC derates it.
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
    foreach vt {L R SL} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
    if {$level eq "kamenz_sched"} {
        read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
        read_liberty -corner $corner $::env(PORT_VIEW_DIR)/kamenz_port_${corner}.lib
    }
}

read_db $input_db

# Bar the same cells from repair as the placement stages
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFF* */DHL* */DLL* */ASYNC*}]

# Set the platform's layer RC, and M8 and M9 from the extraction rules, since the platform has none
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# Route signals from M2 and clocks from M4 up to the level's top layer
set top_layer [expr {$level eq "kamenz_port" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Print setup and hold slack of each corner, and write them to the stage's report
proc report_corners {stage} {
    set summary [open $::reports/${stage}_slack.txt w]
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
        set line [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
            $corner $setup $tns $hold $hold_tns]
        puts "$stage: $line"
        puts $summary $line
    }
    close $summary
}

# Put new cells that landed in a fence into its group, since repair and the tree builder add them to none
proc join_fences {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            foreach inst [$block getInsts] {
                if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
                    continue
                }
                lassign [$inst getLocation] x y
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                }
            }
        }
    }
}
