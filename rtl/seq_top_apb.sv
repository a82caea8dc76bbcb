// APB3 front end

module seq_top_apb (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Request towards the core domain and its acknowledge
  output logic        req,
  output logic [11:0] hold_addr,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  input  logic        ack,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  logic ack_seen;
  logic idle;
  logic start;
  logic complete;

  // Bring the acknowledge into the APB domain
  seq_sync u_ack_sync (
    .clk(pclk),
    .d  (ack),
    .q  (ack_seen)
  );

  // Start only when the previous handshake has fully returned to zero, and
  // complete only in an access phase
  assign idle = ~req & ~ack_seen & ~pready;
  assign start = idle & psel;
  assign complete = req & ack_seen & psel & penable;

  // Hold the access. These registers have no reset, so that an APB reset
  // never changes the address or data under a request that the core may
  // still see.
  always_ff @(posedge pclk) begin
    if (start) begin
      hold_addr <= paddr;
      hold_write <= pwrite;
      hold_wdata <= pwdata;
    end
  end

  // Request and response
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      if (start) begin
        req <= 1'b1;
      end
      if (complete) begin
        req <= 1'b0;
      end
      pready <= complete;
      pslverr <= complete & core_error;
      prdata <= complete ? core_rdata : '0;
    end
  end

  // Check that the core's response holds while the acknowledge is seen
  core_response_held : assert property (@(posedge pclk) disable iff (rst_n !== 1'b1)
    ack_seen && $past(ack_seen) |-> $stable({core_rdata, core_error}));

endmodule
