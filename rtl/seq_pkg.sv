// Sequencer sizes

package seq_pkg;

  // Streams per slice, chosen from the trial synthesis
  localparam int STREAMS = 8;

  localparam int SLICES = 6;
  localparam int SLOTS = 256 / STREAMS;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int LOCAL_BITS = $clog2(STREAMS);
  localparam int GLOBAL_STREAMS = SLICES * STREAMS;

  localparam int MSG_BITS = 256;
  localparam int RTX_BITS = 64;
  localparam int BANKS = 4;
  localparam int BANK_ADDR_BITS = 6;

endpackage
