# Power grid of the top
#
# Rails on M1 and M2, straps on M5 to M7 in the band, and a mesh on M8 and M9 over the whole die that the
# bump array feeds. The widths and pitches come from the drop budget in the specification, section
# "Power grid"; the variables below are set in flow/settings_syg_top.tcl.
#
# M8 and M9 carry nothing but power, so each rail takes the widest strap that the kit allows (2 um) at the
# least spacing that it allows between long edges (1 um). Each rail's M9 straps then stand one strap
# pitch apart, close enough that a bump pad lands fully on two of them wherever the array falls within
# its tolerance.

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $grid_m5(width) -spacing $grid_m5(spacing) -pitch $grid_m5(pitch) -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $grid_m6(width) -spacing $grid_m6(spacing) -pitch $grid_m6(pitch) -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $grid_m7(width) -spacing $grid_m7(spacing) -pitch $grid_m7(pitch) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $grid_mesh(width) -spacing $grid_mesh(spacing) -pitch $grid_mesh(pitch) -offset $grid_mesh(offset)
add_pdn_stripe -grid core -layer M9 -width $grid_mesh(width) -spacing $grid_mesh(spacing) -pitch $grid_mesh(pitch) -offset $grid_mesh(offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The V6 cuts need a pitch of their own, because the default arrays break the deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions bring their supply out on M6, and the register files on M4
# Stop the band's straps half a micrometre short of a partition, so that an M6 strap ending at the
# partition's edge keeps its spacing to the partition's own M6 supply metal.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# Cross the register files with M6 straps of their own, and join them to M7 straps of their own
# On their side the files' M4 supply bars run north and south, parallel to the band's M5 straps, so only
# a horizontal layer reaches every bar. The files draw the band's largest local current, so their M6
# straps stand closer than the band's, and M7 straps over each file take the current from M8 without
# spreading it along M6 first. The straps keep clear of the pin edge to the north.
define_pdn_grid -name files -voltage_domains CORE -macro -cells $register_file_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid files -layer M6 -width $grid_file_m6(width) -spacing $grid_file_m6(spacing) -pitch $grid_file_m6(pitch) -offset $grid_file_m6(offset)
if {$grid_file_m7(pitch) > 0} {
    add_pdn_stripe -grid files -layer M7 -width $grid_file_m7(width) -spacing $grid_file_m7(spacing) -pitch $grid_file_m7(pitch) -offset $grid_file_m7(offset)
    add_pdn_connect -grid files -layers {M7 M8}
}
add_pdn_connect -grid files -layers {M4 M6}
add_pdn_connect -grid files -layers {M6 M7} -cut_pitch {0.078 0.078}
