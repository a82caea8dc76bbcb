// Slice input port and queue

module seq_slice_input
  import seq_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                ins_valid,
  input  logic [MSG_BITS-1:0] ins_data,
  output logic                ins_credit,
  input  logic                issue_allowed,
  output logic                check_valid,
  output logic [MSG_BITS-1:0] check_data
);

  localparam int DEPTH = 6;

  logic                port_valid;
  logic                port_clk;
  logic [MSG_BITS-1:0] port_data;
  logic [DEPTH-1:0]    queue_valid;
  logic [MSG_BITS-1:0] queue_head;
  logic                queue_empty;
  logic                pop;
  logic                push;

  // Capture the message at the pins
  always_ff @(posedge clk) begin
    if (reset)
      port_valid <= 1'b0;
    else
      port_valid <= ins_valid;
  end

  seq_clock_gate u_port_gate (
    .clk      (clk),
    .enable   (ins_valid),
    .scan_en  (scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk)
    port_data <= ins_data;

  // Issue the oldest message, straight from the port when the queue is empty
  assign queue_empty = ~queue_valid[0];
  assign check_valid = issue_allowed & (port_valid | ~queue_empty);
  assign check_data = queue_empty ? port_data : queue_head;
  assign pop = issue_allowed & ~queue_empty;
  assign push = port_valid & ~(issue_allowed & queue_empty);

  seq_slice_fifo #(
    .DEPTH(DEPTH)
  ) u_queue (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .push     (push),
    .push_data(port_data),
    .pop      (pop),
    .valid    (queue_valid),
    .head_data(queue_head)
  );

  // Return a credit for every message that leaves for the window check
  always_ff @(posedge clk) begin
    if (reset)
      ins_credit <= 1'b0;
    else
      ins_credit <= check_valid;
  end

endmodule
