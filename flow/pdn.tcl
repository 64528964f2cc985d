source $::env(FLOW_DIR)/common.tcl

load_checkpoint 2_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core mesh
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 \
    -pitch $::env(PDN_M5_PITCH) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing 0.096 \
    -pitch $::env(PDN_M6_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing 0.544 \
    -pitch $::env(PDN_M7_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_TOP_WIDTH) -spacing 2.0 \
    -pitch $::env(PDN_TOP_PITCH) -offset $::env(PDN_TOP_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_TOP_WIDTH) -spacing 2.0 \
    -pitch $::env(PDN_TOP_PITCH) -offset $::env(PDN_TOP_OFFSET)

# the default via arrays on v6 and v8 break the deck's cut spacing, which
# only the sign-off drc sees, so both connects get an explicit cut pitch
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_V6_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_V8_CUT_PITCH)

# macros
set halo $::env(FLOORPLAN_HALO)
define_pdn_grid -name macros -macro -cells $::env(MACRO_MASTER) -voltage_domains CORE \
    -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid macros -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 \
    -pitch $::env(PDN_MACRO_M5_PITCH) -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $results/3_pdn.odb
