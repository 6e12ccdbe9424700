# Crossing paths of the placed design

# Time the register crossings on a placed DEF (PLACED_DEF) with placement parasitics, under
# CROSSING_SDC, in the place-and-route tool from the repository's root.

set platform $env(FLOW_HOME)/platforms/asap7
set macro_names {fakeram7_2048x39 fakeregfile_128x64 fakeregfile_64x64}
if {[info exists env(CROSSING_SDC)]} {
    set sdc $env(CROSSING_SDC)
} else {
    set sdc constraints/pec_engine_func.sdc
}

# read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_names {
    read_lef $platform/lef/$macro.lef
}
foreach vt {LVT SLVT RVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
foreach macro $macro_names {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# read the placed design and the constraints
read_def $env(PLACED_DEF)
read_sdc $sdc
source $platform/setRC.tcl
estimate_parasitics -placement

puts "crossing: constraints $sdc, clk period [get_property [get_clocks clk] period], reg_clk period [get_property [get_clocks reg_clk] period]"

# report each direction and its worst slack
foreach {from to} {reg_clk clk clk reg_clk} {
    puts "crossing: paths from $from to $to"
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 20 \
        -format end
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 3 \
        -fields {slew cap fanout}
    # count the endpoints by register, so that a path outside the register crossing shows
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1]
    set counts [dict create]
    foreach path $ends {
        set pin [get_full_name [get_property $path endpoint]]
        regsub {\[[0-9]+\]} $pin {[*]} key
        regsub {\$_[A-Z_]+/} $key {/} key
        dict incr counts $key
    }
    puts "crossing: $from to $to has [llength $ends] endpoints"
    dict for {key count} $counts {
        puts "crossing:   $count $key"
    }
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max]
    if {[llength $paths] == 0} {
        puts "crossing: $from to $to has no constrained path"
    } else {
        set worst [lindex $paths 0]
        puts [format "crossing: %s to %s worst slack %.1f ps at %s" $from $to [get_property $worst slack] \
            [get_full_name [get_property $worst endpoint]]]
    }
}
