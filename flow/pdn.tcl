# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 carries no strap, so the buses keep it. M6 and M8 both run east to west
# in this kit, and vias between them would lay an M7 bar along every strap,
# so the stacks to M8 start on the M5 straps where they cross. The M8 straps
# sit between the M6 pairs, where no strap of the other net meets a stack.
# A stack's M6 pad may be at most 640 nm tall, so it keeps six rows of cuts.
# M8 and M9 take the widest straps that their 1 um spacing rule leaves on the
# M5 pitch, because the bump current spreads in them.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.05
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# REGFILE GRIDS
# A regfile is 8.36 um wide, so the core pitch gives it one or two straps of
# each net. Six pairs at 1.08 um feed its M4 rails instead, and they stay
# 2.2 um clear of the pin edge, which is on the east side when mirrored.
foreach {name orient offset} {regfile_mirrored MY 0.3 regfile R0 2.34} {
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -orient $orient -halo 1.08
    add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset $offset -number_of_straps 6
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M6}
    add_pdn_connect -grid $name -layers {M5 M8} -cut_pitch 0.08 -max_rows 6
}

# MEMORY GRID
# The core's M5 straps run on over every other memory and reach its M4 supply pins.
define_pdn_grid -name memory -voltage_domains CORE -macro -default -halo 1.08
add_pdn_connect -grid memory -layers {M4 M5}
