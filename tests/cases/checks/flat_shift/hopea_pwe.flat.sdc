# pclk0 is asynchronous to core_clk by clock groups in this case
