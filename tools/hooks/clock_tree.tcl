# laypnr prices setup repair against cell area. At the top, whose cells fill channels and do not size
# its outline, the repair after the clock tree stopped at -28 ps on the strip, each further step judged
# not worth its area (run 39d); at an area price of 20 it ended at +3 ps (run 39g).
if {$::level eq "binner"} {
  set_opt_config -area_per_period 20
}
