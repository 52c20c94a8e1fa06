source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
load_stage 2_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# Standard cells take M1 and M2 rails with M5 and M6 straps, as in the
# partitions. The mesh on M8 and M9 carries the supply over the die, and M7
# straps join it to the partitions' M6 pins. Vias above M6 need an explicit cut
# pitch, because the default arrays break the V6 and V8 spacing rules. M8 and M9
# straps are 2 um wide, the widest the kit allows, with 1.24 um between rails.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.24 -pitch 6.48 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.24 -pitch 6.48 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partition grid
# The drop analysis draws a partition's current from the middle of each M6 pin
# (57.672 um from its west edge), so one VSS and VDD pair of M7 straps stands
# 0.872 um either side of it, and the others follow every 10.8 um. The pair
# leaves 1.2 um between its straps for the partition's clk pin, which lies
# 0.072 um west of that middle. With the straps 0.072 um apart the pin lay under
# them, and the trunk taps that reached it on M7 shorted to VSS.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells prb_channel \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 1.2 -pitch 10.8 -offset 2.8
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch 0.078

pdngen

check_supplies 0
check_macros
save_stage 3_pdn
