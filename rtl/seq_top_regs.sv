// Core registers and counters

module seq_top_regs
  import seq_pkg::*;
#(
  parameter int LINKS = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          slice_run,

  // APB reset, synchronized into the core domain
  input  logic                          apb_rst_n,

  // Access from the APB front end, held stable while apb_req is high
  input  logic                          apb_req,
  input  logic [11:0]                   apb_addr,
  input  logic                          apb_write,
  input  logic [31:0]                   apb_wdata,
  output logic                          apb_ack,
  output logic [31:0]                   apb_rdata,
  output logic                          apb_error,

  input  logic [LINKS-1:0]              unknown_drop,
  input  logic [SLICES-1:0]             evt_window_drop,
  input  logic [SLICES-1:0]             evt_late_drop,
  input  logic [SLICES-1:0]             evt_duplicate,
  input  logic [SLICES-1:0]             evt_retransmit,

  output logic [SLICES-1:0][15:0]       cfg_timeout,
  output logic [SLICES-1:0]             cfg_restart_valid,
  output logic [SLICES-1:0][4:0]        cfg_restart_stream,
  output logic [SLICES-1:0][31:0]       cfg_restart_seq
);

  localparam logic [31:0] ID_VALUE = {16'h5E0A, 8'(SLICES), 8'(STREAMS)};
  localparam logic [3:0] REVISION = 4'd0;
  localparam int COUNTERS = 4;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_GAP_TIMEOUT = 10'h002;
  localparam logic [9:0] WORD_RESTART_SEQ = 10'h003;
  localparam logic [9:0] WORD_RESTART = 10'h004;
  localparam logic [9:0] WORD_UNKNOWN_DROPS = 10'h005;
  localparam logic [9:0] WORD_REVISION = 10'h006;

  logic                              req_seen;
  logic                              apb_armed;
  logic                              perform;
  logic [9:0]                        word;
  logic                              counter_word;
  logic [3:0]                        counter_slice;
  logic [1:0]                        counter_index;
  logic [7:0]                        restart_stream;
  logic [2:0]                        restart_slice;
  logic [3:0]                        revision;
  logic [31:0]                       read_value;
  logic                              write_ctrl;
  logic                              write_restart_seq;
  logic                              write_restart;
  logic                              count_clear;
  logic                              count_enable;
  logic [15:0]                       gap_timeout;
  logic [31:0]                       restart_seq;
  logic [31:0]                       unknown_count;
  logic [1:0]                        unknown_events;
  logic [SLICES-1:0][COUNTERS-1:0]   slice_event;
  logic [SLICES-1:0][COUNTERS-1:0][31:0] slice_count;

  // Keep the decode nets that a metal change to the register map would
  // gate, so that the change can find them by name in the routed layout
  (* keep *) logic                   restart_known;
  (* keep *) logic                   refused;
  (* keep *) logic                   write_gap_timeout;

  // Bring the request into the core domain
  seq_sync u_req_sync (
    .clk(clk),
    .d  (apb_req),
    .q  (req_seen)
  );

  // Take requests only once the APB domain has left reset and its request
  // has been seen low since. A request that the front end held before its
  // reset withdrew it, such as the one that a flop can power up with, is
  // then never performed, whichever reset ends first. The core reset leaves
  // this flop alone, so an access that waits across a core reset is still
  // performed when the core leaves reset.
  always_ff @(posedge clk) begin
    if (!apb_rst_n) begin
      apb_armed <= 1'b0;
    end else if (!req_seen) begin
      apb_armed <= 1'b1;
    end
  end

  // Perform each access once, in the first cycle that sees the request
  assign perform = rst_n & apb_armed & req_seen & ~apb_ack;

  // Address decode
  assign word = apb_addr[11:2];
  assign counter_slice = word[5:2];
  assign counter_index = word[1:0];
  assign counter_word = (word[9:6] == 4'h1) & (counter_slice < 4'(SLICES));

  assign restart_stream = apb_wdata[7:0];
  assign restart_slice = 3'(restart_stream >> LOCAL_BITS);
  assign restart_known = restart_stream < 8'(GLOBAL_STREAMS);

  // Revision code, one tie pair a bit
  for (genvar b = 0; b < 4; b++) begin : g_revision
    seq_tie #(
      .VALUE(REVISION[b])
    ) u_tie (
      .value(revision[b])
    );
  end

  // Read value and refusal
  always_comb begin
    read_value = '0;
    refused = 1'b0;
    case (word)
      WORD_ID: begin
        read_value = ID_VALUE;
        refused = apb_write;
      end
      WORD_CTRL: begin
        read_value = {31'b0, count_enable};
      end
      WORD_GAP_TIMEOUT: begin
        read_value = {16'b0, gap_timeout};
      end
      WORD_RESTART_SEQ: begin
        read_value = restart_seq;
      end
      WORD_RESTART: begin
        refused = apb_write & ~restart_known;
      end
      WORD_UNKNOWN_DROPS: begin
        read_value = unknown_count;
        refused = apb_write;
      end
      WORD_REVISION: begin
        read_value = {28'b0, revision};
        refused = apb_write;
      end
      default: begin
        refused = ~counter_word | apb_write;
        for (int k = 0; k < SLICES; k++) begin
          if (counter_slice == 4'(k)) begin
            read_value = slice_count[k][counter_index];
          end
        end
      end
    endcase
    if (refused) begin
      read_value = '0;
    end
  end

  // Writes that take effect
  assign write_ctrl = perform & apb_write & (word == WORD_CTRL);
  assign write_gap_timeout = perform & apb_write & (word == WORD_GAP_TIMEOUT);
  assign write_restart_seq = perform & apb_write & (word == WORD_RESTART_SEQ);
  assign write_restart = perform & apb_write & (word == WORD_RESTART) & restart_known;
  assign count_clear = write_ctrl & apb_wdata[1];

  // Handshake and response
  // The acknowledge keeps its state through a core reset and only falls
  // with the request, so that an access performed before the reset is not
  // performed again. A second performance would rewrite the read data
  // while the APB side may still be taking it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_ack <= apb_ack & req_seen;
    end else begin
      apb_ack <= req_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      apb_rdata <= read_value;
      apb_error <= refused;
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable <= 1'b1;
      gap_timeout <= '0;
      restart_seq <= '0;
    end else begin
      if (write_ctrl) begin
        count_enable <= apb_wdata[0];
      end
      if (write_gap_timeout) begin
        gap_timeout <= apb_wdata[15:0];
      end
      if (write_restart_seq) begin
        restart_seq <= apb_wdata;
      end
    end
  end

  // Configuration towards the slices, one register stage each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_timeout <= '0;
      cfg_restart_valid <= '0;
      cfg_restart_stream <= '0;
      cfg_restart_seq <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        cfg_timeout[k] <= gap_timeout;
        cfg_restart_valid[k] <= slice_run & write_restart & (restart_slice == 3'(k));
        if (write_restart && restart_slice == 3'(k)) begin
          cfg_restart_stream[k] <= 5'(restart_stream[LOCAL_BITS-1:0]);
          cfg_restart_seq[k] <= restart_seq;
        end
      end
    end
  end

  // Register the slices' event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_event <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        slice_event[k] <= {evt_retransmit[k], evt_duplicate[k], evt_late_drop[k], evt_window_drop[k]};
      end
    end
  end

  // Counters; a clear wins over an event of the same cycle
  always_comb begin
    unknown_events = '0;
    for (int l = 0; l < LINKS; l++) begin
      unknown_events = unknown_events + 2'(unknown_drop[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || count_clear) begin
      unknown_count <= '0;
      slice_count <= '0;
    end else if (count_enable) begin
      unknown_count <= unknown_count + 32'(unknown_events);
      for (int k = 0; k < SLICES; k++) begin
        for (int c = 0; c < COUNTERS; c++) begin
          if (slice_event[k][c]) begin
            slice_count[k][c] <= slice_count[k][c] + 32'd1;
          end
        end
      end
    end
  end

endmodule
