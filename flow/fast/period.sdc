# Period of clk in the 1.2 GHz speed grade, read ahead of the block's constraints in func

set ::clk_period 833
