// Output pad wrapper

module cuttyhunk_pad_out (
  input  wire core,
  output wire pad
);

  sg13g2_IOPadOut16mA u_cell (
    .c2p (core),
    .pad (pad)
  );

endmodule
