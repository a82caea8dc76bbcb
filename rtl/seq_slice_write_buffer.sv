// Bank write buffer

module seq_slice_write_buffer
  import seq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic                                 commit_valid,
  input  logic [LOCAL_BITS-1:0]                commit_stream,
  input  logic [SLOT_BITS-1:0]                 commit_slot,
  input  logic [MSG_BITS-1:0]                  commit_data,
  input  logic                                 push,
  input  logic [BANKS-1:0]                     drain,
  input  logic [STREAMS-1:0][31:0]             expected,
  input  logic [STREAMS-1:0]                   grant,
  input  logic [STREAMS-1:0]                   restart,
  output logic [BANKS-1:0]                     waiting,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0] waiting_addr,
  output logic [BANKS-1:0][MSG_BITS-1:0]       waiting_data,
  output logic                                 accepting,
  output logic                                 bypass_hit,
  output logic [MSG_BITS-1:0]                  bypass_data
);

  // Seven entries are enough. The queue issues only while five or fewer are
  // taken, and its insert arrives a cycle later, by which time at most one
  // more has come in.
  localparam int ENTRIES = 7;

  // Stop the input queue at six entries
  localparam logic [3:0] STOP_LEVEL = 4'd6;

  logic [ENTRIES-1:0]                valid;
  logic [ENTRIES-1:0]                valid_next;
  logic [LOCAL_BITS-1:0]             stream [ENTRIES];
  logic [SLOT_BITS-1:0]              slot [ENTRIES];
  logic [MSG_BITS-1:0]               data [ENTRIES];
  logic [ENTRIES-1:0][ENTRIES-1:0]   earlier;
  logic [ENTRIES-1:0]                live;
  logic [BANKS-1:0][ENTRIES-1:0]     candidate;
  logic [BANKS-1:0][ENTRIES-1:0]     oldest;
  logic [ENTRIES-1:0]                drained;
  logic [ENTRIES-1:0]                head_hit;
  logic [ENTRIES-1:0]                match;
  logic [ENTRIES-1:0]                first_free;
  logic [ENTRIES-1:0]                load;
  logic [ENTRIES-1:0]                allocate;
  logic [MSG_BITS-1:0]               bypass_next;
  logic                              bypass_clk;
  logic [3:0]                        count;

  // Take the lowest free entry
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      first_free[e] = ~valid[e];
      for (int j = 0; j < e; j++)
        first_free[e] = first_free[e] & valid[j];
    end
  end

  // Load every commit insert into the free entry and keep it only when pushed,
  // so that the clock gates do not wait for the bank decision
  assign load = {ENTRIES{commit_valid}} & first_free;
  assign allocate = {ENTRIES{push}} & first_free;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                  entry_clk;
    logic [LOCAL_BITS-1:0] entry_stream;
    logic [SLOT_BITS-1:0]  entry_slot;
    logic [MSG_BITS-1:0]   entry_data;

    always_ff @(posedge clk) begin
      if (load[e]) begin
        entry_stream <= commit_stream;
        entry_slot <= commit_slot;
      end
    end

    seq_clock_gate u_gate (
      .clk      (clk),
      .enable   (load[e]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_data <= commit_data;

    assign stream[e] = entry_stream;
    assign slot[e] = entry_slot;
    assign data[e] = entry_data;
  end

  // Track the allocation order of every pair of entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_column
      logic i_first;

      always_ff @(posedge clk) begin
        if (allocate[j])
          i_first <= 1'b1;
        else if (allocate[i])
          i_first <= 1'b0;
      end

      assign earlier[j][i] = i_first;
      assign earlier[i][j] = ~i_first;
    end

    assign earlier[i][i] = 1'b0;
  end

  // Drop the entries of a restarted stream
  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      live[e] = valid[e] & ~restart[stream[e]];
  end

  // Offer the oldest live entry of each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ENTRIES; e++)
        candidate[b][e] = live[e] & slot[e][1:0] == 2'(b);
      for (int e = 0; e < ENTRIES; e++)
        oldest[b][e] = candidate[b][e] & ~|(candidate[b] & earlier[e]);
      waiting[b] = |candidate[b];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      waiting_addr[b] = '0;
      waiting_data[b] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        waiting_addr[b] = waiting_addr[b] | ({BANK_ADDR_BITS{oldest[b][e]}} & {stream[e], slot[e][SLOT_BITS-1:2]});
        waiting_data[b] = waiting_data[b] | ({MSG_BITS{oldest[b][e]}} & data[e]);
      end
    end
  end

  always_comb begin
    drained = '0;
    for (int b = 0; b < BANKS; b++)
      drained = drained | ({ENTRIES{drain[b]}} & oldest[b]);
  end

  // Hand a released slot that still waits here to the bypass register and
  // retire its entry, so that no stale copy reaches the bank later
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      head_hit[e] = slot[e] == expected[stream[e]][SLOT_BITS-1:0];
      match[e] = valid[e] & head_hit[e] & grant[stream[e]];
    end
  end

  assign bypass_hit = |match;

  always_comb begin
    bypass_next = '0;
    for (int e = 0; e < ENTRIES; e++)
      bypass_next = bypass_next | ({MSG_BITS{match[e]}} & data[e]);
  end

  seq_clock_gate u_bypass_gate (
    .clk      (clk),
    .enable   (bypass_hit),
    .scan_en  (scan_en),
    .gated_clk(bypass_clk)
  );

  always_ff @(posedge bypass_clk)
    bypass_data <= bypass_next;

  // Update the entry states
  assign valid_next = allocate | (live & ~drained & ~match);

  always_ff @(posedge clk) begin
    if (reset)
      valid <= '0;
    else
      valid <= valid_next;
  end

  // Hold the input queue while the buffer is nearly full
  always_comb begin
    count = '0;
    for (int e = 0; e < ENTRIES; e++)
      count = count + valid[e];
  end

  assign accepting = count < STOP_LEVEL;

  // Check the buffer bounds and that each slot waits at most once
  logic [ENTRIES-1:0] unique_slot;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      unique_slot[e] = 1'b1;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != e && valid[e] && valid[j] && stream[e] == stream[j] && slot[e] == slot[j])
          unique_slot[e] = 1'b0;
      end
    end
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

  write_buffer_no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !push || |first_free);
  write_buffer_one_entry_per_slot: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) &unique_slot);
  bypass_at_most_one: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) (match & (match - 1'b1)) == '0);

endmodule
