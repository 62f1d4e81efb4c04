# pme_mesh power grid: rails, M5 to M9 straps, engines joined on M7
source $::env(FLOW_DIR)/common.tcl
load_stage $out/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
#
# M8 and M9 are at the kit's widest strap (2.0 um) every 6.25 um, eight to a
# bump pitch: with 1.6 um every 25 um the engines' 240 mW dropped 6.4% on VDD
# between the bumps and the engines' M7 landings (run pme_mesh-signoff-1 with
# 16 um bump pads).
#
# Cut pitches keep pdngen's via arrays apart: 78 nm on V6 and V7 and 114 nm on
# V8, which the kit's spacing rules need and pdngen's defaults miss.

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Engines: the M7 straps land on their M6 supply pins
#
# The rows stop 1.08 um from each engine, so the first row's outer rail lies
# on that line. The core straps stop 0.5 um from the engine, so that M5
# reaches that rail. With a halo of 1.08 the rail along each engine's long
# edge got no via over the engine's 174 um width and was fed from its ends;
# with 0.99 and 0.8 pdngen still dropped those vias or left M7 slivers.

define_pdn_grid -name engines -voltage_domains CORE -macro -cells grid_engine -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.078 0.078}

# Atom store: M5 straps over each SRAM down to its M4 supply bars

define_pdn_grid -name atom_store -voltage_domains CORE -macro -cells fakeram7_256x256 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid atom_store -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid atom_store -layers {M4 M5}
add_pdn_connect -grid atom_store -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/power.odb
