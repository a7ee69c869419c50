# PIN ACCESS PADDING
# ASAP7's AND-OR muxes of five or more inputs have every input as a short M1 stub, 0.094 um
# tall, on adjacent 0.054 um columns (AO221x1: A1, A2, B1, B2 and C on five columns, all in
# y 0.070 to 0.164 um), so that their pins reach M2 on the same two or three tracks. The
# crossbar's end-of-pass queue, collision logic and slot 2 and 7 loser selects put 173 of
# the block's 238 AO221x1 into 1.6% of its core (x 40 to 50, y 30 to 50 um): 42 cells of
# four or more inputs a 5 um tile against 15 over the block, at a cell area of 0.47 against
# 0.43. Of the 75 markers that X18's detailed route left after 20 iterations, 40 (38 of the
# 48 on M2, end-of-line keep-outs and shorts on A1, A2, B1, B2 and C) lie on or within
# 0.15 um of one of these cells, and 140 of the window's 210 such cells had a neighbour
# nearer than two sites (flow/scripts/tiles_lce_xbar.py on X18's 6_route.odb). ACCESS_PAD
# (sites, set per level in partition.mk; 0 is off) keeps that many free sites on each side
# of these masters in every legalisation, so that a neighbour's pins leave their M2 tracks.
# Legalisation keeps a set padding only within one session, so each stage that legalises
# sets it again.
set access_pad_masters {AO221x1_ASAP7_75t_* AO221x2_ASAP7_75t_* AO222x2_ASAP7_75t_* AO32x1_ASAP7_75t_*}

proc pad_access_masters {} {
  global access_pad_masters
  set sites 0
  if {[info exists ::env(ACCESS_PAD)] && $::env(ACCESS_PAD) ne ""} {
    set sites $::env(ACCESS_PAD)
  }
  if {$sites <= 0} {
    return
  }
  # The masters are matched by glob on their names.
  set_placement_padding -masters $access_pad_masters -left $sites -right $sites
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $access_pad_masters {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        incr count
        break
      }
    }
  }
  utl::info FLW 521 "pin access padding: $sites sites each side of $count cells ([join $access_pad_masters {, }])"
}
