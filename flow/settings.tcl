# platform
set design xbs
# a second build folder can be given in RESULTS
set results build/$design
if {[info exists ::env(RESULTS)] && $::env(RESULTS) ne ""} { set results $::env(RESULTS) }
set handoff $results/handoff
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavor {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }]
set macro_master fakeram_32x46
set macro_lef $platform/lef/$macro_master.lef
set threshold_flavors {RVT LVT SLVT}
set site asap7sc7p5t

# modes and corners
set timed_modes {func bist}
set corners {slow SS fast FF}
set view_corners {slow SS typical TT fast FF}

# floorplan
# every flop is counted as its scan twin, and each SRAM input as five delay cells of hold padding
set utilization 0.60
set aspect_ratio 1.6
# rows and sites of the core at RTL freeze, which 60% of the netlist of commit b58ceaa gave
set frozen_outline {514 4118}
set core_margin 1.08
set hold_pad_cells 5
set hold_pad_master HB1xp67_ASAP7_75t_R

# macros
# two rows of 16 along the south edge; y steps of 2.16 um keep the M4 pins on track and the rows whole
set macro_width 6.08
set macro_height 11.2
set macro_grid_y 2.16
set lower_row_band 5.4
set middle_band 3.9
set macro_halo_x 0.54
# back-to-back SRAMs 22 nm apart broke M4 spacing between their supply pins (run 05), so pairs keep this gap
set macro_back_gap 0.216
set macro_halo_y 0.27
set channel_density 30

# pins
set south_layers {M5 M7}
set north_layers {M5 M7}
set west_layers {M4 M6}
set ports_per_row 32
set lane_fields {report_data 16 grant_data 8 select_data 6}

# power grid and taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set strap_pitch 10.8
set mesh_pitch 21.6
set top_mesh_pitch 5.4

# clock tree
# the register domain's mean insertion stays within clock_balance_limit of the core tree's
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_balance_limit 30
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_trim_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
# the root buffer that each clock pin drives stays within this many microns of the pin
set clock_input_reach 10
# Each SRAM's own leaf buffer drives a pin that loads like fifty flip-flops. With a BUFx6f the SRAMs were
# clocked 16.9 ps after the registers' mean at SS (run 15), which read paths from them paid for.
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set hold_margin 5
# the request stage's capture registers were clocked 47 to 57 ps ahead of their launch registers behind
# the clock gates (run 06), so the tree may spend this much skew where a late path gains by it; it spent
# none in runs 07 and 08, because it cannot check hold at the clock gates and ports
set clock_useful_skew 40

# routing
set signal_layers M2-M7
set clock_layers M4-M7
# global route already counts the rails, the flip-flops' own M2, the via stacks under the M5 straps, the
# SRAMs and their grid as blockage, and in its 0.57 um gcells any reserve on top takes a whole track where
# two to four are left, so no layer keeps one; M7 kept a tenth until the SRAMs' own M7 straps took tracks in
# the SRAM band, where the repaired netlist then went two tracks over it (run 07)
set routing_adjustments {M2 0 M3 0 M4 0 M5 0 M6 0 M7 0}
# the scan enable's leaves were up to 0.2 ns over the slew limit at sign-off (runs 05 and 06), so repair after
# routing keeps a fifth of the limit in hand
set slew_margin 20
# Sign-off's timer read 0.42 ns on a scan enable branch of run 07 where the flow's read 0.26 ns with either
# extraction, so the last repair keeps 45% of the limit in hand.
set eco_slew_margin 45

# detailed route
# the rows are filled after routing, and the decap cells' own M1 would meet the wires, so plain fillers only,
# in every flavor, since a gap takes the implant of the cells beside it
set filler_masters [concat {*}[lmap flavor {R L SL} { list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }]]
set extraction_rules $platform/rcx_patterns.rules
# Extraction takes each cut's resistance from the technology layers, which the LEF leaves at zero, so they
# get the platform's values first. Without them the scan enable leaves read 0.34 ns of slew where sign-off
# read 0.52 ns (run 06).
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# scan
set chain_count 16
set chain_balance 0.10
set scan_enable_buffer BUFx8_ASAP7_75t_R

# placement
set place_density 0.68
set setup_margin 10
set area_per_period 20
# the limit is 28% of the cells
set slvt_share 0.27

proc library_files {corner} {
    global platform threshold_flavors macro_master
    set folder $platform/lib/NLDM
    set files {}
    foreach flavor $threshold_flavors {
        foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                         SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            lappend files $folder/asap7sc7p5t_[format $pattern $flavor $corner]
        }
    }
    lappend files $folder/$macro_master.lib
}

proc read_lefs {} {
    global tech_lef cell_lefs macro_lef
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $macro_lef
}

proc read_libraries {} {
    global corners
    define_corners {*}[dict keys $corners]
    dict for {corner kit_corner} $corners {
        foreach file [library_files $kit_corner] { read_liberty -corner $corner $file }
    }
}

# each mode gets a scene at both corners
proc read_constraints {} {
    global timed_modes corners platform
    foreach mode $timed_modes {
        read_sdc -mode $mode constraints/$mode.sdc
    }
    foreach mode [lrange $timed_modes 1 end] {
        dict for {corner kit_corner} $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [library_files $kit_corner]
        }
    }
    source $platform/setRC.tcl
    # clock nets run on M5 and above, not at the platform's estimate of 51 ohm/um
    set_wire_rc -clock -layer M5
    # Estimates take the extraction rules, so that repairs before routing see the wires that extraction will
    # read: on the platform's values alone, setup fell by 40 ps from the tree to global route (run 16).
    foretell_extraction
}

# parasitics of the routed layout, written and read back
proc set_via_resistance {} {
    global via_resistance
    foreach {layer ohms} $via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
}
proc extract_routed {spef {spef_corners {}}} {
    global extraction_rules
    set_via_resistance
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    read_routed_spef $spef $spef_corners
}

# Each corner reads the parasitics by itself. Read once, the fast corner's hold came out 3 ps better than
# sign-off's on the register port's scan inputs (run 07).
proc read_routed_spef {spef {spef_corners {}}} {
    global corners
    if {$spef_corners eq {}} { set spef_corners [dict keys $corners] }
    foreach corner $spef_corners { read_spef -corner $corner $spef }
}

proc load_stage {stage} {
    global results
    read_libraries
    read_db $results/$stage.odb
    read_constraints
}

proc save_stage {stage} {
    global results
    write_db $results/$stage.odb
    write_def $results/$stage.def
}

# worst late paths of a scene: slack, depth, ends and the modules that their named nets belong to
proc report_worst_paths {scene count file} {
    set report [open $file w]
    puts $report "slack_ps\tdepth\tstart\tend\tmodules"
    set path_ends [find_timing_paths -path_delay max -group_path_count $count -scenes $scene -unique_paths_to_endpoint]
    set ranked [lsort -real -index 0 [lmap path_end $path_ends { list [get_property $path_end slack] $path_end }]]
    foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
        set path_end [lindex $entry 1]
        set depth 0
        set modules {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set name [get_full_name $pin]
            if {[sta::Pin_is_top_level_port $pin]} continue
            if {[$pin is_driver]} { incr depth }
            foreach net [list $name [get_full_name [get_nets -of_objects $pin]]] {
                if {[regexp {^((?:[\w\\\[\]]+\.)+)} $net -> prefix]} { lappend modules [string trimright $prefix .] }
            }
        }
        puts $report [format "%.1f\t%d\t%s\t%s\t%s" [get_property $path_end slack] $depth \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
            [join [lsort -unique $modules] " "]]
    }
    close $report
}

# setup and hold of every scene, written to a file and the log
proc write_timing_summary {file} {
    set summary [open $file w]
    foreach scene [sta::scenes] {
        puts $summary [format "%-10s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" [$scene name] \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
    close $summary
    puts [read [set summary [open $file]]][close $summary]
}

# SLVT cells and all logic cells, taps and macros aside
proc count_slvt {} {
    set slvt 0
    set logic 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
        incr logic
        if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
    }
    list $slvt $logic
}

# the SLVT cells with the most setup slack become LVT until the share holds
proc limit_slvt {share} {
    lassign [count_slvt] slvt logic
    set excess [expr {$slvt - int($share * $logic)}]
    if {$excess <= 0} return
    set ranked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $master]} continue
        set slack 1e9
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
        }
        lappend ranked [list $slack [$inst getName] [regsub {_SL$} $master _L]]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
        lassign $entry slack name lvt
        if {![replace_cell $name $lvt]} { error "$name can't become $lvt" }
    }
    puts "SLVT: $excess cells moved to LVT, the last with [format %.1f $slack] ps of slack"
}

# the place and route tool's own options and reports
source tools/layout_hooks.tcl
