# expected miss: is only in FINAL
# A register of FINAL alone that drives a buffer: unlike a spare flop it has a load, so it must be compared
/^ *wire probe_net;/d
/^endmodule/i\
 wire probe_net;\
 SDFHx1_ASAP7_75t_L \\probe_register$_DFF_P_  (.CLK(clknet_leaf_82_core_clk_regs), .D(1'b0), .SE(1'b0), .SI(1'b0), .QN(probe_net));\
 BUFx2_ASAP7_75t_L probe_buffer (.A(probe_net), .Y());
