// Ingress link buffer

module seq_top_ingress
  import seq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  // Reset pin, read only by the checks before the first reset acts
  input  logic                         pin_rst_n,
  input  logic                         scan_en,
  input  logic                         credit_start,

  input  logic                         link_valid,
  input  logic [MSG_BITS-1:0]          link_data,
  output logic                         link_credit,

  // Candidates for the dispatcher and its choice
  output logic [SLICES-1:0]             slice_waiting,
  output logic [SLICES-1:0][SLICES-1:0] slice_first,
  input  logic [SLICES-1:0]             slice_pick,

  output logic [MSG_BITS-1:0]          bus_data,
  output logic                         unknown_drop
);

  localparam int ENTRIES = 10;
  localparam int OWED_BITS = 4;

  logic [MSG_BITS-1:0]              entry_data [ENTRIES];
  logic [ENTRIES-1:0][SLICES-1:0]   entry_slice;
  logic [ENTRIES-1:0][ENTRIES-1:0]  older_than;
  logic [ENTRIES-1:0]               entry_busy;
  logic [ENTRIES-1:0]               entry_write;
  logic [ENTRIES-1:0]               entry_clk;
  logic [ENTRIES-1:0]               entry_pick;
  logic [ENTRIES-1:0]               write_slot;
  logic [ENTRIES-1:0]               free_next;
  logic [ENTRIES-1:0]               first_free;
  logic [ENTRIES-1:0]               other_free;
  logic [SLICES-1:0]                link_slice;
  logic                             link_known;
  logic                             link_write;
  logic [SLICES-1:0][ENTRIES-1:0]   head;
  logic [SLICES-1:0][ENTRIES-1:0]   behind;
  logic [SLICES-1:0][ENTRIES-1:0]   second;
  logic [SLICES-1:0]                has_second;
  logic [ENTRIES-1:0][SLICES-1:0]   beats_slice;
  logic [SLICES-1:0][SLICES-1:0]    second_first;
  logic [SLICES-1:0][SLICES-1:0]    head_beats;
  logic [SLICES-1:0][ENTRIES-1:0]   slice_members;
  logic [SLICES-1:0]                head_stays;
  logic [SLICES-1:0]                head_moves;
  logic [SLICES-1:0]                head_fresh;
  logic                             dispatched;
  logic [MSG_BITS-1:0]              read_data;
  logic                             bus_clk;
  logic [OWED_BITS-1:0]             owed;
  logic [OWED_BITS-1:0]             owed_base;
  logic [OWED_BITS-1:0]             owed_idle;
  logic [OWED_BITS-1:0]             owed_busy;
  logic                             send_idle;
  logic                             credit_send;

  // Owning slice of the arriving message; no match means an unknown stream
  for (genvar s = 0; s < SLICES; s++) begin : g_decode
    assign link_slice[s] = (link_data[39:32] >> LOCAL_BITS) == 8'(s);
  end

  assign link_known = link_slice != '0;
  assign link_write = link_valid & link_known;
  assign entry_write = link_write ? write_slot : '0;

  // Capture the link into the free entry chosen last cycle, whether or not
  // a message arrives. The gate's enable then comes from a flop, because
  // the gate clocks early in the tree and the link's decode arrives late.
  // The entry only counts as written when entry_slice marks it busy.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    seq_clock_gate u_gate (
      .clk      (clk),
      .enable   (write_slot[i]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [MSG_BITS-1:0] data_q;

    always_ff @(posedge entry_clk[i]) begin
      data_q <= link_data;
    end

    assign entry_data[i] = data_q;

    assign entry_busy[i] = entry_slice[i] != '0;
  end

  // Age order, where older_than[i][j] means entry i arrived before entry j.
  // One flop per pair of entries, written with the younger entry.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_age_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_age_col
      if (j > i) begin : g_pair
        logic older_q;

        always_ff @(posedge clk) begin
          if (entry_write[j]) begin
            older_q <= 1'b1;
          end else if (entry_write[i]) begin
            older_q <= 1'b0;
          end
        end

        assign older_than[i][j] = older_q;
        assign older_than[j][i] = ~older_q;
      end
    end

    assign older_than[i][i] = 1'b0;
  end

  // The oldest message of each slice (its head) and the order of the heads
  // are kept in registers, so that the dispatcher starts from flops. What
  // they become after a dispatch is prepared here from the present state:
  // the next message of each slice behind its head, and whether it comes
  // before the heads of the other slices.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        behind[s][i] = entry_slice[i][s] & ~head[s][i];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      has_second[s] = behind[s] != '0;
      for (int i = 0; i < ENTRIES; i++) begin
        second[s][i] = behind[s][i];
        for (int j = 0; j < ENTRIES; j++) begin
          if (behind[s][j] && older_than[j][i]) begin
            second[s][i] = 1'b0;
          end
        end
      end
    end
  end

  // Find, for each entry and slice, whether the entry is older than every
  // message for that slice
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int t = 0; t < SLICES; t++) begin
        beats_slice[i][t] = 1'b1;
        for (int j = 0; j < ENTRIES; j++) begin
          if (entry_slice[j][t] && older_than[j][i]) begin
            beats_slice[i][t] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int t = 0; t < SLICES; t++) begin
        second_first[s][t] = 1'b0;
        for (int i = 0; i < ENTRIES; i++) begin
          if (t != s && second[s][i] && beats_slice[i][t]) begin
            second_first[s][t] = 1'b1;
          end
        end
      end
    end
  end

  // Entry of the chosen slice
  always_comb begin
    entry_pick = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (slice_pick[s]) begin
        entry_pick = entry_pick | head[s];
      end
    end
  end

  assign dispatched = slice_pick != '0;

  // Next head of each slice: kept, the message behind it, or the arriving
  // message when the slice has no other
  assign head_stays = slice_waiting & ~slice_pick;
  assign head_moves = slice_pick & has_second;
  assign head_fresh = (link_write ? link_slice : '0) & ~head_stays & ~head_moves;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      slice_waiting <= '0;
      slice_first <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (head_moves[s]) begin
          head[s] <= second[s];
        end else if (head_fresh[s]) begin
          head[s] <= write_slot;
        end else if (!head_stays[s]) begin
          head[s] <= '0;
        end
      end
      slice_waiting <= head_stays | head_moves | head_fresh;

      // A new head is younger than every other, and at most one slice of a
      // link is dispatched in a cycle
      for (int s = 0; s < SLICES; s++) begin
        for (int t = 0; t < SLICES; t++) begin
          if (t != s) begin
            if (head_fresh[s]) begin
              slice_first[s][t] <= 1'b0;
            end else if (head_fresh[t]) begin
              slice_first[s][t] <= 1'b1;
            end else if (head_moves[s]) begin
              slice_first[s][t] <= second_first[s][t];
            end else if (head_moves[t]) begin
              slice_first[s][t] <= ~second_first[t][s];
            end
          end
        end
      end
    end
  end

  // Pick the next free entry, counting the entry that leaves this cycle.
  // The write of this cycle takes write_slot, so the next one is kept
  // ready for it.
  assign free_next = ~entry_busy | entry_pick;

  always_comb begin
    first_free = '0;
    other_free = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free_next[i]) begin
        first_free = '0;
        first_free[i] = 1'b1;
      end
      if (free_next[i] && !write_slot[i]) begin
        other_free = '0;
        other_free[i] = 1'b1;
      end
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_slice <= '0;
      write_slot <= ENTRIES'(1);
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_write[i]) begin
          entry_slice[i] <= link_slice;
        end else if (entry_pick[i]) begin
          entry_slice[i] <= '0;
        end
      end
      write_slot <= link_write ? other_free : first_free;
    end
  end

  // Read the chosen entry onto the link's bus register
  always_comb begin
    read_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_pick[i]) begin
        read_data = read_data | entry_data[i];
      end
    end
  end

  seq_clock_gate u_bus_gate (
    .clk      (clk),
    .enable   (dispatched),
    .scan_en  (scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_data <= read_data;
  end

  // Return one credit a cycle; the ten initial credits start as owed. Both
  // outcomes of the dispatch are formed first, so that the dispatch only
  // selects between them.
  assign owed_base = owed + OWED_BITS'(unknown_drop);
  assign send_idle = credit_start & (owed_base != '0);
  assign owed_idle = owed_base - OWED_BITS'(send_idle);
  assign owed_busy = owed_base + OWED_BITS'(!credit_start);
  assign credit_send = dispatched ? credit_start : send_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= OWED_BITS'(ENTRIES);
      link_credit <= 1'b0;
      unknown_drop <= 1'b0;
    end else begin
      owed <= dispatched ? owed_busy : owed_idle;
      link_credit <= credit_send;
      unknown_drop <= link_valid & ~link_known;
    end
  end

  // Checks
  no_write_when_full : assert property (@(posedge clk) disable iff (pin_rst_n !== 1'b1 || rst_n !== 1'b1) !(link_write && write_slot == '0));
  write_slot_free : assert property (@(posedge clk) disable iff (pin_rst_n !== 1'b1 || rst_n !== 1'b1) (write_slot & entry_busy) == '0);
  owed_in_range : assert property (@(posedge clk) disable iff (pin_rst_n !== 1'b1 || rst_n !== 1'b1) owed <= OWED_BITS'(ENTRIES));
  pick_is_waiting : assert property (@(posedge clk) disable iff (pin_rst_n !== 1'b1 || rst_n !== 1'b1) (slice_pick & ~slice_waiting) == '0);

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        slice_members[s][i] = entry_slice[i][s];
      end
      for (int t = 0; t < SLICES; t++) begin
        head_beats[s][t] = 1'b0;
        for (int i = 0; i < ENTRIES; i++) begin
          if (head[s][i] && beats_slice[i][t]) begin
            head_beats[s][t] = 1'b1;
          end
        end
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_head_check
    head_when_waiting : assert property (@(posedge clk) disable iff (pin_rst_n !== 1'b1 || rst_n !== 1'b1) slice_waiting[s] == (head[s] != '0));
    waiting_for_slice : assert property (@(posedge clk) disable iff (pin_rst_n !== 1'b1 || rst_n !== 1'b1) slice_waiting[s] == (slice_members[s] != '0));
    head_in_slice : assert property (@(posedge clk) disable iff (pin_rst_n !== 1'b1 || rst_n !== 1'b1) (head[s] & ~slice_members[s]) == '0);
    head_is_oldest : assert property (@(posedge clk) disable iff (pin_rst_n !== 1'b1 || rst_n !== 1'b1) !slice_waiting[s] || head_beats[s][s]);

    for (genvar t = 0; t < SLICES; t++) begin : g_order_check
      if (t != s) begin : g_pair
        heads_in_order : assert property (@(posedge clk) disable iff (pin_rst_n !== 1'b1 || rst_n !== 1'b1) !(slice_waiting[s] && slice_waiting[t]) || slice_first[s][t] == head_beats[s][t]);
      end
    end
  end

endmodule
