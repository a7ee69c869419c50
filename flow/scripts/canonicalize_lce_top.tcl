# The front end leaves the partitions' local parameters and generate indices
# on their black-box instances, and no netlist reader downstream accepts them.
foreach partition $::env(SYNTH_BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$partition]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
    setparam -unset $name t:$partition
  }
}

# The reset pipeline has one register per partition, ready one copy beside
# each port and one in the controller, and the readback start one copy per
# bank, each set with the same input; opt_merge would fold each set into one
# register that cannot sit near all its loads. Each bank's second start copy
# (rb_taken_q) follows its own first, and the four would fold as soon as
# those do, so it is kept too. The registered readback answers (rb_ack_q,
# rb_busy_q, rb_data_q) each take a different bank's port and need nothing.
setattr -set keep 1 */c:*rst_pipe_q */c:*ready_q */c:*rb_start_q */c:*rb_taken_q %u
