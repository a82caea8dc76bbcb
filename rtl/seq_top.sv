// Sequencer top level

module seq_top
  import seq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pclk,
  input  logic                presetn,

  input  logic                ing0_valid,
  input  logic                ing1_valid,
  input  logic                ing2_valid,
  input  logic [MSG_BITS-1:0] ing0_data,
  input  logic [MSG_BITS-1:0] ing1_data,
  input  logic [MSG_BITS-1:0] ing2_data,
  output logic                ing0_credit,
  output logic                ing1_credit,
  output logic                ing2_credit,

  output logic                egr0_valid,
  output logic                egr1_valid,
  output logic                egr2_valid,
  output logic [MSG_BITS-1:0] egr0_data,
  output logic [MSG_BITS-1:0] egr1_data,
  output logic [MSG_BITS-1:0] egr2_data,
  input  logic                egr0_ready,
  input  logic                egr1_ready,
  input  logic                egr2_ready,

  output logic                rtx_valid,
  output logic [RTX_BITS-1:0] rtx_data,
  input  logic                rtx_ready,

  input  logic                psel,
  input  logic                penable,
  input  logic                pwrite,
  input  logic [11:0]         paddr,
  input  logic [31:0]         pwdata,
  output logic [31:0]         prdata,
  output logic                pready,
  output logic                pslverr,

  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [8:0]          scan_in,
  output logic [8:0]          scan_out
);

  localparam int LINKS = 3;
  localparam int PAIRS = 3;
  localparam int CREDIT_DELAY = 8;

  // Core reset: synchronizer, then two stages to every core flop
  logic                     core_sync_n;
  logic                     core_stage_n;
  logic                     core_rst_n;
  logic [SLICES-1:0]        slice_rst_n;

  seq_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_pin(rst_n),
    .test_mode(test_mode),
    .rst_n    (core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_stage_n <= core_sync_n;
    core_rst_n <= core_stage_n;
    for (int k = 0; k < SLICES; k++) begin
      slice_rst_n[k] <= core_sync_n;
    end
  end

  // APB reset
  logic apb_rst_n;

  seq_reset_sync u_apb_reset (
    .clk      (pclk),
    .rst_n_pin(presetn),
    .test_mode(test_mode),
    .rst_n    (apb_rst_n)
  );

  // The APB reset, seen in the core domain, so that the core performs no
  // request that the front end held before its own reset withdrew it
  logic apb_rst_core_n;

  seq_reset_sync u_apb_reset_core (
    .clk      (clk),
    .rst_n_pin(presetn),
    .test_mode(test_mode),
    .rst_n    (apb_rst_core_n)
  );

  // Slice connections
  logic [SLICES-1:0]                 ins_valid;
  logic [SLICES-1:0][MSG_BITS-1:0]   ins_data;
  logic [SLICES-1:0]                 ins_credit;
  logic [SLICES-1:0][LINKS-1:0]      ins_link;
  logic [SLICES-1:0]                 rel_valid;
  logic [SLICES-1:0][MSG_BITS-1:0]   rel_data;
  logic [SLICES-1:0]                 rel_ready;
  logic [SLICES-1:0]                 rtq_valid;
  logic [SLICES-1:0][RTX_BITS-1:0]   rtq_data;
  logic [SLICES-1:0]                 rtq_credit;
  logic [SLICES-1:0][15:0]           cfg_timeout;
  logic [SLICES-1:0]                 cfg_restart_valid;
  logic [SLICES-1:0][4:0]            cfg_restart_stream;
  logic [SLICES-1:0][31:0]           cfg_restart_seq;
  logic [SLICES-1:0]                 evt_window_drop;
  logic [SLICES-1:0]                 evt_late_drop;
  logic [SLICES-1:0]                 evt_duplicate;
  logic [SLICES-1:0]                 evt_retransmit;
  logic [SLICES-1:0][3:0]            slice_scan_in;
  logic [SLICES-1:0][3:0]            slice_scan_out;

  // Hold back the initial ingress credits after reset
  logic [3:0] credit_wait;
  logic       credit_start;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credit_wait <= '0;
      credit_start <= 1'b0;
    end else begin
      if (!credit_start) begin
        credit_wait <= credit_wait + 4'd1;
      end
      credit_start <= credit_start | (credit_wait == 4'(CREDIT_DELAY - 1));
    end
  end

  // Ingress links
  logic [LINKS-1:0]                          ing_valid;
  logic [LINKS-1:0][MSG_BITS-1:0]            ing_data;
  logic [LINKS-1:0]                          ing_credit;
  logic [LINKS-1:0][SLICES-1:0]              slice_waiting;
  logic [LINKS-1:0][SLICES-1:0][SLICES-1:0]  slice_first;
  logic [LINKS-1:0][SLICES-1:0]              slice_pick;
  logic [LINKS-1:0][MSG_BITS-1:0]            bus_data;
  logic [LINKS-1:0]                          unknown_drop;

  assign ing_valid = {ing2_valid, ing1_valid, ing0_valid};
  assign ing_data = {ing2_data, ing1_data, ing0_data};
  assign ing0_credit = ing_credit[0];
  assign ing1_credit = ing_credit[1];
  assign ing2_credit = ing_credit[2];

  for (genvar l = 0; l < LINKS; l++) begin : g_ingress
    seq_top_ingress u_ingress (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .pin_rst_n    (rst_n),
      .scan_en      (scan_en),
      .credit_start (credit_start),
      .link_valid   (ing_valid[l]),
      .link_data    (ing_data[l]),
      .link_credit  (ing_credit[l]),
      .slice_waiting(slice_waiting[l]),
      .slice_first  (slice_first[l]),
      .slice_pick   (slice_pick[l]),
      .bus_data     (bus_data[l]),
      .unknown_drop (unknown_drop[l])
    );
  end

  // Dispatcher
  seq_top_dispatch #(
    .LINKS(LINKS)
  ) u_dispatch (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .pin_rst_n    (rst_n),
    .slice_run    (core_sync_n),
    .slice_waiting(slice_waiting),
    .slice_first  (slice_first),
    .slice_pick   (slice_pick),
    .ins_credit   (ins_credit),
    .ins_valid    (ins_valid),
    .ins_link     (ins_link)
  );

  // Select each slice's message from the broadcast bus
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      ins_data[k] = '0;
      for (int l = 0; l < LINKS; l++) begin
        if (ins_link[k][l]) begin
          ins_data[k] = ins_data[k] | bus_data[l];
        end
      end
    end
  end

  // Slices
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    seq_slice u_slice (
      .clk               (clk),
      .rst_n             (slice_rst_n[k]),
      .ins_valid         (ins_valid[k]),
      .ins_data          (ins_data[k]),
      .ins_credit        (ins_credit[k]),
      .rel_valid         (rel_valid[k]),
      .rel_data          (rel_data[k]),
      .rel_ready         (rel_ready[k]),
      .rtq_valid         (rtq_valid[k]),
      .rtq_data          (rtq_data[k]),
      .rtq_credit        (rtq_credit[k]),
      .cfg_timeout       (cfg_timeout[k]),
      .cfg_restart_valid (cfg_restart_valid[k]),
      .cfg_restart_stream(cfg_restart_stream[k]),
      .cfg_restart_seq   (cfg_restart_seq[k]),
      .evt_window_drop   (evt_window_drop[k]),
      .evt_late_drop     (evt_late_drop[k]),
      .evt_duplicate     (evt_duplicate[k]),
      .evt_retransmit    (evt_retransmit[k]),
      .scan_en           (scan_en),
      .scan_in           (slice_scan_in[k]),
      .scan_out          (slice_scan_out[k])
    );
  end

  // Egress: merge each column pair, relay east, skid buffer at the pins
  logic [PAIRS-1:0]                 merge_valid;
  logic [PAIRS-1:0][MSG_BITS-1:0]   merge_data;
  logic [PAIRS-1:0]                 merge_ready;
  logic [PAIRS-1:0]                 relay_valid;
  logic [PAIRS-1:0][MSG_BITS-1:0]   relay_data;
  logic [PAIRS-1:0]                 relay_ready;
  logic [PAIRS-1:0]                 egr_valid;
  logic [PAIRS-1:0][MSG_BITS-1:0]   egr_data;
  logic [PAIRS-1:0]                 egr_ready;

  assign egr_ready = {egr2_ready, egr1_ready, egr0_ready};
  assign egr0_valid = egr_valid[0];
  assign egr1_valid = egr_valid[1];
  assign egr2_valid = egr_valid[2];
  assign egr0_data = egr_data[0];
  assign egr1_data = egr_data[1];
  assign egr2_data = egr_data[2];

  for (genvar j = 0; j < PAIRS; j++) begin : g_egress
    seq_top_merge u_merge (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .pin_rst_n (rst_n),
      .scan_en  (scan_en),
      .rel_valid({rel_valid[j + PAIRS], rel_valid[j]}),
      .rel_data ({rel_data[j + PAIRS], rel_data[j]}),
      .rel_ready({rel_ready[j + PAIRS], rel_ready[j]}),
      .out_valid(merge_valid[j]),
      .out_data (merge_data[j]),
      .out_ready(merge_ready[j])
    );

    seq_top_relay u_relay (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .in_valid (merge_valid[j]),
      .in_data  (merge_data[j]),
      .in_ready (merge_ready[j]),
      .out_valid(relay_valid[j]),
      .out_data (relay_data[j]),
      .out_ready(relay_ready[j])
    );

    seq_top_skid #(
      .WIDTH(MSG_BITS)
    ) u_pins (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .pin_rst_n (rst_n),
      .scan_en  (scan_en),
      .in_valid (relay_valid[j]),
      .in_data  (relay_data[j]),
      .in_ready (relay_ready[j]),
      .out_valid(egr_valid[j]),
      .out_data (egr_data[j]),
      .out_ready(egr_ready[j])
    );
  end

  // Retransmit requests
  seq_top_retransmit u_retransmit (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .pin_rst_n (rst_n),
    .scan_en   (scan_en),
    .rtq_valid (rtq_valid),
    .rtq_data  (rtq_data),
    .rtq_credit(rtq_credit),
    .rtx_valid (rtx_valid),
    .rtx_data  (rtx_data),
    .rtx_ready (rtx_ready)
  );

  // APB front end and core registers
  logic        apb_req;
  logic [11:0] apb_addr;
  logic        apb_write;
  logic [31:0] apb_wdata;
  logic        apb_ack;
  logic [31:0] apb_rdata;
  logic        apb_error;

  seq_top_apb u_apb (
    .pclk      (pclk),
    .rst_n     (apb_rst_n),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .req       (apb_req),
    .hold_addr (apb_addr),
    .hold_write(apb_write),
    .hold_wdata(apb_wdata),
    .ack       (apb_ack),
    .core_rdata(apb_rdata),
    .core_error(apb_error)
  );

  seq_top_regs #(
    .LINKS(LINKS)
  ) u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .slice_run         (core_sync_n),
    .apb_rst_n         (apb_rst_core_n),
    .apb_req           (apb_req),
    .apb_addr          (apb_addr),
    .apb_write         (apb_write),
    .apb_wdata         (apb_wdata),
    .apb_ack           (apb_ack),
    .apb_rdata         (apb_rdata),
    .apb_error         (apb_error),
    .unknown_drop      (unknown_drop),
    .evt_window_drop   (evt_window_drop),
    .evt_late_drop     (evt_late_drop),
    .evt_duplicate     (evt_duplicate),
    .evt_retransmit    (evt_retransmit),
    .cfg_timeout       (cfg_timeout),
    .cfg_restart_valid (cfg_restart_valid),
    .cfg_restart_stream(cfg_restart_stream),
    .cfg_restart_seq   (cfg_restart_seq)
  );

  // Scan chains 0 to 3 thread the north row, 4 to 7 the south row. Chain 8
  // and the top's own flops are stitched in the layout.
  for (genvar k = 0; k < SLICES; k++) begin : g_scan
    if (k % PAIRS == 0) begin : g_row_start
      assign slice_scan_in[k] = scan_in[(k / PAIRS) * 4 +: 4];
    end else begin : g_row_next
      assign slice_scan_in[k] = slice_scan_out[k - 1];
    end
  end

  assign scan_out[3:0] = slice_scan_out[PAIRS - 1];
  assign scan_out[7:4] = slice_scan_out[SLICES - 1];
  assign scan_out[8] = 1'b0;

  // Checks
  for (genvar k = 0; k < SLICES; k++) begin : g_check
    quiet_slice_in_reset : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(slice_rst_n[k] === 1'b0 && (ins_valid[k] !== 1'b0 || cfg_restart_valid[k] !== 1'b0)));
  end

endmodule
