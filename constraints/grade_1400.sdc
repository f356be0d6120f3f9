# core_clk period of the 1,400 MHz speed grade (ps)
set core_clk_period 714
