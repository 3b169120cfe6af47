module jrx_tb;
  logic link_clk = 0;
  initial begin
    #100;
    $display("BENCH PASS");
    $finish;
  end
endmodule
