# ----------------------------------------------------------------------
# refused_logic.sdc    Delay limits of the REFUSED ECO gates
# ----------------------------------------------------------------------

# Times in ps. The gates sit between registers of release 1.1, so each
# path gets a share of the sclk period that its neighbours leave free.
set_max_delay 320 -from [all_inputs] -to [all_outputs]

# The read data, the host's next state and the missed-frame term already
# arrive late, so the gates after them stay one level deep
set late_inputs [get_ports -quiet {rdata_old* state_old* hresp_old hrdata_old* gate_missed_old}]
if {[llength $late_inputs] > 0} {
  set_max_delay 45 -from $late_inputs -to [all_outputs]
}
