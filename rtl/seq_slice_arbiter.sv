// Round-robin stream arbiter

module seq_slice_arbiter
  import seq_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               enable,
  input  logic [STREAMS-1:0] request,
  output logic [STREAMS-1:0] grant
);

  logic [STREAMS-1:0] after_last;
  logic [STREAMS-1:0] preferred;
  logic [STREAMS-1:0] first_preferred;
  logic [STREAMS-1:0] first_any;
  logic [STREAMS-1:0] after_grant;

  // Pick the lowest request, first among the streams after the last grant
  assign preferred = request & after_last;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      first_preferred[s] = preferred[s];
      first_any[s] = request[s];
      for (int t = 0; t < s; t++) begin
        first_preferred[s] = first_preferred[s] & ~preferred[t];
        first_any[s] = first_any[s] & ~request[t];
      end
    end
  end

  assign grant = enable ? (|preferred ? first_preferred : first_any) : '0;

  // Move the priority past the granted stream
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      after_grant[s] = 1'b0;
      for (int t = 0; t < s; t++)
        after_grant[s] = after_grant[s] | grant[t];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      after_last <= '0;
    else if (|grant)
      after_last <= after_grant;
  end

endmodule
