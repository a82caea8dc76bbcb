// Retransmit request arbiter

module seq_top_retransmit
  import seq_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  // Reset pin, read only by the checks before the first reset acts
  input  logic                           pin_rst_n,
  input  logic                           scan_en,

  input  logic [SLICES-1:0]              rtq_valid,
  input  logic [SLICES-1:0][RTX_BITS-1:0] rtq_data,
  output logic [SLICES-1:0]              rtq_credit,

  output logic                           rtx_valid,
  output logic [RTX_BITS-1:0]            rtx_data,
  input  logic                           rtx_ready
);

  logic [RTX_BITS-1:0] hold_data [SLICES];
  logic [SLICES-1:0]   hold_valid;
  logic [SLICES-1:0]   after_last;
  logic [SLICES-1:0]   after_requests;
  logic [SLICES-1:0]   grant;
  logic [SLICES-1:0]   after_grant;
  logic [SLICES-1:0]   granted;
  logic [RTX_BITS-1:0] stage_data;
  logic                stage_ready;
  logic                move;

  // Hold each slice's request with its global stream number
  for (genvar k = 0; k < SLICES; k++) begin : g_hold
    always_ff @(posedge clk) begin
      if (rtq_valid[k]) begin
        hold_data[k][RTX_BITS-1:40] <= rtq_data[k][RTX_BITS-1:40];
        hold_data[k][39:32] <= rtq_data[k][39:32] + 8'(k * STREAMS);
        hold_data[k][31:0] <= rtq_data[k][31:0];
      end
    end
  end

  // Round-robin grant, starting after the last slice served
  assign after_requests = hold_valid & after_last;

  always_comb begin
    grant = '0;
    for (int k = SLICES - 1; k >= 0; k--) begin
      if (hold_valid[k]) begin
        grant = '0;
        grant[k] = 1'b1;
      end
    end
    if (after_requests != '0) begin
      for (int k = SLICES - 1; k >= 0; k--) begin
        if (after_requests[k]) begin
          grant = '0;
          grant[k] = 1'b1;
        end
      end
    end
  end

  // Select the granted request
  always_comb begin
    stage_data = '0;
    for (int k = 0; k < SLICES; k++) begin
      if (grant[k]) begin
        stage_data = stage_data | hold_data[k];
      end
    end
  end

  // Mark the slices after the grant for the next round
  always_comb begin
    after_grant = '0;
    for (int k = 1; k < SLICES; k++) begin
      after_grant[k] = after_grant[k-1] | grant[k-1];
    end
  end

  assign move = (hold_valid != '0) & stage_ready;
  assign granted = move ? grant : '0;

  // Request flags, credits and pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
      rtq_credit <= '0;
      after_last <= '0;
    end else begin
      hold_valid <= (hold_valid & ~granted) | rtq_valid;
      rtq_credit <= granted;
      if (move) begin
        after_last <= after_grant;
      end
    end
  end

  // Output stage at the pins
  seq_top_skid #(
    .WIDTH(RTX_BITS)
  ) u_stage (
    .clk      (clk),
    .rst_n    (rst_n),
    .pin_rst_n(pin_rst_n),
    .scan_en  (scan_en),
    .in_valid (hold_valid != '0),
    .in_data  (stage_data),
    .in_ready (stage_ready),
    .out_valid(rtx_valid),
    .out_data (rtx_data),
    .out_ready(rtx_ready)
  );

  // Checks
  no_request_over_held : assert property (@(posedge clk) disable iff (pin_rst_n !== 1'b1 || rst_n !== 1'b1) (rtq_valid & hold_valid) == '0);

endmodule
