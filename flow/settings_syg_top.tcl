# Top level layout settings

# Floorplan
set aspect 2.0
set channel 10.0
# A strip above the partitions carries the top's north pins and the wires to the partitions' scan ports
set north_strip 6.0
set core_margin 1.08
# Cells, scan growth and register files over the band
set band_utilization 0.5

# Band height for the wires
# Every east-west net of the top passes above the register files, so the band's free height there must
# carry them. M2, M4 and M6 give 22.2, 20.8 and 15.6 tracks per um apart from the rails, and the router
# derates them by a quarter. The M6 straps take a further 2 per um, which leaves 42.
set band_crossing_nets 1150
set band_margin 1.3
set band_tracks_per_um 42.0
set router_adjustment 0.25

# Macros
set partition_master syg_bank
set register_file_master fakeregfile_128x64
set macro_halo 2.0
set register_file_gap 4.0
# The register files lie on their side with their pins facing north, towards the band's logic
set register_file_orientation R270

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Routing layers
set min_layer M2
set max_layer M7

# Taps
set tap_distance 25

# Placement
set place_density 0.45

# Scan
set scan_chains 32
set scan_hop_limit 40.0
set sync_first_stage *meta*

# Power grid (flow/power_grid_top.tcl), sized in the specification, section "Power grid"
array set grid_m5 {width 0.12 spacing 0.072 pitch 4.32}
array set grid_m6 {width 0.288 spacing 0.096 pitch 4.32}
array set grid_m7 {width 0.544 spacing 0.192 pitch 10.8}
array set grid_mesh {width 1.9 spacing 1.0 pitch 5.8 offset 1.0}
# No M6 or M7 strap of the files' own within this distance of their pin edge (um)
set pin_edge_keepout 0.5
array set grid_file_m6 {width 0.288 spacing 0.096 pitch 1.44 offset 0.5}
array set grid_file_m7 {width 0.544 spacing 0.192 pitch 2.7 offset 0.5}
