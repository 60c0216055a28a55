# u_port3 takes core_clk through a chain of six hold buffers
/^ *pob_port u_port3 /,/);$/{
  /\.core_clk(/{
    h
    s/\.core_clk([^)]*)/.core_clk(late_core_clk_6)/
  }
}
/^endmodule/{
  x
  s/.*\.core_clk(\([^)]*\)).*/ wire late_core_clk_1, late_core_clk_2, late_core_clk_3, late_core_clk_4, late_core_clk_5, late_core_clk_6;\n HB4xp67_ASAP7_75t_R late_clock_1 (.A(\1), .Y(late_core_clk_1));\n HB4xp67_ASAP7_75t_R late_clock_2 (.A(late_core_clk_1), .Y(late_core_clk_2));\n HB4xp67_ASAP7_75t_R late_clock_3 (.A(late_core_clk_2), .Y(late_core_clk_3));\n HB4xp67_ASAP7_75t_R late_clock_4 (.A(late_core_clk_3), .Y(late_core_clk_4));\n HB4xp67_ASAP7_75t_R late_clock_5 (.A(late_core_clk_4), .Y(late_core_clk_5));\n HB4xp67_ASAP7_75t_R late_clock_6 (.A(late_core_clk_5), .Y(late_core_clk_6));/
  G
}
