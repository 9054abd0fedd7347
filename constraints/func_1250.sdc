# Jwaneng-TLW functional mode at speed grade 1250, 1.25 GHz (ps, fF)

# clk_core period, which also bounds clk_core to clk_fab, rst_core_n and
# pclk to clk_core
set core_period 800

source constraints/func_shared.sdc
