// Power window of the workload run, bound into the bench and the RAM wrappers of the RTL: the times at which
// the bench's measuring phase starts and ends, the core_clk edges inside it, and each RAM's accesses (rising
// clock edges with ce set) inside it and over the whole run. scripts/power_window.py reads the lines printed.
module mcs_window_probe (
  input logic core_clk,
  input logic measuring
);
  int edges_window = 0;
  int edges_total = 0;
  always @(posedge measuring) $display("WINDOW start_ns %0.3f", $realtime);
  always @(negedge measuring) $display("WINDOW end_ns %0.3f", $realtime);
  always @(posedge core_clk) begin
    edges_total++;
    if (measuring) edges_window++;
  end
  final $display("WINDOW core_clk_edges %0d %0d", edges_window, edges_total);
endmodule

module mcs_ram_access_probe (
  input logic clk,
  input logic ce
);
  int window = 0;
  int total = 0;
  always @(posedge clk) begin
    if (ce === 1'b1) begin
      total++;
      if (mcs_tb.measuring) window++;
    end
  end
  final $display("ACCESS %m %0d %0d", window, total);
endmodule

bind mcs_tb mcs_window_probe u_window_probe (.core_clk(core_clk), .measuring(measuring));
bind mcs_sram_256x256 mcs_ram_access_probe u_access_probe (.clk(clk), .ce(ce));
bind mcs_sram_256x34 mcs_ram_access_probe u_access_probe (.clk(clk), .ce(ce));
