# Power grid of bdof_satd, rails on M1 and M2 up to the M8/M9 mesh

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps over the cells and over the macros' M4 pins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The VDD and VSS straps of M6 alternate every 2.7 um. M6 is the only
# horizontal layer among the clock layers M5 to M7, and the global router
# puts a clock net on the signal layers for good once one of its edges finds
# no free M6 track. With each pair side by side (0.096 um apart) the pair
# covered nine of the 229 gcell rows of 0.57 um entirely and left one track
# in eight more, and seven level nets of the tree took M4 guides; apart,
# every row keeps two free tracks at least (run record of route12).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.7

# Mesh for the bumps
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array puts cuts 34 nm apart, and the kit's deck wants
# 45 nm (V6.S.1-2-3). Its default V8 array breaks sign-off's trace of the GDS
# wires. Both arrays therefore get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# The core straps pass over the SRAMs, and these grids drop vias from them
# onto the horizontal M4 supply pins, mirrored or not.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -orient {R0 MY MX R180} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid macros -layers {M4 M5}

