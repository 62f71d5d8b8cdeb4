add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# M1 and M2 rails on every row; M5 straps at 2.7 um over the whole tile; M6
# straps are the supply pins that the cluster's M7 lands on. The crossbar area
# had lighter straps in the first routed tile, which kept tracks it did not
# need (28% of them used) and dropped 0.62% under M5 straps 10.8 um apart
# against 0.15% at 2.7 um, where the limit is 0.3%.
set strap_pitch 2.7
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen
