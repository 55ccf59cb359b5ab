# CROSSTALK REPAIR
# laypnr's repair also buffers nets that switching neighbours could disturb,
# which no limit of the specification asks for. A level turns this off with
# crosstalk_repair 0 in its settings.
if {[info exists ::crosstalk_repair] && !$::crosstalk_repair} {
  set_signoff_parts -noise_cures 0
}
