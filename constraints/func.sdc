# Jwaneng-TLW functional mode at 1.125 GHz (ps, fF)

# clk_core period, which also bounds clk_core to clk_fab, rst_core_n and
# pclk to clk_core
set core_period 889

source constraints/func_shared.sdc
