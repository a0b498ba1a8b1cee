module wcb (clk);
  input clk;
endmodule
