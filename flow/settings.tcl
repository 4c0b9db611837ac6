# Flow settings

# Kit
set pdk_root $::env(PDK_ROOT)/sky130A
set platform $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set slow_liberty $pdk_root/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_liberty $pdk_root/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_liberty $pdk_root/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set rc_rules $platform/rcx_patterns.rules
# The sign-off extracts the slow corner with the kit's max rules and the fast one with its min rules.
set rc_rules_corners [dict create slow $pdk_root/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    fast $pdk_root/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
set track_file $pdk_root/libs.tech/openlane/sky130_fd_sc_hd/tracks.info
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cells {sky130_fd_sc_hd__conb_1}
set filler_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# Build folders
set build $::env(BUILD)
set top $::env(TOP)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $build/views/$sram.lef
set sram_liberty $build/views/$sram.lib
set function_sdc constraints/func.sdc

# Floorplan targets
set utilization 0.46
set aspect 1.5
set macro_halo 10.0
set channel_width 60.0
# The outer strips keep 14 um of rows beyond the halo, since the tap step drops shorter row areas.
set write_strip 26.0
set access_gap 4.0
set mouth_depth 30.0
set mouth_density 0.30
set write_strip_density 0.30
set datapath_density_limit 0.60
# The outline was frozen at RTL freeze (commit 806714f), where synthesis gave 400,717 um2 of cells at
# their scan size; the core width before the macro offsets and the row count are kept from then on.
set frozen_core {2236.06 548}

# Layers
set signal_layers met1-met4
set clock_trunk_layers met3-met4
# Shapes on other layers count as the way into a pin within this distance of it.
set trunk_pin_reach 3.0
set reserved_layer met4
set reserved_every 5

# Pin-dense cells
set padding_pin_floor 4
set padding_pins_per_site 0.20

# Scan
set scan_chain_limit 450
set scan_band_height 10.88
set synchronizer_first_stage {_rst_sync[./]stage\\?\[0}

# Find the scan twin of a flip-flop
# The twin is the library cell named with a leading s that has the flop's own pins plus SCD and SCE.
# Latches, clock gates and cells that already scan have none.
proc scan_twin {master} {
    if {[$master isBlock] || ![$master isSequential] || [$master findMTerm SCD] ne "NULL"} { return "NULL" }
    if {![regexp {^(.*__)(e?df[a-z]*_[0-9]+)$} [$master getName] -> prefix cell]} { return "NULL" }
    set twin [[ord::get_db] findMaster ${prefix}s$cell]
    if {$twin eq "NULL"} { error "scan: no scan twin of [$master getName]" }
    foreach mterm [$master getMTerms] {
        if {[$twin findMTerm [$mterm getName]] eq "NULL"} { error "scan: [$twin getName] lacks pin [$mterm getName]" }
    }
    return $twin
}

# Walk back from a clock pin towards its port
# The way back passes buffers, inverters and clock gates. Each step gives a net and its driver, and the walk
# ends at a net with a port, or where a net has no driver or a driver no clock input.
proc clock_path {iterm} {
    set steps {}
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        lappend steps [list $net $driver]
        if {[llength [$net getBTerms]] || $driver eq "NULL"} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $steps
}

# Find the clock port behind a clock pin
proc clock_source {iterm} {
    set net [lindex [clock_path $iterm] end 0]
    if {$net ne "" && [llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    return ""
}

# Spare cells
# Each island holds spare_mix (cell and count) and one tie cell. Island centres stand on a lattice whose
# Manhattan covering radius is spare_radius, within spare_search of their lattice points, and spare_drift is
# kept for the registers' later moves, so that every register stays within spare_distance of an island.
set spare_mix {inv_2 2 nand2_2 2 nor2_2 2 a21oi_2 1 xor2_2 1 mux2_2 1 buf_4 1 sdfrtp_1 2 sdlclkp_1 1}
set spare_tie conb_1
set spare_distance 250.0
set spare_radius 195.0
set spare_search 25.0
set spare_drift 30.0
set spare_share {0.01 0.03}
set spare_tie_layers met1-met2

# ECO
set stub_closures {0.5 0.6}

# Clock tree
# A buffer distance below the longest wire of the built tree (1.24 mm from a root gate) adds a stage to the
# first wire of every gated branch and about 0.12 ns to the mean arrival, so the limit stays above it.
set balance_tolerance 0.10
set leaf_tolerance 0.30
set leaf_reach 150.0
set clock_buffer_distance 1400.0
set strong_clock_wire 800.0

# Power grid
set strap_width 1.6
set met5_pitch 27.2
set met4_pitch_tracks 30

# Read the kit's views
proc read_views {} {
    global tech_lef cell_lef sram_lef slow_liberty sram_liberty
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_liberty $slow_liberty
    read_liberty $sram_liberty
}

# Read the views for the slow and the fast corner
# The SRAM has a typical view only, which both corners take; the SDC derates it by 10%.
proc read_corner_views {} {
    global tech_lef cell_lef sram_lef slow_liberty fast_liberty sram_liberty
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    define_corners slow fast
    read_liberty -corner slow $slow_liberty
    read_liberty -corner slow $sram_liberty
    read_liberty -corner fast $fast_liberty
    read_liberty -corner fast $sram_liberty
}

# Read the functional constraints for the flow
# The shift enable is left free, unlike in the sign-off's modes, so that the shift paths get hold repair
# and scan_en gets a buffer tree. The reset pins keep the removal checks that the shift mode gives them
# against the tester's clock, so that their way into the synchronizers is long enough there too.
proc read_flow_constraints {} {
    global function_sdc
    read_sdc $function_sdc
    unset_case_analysis [get_ports scan_en]
    unset_path_exceptions -hold -from [get_ports {rst_n axi_rst_n}]
    set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports rst_n]
    set_input_delay {*}[at_mean_arrival axi_clk] -min 0.0 [get_ports axi_rst_n]
}

# Buffer the ports that timing repair left bare
# Repair can rebuffer a port's net and hang logic straight on the port. Such a port gets a buffer again, so
# that every port meets buffers, delay cells or inverters alone, which the chip's budgets assume.
proc buffer_bare_ports {} {
    set block [ord::get_db_block]
    set mended 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set bare 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master getType] eq "CORE_ANTENNACELL"} continue
            if {![regexp {__(buf|clkbuf|bufinv|inv|clkinv|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [$master getName]]} { set bare 1 }
        }
        if {!$bare} continue
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [$net getName]] \
            -buffer_name port_buffer -net_name port_net
        incr mended
    }
    puts "ports: $mended bare ports buffered again"
}

# Extract the routed design at the slow and the fast corner as the sign-off does
# Each corner's parasitics are written to PREFIX_CORNER.spef and read back for that corner.
proc extract_corners {prefix} {
    global rc_rules_corners
    dict for {corner rules} $rc_rules_corners {
        extract_parasitics -ext_model_file $rules
        write_spef ${prefix}_$corner.spef
    }
    dict for {corner rules} $rc_rules_corners {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

# Write a checkpoint for the next stage and a DEF for other tools
proc write_checkpoint_files {stage} {
    global build
    file mkdir $build/$stage
    write_db $build/$stage/$stage.odb
    write_def $build/$stage/$stage.def
    write_verilog $build/$stage/$stage.v
}
