# clock periods of the 1.25 GHz grade, read ahead of func.sdc
set clk_period 800.0
set axi_clk_period 1600.0
