# Scan shift runs at 10 ns in both grades.
source constraints/fec_slice/shift.sdc
