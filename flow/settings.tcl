# Flow settings

# Kit
set pdk_root $::env(PDK_ROOT)/sky130A
set platform $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set slow_liberty $pdk_root/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_liberty $pdk_root/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rc_rules $platform/rcx_patterns.rules
set track_file $pdk_root/libs.tech/openlane/sky130_fd_sc_hd/tracks.info
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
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
set datapath_density_limit 0.60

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

# Write a checkpoint for the next stage and a DEF for other tools
proc write_checkpoint_files {stage} {
    global build
    file mkdir $build/$stage
    write_db $build/$stage/$stage.odb
    write_def $build/$stage/$stage.def
    write_verilog $build/$stage/$stage.v
}
