# ------------------------------------------------------------------
# mirrored_taps.tcl  Cells of failing setup paths, with their nets
# ------------------------------------------------------------------

read_db $env(TAPS_DB)
foreach library [lsort [glob $env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2\[12\]*.lib*]] {
    read_liberty $library
}
read_liberty $env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
read_sdc $env(TAPS_SDC)
read_spef $env(TAPS_SPEF)

set out [open $env(TAPS_OUT) w]

# worst paths of each failing endpoint
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count $env(TAPS_PATHS) \
                  -slack_max 0] {
    set endpoint [get_full_name [$path pin]]
    puts $out [join [list path $endpoint [$path slack]] "\t"]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        set cell [get_cells -of_objects $pin]
        puts $out [join [list point [get_full_name $cell] [get_property $cell ref_name] [get_property $pin direction] \
                             [get_full_name [get_nets -quiet -of_objects $pin]]] "\t"]
    }
}

close $out
exit
