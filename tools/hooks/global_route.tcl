# laypnr's repair buffers nets over hardened blocks against crosstalk, which no limit of the sign-off
# asks for. At the top it took 27,438 buffers for 23 nets that broke a slew limit.
if {$::level eq "binner"} {
  set_signoff_parts -noise_cures 0
}
