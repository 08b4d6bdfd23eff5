// Input pad wrapper

module cuttyhunk_pad_in (
  input  wire pad,
  output wire core
);

  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (core)
  );

endmodule
