// Value change dump of the chip in a bench run

module dump_top;

  cuttyhunk_tb u_tb ();

  // dump every signal of the chip
  initial begin
    $dumpfile("workload.vcd");
    $dumpvars(0, u_tb.dut);
  end

endmodule
