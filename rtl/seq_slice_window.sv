// Window check and commit stage

module seq_slice_window
  import seq_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic                             check_valid,
  input  logic [MSG_BITS-1:0]              check_data,
  input  logic [STREAMS-1:0][31:0]         expected,
  input  logic [STREAMS-1:0][SLOTS-1:0]    slot_valid,
  input  logic [STREAMS-1:0]               grant,
  input  logic [STREAMS-1:0]               restart,
  input  logic [31:0]                      restart_seq,
  output logic                             commit_valid,
  output logic [LOCAL_BITS-1:0]            commit_stream,
  output logic [SLOT_BITS-1:0]             commit_slot,
  output logic [MSG_BITS-1:0]              commit_data,
  output logic [STREAMS-1:0]               drop_pending,
  output logic                             evt_window_drop,
  output logic                             evt_late_drop,
  output logic                             evt_duplicate
);

  logic [LOCAL_BITS-1:0]    stream;
  logic [31:0]              seq;
  logic [SLOT_BITS-1:0]     slot;
  logic [31:0]              base;
  logic [31:0]              offset_held;
  logic [31:0]              offset_released;
  logic [31:0]              offset_restarted;
  logic                     restarted;
  logic                     released;
  logic                     vacated;
  logic                     in_window;
  logic                     late;
  logic                     taken;
  logic                     accept;
  logic                     duplicate;
  logic                     late_drop;
  logic                     window_drop;
  logic [31:0]              drop_distance;
  logic                     drop_later;
  logic                     record;
  logic [STREAMS-1:0][31:0] drop_seq;
  logic [STREAMS-1:0]       drop_passed;
  logic                     commit_clk;

  // Split the message
  assign stream = check_data[32 +: LOCAL_BITS];
  assign seq = check_data[31:0];
  assign slot = seq[SLOT_BITS-1:0];

  // Compute the offset against every expected number the stream can have
  // this cycle, so that the late grant only selects among finished results
  assign base = expected[stream];
  assign offset_held = seq - base;
  assign offset_released = seq + ~base;
  assign offset_restarted = seq - restart_seq;

  assign restarted = restart[stream];
  assign released = grant[stream];

  always_comb begin
    if (restarted) begin
      in_window = offset_restarted[31:SLOT_BITS] == '0;
      late = offset_restarted[31];
    end else if (released) begin
      in_window = offset_released[31:SLOT_BITS] == '0;
      late = offset_released[31];
    end else begin
      in_window = offset_held[31:SLOT_BITS] == '0;
      late = offset_held[31];
    end
  end

  // Forward the insert in the commit stage, and treat a restarted window as
  // empty. The slot that the stream releases this cycle is free: it is the
  // window's new far edge, and the message SLOTS ahead of the released one
  // goes into it. The bank reads the released message at this edge, before
  // the commit stage writes the new one at the next.
  assign vacated = released & (slot == base[SLOT_BITS-1:0]);
  assign taken = ~restarted & ((slot_valid[stream][slot] & ~vacated)
                             | (commit_valid & commit_stream == stream & commit_slot == slot));

  // Judge the message
  assign accept = check_valid & in_window & ~taken;
  assign duplicate = check_valid & in_window & taken;
  assign late_drop = check_valid & late;
  assign window_drop = check_valid & ~in_window & ~late;

  always_ff @(posedge clk) begin
    if (reset) begin
      evt_window_drop <= 1'b0;
      evt_late_drop <= 1'b0;
      evt_duplicate <= 1'b0;
    end else begin
      evt_window_drop <= window_drop;
      evt_late_drop <= late_drop;
      evt_duplicate <= duplicate;
    end
  end

  // Keep the highest sequence number dropped beyond the window, and whether the
  // stream has yet to release it. Releases advance one number at a time, so
  // the number is passed exactly when a grant finds it equal to the expected one.
  assign drop_distance = seq - drop_seq[stream];
  assign drop_later = ~drop_distance[31] & (drop_distance != '0);
  assign record = window_drop & (restarted | ~drop_pending[stream] | drop_later);

  always_comb begin
    for (int s = 0; s < STREAMS; s++)
      drop_passed[s] = grant[s] & expected[s] == drop_seq[s];
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (reset)
        drop_pending[s] <= 1'b0;
      else if (record && stream == LOCAL_BITS'(s))
        drop_pending[s] <= 1'b1;
      else if (restart[s] || drop_passed[s])
        drop_pending[s] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (record && stream == LOCAL_BITS'(s))
        drop_seq[s] <= seq;
    end
  end

  // Pass the accepted insert to the commit stage
  always_ff @(posedge clk) begin
    if (reset)
      commit_valid <= 1'b0;
    else
      commit_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      commit_stream <= stream;
      commit_slot <= slot;
    end
  end

  seq_clock_gate u_commit_gate (
    .clk      (clk),
    .enable   (check_valid),
    .scan_en  (scan_en),
    .gated_clk(commit_clk)
  );

  always_ff @(posedge commit_clk)
    commit_data <= check_data;

endmodule
