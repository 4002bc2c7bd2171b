# The 1.1 GHz grade has the constraints of the 1.0 GHz grade with the clock
# at 909 ps. Redefining the clock keeps its uncertainty, port delays and
# exceptions, which name it.
source constraints/fec_slice/func.sdc
create_clock -name clk -period 909 [get_ports clk]
