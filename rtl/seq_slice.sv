// Sequencer slice

module seq_slice
  import seq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ins_valid,
  input  logic [MSG_BITS-1:0] ins_data,
  output logic                ins_credit,
  output logic                rel_valid,
  output logic [MSG_BITS-1:0] rel_data,
  input  logic                rel_ready,
  output logic                rtq_valid,
  output logic [RTX_BITS-1:0] rtq_data,
  input  logic                rtq_credit,
  input  logic [15:0]         cfg_timeout,
  input  logic                cfg_restart_valid,
  input  logic [4:0]          cfg_restart_stream,
  input  logic [31:0]         cfg_restart_seq,
  output logic                evt_window_drop,
  output logic                evt_late_drop,
  output logic                evt_duplicate,
  output logic                evt_retransmit,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  logic                                 reset;
  logic [15:0]                          timeout;
  logic [STREAMS-1:0]                   restart;
  logic [31:0]                          restart_seq;
  logic                                 issue_allowed;
  logic                                 check_valid;
  logic [MSG_BITS-1:0]                  check_data;
  logic                                 commit_valid;
  logic [LOCAL_BITS-1:0]                commit_stream;
  logic [SLOT_BITS-1:0]                 commit_slot;
  logic [MSG_BITS-1:0]                  commit_data;
  logic [STREAMS-1:0]                   drop_pending;
  logic [STREAMS-1:0][31:0]             expected;
  logic [STREAMS-1:0][SLOTS-1:0]        slot_valid;
  logic [STREAMS-1:0]                   head_ready;
  logic [STREAMS-1:0]                   grant;
  logic [BANKS-1:0]                     read_bank;
  logic [BANK_ADDR_BITS-1:0]            read_addr;
  logic                                 room;
  logic                                 push;
  logic [BANKS-1:0]                     drain;
  logic [BANKS-1:0]                     waiting;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] waiting_addr;
  logic [BANKS-1:0][MSG_BITS-1:0]       waiting_data;
  logic                                 bypass_hit;
  logic [MSG_BITS-1:0]                  bypass_data;
  logic                                 read_valid;
  logic [MSG_BITS-1:0]                  read_data;

  // Register the reset once
  always_ff @(posedge clk)
    reset <= ~rst_n;

  // Register the configuration inputs
  always_ff @(posedge clk)
    timeout <= cfg_timeout;

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (reset)
        restart[s] <= 1'b0;
      else
        restart[s] <= cfg_restart_valid & cfg_restart_stream[LOCAL_BITS-1:0] == LOCAL_BITS'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_restart_valid)
      restart_seq <= cfg_restart_seq;
  end

  // Input port and queue
  seq_slice_input u_input (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .ins_valid    (ins_valid),
    .ins_data     (ins_data),
    .ins_credit   (ins_credit),
    .issue_allowed(issue_allowed),
    .check_valid  (check_valid),
    .check_data   (check_data)
  );

  // Window check
  seq_slice_window u_window (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .check_valid    (check_valid),
    .check_data     (check_data),
    .expected       (expected),
    .slot_valid     (slot_valid),
    .grant          (grant),
    .restart        (restart),
    .restart_seq    (restart_seq),
    .commit_valid   (commit_valid),
    .commit_stream  (commit_stream),
    .commit_slot    (commit_slot),
    .commit_data    (commit_data),
    .drop_pending   (drop_pending),
    .evt_window_drop(evt_window_drop),
    .evt_late_drop  (evt_late_drop),
    .evt_duplicate  (evt_duplicate)
  );

  // Stream state and release arbiter
  seq_slice_release u_release (
    .clk          (clk),
    .reset        (reset),
    .commit_valid (commit_valid),
    .commit_stream(commit_stream),
    .commit_slot  (commit_slot),
    .restart      (restart),
    .restart_seq  (restart_seq),
    .room         (room),
    .expected     (expected),
    .slot_valid   (slot_valid),
    .head_ready   (head_ready),
    .grant        (grant),
    .read_bank    (read_bank),
    .read_addr    (read_addr)
  );

  // Write buffer
  seq_slice_write_buffer u_write_buffer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .commit_valid (commit_valid),
    .commit_stream(commit_stream),
    .commit_slot  (commit_slot),
    .commit_data  (commit_data),
    .push         (push),
    .drain        (drain),
    .expected     (expected),
    .grant        (grant),
    .restart      (restart),
    .waiting      (waiting),
    .waiting_addr (waiting_addr),
    .waiting_data (waiting_data),
    .accepting    (issue_allowed),
    .bypass_hit   (bypass_hit),
    .bypass_data  (bypass_data)
  );

  // Banks and read stage
  seq_slice_banks u_banks (
    .clk          (clk),
    .reset        (reset),
    .commit_valid (commit_valid),
    .commit_stream(commit_stream),
    .commit_slot  (commit_slot),
    .commit_data  (commit_data),
    .restart      (restart),
    .read_bank    (read_bank),
    .read_addr    (read_addr),
    .waiting      (waiting),
    .waiting_addr (waiting_addr),
    .waiting_data (waiting_data),
    .bypass_hit   (bypass_hit),
    .bypass_data  (bypass_data),
    .push         (push),
    .drain        (drain),
    .read_valid   (read_valid),
    .read_data    (read_data)
  );

  // Output FIFO
  seq_slice_output u_output (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .read_valid(read_valid),
    .read_data (read_data),
    .rel_ready (rel_ready),
    .rel_valid (rel_valid),
    .rel_data  (rel_data),
    .room      (room)
  );

  // Gap timers and retransmit requests
  seq_slice_gap u_gap (
    .clk           (clk),
    .reset         (reset),
    .timeout       (timeout),
    .restart       (restart),
    .head_ready    (head_ready),
    .slot_valid    (slot_valid),
    .expected      (expected),
    .drop_pending  (drop_pending),
    .rtq_credit    (rtq_credit),
    .rtq_valid     (rtq_valid),
    .rtq_data      (rtq_data),
    .evt_retransmit(evt_retransmit)
  );

  // Leave the scan chains to the layout, which stitches them
  assign scan_out = '0;

endmodule
