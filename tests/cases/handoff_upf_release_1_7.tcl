# The UPF of release 1.7, which names each enable by its RTL path below the
# sequencer (u_power_seq/channel_open[i]), a hierarchy that the flat netlist
# lacks, and leaves test_mode out of the clamps.
set upf tests/cases/cluster_release_1_7.upf
puts "case: release 1.7's UPF"
