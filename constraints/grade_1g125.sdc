# clock periods of the 1.125 GHz grade, read ahead of func.sdc
set clk_period 888.889
set axi_clk_period 1777.778
