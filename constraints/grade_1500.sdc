# core_clk period of the 1,500 MHz speed grade (ps), 1.5 GHz rounded down to
# the picosecond
set core_clk_period 666
