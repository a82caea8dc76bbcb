// Message banks and read stage

module seq_slice_banks
  import seq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 commit_valid,
  input  logic [LOCAL_BITS-1:0]                commit_stream,
  input  logic [SLOT_BITS-1:0]                 commit_slot,
  input  logic [MSG_BITS-1:0]                  commit_data,
  input  logic [STREAMS-1:0]                   restart,
  input  logic [BANKS-1:0]                     read_bank,
  input  logic [BANK_ADDR_BITS-1:0]            read_addr,
  input  logic [BANKS-1:0]                     waiting,
  input  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] waiting_addr,
  input  logic [BANKS-1:0][MSG_BITS-1:0]       waiting_data,
  input  logic                                 bypass_hit,
  input  logic [MSG_BITS-1:0]                  bypass_data,
  output logic                                 push,
  output logic [BANKS-1:0]                     drain,
  output logic                                 read_valid,
  output logic [MSG_BITS-1:0]                  read_data
);

  logic [BANK_ADDR_BITS-1:0]   commit_addr;
  logic                        commit_live;
  logic [BANKS-1:0]            commit_here;
  logic [BANKS-1:0]            commit_write;
  logic [BANKS-1:0]            bank_enable;
  logic [BANKS-1:0]            bank_write;
  logic [BANK_ADDR_BITS-1:0]   bank_addr [BANKS];
  logic [MSG_BITS-1:0]         bank_wdata [BANKS];
  logic [MSG_BITS-1:0]         bank_rdata [BANKS];
  logic [BANKS-1:0]            read_select;
  logic                        read_bypass;

  // Place the commit insert, unless a restart of its stream discards it
  assign commit_addr = {commit_stream, commit_slot[SLOT_BITS-1:2]};
  assign commit_live = commit_valid & ~restart[commit_stream];

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      commit_here[b] = commit_live & commit_slot[1:0] == 2'(b);
  end

  // Give each bank to the release read, then the oldest waiting write, then
  // the commit insert
  assign drain = waiting & ~read_bank;
  assign commit_write = commit_here & ~read_bank & ~waiting;
  assign push = commit_live & ~|commit_write;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_enable[b] = read_bank[b] | waiting[b] | commit_here[b];
      bank_write[b] = ~read_bank[b] & (waiting[b] | commit_here[b]);
      if (read_bank[b])
        bank_addr[b] = read_addr;
      else if (waiting[b])
        bank_addr[b] = waiting_addr[b];
      else
        bank_addr[b] = commit_addr;
      bank_wdata[b] = waiting[b] ? waiting_data[b] : commit_data;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    seq_sram u_sram (
      .clk  (clk),
      .enable(bank_enable[b]),
      .write(bank_write[b]),
      .addr (bank_addr[b]),
      .wdata(bank_wdata[b]),
      .rdata(bank_rdata[b])
    );
  end

  // Remember where the release data will come from
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_select <= '0;
      read_bypass <= 1'b0;
    end else begin
      read_valid <= |read_bank;
      read_select <= read_bank & {BANKS{~bypass_hit}};
      read_bypass <= bypass_hit;
    end
  end

  // Select the released message
  always_comb begin
    read_data = {MSG_BITS{read_bypass}} & bypass_data;
    for (int b = 0; b < BANKS; b++)
      read_data = read_data | ({MSG_BITS{read_select[b]}} & bank_rdata[b]);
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

  // Check that the bank order rules hold
  bypass_only_on_release: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !bypass_hit || |read_bank);
  one_release_read: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) (read_bank & (read_bank - 1'b1)) == '0);

endmodule
