# Power grid, M1 rails up to the M8 and M9 mesh under the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signals, so they run at twice the M7 density. Every
# 16 um bump pad then covers two or three straps of its rail, not one or two.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0 -extend_to_core_ring

# Ring in the margin
# The die is 94.5 um wide, so the VSS bumps that stand over the east edge cover
# only the margin, where the core's straps do not reach, and the queue macros
# on that edge drew VSS from the bumps 38 um to the west (4.8% at the floorplan).
# The ring puts an M9 strap of each rail under those bumps. Its outer edge keeps
# 0.36 um from the die edge, more than half the spacing that 0.6 um wires need from the
# next block's ring across the abutment.
add_pdn_ring -grid core -layers {M8 M9} -widths {0.6 0.6} -spacings {0.5 0.5} -core_offsets {0.1 0.1}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays between M6 and M7 and between M8 and M9 break the cut
# spacing rules, so the cuts are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins are M4 stripes, reached from the M5 straps above them.
# The core's 5.4 um M5 pitch leaves an 8.36 um wide lane buffer with one strap
# per rail, which carried its whole 7 mW, so every macro gets its own M5 at a
# 2.16 um pitch. The core straps stop at the halo of a grid with straps of its
# own, so the halo is narrower than the 2.16 um row cut, or the rails on the
# edge of the cut get no via up.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {1.08 1.08 1.08 1.08} \
  -cells {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Over the macros M6 and M7 run at twice the core's density. With the core's
# alone, the current of each macro rose through a few M5 to M6 vias, and that
# step held most of the drop (VSS 3.6% with the ring, 2.4% with these straps).
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 2.0
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen
