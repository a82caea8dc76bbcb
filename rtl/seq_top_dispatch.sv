// Ingress dispatcher

module seq_top_dispatch
  import seq_pkg::*;
#(
  parameter int LINKS = 3
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  // Reset pin, read only by the checks before the first reset acts
  input  logic                                      pin_rst_n,
  input  logic                                      slice_run,

  input  logic [LINKS-1:0][SLICES-1:0]              slice_waiting,
  input  logic [LINKS-1:0][SLICES-1:0][SLICES-1:0]  slice_first,
  output logic [LINKS-1:0][SLICES-1:0]              slice_pick,

  input  logic [SLICES-1:0]                         ins_credit,
  output logic [SLICES-1:0]                         ins_valid,
  output logic [SLICES-1:0][LINKS-1:0]              ins_link
);

  localparam int CREDITS = 6;
  localparam int CREDIT_BITS = 3;

  logic [SLICES-1:0][CREDIT_BITS-1:0]  credits;
  logic [SLICES-1:0]                   credit_back;
  logic [SLICES-1:0]                   open_slices;
  logic [LINKS-1:0]                    lead;
  logic [LINKS-1:0][LINKS-1:0][SLICES-1:0] turn_pick;
  logic [SLICES-1:0]                   remaining;
  logic [SLICES-1:0]                   granted;

  // Oldest open slice of one link, by the order of the slices' oldest messages
  function automatic logic [SLICES-1:0] choose(
    input logic [SLICES-1:0]             waiting,
    input logic [SLICES-1:0][SLICES-1:0] first,
    input logic [SLICES-1:0]             allowed
  );
    logic [SLICES-1:0] candidates;
    candidates = waiting & allowed;
    choose = candidates;
    for (int s = 0; s < SLICES; s++) begin
      for (int t = 0; t < SLICES; t++) begin
        if (t != s && candidates[t] && !first[s][t]) begin
          choose[s] = 1'b0;
        end
      end
    end
  endfunction

  // A slice is open while it holds an insert credit or one returns now
  for (genvar s = 0; s < SLICES; s++) begin : g_open
    assign open_slices[s] = (credits[s] != '0) | credit_back[s];
  end

  // Match links to slices for each choice of leading link, then keep the
  // match of the link whose turn it is. Links choose in turn from the
  // lead, each from the slices that the links ahead did not take.
  always_comb begin
    for (int r = 0; r < LINKS; r++) begin
      remaining = open_slices;
      for (int n = 0; n < LINKS; n++) begin
        turn_pick[r][(r + n) % LINKS] = choose(slice_waiting[(r + n) % LINKS], slice_first[(r + n) % LINKS], remaining);
        remaining = remaining & ~turn_pick[r][(r + n) % LINKS];
      end
    end
  end

  always_comb begin
    slice_pick = '0;
    for (int r = 0; r < LINKS; r++) begin
      if (lead[r]) begin
        slice_pick = slice_pick | turn_pick[r];
      end
    end
  end

  always_comb begin
    granted = '0;
    for (int l = 0; l < LINKS; l++) begin
      granted = granted | slice_pick[l];
    end
  end

  // Credits, grant registers and the rotating lead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        credits[s] <= CREDIT_BITS'(CREDITS);
      end
      credit_back <= '0;
      ins_valid <= '0;
      ins_link <= '0;
      lead <= LINKS'(1);
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        credits[s] <= credits[s] + CREDIT_BITS'(credit_back[s]) - CREDIT_BITS'(granted[s]);
        for (int l = 0; l < LINKS; l++) begin
          ins_link[s][l] <= slice_pick[l][s];
        end
      end
      credit_back <= ins_credit;
      ins_valid <= slice_run ? granted : '0;
      lead <= {lead[LINKS-2:0], lead[LINKS-1]};
    end
  end

  // Checks
  for (genvar s = 0; s < SLICES; s++) begin : g_check
    credits_in_range : assert property (@(posedge clk) disable iff (pin_rst_n !== 1'b1 || rst_n !== 1'b1) credits[s] <= CREDIT_BITS'(CREDITS));
    grant_with_credit : assert property (@(posedge clk) disable iff (pin_rst_n !== 1'b1 || rst_n !== 1'b1) !granted[s] || open_slices[s]);
  end

  for (genvar l = 0; l < LINKS; l++) begin : g_link_check
    one_slice_per_link : assert property (@(posedge clk) disable iff (pin_rst_n !== 1'b1 || rst_n !== 1'b1) (slice_pick[l] & (slice_pick[l] - 1'b1)) == '0);
  end

endmodule
