// Two-entry skid stage

module seq_top_skid #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             rst_n,
  // Reset pin, read only by the checks before the first reset acts
  input  logic             pin_rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             head_open;
  logic             head_load;
  logic             spare_load;
  logic             head_clk;
  logic             spare_clk;

  // Accept while the spare entry is empty
  assign take = in_valid & in_ready;

  // Refill the head when it is empty or leaving
  assign head_open = ~out_valid | out_ready;
  assign head_load = head_open & (spare_valid | take);
  assign spare_load = ~head_open & take;

  // Gate the entry clocks
  seq_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  seq_clock_gate u_spare_gate (
    .clk      (clk),
    .enable   (spare_load),
    .scan_en  (scan_en),
    .gated_clk(spare_clk)
  );

  // Entries
  always_ff @(posedge head_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  // Occupancy and the registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= head_open ? (spare_valid | take) : 1'b1;
      spare_valid <= head_open ? 1'b0 : (spare_valid | take);
      in_ready <= head_open | ~(spare_valid | take);
    end
  end

  // Checks
  no_push_into_full : assert property (@(posedge clk) disable iff (pin_rst_n !== 1'b1 || rst_n !== 1'b1) !(spare_valid && take));

endmodule
