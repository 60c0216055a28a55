s/^create_clock -name core_clk -period 941 /create_clock -name core_clk -period 500 /
