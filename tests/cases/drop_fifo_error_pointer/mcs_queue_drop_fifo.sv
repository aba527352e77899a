module mcs_queue_drop_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        zero_push,
  input  logic [16:0] zero_pointer,
  input  logic        landing_push,
  input  logic [16:0] landing_pointer,
  input  logic        arrival_push,
  input  logic [16:0] arrival_pointer,
  input  logic        pop,
  output logic        ready,
  output logic        error,
  output logic [16:0] pointer,
  output logic [2:0]  count
);

  logic [1:0]  first;
  logic [1:0]  zero_index;
  logic [1:0]  landing_index;
  logic [1:0]  arrival_index;
  logic        entry_error [4];
  logic [16:0] entry_pointer [4];

  // pushes of one edge are stored in the order zero, landing, arrival
  assign zero_index = first + count[1:0];
  assign landing_index = zero_index + 2'(zero_push);
  assign arrival_index = landing_index + 2'(landing_push);

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (zero_push && zero_index == 2'(e)) begin
        entry_error[e] <= 1'b0;
        entry_pointer[e] <= zero_pointer;
      end
      else if (landing_push && landing_index == 2'(e)) begin
        entry_error[e] <= 1'b1;
        entry_pointer[e] <= arrival_pointer;
      end
      else if (arrival_push && arrival_index == 2'(e)) begin
        entry_error[e] <= 1'b1;
        entry_pointer[e] <= arrival_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= '0;
      count <= '0;
    end
    else begin
      first <= first + 2'(pop);
      count <= count + 3'(zero_push) + 3'(landing_push) + 3'(arrival_push) - 3'(pop);
    end
  end

  assign ready = count != '0;
  assign error = entry_error[first];
  assign pointer = entry_pointer[first];

endmodule
