# ============================================================================
# pdn.tcl  sam_port power grid ending on M5
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps, which are also the supply pins for the top. Each strap's via
# stacks to the rails block M3 and M4 tracks, and M3 is the fullest layer,
# so the straps stand about 10.7 um apart. At 10.8 um the core held only
# nine, and the rails east of the last ran 10.4 um to the edge fed from one
# side (0.69% drop there, run R4). At 10.704 um the tenth fits.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.704 -offset 0.3

# A second pair stands midway between every other two, at 5.65 um and each
# 21.408 um after. R13 and R14 dropped 0.43% on VDD at (69.6, 55.9), in the
# hash stage's command registers and output buffers midway between the
# pairs at 64.5 and 75.2 um, where the rails carried half of the 3.0 mV.
# A halved pitch would double the via stacks on M3 as well.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 21.408 -offset 5.652

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

pdngen
