# Taps and power grid

read_db $::env(RESULTS)/2_2_floorplan.odb
source flow/setup.tcl

# Taps and end caps, with rows cut 2 um around every macro
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 \
  -halo_width_y 2

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. Cell rails on M1 and M2 reach a sparse set of M5 straps through
# via stacks, and the M5 straps reach the M8 and M9 mesh, which is where the
# block is fed. The M6 and M7 tracks stay free for signals apart from the
# via stacks.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}

# The default via arrays break the V6 spacing rule in the M5 to M8 stacks and
# the V8 rule between M8 and M9, so the cuts get wider pitches. A stack
# under the whole 1.6 um M8 strap leaves M6 pads 1.5 um tall, over the
# deck's 640 nm (M6.W.2), and M7 pads that enclose their V7 cuts too
# little (V7.M7.EN.1), so a stack has six rows of cuts at most.
add_pdn_connect -grid core_grid -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# SRAM grid. The supply pins are M4 rails across each macro, tied by M5
# straps over the macro, which the M8 mesh above then joins.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram_256x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

# Slot RAM grid. A 32x46 macro is 11.2 um tall, so one M8 strap of each
# rail crosses it, and its whole current came down three stacks per rail:
# in r19 7 mV of the 15.5 mV worst drop was in those stacks and 4 mV in
# the M5 straps below them. Straps at twice the density give five or six
# stacks per rail, each with the same six rows as everywhere else.
define_pdn_grid -name slot_ram_grid -voltage_domains CORE -macro \
  -cells {fakeram_32x46} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid slot_ram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid slot_ram_grid -layers {M4 M5}
add_pdn_connect -grid slot_ram_grid -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

pdngen

# Every supply must reach its straps. Standard cells are not placed yet.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(RESULTS)/2_3_pdn.odb
