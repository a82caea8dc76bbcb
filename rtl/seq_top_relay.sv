// Egress relay register

module seq_top_relay
  import seq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic [MSG_BITS-1:0] in_data,
  output logic                in_ready,

  output logic                out_valid,
  output logic [MSG_BITS-1:0] out_data,
  input  logic                out_ready
);

  logic take;
  logic entry_clk;

  // One entry. The ready passes through from the registered ready of the
  // pin stage, which holds the second entry that full rate needs.
  assign in_ready = ~out_valid | out_ready;
  assign take = in_valid & in_ready;

  seq_clock_gate u_gate (
    .clk      (clk),
    .enable   (take),
    .scan_en  (scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    out_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= take | (out_valid & ~out_ready);
    end
  end

endmodule
