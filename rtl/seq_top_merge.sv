// Egress pair merge

module seq_top_merge
  import seq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  // Reset pin, read only by the checks before the first reset acts
  input  logic                     pin_rst_n,
  input  logic                     scan_en,

  // Index 0 is the north slice of the column, 1 the south slice
  input  logic [1:0]               rel_valid,
  input  logic [1:0][MSG_BITS-1:0] rel_data,
  output logic [1:0]               rel_ready,

  output logic                     out_valid,
  output logic [MSG_BITS-1:0]      out_data,
  input  logic                     out_ready
);

  logic                second_valid;
  logic [MSG_BITS-1:0] second_data;
  logic                prefer_south;
  logic [1:0]          arrive;
  logic                arrive_any;
  logic                arrive_both;
  logic                leave;
  logic                held;
  logic                shift;
  logic                kept;
  logic                first_south;
  logic                head_from_second;
  logic                head_from_north;
  logic                head_from_south;
  logic                second_from_south;
  logic                head_load;
  logic                second_load;
  logic                head_valid_next;
  logic                second_valid_next;
  logic                prefer_south_next;
  logic [1:0]          waiting;
  logic                pick_south;
  logic                room_two;
  logic                room_one;
  logic                head_clk;
  logic                second_clk;

  // Transfers of this cycle
  assign arrive = rel_valid & rel_ready;
  assign arrive_any = arrive[0] | arrive[1];
  assign arrive_both = arrive[0] & arrive[1];
  assign leave = out_valid & out_ready;

  // Entries left after the departure
  assign held = out_valid & ~leave;
  assign shift = leave & second_valid;
  assign kept = held | shift;

  // Order two arrivals of one cycle by the preference
  assign first_south = arrive[1] & (~arrive[0] | prefer_south);

  // Entry loads and their sources
  assign head_load = shift | (~kept & arrive_any);
  assign second_load = (kept & arrive_any) | arrive_both;
  assign head_from_second = shift;
  assign head_from_north = ~shift & ~first_south;
  assign head_from_south = ~shift & first_south;
  assign second_from_south = kept ? arrive[1] : ~first_south;

  seq_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  seq_clock_gate u_second_gate (
    .clk      (clk),
    .enable   (second_load),
    .scan_en  (scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= ({MSG_BITS{head_from_second}} & second_data) | ({MSG_BITS{head_from_north}} & rel_data[0]) | ({MSG_BITS{head_from_south}} & rel_data[1]);
  end

  always_ff @(posedge second_clk) begin
    second_data <= second_from_south ? rel_data[1] : rel_data[0];
  end

  // Occupancy after this cycle
  assign head_valid_next = kept | arrive_any;
  assign second_valid_next = (held & second_valid) | second_load;

  // Alternate after a single take
  always_comb begin
    prefer_south_next = prefer_south;
    if (arrive[0] & ~arrive[1]) begin
      prefer_south_next = 1'b1;
    end
    if (arrive[1] & ~arrive[0]) begin
      prefer_south_next = 1'b0;
    end
  end

  // Choose the slice for a single free entry. A slice that has just sent
  // may have another message, so it keeps the ready unless the other slice
  // is known to be waiting.
  assign waiting = rel_valid & ~arrive;

  always_comb begin
    pick_south = prefer_south_next;
    if (waiting[1] & ~waiting[0]) begin
      pick_south = 1'b1;
    end
    if (waiting[0] & ~waiting[1]) begin
      pick_south = 1'b0;
    end
    if (~waiting[0] & ~waiting[1] & (arrive[0] ^ arrive[1])) begin
      pick_south = arrive[1];
    end
  end

  // Offer only the room that is certain next cycle
  assign room_two = ~head_valid_next;
  assign room_one = head_valid_next & ~second_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      second_valid <= 1'b0;
      prefer_south <= 1'b0;
      rel_ready <= 2'b00;
    end else begin
      out_valid <= head_valid_next;
      second_valid <= second_valid_next;
      prefer_south <= prefer_south_next;
      rel_ready[0] <= room_two | (room_one & ~pick_south);
      rel_ready[1] <= room_two | (room_one & pick_south);
    end
  end

  // Checks
  no_overflow : assert property (@(posedge clk) disable iff (pin_rst_n !== 1'b1 || rst_n !== 1'b1) !(held && second_valid && arrive_any));
  one_arrival_when_kept : assert property (@(posedge clk) disable iff (pin_rst_n !== 1'b1 || rst_n !== 1'b1) !(kept && arrive_both));

endmodule
