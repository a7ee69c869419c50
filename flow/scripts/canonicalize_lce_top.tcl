# The front end leaves the partitions' local parameters and generate indices
# on their black-box instances, and no netlist reader downstream accepts them.
foreach partition $::env(SYNTH_BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$partition]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
    setparam -unset $name t:$partition
  }
}

# The reset pipeline has one register per partition, all with the same input,
# and opt_merge would fold them into one that cannot sit halfway to each.
setattr -set keep 1 */c:*rst_pipe_q
