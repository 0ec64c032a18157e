# cgra_tile power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, stripes on M5; the M5 stripes are the tile's supply pins.
# The top reaches them from M6, so nothing of the grid goes above M5.
set rail_pitch 0.54
set stripe_width 0.12
set stripe_spacing 0.072
# Each stripe takes a V2-V3-V4 stack down to every rail of its net, and each stack's M3 and M4
# pads cut the M4 tracks that run level with a rail: at 2.7 um those tracks were broken every
# 1.35 um, and M3/M4 spacing and keep-out markers followed (run tile-013). 5.4 um is the kit's own
# pitch. Sign-off read 0.087 % drop at 2.7 um fed over the M5 pins (run tile-013) against the
# tile's 1 %; the flow's edge-fed estimate of run tile-004 (1.2 % at 5.4 um) fed from one side.
set stripe_pitch 5.4
set stripe_offset [expr {$stripe_pitch / 2}]
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $stripe_width -spacing $stripe_spacing \
    -pitch $stripe_pitch -offset $stripe_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen
