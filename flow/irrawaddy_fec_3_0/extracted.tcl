# Port budgets count from the register nearest the mean clock arrival, which
# the SDC picks when it is read. Read before extraction, it picked a register
# 4.8 ps late at FF, so the SDC is read again after each read of extracted
# parasitics, and the parasitics once more, since a load set after them is
# timed wrongly until they are read again.
rename read_spef read_spef_only

proc read_spef {args} {
  read_spef_only {*}$args
  read_sdc $::env(FLOW_SDC)
  read_spef_only {*}$args
}
