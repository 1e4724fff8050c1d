# Top power grid
# The M7 straps cross the partitions and land on their M6 supply pins. M8 and M9 form the mesh
# under the supply bumps.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M5, M7, M8 and M9 pitches are half of what they were at first, where the drop reached 5.1% at
# a context register file and 2% under the spine's logic against the top's 1.5%. pdngen's default
# cuts between M6 and M7 and between M8 and M9 break the via spacing rules, so those connections get
# an explicit cut pitch. Straps of M8 and M9 wider than 1 um need 1 um to
# their neighbours over a long run.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs in the spine
# A register file is only 8.36 um wide, so the core's M5 straps met its M4 rails in one or two
# columns and its whole current went through them. Straps at 1.08 um over every macro join each rail
# several times.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_64x64} \
  -orient {R0 MY MX R180} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# partitions
define_pdn_grid -name bank -voltage_domains CORE -macro -cells hix_bank \
  -orient {R0 MX MY R180}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
