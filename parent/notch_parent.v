module notch_parent (
  input bm_clk
);

  wire [15:0]  deq_valid;
  wire [15:0]  deq_last;
  wire [15:0]  deq_error;
  wire [271:0] deq_pointer;

  mcs_top u_block (
    .deq_valid   (deq_valid),
    .deq_last    (deq_last),
    .deq_error   (deq_error),
    .deq_pointer (deq_pointer)
  );

endmodule
