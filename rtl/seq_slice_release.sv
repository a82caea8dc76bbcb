// Stream state and release arbiter

module seq_slice_release
  import seq_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              commit_valid,
  input  logic [LOCAL_BITS-1:0]             commit_stream,
  input  logic [SLOT_BITS-1:0]              commit_slot,
  input  logic [STREAMS-1:0]                restart,
  input  logic [31:0]                       restart_seq,
  input  logic                              room,
  output logic [STREAMS-1:0][31:0]          expected,
  output logic [STREAMS-1:0][SLOTS-1:0]     slot_valid,
  output logic [STREAMS-1:0]                head_ready,
  output logic [STREAMS-1:0]                grant,
  output logic [BANKS-1:0]                  read_bank,
  output logic [BANK_ADDR_BITS-1:0]         read_addr
);

  logic [STREAMS-1:0][SLOT_BITS-1:0] head_slot;
  logic [STREAMS-1:0][SLOT_BITS-1:0] next_slot;
  logic [STREAMS-1:0][SLOTS-1:0]     fill;
  logic [STREAMS-1:0][SLOTS-1:0]     clear;
  logic [STREAMS-1:0]                head_full;
  logic [STREAMS-1:0]                next_full;
  logic [STREAMS-1:0]                request;

  // Decode the slot that the commit stage fills
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int i = 0; i < SLOTS; i++)
        fill[s][i] = commit_valid & commit_stream == LOCAL_BITS'(s) & commit_slot == SLOT_BITS'(i);
    end
  end

  // Find the head and next slot states, both with this cycle's fill
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      head_slot[s] = expected[s][SLOT_BITS-1:0];
      next_slot[s] = head_slot[s] + 1'b1;
      head_full[s] = (head_ready[s] | fill[s][head_slot[s]]) & ~restart[s];
      next_full[s] = slot_valid[s][next_slot[s]] | fill[s][next_slot[s]];
    end
  end

  // Arbitrate among the ready heads, leaving out a stream that restarts
  assign request = head_ready & ~restart;

  seq_slice_arbiter u_arbiter (
    .clk    (clk),
    .reset  (reset),
    .enable (room),
    .request(request),
    .grant  (grant)
  );

  // Close the release loop with a 2:1 select on the grant
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (reset)
        head_ready[s] <= 1'b0;
      else
        head_ready[s] <= grant[s] ? next_full[s] : head_full[s];
    end
  end

  // Advance the released stream
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (reset)
        expected[s] <= '0;
      else if (restart[s])
        expected[s] <= restart_seq;
      else if (grant[s])
        expected[s] <= expected[s] + 1'b1;
    end
  end

  // Set the committed slot and clear the released one
  always_comb begin
    for (int s = 0; s < STREAMS; s++)
      clear[s] = {SLOTS{grant[s]}} & (SLOTS'(1) << head_slot[s]);
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (reset || restart[s])
        slot_valid[s] <= '0;
      else
        slot_valid[s] <= (slot_valid[s] & ~clear[s]) | fill[s];
    end
  end

  // Send the granted head slot to its bank
  always_comb begin
    read_bank = '0;
    read_addr = '0;
    for (int s = 0; s < STREAMS; s++) begin
      read_bank = read_bank | ({BANKS{grant[s]}} & (BANKS'(1) << head_slot[s][1:0]));
      read_addr = read_addr | ({BANK_ADDR_BITS{grant[s]}} & {LOCAL_BITS'(s), head_slot[s][SLOT_BITS-1:2]});
    end
  end

  // Check the bitmap invariants
  logic [STREAMS-1:0] head_consistent;

  always_comb begin
    for (int s = 0; s < STREAMS; s++)
      head_consistent[s] = head_ready[s] == slot_valid[s][head_slot[s]];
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

  head_ready_matches_bitmap: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) &head_consistent);
  commit_slot_is_free: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    !commit_valid || restart[commit_stream] || !slot_valid[commit_stream][commit_slot]);
  grant_is_one_hot: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) (grant & (grant - 1'b1)) == '0);

endmodule
