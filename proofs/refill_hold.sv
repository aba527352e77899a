// the refill read of one queue manager is never held by its waiting drop notices
module refill_hold #(
  parameter int QUEUES = 3,
  parameter int INPUT  = 0
) (
  input  logic                 rst_n,
  input  logic                 bus_valid,
  input  logic [2:0]           bus_input,
  input  logic                 bus_drop,
  input  logic [2:0]           bus_queue,
  input  logic [33:0]          bus_descriptor,
  input  logic                 match_valid,
  input  logic [2:0]           match_queue,
  input  logic [15:0]          match_served
);

  // clock
  logic clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  // checked from the first reset on, since the registers start at any value
  logic reset_seen = 1'b0;

  initial assume (!rst_n);

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  logic [QUEUES-1:0]    queue_space;
  logic [QUEUES-1:0]    head_valid;
  logic [QUEUES*16-1:0] head_residue;
  logic [QUEUES-1:0]    head_load;
  logic                 deq_valid;
  logic                 deq_last;
  logic                 deq_error;
  logic [16:0]          deq_pointer;
  logic                 parity_drop;
  logic                 queues_empty;

  mcs_queue_manager #(
    .QUEUES (QUEUES),
    .INPUT  (INPUT)
  ) u_manager (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .bus_valid      (bus_valid),
    .bus_input      (bus_input),
    .bus_drop       (bus_drop),
    .bus_queue      (bus_queue),
    .bus_descriptor (bus_descriptor),
    .queue_space    (queue_space),
    .head_valid     (head_valid),
    .head_residue   (head_residue),
    .head_load      (head_load),
    .match_valid    (match_valid),
    .match_queue    (match_queue),
    .match_served   (match_served),
    .deq_valid      (deq_valid),
    .deq_last       (deq_last),
    .deq_error      (deq_error),
    .deq_pointer    (deq_pointer),
    .parity_drop    (parity_drop),
    .queues_empty   (queues_empty)
  );

  // internal signals of the manager, tied to its nets after flattening
  logic [2:0]        slot_cycle;
  logic              read_flight;
  logic              landing_valid;
  logic [QUEUES-1:0] write_early_queue;
  logic [QUEUES-1:0] refill;
  logic              read_issue;
  logic [2:0]        notice_count;

  // the classifier puts local input k on the bus in cycle k+3 of its slot counter, as the bus task proves,
  // and its counter has the manager's clock and reset
  always @* begin
    assume (!bus_valid || bus_input == slot_cycle - 3'd3);
    assume (!bus_valid || bus_queue < 3'(QUEUES));
  end

  // every other term of the read allows it, so the notice term alone would hold it
  logic read_allowed;

  assign read_allowed = ~read_flight & ~landing_valid & ~(|write_early_queue) & (|refill);

  always @*
    assert (!reset_seen || !read_allowed || read_issue);

  // the limit is reached: a read issued with two notices waiting
  always @*
    cover (reset_seen && read_issue && notice_count == 3'd2);

endmodule

// the classifier puts input k on the bus only in cycle k+3 of its slot counter
module bus_slot #(
  parameter int QUEUES = 3
) (
  input  logic                rst_n,
  input  logic [7:0]          arr_valid,
  input  logic [8*17-1:0]     arr_pointer,
  input  logic [8*10-1:0]     arr_group,
  input  logic                arrival_enable,
  input  logic                inject_arm,
  input  logic [2:0]          inject_input,
  input  logic                table_start,
  input  logic                table_write,
  input  logic [8:0]          table_addr,
  input  logic [31:0]         table_wdata,
  input  logic [8*QUEUES-1:0] queue_space
);

  logic clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  // checked from the first reset on, since the registers start at any value
  logic reset_seen = 1'b0;

  initial assume (!rst_n);

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  logic [7:0]  arr_ready;
  logic        inject_used;
  logic        table_done;
  logic [31:0] table_rdata;
  logic        bus_valid;
  logic [2:0]  bus_input;
  logic        bus_drop;
  logic [2:0]  bus_queue;
  logic [33:0] bus_descriptor;
  logic [7:0]  input_empty;
  logic        zero_drop;

  mcs_classifier #(
    .QUEUES (QUEUES),
    .COPY   (0)
  ) u_classifier (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .arr_valid      (arr_valid),
    .arr_ready      (arr_ready),
    .arr_pointer    (arr_pointer),
    .arr_group      (arr_group),
    .arrival_enable (arrival_enable),
    .inject_arm     (inject_arm),
    .inject_input   (inject_input),
    .inject_used    (inject_used),
    .table_start    (table_start),
    .table_write    (table_write),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .table_done     (table_done),
    .table_rdata    (table_rdata),
    .queue_space    (queue_space),
    .bus_valid      (bus_valid),
    .bus_input      (bus_input),
    .bus_drop       (bus_drop),
    .bus_queue      (bus_queue),
    .bus_descriptor (bus_descriptor),
    .input_empty    (input_empty),
    .zero_drop      (zero_drop)
  );

  logic [2:0] slot_cycle;

  always @* begin
    assert (!reset_seen || !bus_valid || bus_input == slot_cycle - 3'd3);
    assert (!reset_seen || !bus_valid || bus_queue < 3'(QUEUES));
  end

endmodule
