// Slice output FIFO

module seq_slice_output
  import seq_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                read_valid,
  input  logic [MSG_BITS-1:0] read_data,
  input  logic                rel_ready,
  output logic                rel_valid,
  output logic [MSG_BITS-1:0] rel_data,
  output logic                room
);

  localparam int DEPTH = 3;

  logic [DEPTH-1:0] valid;

  // Drive the release port from the head entry
  seq_slice_fifo #(
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .push     (read_valid),
    .push_data(read_data),
    .pop      (valid[0] & rel_ready),
    .valid    (valid),
    .head_data(rel_data)
  );

  assign rel_valid = valid[0];

  // Grant a release only while the FIFO can hold it and the read in flight,
  // whatever rel_ready does meanwhile
  assign room = ~valid[2] & ~(valid[1] & read_valid);

endmodule
