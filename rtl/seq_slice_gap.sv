// Gap timers and retransmit requests

module seq_slice_gap
  import seq_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic [15:0]                    timeout,
  input  logic [STREAMS-1:0]             restart,
  input  logic [STREAMS-1:0]             head_ready,
  input  logic [STREAMS-1:0][SLOTS-1:0]  slot_valid,
  input  logic [STREAMS-1:0][31:0]       expected,
  input  logic [STREAMS-1:0]             drop_pending,
  input  logic                           rtq_credit,
  output logic                           rtq_valid,
  output logic [RTX_BITS-1:0]            rtq_data,
  output logic                           evt_retransmit
);

  logic [STREAMS-1:0]       stalled;
  logic [STREAMS-1:0][15:0] timer;
  logic [STREAMS-1:0][16:0] elapsed;
  logic [STREAMS-1:0]       expired;
  logic [STREAMS-1:0]       pending;
  logic [STREAMS-1:0]       preparing;
  logic [STREAMS-1:0]       candidates;
  logic [STREAMS-1:0]       pick;
  logic                     credit;
  logic                     idle;
  logic [LOCAL_BITS-1:0]    pick_stream;
  logic                     chosen_valid;
  logic [LOCAL_BITS-1:0]    chosen_stream;
  logic                     captured_valid;
  logic [LOCAL_BITS-1:0]    captured_stream;
  logic [31:0]              captured_expected;
  logic [SLOTS-1:0]         captured_slots;
  logic [SLOTS-1:0]         rotated;
  logic [SLOT_BITS:0]       gap_count;
  logic                     send;
  logic [31:0]              request_seq;
  logic [LOCAL_BITS-1:0]    request_stream;
  logic [SLOT_BITS:0]       request_count;

  // Find the streams that wait on a gap, whose head is empty while a later slot
  // holds a message or a message dropped beyond the window is still ahead
  always_comb begin
    for (int s = 0; s < STREAMS; s++)
      stalled[s] = ~head_ready[s] & (|slot_valid[s] | drop_pending[s]);
  end

  // Count the cycles of each gap
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      elapsed[s] = timer[s] + 1'b1;
      expired[s] = stalled[s] & (timeout != '0) & (elapsed[s] >= {1'b0, timeout});
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (reset || restart[s] || !stalled[s] || expired[s] || timeout == '0)
        timer[s] <= '0;
      else
        timer[s] <= elapsed[s][15:0];
    end
  end

  // Queue one request for each expired stream
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      preparing[s] = (chosen_valid & chosen_stream == LOCAL_BITS'(s)) | (captured_valid & captured_stream == LOCAL_BITS'(s));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (reset)
        pending[s] <= 1'b0;
      else
        pending[s] <= ~restart[s] & ~pick[s] & (pending[s] | (expired[s] & ~preparing[s]));
    end
  end

  // Choose the next request while the credit is held and no request is in preparation
  assign candidates = pending & ~restart;
  assign idle = credit & ~chosen_valid & ~captured_valid;

  seq_slice_arbiter u_picker (
    .clk    (clk),
    .reset  (reset),
    .enable (idle),
    .request(candidates),
    .grant  (pick)
  );

  always_comb begin
    pick_stream = '0;
    for (int s = 0; s < STREAMS; s++)
      pick_stream = pick_stream | ({LOCAL_BITS{pick[s]}} & LOCAL_BITS'(s));
  end

  always_ff @(posedge clk) begin
    if (reset)
      chosen_valid <= 1'b0;
    else
      chosen_valid <= |pick;
  end

  always_ff @(posedge clk) begin
    if (|pick)
      chosen_stream <= pick_stream;
  end

  // Capture the stream's window, or drop the request on a restart
  always_ff @(posedge clk) begin
    if (reset)
      captured_valid <= 1'b0;
    else
      captured_valid <= chosen_valid & ~restart[chosen_stream];
  end

  always_ff @(posedge clk) begin
    if (chosen_valid) begin
      captured_stream <= chosen_stream;
      captured_expected <= expected[chosen_stream];
      captured_slots <= slot_valid[chosen_stream];
    end
  end

  // Count the empty slots from the head up to the first full one
  always_comb begin
    for (int i = 0; i < SLOTS; i++)
      rotated[i] = captured_slots[captured_expected[SLOT_BITS-1:0] + SLOT_BITS'(i)];
  end

  always_comb begin
    gap_count = (SLOT_BITS + 1)'(SLOTS);
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (rotated[i])
        gap_count = (SLOT_BITS + 1)'(i);
    end
  end

  // Send the request, unless a restart came or the head has filled meanwhile
  assign send = captured_valid & ~restart[captured_stream] & ~rotated[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      rtq_valid <= 1'b0;
      evt_retransmit <= 1'b0;
    end else begin
      rtq_valid <= send;
      evt_retransmit <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      request_seq <= captured_expected;
      request_stream <= captured_stream;
      request_count <= gap_count;
    end
  end

  assign rtq_data = {16'b0, 8'(request_count), 8'(request_stream), request_seq};

  // Spend the request credit on each request and take it back from the top
  always_ff @(posedge clk) begin
    if (reset)
      credit <= 1'b1;
    else
      credit <= (credit & ~send) | rtq_credit;
  end

  // Judge the checks from the first reset of six cycles or more on. A run
  // that starts from random values holds arbitrary state before it, and the
  // reset stages ahead of the slice can pulse reset for up to four cycles
  // from such a start while the top's own state is still arbitrary.
  int unsigned reset_cycles = 0;
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 5) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_cycles <= 0;
    end
  end

  request_needs_credit: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !send || credit);
  credit_returns_once: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !rtq_credit || !credit);

endmodule
