# Scan shift runs at 10 ns in both grades.
source constraints/irrawaddy_fec/shift.sdc
