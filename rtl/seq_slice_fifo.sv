// Shifting message FIFO

module seq_slice_fifo
  import seq_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                push,
  input  logic [MSG_BITS-1:0] push_data,
  input  logic                pop,
  output logic [DEPTH-1:0]    valid,
  output logic [MSG_BITS-1:0] head_data
);

  logic [DEPTH:0]     occupied;
  logic [DEPTH:0]     filled_below;
  logic [DEPTH-1:0]   tail;
  logic [DEPTH-1:0]   shift;
  logic [DEPTH-1:0]   load;
  logic [DEPTH-1:0]   valid_next;
  logic [MSG_BITS-1:0] data [DEPTH];

  // Entries fill from 0 upwards, so the valid bits are a thermometer code
  assign occupied = {1'b0, valid};
  assign filled_below = {valid, 1'b1};

  // Find where a pushed message lands and which entries move down
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop)
        tail[i] = valid[i] & ~occupied[i + 1];
      else
        tail[i] = ~valid[i] & filled_below[i];
      shift[i] = pop & occupied[i + 1];
      load[i] = push & tail[i];
      valid_next[i] = (pop ? occupied[i + 1] : valid[i]) | load[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      valid <= '0;
    else
      valid <= valid_next;
  end

  // Store the entries behind their own clock gates
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                entry_clk;
    logic [MSG_BITS-1:0] entry_data;
    logic [MSG_BITS-1:0] entry_next;

    seq_clock_gate u_gate (
      .clk      (clk),
      .enable   (shift[i] | load[i]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    if (i < DEPTH - 1) begin : g_move
      assign entry_next = shift[i] ? data[i + 1] : push_data;
    end else begin : g_last
      assign entry_next = push_data;
    end

    always_ff @(posedge entry_clk)
      entry_data <= entry_next;

    assign data[i] = entry_data;
  end

  assign head_data = data[0];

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

  // Check the producer's flow control
  fifo_no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !push || pop || !valid[DEPTH - 1]);
  fifo_no_underflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !pop || valid[0]);

endmodule
