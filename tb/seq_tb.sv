// Sequencer top-level testbench

`timescale 1ns/1ps

module seq_tb;

  import seq_model_pkg::*;

  // Register map
  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] CTRL = 12'h004;
  localparam bit [11:0] GAP_TIMEOUT = 12'h008;
  localparam bit [11:0] RESTART_SEQ = 12'h00C;
  localparam bit [11:0] RESTART = 12'h010;
  localparam bit [11:0] UNKNOWN_DROPS = 12'h014;
  localparam bit [11:0] REVISION = 12'h018;
  localparam bit [11:0] WINDOW_DROPS = 12'h100;
  localparam bit [11:0] LATE_DROPS = 12'h104;
  localparam bit [11:0] DUPLICATES = 12'h108;
  localparam bit [11:0] RETRANSMITS = 12'h10C;

  localparam bit [31:0] FUNCTION_REVISION = 32'd0;
  localparam int LINK_CREDITS = 10;
  localparam int LATENCY_LIMIT = 13;

  // Traffic kinds
  localparam int IDLE = 0;
  localparam int WORKLOAD = 1;
  localparam int PAIRS = 2;
  localparam int ONE_SLICE = 3;
  localparam int MIXED = 4;
  localparam int ORDER = 5;

  // Run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.176;
  real pclk_phase_ns = 0.0;

  // Clocks and resets
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  // Pins
  logic ing_valid [3] = '{default: 0};
  logic [255:0] ing_data [3] = '{default: 0};
  wire ing_credit [3];
  wire egr_valid [3];
  wire [255:0] egr_data [3];
  logic egr_ready [3] = '{default: 0};
  wire rtx_valid;
  wire [63:0] rtx_data;
  logic rtx_ready = 1;
  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [11:0] paddr = 0;
  logic [31:0] pwdata = 0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [8:0] scan_in = 0;
  wire [8:0] scan_out;

  seq_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .ing0_valid  (ing_valid[0]),
    .ing1_valid  (ing_valid[1]),
    .ing2_valid  (ing_valid[2]),
    .ing0_data   (ing_data[0]),
    .ing1_data   (ing_data[1]),
    .ing2_data   (ing_data[2]),
    .ing0_credit (ing_credit[0]),
    .ing1_credit (ing_credit[1]),
    .ing2_credit (ing_credit[2]),
    .egr0_valid  (egr_valid[0]),
    .egr1_valid  (egr_valid[1]),
    .egr2_valid  (egr_valid[2]),
    .egr0_data   (egr_data[0]),
    .egr1_data   (egr_data[1]),
    .egr2_data   (egr_data[2]),
    .egr0_ready  (egr_ready[0]),
    .egr1_ready  (egr_ready[1]),
    .egr2_ready  (egr_ready[2]),
    .rtx_valid   (rtx_valid),
    .rtx_data    (rtx_data),
    .rtx_ready   (rtx_ready),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Bench state
  seq_model model;
  seq_random rng;
  int streams = 0;
  int slots = 0;
  int global_streams = 0;
  int errors = 0;
  int shown = 0;
  longint cycle = 0;
  longint pcycle = 0;
  longint watchdog_cycles = 200000;

  // Core reset timing, in clk edges
  longint first_low = -100;
  longint first_high = 1;
  longint quiet_from = -1;
  longint quiet_to = -1;
  longint protocol_off_to = 12;
  longint monitor_from = 12;

  // APB reset timing, in pclk edges
  longint pfirst_low = 1;
  longint pfirst_high = 1;

  // Senders
  bit [255:0] link_queue [][$];
  int credit [3] = '{default: 0};
  longint credit_pulses [][$];
  bit sender_hold = 1;
  longint sent_total [3] = '{default: 0};
  int next_link = 0;

  // Traffic
  int traffic = IDLE;
  int reorder = 4;
  int lose_percent = 0;
  int copy_percent = 0;
  int unknown_percent = 0;
  int hot_slice = 0;
  int probe_stream = -1;
  longint probe_due = 0;
  int probes_sent = 0;
  int pair_slices [3] = '{0, 4, 2};
  int slice_plan [][$];
  int stream_turn [6] = '{default: 0};
  bit [31:0] producer_next [256] = '{default: 0};
  bit [31:0] producer_pool [][$];
  bit sent_set [longint unsigned];

  // Consumers
  int ready_percent [3] = '{100, 100, 100};
  longint stall_until [3] = '{default: 0};
  bit stall_random = 0;
  bit last_valid [3] = '{default: 0};
  bit last_ready [3] = '{default: 0};
  bit [255:0] last_data [3] = '{default: 0};
  longint egress_total [3] = '{default: 0};
  int pair_last_slice [3] = '{-1, -1, -1};
  longint pair_last_sent [3] = '{default: 0};
  int alternation_faults = 0;
  bit sampled_valid [4] = '{default: 0};
  bit [255:0] sampled_data [4] = '{default: 0};
  longint last_activity = 0;

  // Retransmit link
  int rtx_ready_percent = 100;
  bit nic_replay = 1;
  bit settle_requests [256] = '{default: 0};
  int nic_delay = 6;
  bit rtx_last_valid = 0;
  bit rtx_last_ready = 0;
  bit [63:0] rtx_last_data = 0;

  typedef struct {
    longint due;
    bit [255:0] data;
  } later_t;
  later_t later [$];

  // Figures
  longint window_from = -1;
  longint window_to = -1;
  longint ingress_in_window = 0;
  longint egress_in_window = 0;
  longint egress_idle [3] = '{default: 0};
  longint egress_idle_held [3] = '{default: 0};
  longint ingress_starved [3] = '{default: 0};
  bit track_latency = 0;
  longint sent_cycle [longint unsigned];
  longint worst_latency = 0;
  longint latency_samples = 0;

  // Dispatch and merge order
  typedef struct {
    int link;
    int slice;
    longint arrive;
    longint out;
  } order_t;
  bit order_track = 0;
  int order_slices [3] = '{0, 1, 2};
  order_t order_log [$];
  int order_of [longint unsigned];
  longint order_pulses [][$];
  bit merge_track = 0;
  int merge_last [3] = '{-1, -1, -1};
  int merge_left [6] = '{default: 0};
  int merge_runs = 0;

  // Timed messages, from the link to the egress pins
  longint probe_sent [longint unsigned];
  longint probe_latency [longint unsigned];

  // APB master
  longint apb_start_cycle = 0;
  longint apb_end_cycle = 0;
  realtime apb_ready_time = 0;

  // Back-to-back APB accesses
  typedef struct {
    bit write;
    bit [11:0] addr;
    bit [31:0] data;
    bit refused;
  } access_t;
  bit apb_next_follows = 0;
  bit apb_kept_selected = 0;
  realtime apb_kept_time = 0;
  int back_to_back_started = 0;
  int back_to_back_setups = 0;
  int back_to_back_checked = 0;
  int back_to_back_earliest = 0;
  int back_to_back_latest = 0;
  int back_to_back_in_last = 0;

  // APB completion bound, in pclk cycles after the setup cycle
  localparam int READY_FIRST = 4;
  localparam int READY_LAST = 5;
  localparam real RATED_CLK_NS = 1.0 / 0.850;
  localparam real RATED_PCLK_NS = 10.0;
  int ready_checked = 0;
  int ready_exempt = 0;
  int ready_earliest = 0;
  int ready_latest = 0;
  real pclk_period_ns = 0.0;
  realtime pclk_fall_time = 0;
  longint reset_falls = 0;
  int core_high_edges = 0;
  int apb_high_edges = 0;

  // Far-edge judgements seen inside each slice
  int far_meets [6] = '{default: 0};
  int far_buffered_meets [6] = '{default: 0};

  // Power-up state, forced as the flops may come up, and X where the design starts unknown
  bit design_unknown = 0;
  logic power_up_high = 1'b1;
  logic power_up_low = 1'b0;
  logic [11:0] power_up_addr = 0;
  logic [31:0] power_up_value = 0;
  bit core_left_reset = 0;
  int perform_unknown = 0;

  function automatic void fail(string text);
    errors++;
    if (shown < 40) begin
      shown++;
      $display("ERROR: cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic longint unsigned sent_key(int stream, bit [31:0] seq);
    return {16'(model.generation[stream]), 16'(stream), seq};
  endfunction

  function automatic int stream_of(int slice, int local_stream);
    return slice * streams + local_stream;
  endfunction

  // Queue one message of a stream on a link
  function automatic void push_message(int link, int stream, bit [31:0] seq);
    link_queue[link].push_back(model.message(stream, seq));
    sent_set[sent_key(stream, seq)] = 1;
  endfunction

  // Sent by the producer and lost in the network, so the NIC can replay it
  function automatic void lose_message(int stream, bit [31:0] seq);
    sent_set[sent_key(stream, seq)] = 1;
  endfunction

  function automatic void push_unknown(int link);
    bit [255:0] data;
    int stream = global_streams + rng.below(256 - global_streams);
    data = make_message(stream, rng.next(), 0, seed);
    link_queue[link].push_back(data);
  endfunction

  // Take the next sequence number of a stream, within its window and mostly in order
  function automatic bit produce(int stream, output bit [31:0] seq);
    int pick;

    // A stream that directed sends moved on starts where it stands
    if (producer_pool[stream].size() == 0 && producer_next[stream] - model.view[stream].next_out >= HALF)
      producer_next[stream] = model.view[stream].next_out;
    while (producer_pool[stream].size() < reorder && producer_next[stream] - model.view[stream].next_out < slots) begin
      producer_pool[stream].push_back(producer_next[stream]);
      producer_next[stream]++;
    end
    if (producer_pool[stream].size() == 0)
      return 0;
    pick = rng.chance(70) ? 0 : rng.below(producer_pool[stream].size());
    seq = producer_pool[stream][pick];
    producer_pool[stream].delete(pick);
    return 1;
  endfunction

  function automatic int plan_slice(int link);
    int order [6];
    int swap;
    int other;
    case (traffic)
      PAIRS:
        return pair_slices[(link + cycle) % 3];
      ONE_SLICE:
        return hot_slice;
      WORKLOAD:
        // Each cycle the three links feed the three pairs, either slice of a pair at random
        return (link + cycle) % 3 + 3 * rng.below(2);
      default: begin
        if (slice_plan[link].size() == 0) begin
          foreach (order[index])
            order[index] = index;
          for (int index = 5; index > 0; index--) begin
            other = rng.below(index + 1);
            swap = order[index];
            order[index] = order[other];
            order[other] = swap;
          end
          foreach (order[index])
            slice_plan[link].push_back(order[index]);
        end
        return slice_plan[link].pop_front();
      end
    endcase
  endfunction

  // Fill an empty link queue from the producers
  function automatic void generate_message(int link);
    int slice;
    int stream;
    bit [31:0] seq;
    later_t copy;

    if (unknown_percent > 0 && rng.chance(unknown_percent)) begin
      push_unknown(link);
      return;
    end

    // Each stream has one link, so that every message reaches its slice in sequence order
    if (traffic == ORDER) begin
      slice = order_slices[rng.below(3)];
      stream = stream_of(slice, link + 3 * rng.below((streams - link + 2) / 3));
      push_message(link, stream, producer_next[stream]);
      producer_next[stream]++;
      return;
    end
    for (int attempt = 0; attempt < 6; attempt++) begin
      slice = plan_slice(link);
      // An idle stream gets two different messages for its second slot and then its head, all on one link: the
      // slot keeps the first, so the pins show which of the two the slice judged first
      if (traffic == ONE_SLICE && probe_stream >= 0 && cycle >= probe_due) begin
        bit [31:0] head = model.view[probe_stream].next_out;
        if (model.view[probe_stream].reach() == head) begin
          push_message(link, probe_stream, head + 1);
          link_queue[link].push_back(make_message(probe_stream, head + 1, model.generation[probe_stream] + 1000, seed));
          push_message(link, probe_stream, head);
          probe_due = cycle + 60;
          probes_sent++;
          return;
        end
      end
      for (int turn = 0; turn < streams; turn++) begin
        stream = stream_of(slice, (stream_turn[slice] + turn) % streams);
        if (stream == probe_stream)
          continue;
        if (produce(stream, seq)) begin
          stream_turn[slice] = (stream_turn[slice] + turn + 1) % streams;

          // Lost in the network: only a retransmission brings it
          if (lose_percent > 0 && rng.chance(lose_percent)) begin
            sent_set[sent_key(stream, seq)] = 1;
            return;
          end
          push_message(link, stream, seq);

          // Duplicated in the network
          if (copy_percent > 0 && rng.chance(copy_percent)) begin
            copy.due = cycle + 1 + rng.below(40);
            copy.data = model.message(stream, seq);
            later.push_back(copy);
          end
          return;
        end
      end
    end
  endfunction

  function automatic void reset_producers();
    for (int stream = 0; stream < 256; stream++) begin
      producer_next[stream] = 0;
      producer_pool[stream].delete();
    end
    sent_set.delete();
    later.delete();
    foreach (link_queue[link])
      link_queue[link].delete();
  endfunction

  // Check the credit pulses that follow a core reset
  task automatic check_initial_credits();
    while (cycle < first_high + 40)
      @(posedge clk);
    foreach (credit[link]) begin
      if (credit_pulses[link].size() != LINK_CREDITS)
        fail($sformatf("link %0d: %0d credit pulses after the core reset (edge %0d), expected %0d, in cycles %p", link,
                       credit_pulses[link].size(), first_high, LINK_CREDITS, credit_pulses[link]));
      else if (credit_pulses[link][0] < first_high + 8)
        fail($sformatf("link %0d: first credit pulse in cycle %0d, %0d cycles after the first edge with rst_n high", link,
                       credit_pulses[link][0], credit_pulses[link][0] - first_high));
      else
        foreach (credit_pulses[link][index])
          if (credit_pulses[link][index] != credit_pulses[link][0] + index)
            fail($sformatf("link %0d: initial credit pulses are not in consecutive cycles", link));
    end
  endtask

  // A pair serves its slices alternately while both hold messages. Two messages in a row from one slice are a fault
  // when the first was sent well after the other slice began to hold a releasable message, so that both merges
  // happened while the other slice held it.
  function automatic void check_alternation(int link, int stream, longint sent);
    int slice;
    int other;
    longint since;
    if (stream >= global_streams)
      return;
    slice = stream / streams;
    other = slice < 3 ? slice + 3 : slice - 3;
    if (pair_last_slice[link] == slice) begin
      since = model.head_held_since(other);
      if (since >= 0 && pair_last_sent[link] > since + 3 * LATENCY_LIMIT) begin
        alternation_faults++;
        if (alternation_faults <= 3)
          fail($sformatf("egr%0d: two messages in a row from slice %0d, the first sent in cycle %0d, while slice %0d has held a message at a stream head since cycle %0d",
                         link, slice, pair_last_sent[link], other, since));
      end
    end
    pair_last_slice[link] = slice;
    pair_last_sent[link] = sent;
  endfunction

  // Record each message of a dispatch window as it arrives and as it leaves
  function automatic void order_arrival(int link, bit [255:0] data, longint now);
    order_t entry;
    if (data[39:32] >= global_streams)
      return;
    entry.link = link;
    entry.slice = data[39:32] / streams;
    entry.arrive = now;
    entry.out = -1;
    order_of[{data[39:32], data[31:0]}] = order_log.size();
    order_log.push_back(entry);
  endfunction

  function automatic void order_departure(bit [255:0] data, longint now);
    if (order_of.exists({data[39:32], data[31:0]}))
      order_log[order_of[{data[39:32], data[31:0]}]].out = now;
  endfunction

  // While both slices of a pair hold more messages ready to leave than the path from a slice to the pins holds (its
  // output FIFO of three and two entries each in the merge, relay and skid buffer), the pair must alternate
  function automatic void merge_departure(int link, int stream);
    int slice;
    int other;
    if (stream >= global_streams)
      return;
    slice = stream / streams;
    other = slice < 3 ? slice + 3 : slice - 3;
    if (merge_last[link] == slice && merge_left[other] > 9)
      fail($sformatf("egr%0d: two messages in a row from slice %0d while slice %0d still held %0d", link, slice, other,
                     merge_left[other]));
    if (merge_last[link] != -1)
      merge_runs++;
    merge_last[link] = slice;
    if (merge_left[slice] > 0)
      merge_left[slice]--;
  endfunction

  // Core-domain bench: monitors, senders and the retransmit link, in this order every cycle
  always @(negedge clk) begin
    bit ready_now;
    bit send;
    bit [255:0] data;
    longint latency;
    int stream;

    cycle++;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run '%s' did not end within %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL: watchdog");
      $finish;
    end

    // Outputs while the core is in reset
    if (cycle >= quiet_from && cycle <= quiet_to)
      for (int link = 0; link < 3; link++) begin
        if (egr_valid[link] !== 1'b0)
          fail($sformatf("egr%0d_valid is not low while the core is in reset", link));
        if (ing_credit[link] !== 1'b0)
          fail($sformatf("ing%0d_credit is not low while the core is in reset", link));
        if (link == 0 && rtx_valid !== 1'b0)
          fail("rtx_valid is not low while the core is in reset");
      end

    // Egress consumers
    for (int link = 0; link < 3; link++) begin
      if (cycle < stall_until[link])
        ready_now = 0;
      else if (ready_percent[link] >= 100)
        ready_now = 1;
      else
        ready_now = rng.chance(ready_percent[link]);
      if (stall_random && rng.below(2000) == 0)
        stall_until[link] = cycle + 20 + rng.below(300);
      egr_ready[link] <= ready_now;

      if (cycle >= monitor_from) begin
        if (cycle > protocol_off_to && last_valid[link] && !last_ready[link]
            && (egr_valid[link] !== 1'b1 || egr_data[link] !== last_data[link]))
          fail($sformatf("egr%0d: valid fell or data changed before the message moved", link));
        if (egr_valid[link] === 1'b1 && ready_now) begin
          if (model == null)
            fail($sformatf("egr%0d: a message left before any was sent", link));
          else begin
            model.egress(link, egr_data[link], cycle);
            check_alternation(link, egr_data[link][39:32], model.last_sent);
            if (order_track)
              order_departure(egr_data[link], cycle);
            if (probe_sent.exists({egr_data[link][39:32], egr_data[link][31:0]}))
              probe_latency[{egr_data[link][39:32], egr_data[link][31:0]}] = cycle - probe_sent[{egr_data[link][39:32], egr_data[link][31:0]}];
            if (merge_track)
              merge_departure(link, egr_data[link][39:32]);
          end
          egress_total[link]++;
          last_activity = cycle;
          if (cycle >= window_from && cycle < window_to)
            egress_in_window++;
          if (track_latency && sent_cycle.exists({egr_data[link][39:32], egr_data[link][31:0]})) begin
            latency = cycle - sent_cycle[{egr_data[link][39:32], egr_data[link][31:0]}];
            latency_samples++;
            if (latency > worst_latency)
              worst_latency = latency;
          end
        end
        if (egr_valid[link] !== 1'b1 && ready_now && cycle >= window_from && cycle < window_to) begin
          egress_idle[link]++;
          if (model.oldest_head(link, cycle) > 3 * LATENCY_LIMIT || model.oldest_head(link + 3, cycle) > 3 * LATENCY_LIMIT)
            egress_idle_held[link]++;
        end
        last_valid[link] = egr_valid[link] === 1'b1;
        last_ready[link] = ready_now;
        last_data[link] = egr_data[link];
      end
    end

    // Retransmit link
    ready_now = rtx_ready_percent >= 100 ? 1 : rng.chance(rtx_ready_percent);
    rtx_ready <= ready_now;
    if (cycle >= monitor_from) begin
      if (cycle > protocol_off_to && rtx_last_valid && !rtx_last_ready && (rtx_valid !== 1'b1 || rtx_data !== rtx_last_data))
        fail("rtx: valid fell or data changed before the request moved");
      if (rtx_valid === 1'b1 && ready_now) begin
        last_activity = cycle;
        if (model == null) begin
          fail("rtx: a request left before any message was sent");
        end else begin
          model.request(rtx_data, cycle);
          stream = rtx_data[39:32];

          // A stream with nothing in flight: the requested slots were empty
          if (stream < global_streams && settle_requests[stream]) begin
            if (rtx_data[31:0] != model.view[stream].next_out)
              fail($sformatf("stream %0d requested 0x%08h while it waited for 0x%08h", stream, rtx_data[31:0],
                             model.view[stream].next_out));
            model.settle_range(stream, rtx_data[31:0], rtx_data[47:40]);
          end
          if (nic_replay && stream < global_streams)
            for (int offset = 0; offset < int'(rtx_data[47:40]); offset++)
              if (sent_set.exists(sent_key(stream, rtx_data[31:0] + offset))) begin
                later_t copy;
                copy.due = cycle + nic_delay + offset;
                copy.data = model.message(stream, rtx_data[31:0] + offset);
                later.push_back(copy);
              end
        end
      end
      rtx_last_valid = rtx_valid === 1'b1;
      rtx_last_ready = ready_now;
      rtx_last_data = rtx_data;
    end

    // Replays and network copies that are due
    for (int index = 0; index < later.size(); index++)
      if (later[index].due <= cycle) begin
        link_queue[next_link].push_back(later[index].data);
        next_link = (next_link + 1) % 3;
        later.delete(index);
        index--;
      end

    // Ingress senders
    for (int link = 0; link < 3; link++) begin
      if (!rst_n) begin
        credit[link] = 0;
        credit_pulses[link].delete();
        ing_valid[link] <= 0;
        continue;
      end

      send = 0;
      if (credit[link] == 0 && traffic != IDLE && cycle >= window_from && cycle < window_to)
        ingress_starved[link]++;
      if (!sender_hold && credit[link] > 0) begin
        if (link_queue[link].size() == 0 && traffic != IDLE)
          generate_message(link);
        if (link_queue[link].size() > 0) begin
          data = link_queue[link].pop_front();
          send = 1;
        end
      end
      ing_valid[link] <= send;
      ing_data[link] <= send ? data : {rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next()};
      if (send) begin
        credit[link]--;
        sent_total[link]++;
        last_activity = cycle;
        if (cycle >= window_from && cycle < window_to)
          ingress_in_window++;
        if (track_latency)
          sent_cycle[{data[39:32], data[31:0]}] = cycle;
        void'(model.judge(data[39:32], data, cycle, link));
        if (order_track)
          order_arrival(link, data, cycle);
        if (probe_sent.exists({data[39:32], data[31:0]}) && probe_sent[{data[39:32], data[31:0]}] < 0)
          probe_sent[{data[39:32], data[31:0]}] = cycle;
      end

      // A credit returned in this cycle is used from the next one
      if (ing_credit[link] === 1'b1) begin
        credit[link]++;
        if (credit_pulses[link].size() < 2 * LINK_CREDITS)
          credit_pulses[link].push_back(cycle);
        if (order_track)
          order_pulses[link].push_back(cycle);
        if (credit[link] > LINK_CREDITS)
          fail($sformatf("link %0d: %0d credits, more than the buffer holds", link, credit[link]));
      end
    end
  end

  // Valid and data must not follow ready within the cycle; ready changed at the falling edge
  always @(negedge clk) begin
    for (int link = 0; link < 3; link++) begin
      sampled_valid[link] = egr_valid[link] === 1'b1;
      sampled_data[link] = egr_data[link];
    end
    sampled_valid[3] = rtx_valid === 1'b1;
    sampled_data[3] = rtx_data;
    #(period_ns / 4.0);
    if (cycle > protocol_off_to && cycle >= monitor_from) begin
      for (int link = 0; link < 3; link++)
        if ((egr_valid[link] === 1'b1) != sampled_valid[link] || sampled_valid[link] && egr_data[link] !== sampled_data[link])
          fail($sformatf("egr%0d: valid or data changed within the cycle after egr%0d_ready changed", link, link));
      if ((rtx_valid === 1'b1) != sampled_valid[3] || sampled_valid[3] && rtx_data !== sampled_data[3][63:0])
        fail("rtx: valid or data changed within the cycle after rtx_ready changed");
    end
  end

  // APB-domain checks
  always @(negedge pclk) begin
    pcycle++;
    pclk_period_ns = $realtime - pclk_fall_time;
    pclk_fall_time = $realtime;
    if (pcycle >= pfirst_low + 3 && pcycle <= pfirst_high + 1)
      if (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'h0)
        fail($sformatf("APB outputs are not quiet in APB reset (pready %b pslverr %b prdata 0x%08h)", pready, pslverr, prdata));
  end

  // Check the bench's own APB driving at the edges at which the port samples it. After a completion the bus is
  // either idle or in the setup phase of the next access, and after one that announced a back-to-back access it
  // must be in that setup phase.
  bit bus_setup = 0;
  bit bus_waiting = 0;
  bit bus_completed = 0;
  bit bus_follows = 0;
  logic [44:0] bus_request = 0;

  always @(posedge pclk) begin
    bit selected;
    bit enabled;
    selected = psel === 1'b1;
    enabled = penable === 1'b1;
    if (presetn !== 1'b1) begin
      bus_setup = 0;
      bus_waiting = 0;
      bus_completed = 0;
    end else begin
      if (enabled && !selected)
        fail("APB: penable high while psel is low");
      if ((bus_setup || bus_waiting) && !(selected && enabled))
        fail($sformatf("APB: psel and penable not both high in the access phase to 0x%03h", bus_request[43:32]));
      else if ((bus_setup || bus_waiting) && {pwrite, paddr, pwdata} !== bus_request)
        fail($sformatf("APB: paddr, pwrite or pwdata changed in the access phase to 0x%03h", bus_request[43:32]));
      if (bus_completed && selected && enabled)
        fail($sformatf("APB: penable still high in the cycle after the access to 0x%03h completed",
                       bus_request[43:32]));
      if (bus_completed && bus_follows) begin
        if (!selected)
          fail($sformatf("APB: psel dropped between back-to-back accesses after 0x%03h", bus_request[43:32]));
        else if (!enabled)
          back_to_back_setups++;
      end
      bus_setup = selected && !enabled;
      bus_waiting = selected && enabled && pready !== 1'b1;
      bus_completed = selected && enabled && pready === 1'b1;
      bus_follows = apb_next_follows;
      bus_request = {pwrite, paddr, pwdata};
    end
  end

  // Count the edges since each reset was released. The core logic leaves reset at the fifth clk edge that samples
  // rst_n high, and the APB front end at the third pclk edge that samples presetn high.
  always @(posedge clk)
    if (rst_n !== 1'b1)
      core_high_edges = 0;
    else if (core_high_edges < 5)
      core_high_edges++;

  always @(posedge pclk)
    if (presetn !== 1'b1)
      apb_high_edges = 0;
    else if (apb_high_edges < 3)
      apb_high_edges++;

  always @(negedge rst_n or negedge presetn)
    reset_falls++;

  // Take a period within 1% as rated, because the bench rounds the rated clk period to 1.176 ns
  function automatic bit near(real value, real rated);
    return value > 0.99 * rated && value < 1.01 * rated;
  endfunction

  // Check for rated clocks with both domains out of reset
  function automatic bit ready_bound_applies();
    return near(period_ns, RATED_CLK_NS) && near(pclk_period_ns, RATED_PCLK_NS)
           && rst_n === 1'b1 && core_high_edges == 5 && presetn === 1'b1 && apb_high_edges == 3;
  endfunction

`ifdef SEQ_TB_PROBES
  // Count the messages that a slice judges SLOTS ahead of their stream's expected number in the cycle in which that
  // stream is granted a release, and those among them whose released message comes from the write buffer
  for (genvar k = 0; k < 6; k++) begin : g_far_edge
    always @(negedge clk) begin
      bit [255:0] data;
      int local_stream;
      if (streams > 0 && dut.g_slice[k].u_slice.u_window.check_valid === 1'b1) begin
        data = dut.g_slice[k].u_slice.u_window.check_data;
        local_stream = data[39:32] % streams;
        if (dut.g_slice[k].u_slice.u_window.grant[local_stream] === 1'b1
            && data[31:0] === dut.g_slice[k].u_slice.u_window.expected[local_stream] + 32'(slots)) begin
          far_meets[k]++;
          if (dut.g_slice[k].u_slice.bypass_hit === 1'b1)
            far_buffered_meets[k]++;
        end
      end
    end
  end

  // After a power-up from an unknown state, check that the core's access strobe is known from the cycle in which the
  // core first leaves reset
  always @(negedge clk) begin
    if (design_unknown && test_name == "reset_powerup") begin
      if (dut.u_regs.rst_n === 1'b1)
        core_left_reset = 1;
      if (core_left_reset && $isunknown(dut.u_regs.perform)) begin
        if (perform_unknown == 0)
          fail("the core's APB access strobe is unknown after the core left reset");
        perform_unknown++;
      end
    end
  end

  // Force the APB front end to hold a write with its reset synchronizer high and the core's acknowledge low, as the
  // flops may power up. Each flop is released before its clock's next edge, which then samples the forced value, so
  // the caller starts this at time 0 or just after a pclk edge.
  task automatic hold_power_up_state(bit at_start);
    force dut.u_apb.req = power_up_high;
    force dut.u_apb.hold_addr = power_up_addr;
    force dut.u_apb.hold_write = power_up_high;
    force dut.u_apb.hold_wdata = power_up_value;
    force dut.u_apb_reset.u_sync.first = power_up_high;
    force dut.u_apb_reset.u_sync.q = power_up_high;
    fork
      begin
        #2.5;
        release dut.u_apb.req;
        release dut.u_apb.hold_addr;
        release dut.u_apb.hold_write;
        release dut.u_apb.hold_wdata;
        release dut.u_apb_reset.u_sync.first;
        release dut.u_apb_reset.u_sync.q;
      end
      begin
        // Force the core's flops in the middle of a clk cycle
        if (!at_start)
          @(negedge clk);
        force dut.u_regs.apb_ack = power_up_low;
        force dut.u_apb_reset_core.u_sync.first = power_up_high;
        force dut.u_apb_reset_core.u_sync.q = power_up_high;
        force dut.u_regs.apb_armed = power_up_high;
        #(period_ns / 4.0);
        release dut.u_regs.apb_ack;
        release dut.u_apb_reset_core.u_sync.first;
        release dut.u_apb_reset_core.u_sync.q;
        release dut.u_regs.apb_armed;
      end
    join_none
  endtask
`endif

  // Name a register for messages
  function automatic string register_name(bit [11:0] addr);
    string names [7] = '{"ID", "CTRL", "GAP_TIMEOUT", "RESTART_SEQ", "RESTART", "UNKNOWN_DROPS", "REVISION"};
    string counters [4] = '{"WINDOW_DROPS", "LATE_DROPS", "DUPLICATES", "RETRANSMITS"};

    if (addr[11:2] < 7)
      return names[addr[11:2]];
    if (addr >= 12'h100 && addr < 12'h160)
      return $sformatf("%s_%0d", counters[addr[3:2]], addr[7:4]);
    return $sformatf("0x%03h", addr);
  endfunction

  // One APB3 access; done is 0 when an APB reset ended it. With next_follows set, psel stays high after the access,
  // and the caller must start the next access at once: its setup phase then takes the cycle after the completing one.
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output bit done, input bit next_follows = 0);
    int waited = 0;
    int ready_cycle;
    bit bounded;
    bit back_to_back;
    longint falls;

    done = 0;
    rdata = 0;
    error = 0;
    back_to_back = apb_kept_selected;
    if (back_to_back) begin
      apb_kept_selected = 0;
      back_to_back_started++;
      if ($realtime != apb_kept_time)
        fail($sformatf("APB access to 0x%03h started %.2f ns after the access that held psel for it", addr,
                       $realtime - apb_kept_time));
    end else begin
      @(negedge pclk);
      while (!presetn)
        @(negedge pclk);
    end

    // Setup phase
    psel <= 1;
    penable <= 0;
    pwrite <= write;
    paddr <= addr;
    pwdata <= wdata;
    apb_next_follows = next_follows;
    apb_start_cycle = cycle;
    bounded = ready_bound_applies();
    falls = reset_falls;

    // Access phase until pready
    @(negedge pclk);
    if (!presetn) begin
      psel <= 0;
      return;
    end
    penable <= 1;
    while (pready !== 1'b1) begin
      @(negedge pclk);
      if (!presetn) begin
        psel <= 0;
        penable <= 0;
        return;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB access to 0x%03h did not complete in 400 pclk cycles", addr));
        psel <= 0;
        penable <= 0;
        return;
      end
    end
    rdata = prdata;
    error = pslverr === 1'b1;
    done = 1;
    apb_end_cycle = cycle;

    // Fail on an unknown response here, because the copies above read unknown bits as 0. APB3 leaves prdata of a
    // write undefined, so only a read's data is held to it.
    if ((!write && $isunknown(prdata)) || $isunknown(pslverr))
      fail($sformatf("APB %s of %s completed with an unknown response (prdata 0x%08h, pslverr %b)",
                     choose(write, "write", "read"), register_name(addr), prdata, pslverr));

    // Hold the access to the completion bound unless a reset fell during it. The setup cycle ends at the first
    // pclk edge after the setup phase is driven, so pready seen at the negedge that follows is in cycle 1.
    ready_cycle = waited + 1;
    if (!bounded || reset_falls != falls) begin
      ready_exempt++;
    end else begin
      if (ready_checked == 0 || ready_cycle < ready_earliest)
        ready_earliest = ready_cycle;
      if (ready_checked == 0 || ready_cycle > ready_latest)
        ready_latest = ready_cycle;
      ready_checked++;
      if (ready_cycle < READY_FIRST || ready_cycle > READY_LAST)
        fail($sformatf("APB %s%s of 0x%03h: pready high in pclk cycle %0d after the setup cycle, expected %0d or %0d",
                       choose(back_to_back, "back-to-back ", ""), choose(write, "write", "read"), addr, ready_cycle,
                       READY_FIRST, READY_LAST));
      if (back_to_back) begin
        if (back_to_back_checked == 0 || ready_cycle < back_to_back_earliest)
          back_to_back_earliest = ready_cycle;
        if (back_to_back_checked == 0 || ready_cycle > back_to_back_latest)
          back_to_back_latest = ready_cycle;
        back_to_back_checked++;
        if (ready_cycle == READY_LAST)
          back_to_back_in_last++;
      end
    end

    // Note the rising pclk edge, half a period back, at which pready rose
    apb_ready_time = $realtime - 5.0;

    // End the transfer, or keep psel high for the access that follows
    @(negedge pclk);
    if (next_follows && presetn) begin
      apb_kept_selected = 1;
      apb_kept_time = $realtime;
    end else begin
      psel <= 0;
      penable <= 0;
      paddr <= rng.next();
      pwdata <= rng.next();
    end
    if (pready !== 1'b0 && presetn)
      fail($sformatf("pready stays high after the access to 0x%03h", addr));
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    bit error;
    bit done;
    apb_access(1, addr, data, unused, error, done);
    if (!done)
      fail($sformatf("write of 0x%03h did not complete", addr));
    else if (error)
      fail($sformatf("write of 0x%08h to 0x%03h was refused", data, addr));
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    bit error;
    bit done;
    apb_access(0, addr, 0, data, error, done);
    if (!done)
      fail($sformatf("read of 0x%03h did not complete", addr));
    else if (error)
      fail($sformatf("read of 0x%03h was refused", addr));
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] expected, bit [31:0] care = 32'hFFFF_FFFF);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & care) != (expected & care))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", addr, data, expected));
  endtask

  // Refused access: pslverr, and a read returns 0
  task automatic reg_refused(bit write, bit [11:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    bit done;
    apb_access(write, addr, data, rdata, error, done);
    if (!done || !error)
      fail($sformatf("%s of 0x%03h was not refused", choose(write, "write", "read"), addr));
    if (!write && rdata != 0)
      fail($sformatf("refused read of 0x%03h returned 0x%08h", addr, rdata));
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  function automatic bit busy();
    if (later.size() > 0 || sender_hold)
      return 1;
    foreach (credit[link])
      if (link_queue[link].size() > 0 || credit[link] != LINK_CREDITS)
        return 1;
    return cycle - last_activity < 48;
  endfunction

  // Wait until the block is idle with every link ready, then settle the model
  task automatic quiesce(string where);
    longint start = cycle;
    int saved_rtx = rtx_ready_percent;

    traffic = IDLE;
    stall_random = 0;
    foreach (ready_percent[link]) begin
      ready_percent[link] = 100;
      stall_until[link] = 0;
    end
    rtx_ready_percent = 100;
    wait_cycles(2);
    while (busy()) begin
      wait_cycles(1);
      if (cycle - start > 30000) begin
        // End the run here, because every later step waits for an idle block too
        fail($sformatf("%s: the block did not become idle (credits %0d %0d %0d)", where, credit[0], credit[1], credit[2]));
        $display("BENCH FAIL: %0d errors", errors + model.errors);
        $finish;
      end
    end
    model.settle();
    rtx_ready_percent = saved_rtx;
  endtask

  // Send what the producers hold back and resend what is missing, until every stream is complete
  task automatic drain(string where);
    bit missing;

    traffic = IDLE;
    for (int stream = 0; stream < global_streams; stream++)
      while (producer_pool[stream].size() > 0)
        push_message(stream % 3, stream, producer_pool[stream].pop_front());
    quiesce(where);
    for (int round = 0; round < 4; round++) begin
      missing = 0;
      for (int stream = 0; stream < global_streams; stream++)
        for (bit [31:0] seq = model.view[stream].next_out; producer_next[stream] - seq - 1 < HALF; seq++)
          if (model.view[stream].state_of(seq) != STORED) begin
            push_message((stream + round) % 3, stream, seq);
            missing = 1;
          end
      if (!missing)
        break;
      quiesce(where);
    end
    for (int stream = 0; stream < global_streams; stream++)
      if (producer_next[stream] - model.view[stream].next_out - 1 < HALF)
        fail($sformatf("%s: stream %0d released up to 0x%08h of 0x%08h", where, stream, model.view[stream].next_out,
                       producer_next[stream]));
  endtask

  // Read every counter and compare it with what the copies allow
  task automatic check_counters(string where);
    bit [31:0] window_drops;
    bit [31:0] late_drops;
    bit [31:0] duplicates;
    bit [31:0] retransmits;
    bit [31:0] unknown;

    $display("%s: reading the counters", where);
    for (int slice = 0; slice < 6; slice++) begin
      reg_read(WINDOW_DROPS + 12'(slice * 16), window_drops);
      reg_read(LATE_DROPS + 12'(slice * 16), late_drops);
      reg_read(DUPLICATES + 12'(slice * 16), duplicates);
      reg_read(RETRANSMITS + 12'(slice * 16), retransmits);
      void'(model.check_drops(slice, window_drops, late_drops, duplicates, where));
      if (retransmits != model.requests_of(slice))
        fail($sformatf("%s: RETRANSMITS_%0d reads %0d, %0d requests left the block", where, slice, retransmits,
                       model.requests_of(slice)));
    end
    reg_read(UNKNOWN_DROPS, unknown);
    if (unknown != model.unknown_count)
      fail($sformatf("%s: UNKNOWN_DROPS reads %0d, %0d unknown-stream messages were sent", where, unknown, model.unknown_count));
  endtask

  task automatic read_drops(int slice, output longint window_drops, output longint late_drops, output longint duplicates);
    bit [31:0] data;
    reg_read(WINDOW_DROPS + 12'(slice * 16), data);
    window_drops = data;
    reg_read(LATE_DROPS + 12'(slice * 16), data);
    late_drops = data;
    reg_read(DUPLICATES + 12'(slice * 16), data);
    duplicates = data;
  endtask

  // Expect exact counter changes of one slice since the last read
  task automatic expect_drops(int slice, string where, longint window_drops, longint late_drops, longint duplicates,
                              ref longint base [3]);
    longint now [3];
    read_drops(slice, now[0], now[1], now[2]);
    if (now[0] - base[0] != window_drops || now[1] - base[1] != late_drops || now[2] - base[2] != duplicates)
      fail($sformatf("%s: slice %0d counted window %0d late %0d duplicate %0d, expected %0d %0d %0d", where, slice,
                     now[0] - base[0], now[1] - base[1], now[2] - base[2], window_drops, late_drops, duplicates));
    base = now;
  endtask

  // A RESTART write is refused for an unknown stream, and bits 31:8 are ignored
  function automatic bit restart_refused(bit [31:0] value);
    return value[7:0] >= global_streams;
  endfunction

  // A GAP_TIMEOUT write is never refused, and bits 31:16 are ignored
  function automatic bit gap_timeout_refused(bit [31:0] value);
    return 0;
  endfunction

  // Restart a stream through RESTART_SEQ and RESTART with nothing else in flight
  task automatic restart_stream(int stream, bit [31:0] start);
    reg_write(RESTART_SEQ, start);
    model.restart_begin(stream, start, cycle);
    reg_write(RESTART, stream);
    model.restart_end(stream);
    quiesce("restart");
  endtask

  // Assert rst_n for the minimum length
  task automatic core_reset_pulse();
    @(posedge clk);
    core_reset_now();
  endtask

  // Assert rst_n at once, at any point of a clk cycle, and hold it for 8 sampling edges
  task automatic core_reset_now();
    rst_n <= 0;
    sender_hold = 1;
    @(posedge clk);
    first_low = cycle + 1;
    quiet_from = first_low + 6;
    quiet_to = first_low + 8 + 3;
    protocol_off_to = first_low + 8 + 4;
    repeat (7)
      @(posedge clk);
    rst_n <= 1;
    first_high = cycle + 2;
  endtask

  // Core reset in any state; the bench forgets what the block held
  task automatic core_reset(string where);
    int saved = traffic;

    traffic = IDLE;
    core_reset_pulse();
    model.core_reset();
    reset_producers();
    check_initial_credits();
    sender_hold = 0;
    traffic = saved;
    $display("%s: core reset done at cycle %0d", where, cycle);
  endtask

  // Assert presetn for the minimum length
  task automatic apb_reset_pulse();
    @(posedge pclk);
    presetn <= 0;
    pfirst_low = pcycle + 2;
    repeat (4)
      @(posedge pclk);
    presetn <= 1;
    pfirst_high = pcycle + 2;
  endtask

  // Wait for one stream's next release at the pins
  task automatic wait_release(int stream, bit [31:0] seq, int limit, string where);
    longint start = cycle;
    while (model.view[stream].next_out - seq - 1 >= HALF) begin
      wait_cycles(1);
      if (cycle - start > limit) begin
        fail($sformatf("%s: stream %0d seq 0x%08h did not leave within %0d cycles", where, stream, seq, limit));
        return;
      end
    end
  endtask

  // Send consecutive messages of a stream, each once it is surely inside the window
  task automatic send_in_order(int stream, bit [31:0] first, int count);
    for (int offset = 0; offset < count; offset++) begin
      while (first + offset - model.view[stream].next_out >= slots)
        @(posedge clk);
      push_message(offset % 3, stream, first + offset);
      @(posedge clk);
    end
  endtask

  //==========================================================================
  // workload
  //==========================================================================
  task automatic run_workload();
    int length = 6000;
    int pause = 150;
    void'($value$plusargs("window_cycles=%d", length));
    void'($value$plusargs("pause_cycles=%d", pause));
    traffic = WORKLOAD;
    reorder = 4;
    $display("workload: warming up");
    wait_cycles(600);

    // Pause egress once so that every pair enters the window with a standing backlog. At an offered load equal to
    // the egress capacity, a cycle lost to reordering is never made up, so without a backlog the window measures
    // the traffic rather than the block.
    foreach (stall_until[link])
      stall_until[link] = cycle + pause;
    wait_cycles(pause + 400);
    window_from = cycle + 1;
    window_to = window_from + length;
    $display("workload: steady-state window from cycle %0d to %0d", window_from, window_to);
    while (cycle < window_to)
      wait_cycles(100);
    drain("workload");
    check_counters("workload");
    $display("FIGURE ingress_msgs %0d", ingress_in_window);
    $display("FIGURE egress_msgs %0d", egress_in_window);
    $display("FIGURE window_cycles %0d", window_to - window_from);
    $display("workload: %.4f messages per cycle in, %.4f out", real'(ingress_in_window) / (window_to - window_from),
             real'(egress_in_window) / (window_to - window_from));
    $display("workload: cycles without a credit on links 0 to 2: %0d %0d %0d", ingress_starved[0], ingress_starved[1],
             ingress_starved[2]);
    $display("workload: egress links ready and idle: %0d %0d %0d, of which %0d %0d %0d while the pair held a message at a stream head for over 39 cycles",
             egress_idle[0], egress_idle[1], egress_idle[2], egress_idle_held[0], egress_idle_held[1], egress_idle_held[2]);
  endtask

  //==========================================================================
  // pairs
  //==========================================================================
  // Rebuild the cycle in which each message of the window left its link, from the cycle in which it left the block:
  // every message is in sequence order on a slice of its own egress link, so all take the same time from the
  // dispatcher to the pins, and the quickest waited for nothing because the window began with the block idle. The
  // credit pulses of each link must then follow its dispatches at one fixed distance.
  task automatic check_dispatch(string where, output longint dispatch [$]);
    longint delay = -1;
    longint distance = -1;
    longint cycles [$];
    longint pulses [$];
    bit link_busy [longint];
    bit slice_busy [longint];

    foreach (order_log[index]) begin
      if (order_log[index].out < 0) begin
        fail($sformatf("%s: message %0d of link %0d for slice %0d never left", where, index, order_log[index].link,
                       order_log[index].slice));
        return;
      end
      if (delay < 0 || order_log[index].out - order_log[index].arrive < delay)
        delay = order_log[index].out - order_log[index].arrive;
    end
    foreach (order_log[index]) begin
      longint at = order_log[index].out - delay;
      dispatch.push_back(at);
      if (link_busy.exists(4 * at + order_log[index].link) || slice_busy.exists(8 * at + order_log[index].slice))
        fail($sformatf("%s: two messages of link %0d or for slice %0d would have left in cycle %0d", where,
                       order_log[index].link, order_log[index].slice, at));
      link_busy[4 * at + order_log[index].link] = 1;
      slice_busy[8 * at + order_log[index].slice] = 1;
    end

    for (int link = 0; link < 3; link++) begin
      cycles.delete();
      foreach (order_log[index])
        if (order_log[index].link == link)
          cycles.push_back(dispatch[index]);
      cycles.sort();
      pulses = order_pulses[link];
      if (pulses.size() != cycles.size()) begin
        fail($sformatf("%s: link %0d returned %0d credits for %0d messages", where, link, pulses.size(), cycles.size()));
        continue;
      end
      foreach (cycles[index]) begin
        if (distance < 0)
          distance = pulses[index] - cycles[index];
        if (pulses[index] - cycles[index] != distance) begin
          fail($sformatf("%s: link %0d returned a credit in cycle %0d, %0d cycles after its dispatch in %0d, where others took %0d",
                         where, link, pulses[index], pulses[index] - cycles[index], cycles[index], distance));
          break;
        end
      end
    end
    $display("%s: %0d messages, %0d cycles from dispatch to the egress pins, credits %0d cycles after dispatch", where,
             order_log.size(), delay, distance);
  endtask

  // Hold every link of the window to the dispatch rule of the interface specification, with every slice holding an
  // insert credit throughout: each takes at most one message a cycle and meets no bank stall
  task automatic check_dispatch_rule(string where, ref longint dispatch [$]);
    bit taken [longint];
    bit sent [longint];
    int faults = 0;
    longint oldest_from;
    longint worst_wait = 0;
    longint passed = 0;

    foreach (order_log[index]) begin
      taken[8 * dispatch[index] + order_log[index].slice] = 1;
      sent[4 * dispatch[index] + order_log[index].link] = 1;
    end

    for (int link = 0; link < 3; link++) begin
      int members [$];
      foreach (order_log[index])
        if (order_log[index].link == link)
          members.push_back(index);
      oldest_from = 0;
      foreach (members[position]) begin
        int index = members[position];
        longint at = dispatch[index];

        // Arrival order within one slice
        for (int earlier = position - 1; earlier >= 0 && earlier >= position - 12; earlier--)
          if (order_log[members[earlier]].slice == order_log[index].slice && dispatch[members[earlier]] > at && faults < 8) begin
            faults++;
            fail($sformatf("%s: link %0d sent a message for slice %0d in cycle %0d ahead of an older one for that slice",
                           where, link, order_log[index].slice, at));
          end

        // No older message for a slice that took nothing in that cycle
        for (int earlier = position - 1; earlier >= 0 && earlier >= position - 12; earlier--) begin
          int other = members[earlier];
          if (dispatch[other] > at) begin
            passed++;
            if (!taken.exists(8 * at + order_log[other].slice) && faults < 8) begin
              faults++;
              fail($sformatf("%s: link %0d sent to slice %0d in cycle %0d while it held an older message for slice %0d, which took none",
                             where, link, order_log[index].slice, at, order_log[other].slice));
            end
          end
        end

        // No idle cycle while a slice that took nothing waits for this message
        for (longint waiting = order_log[index].arrive; waiting < at; waiting++)
          if (!sent.exists(4 * waiting + link) && !taken.exists(8 * waiting + order_log[index].slice) && faults < 8) begin
            faults++;
            fail($sformatf("%s: link %0d sent nothing in cycle %0d while it held a message for slice %0d, which took none",
                           where, link, waiting, order_log[index].slice));
          end

        // At most three cycles as the oldest message of its link
        if (order_log[index].arrive > oldest_from)
          oldest_from = order_log[index].arrive;
        if (at - oldest_from > worst_wait)
          worst_wait = at - oldest_from;
        if (at - oldest_from > 2 && faults < 8) begin
          faults++;
          fail($sformatf("%s: link %0d held its oldest message, for slice %0d, from cycle %0d to %0d", where, link,
                         order_log[index].slice, oldest_from, at));
        end
        if (at + 1 > oldest_from)
          oldest_from = at + 1;
      end
    end
    $display("%s: %0d overtakings checked, at most %0d cycles waited as the oldest message of a link", where, passed,
             worst_wait);
  endtask

  // Three links, each at full rate, to the three slices of one row, so that links compete for slices
  task automatic dispatch_order(int row, int length);
    longint dispatch [$];
    string where = $sformatf("dispatch order, row %0d", row);

    quiesce(where);
    for (int column = 0; column < 3; column++)
      order_slices[column] = column + 3 * row;
    for (int stream = 0; stream < global_streams; stream++)
      producer_next[stream] = model.view[stream].next_out;
    order_log.delete();
    order_of.delete();
    foreach (order_pulses[link])
      order_pulses[link].delete();
    $display("%s: slices %0d %0d %0d from all three links", where, order_slices[0], order_slices[1], order_slices[2]);
    order_track = 1;
    traffic = ORDER;
    wait_cycles(length);
    traffic = IDLE;
    quiesce(where);
    order_track = 0;
    check_dispatch(where, dispatch);
    if (dispatch.size() == order_log.size())
      check_dispatch_rule(where, dispatch);
  endtask

  task automatic run_pairs();
    longint from;
    longint sent_before;
    longint out_before;

    traffic = PAIRS;
    reorder = 4;
    $display("pairs: slices %0d %0d %0d take every message", pair_slices[0], pair_slices[1], pair_slices[2]);
    wait_cycles(400);
    foreach (stall_until[link])
      stall_until[link] = cycle + 150;
    wait_cycles(550);
    from = cycle;
    sent_before = sent_total[0] + sent_total[1] + sent_total[2];
    out_before = egress_total[0] + egress_total[1] + egress_total[2];
    wait_cycles(2500);
    $display("pairs: %.4f messages per cycle in, %.4f out over %0d cycles",
             real'(sent_total[0] + sent_total[1] + sent_total[2] - sent_before) / (cycle - from),
             real'(egress_total[0] + egress_total[1] + egress_total[2] - out_before) / (cycle - from), cycle - from);

    // Alternate the row of each pair
    pair_slices = '{3, 1, 5};
    $display("pairs: slices %0d %0d %0d take every message", pair_slices[0], pair_slices[1], pair_slices[2]);
    wait_cycles(1500);
    drain("pairs");

    // Links competing for the slices of one row
    dispatch_order(0, 1500);
    dispatch_order(1, 1500);
    check_counters("pairs");
  endtask

  //==========================================================================
  // latency
  //==========================================================================
  task automatic run_latency();
    int stream;
    bit [31:0] seq;

    track_latency = 1;
    for (int round = 0; round < 2; round++)
      for (int link = 0; link < 3; link++)
        for (int slice = 0; slice < 6; slice++) begin
          stream = stream_of(slice, (link + 3 * round) % streams);
          seq = model.view[stream].next_out;
          @(posedge clk);
          push_message(link, stream, seq);
          wait_release(stream, seq, 200, "latency");
          wait_cycles(4 + rng.below(6));
        end

    // Several slices at once, on separate egress links
    for (int round = 0; round < 8; round++) begin
      @(posedge clk);
      for (int link = 0; link < 3; link++) begin
        stream = stream_of((link + round) % 3 + 3 * (round % 2), 7);
        push_message(link, stream, model.view[stream].next_out);
      end
      wait_cycles(40);
    end
    quiesce("latency");
    if (latency_samples != 60)
      fail($sformatf("latency: %0d messages measured, expected 60", latency_samples));
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (worst_latency > LATENCY_LIMIT)
      fail($sformatf("latency: worst in-order latency %0d cycles exceeds %0d", worst_latency, LATENCY_LIMIT));
    check_counters("latency");
  endtask

  //==========================================================================
  // window
  //==========================================================================
  task automatic send_directed(int link, int stream, bit [31:0] seq, bit [4:0] expected, string where);
    int index = model.copies.size();
    @(posedge clk);
    push_message(link, stream, seq);
    wait_cycles(1);
    quiesce(where);
    if (model.copies.size() != index + 1 || model.copies[index].mask != expected)
      fail($sformatf("%s: the bench expected outcome mask %05b for stream %0d seq 0x%08h and the model gives %05b", where,
                     expected, stream, seq, model.copies.size() > index ? model.copies[index].mask : 5'b0));
  endtask

  typedef struct {
    int first_link;
    int second_link;
    int spacing;
    bit exact;
  } copy_case_t;

  // Same-cycle copies on two links and one-cycle copies on one link are one cycle apart at the slice
  copy_case_t copy_cases [8] = '{
    '{0, 1, 0, 1}, '{1, 2, 0, 1}, '{0, 1, 1, 0}, '{2, 0, 1, 0},
    '{1, 2, 2, 0}, '{0, 0, 1, 1}, '{2, 2, 2, 0}, '{1, 0, 2, 0}
  };

  // All six slices at once: egress stalls while half the streams of each slice gather a head in one bank, then
  // releases resume while the other half insert into the same bank, so that the write buffers fill
  task automatic bank_storm(int bank);
    longint base [6][3];
    bit [31:0] head [6][32];
    int link = 0;

    $display("window: releases and inserts on bank %0d in every slice", bank);
    for (int slice = 0; slice < 6; slice++)
      read_drops(slice, base[slice][0], base[slice][1], base[slice][2]);

    // Heads of the releasing streams on the bank, every later slot stored
    for (int slice = 0; slice < 6; slice++)
      for (int local_stream = 0; local_stream < streams / 2; local_stream++) begin
        int stream = stream_of(slice, local_stream);
        bit [31:0] first = model.view[stream].next_out;
        while (first[1:0] != bank[1:0]) begin
          push_message(link, stream, first);
          link = (link + 1) % 3;
          first++;
        end
        head[slice][local_stream] = first;
      end
    quiesce("bank storm");
    for (int slice = 0; slice < 6; slice++)
      for (int local_stream = 0; local_stream < streams / 2; local_stream++)
        for (int offset = 1; offset < slots; offset++) begin
          push_message(link, stream_of(slice, local_stream), head[slice][local_stream] + offset);
          link = (link + 1) % 3;
        end
    quiesce("bank storm");

    // Heads arrive while egress is stalled
    foreach (stall_until[egress])
      stall_until[egress] = cycle + 1000000;
    for (int local_stream = 0; local_stream < streams / 2; local_stream++)
      for (int slice = 0; slice < 6; slice++) begin
        push_message(link, stream_of(slice, local_stream), head[slice][local_stream]);
        link = (link + 1) % 3;
      end
    wait_cycles(60);

    // Inserts on the same bank meet the releases
    for (int local_stream = streams / 2; local_stream < streams; local_stream++)
      for (int slice = 0; slice < 6; slice++) begin
        int stream = stream_of(slice, local_stream);
        bit [31:0] first = model.view[stream].next_out;
        for (int offset = 1; offset < slots; offset++)
          if (first[1:0] + offset[1:0] == bank[1:0]) begin
            push_message(link, stream, first + offset);
            link = (link + 1) % 3;
          end
      end
    foreach (stall_until[egress])
      stall_until[egress] = cycle + 2;
    quiesce("bank storm");

    // Fill the inserting streams and check every slice
    for (int local_stream = streams / 2; local_stream < streams; local_stream++)
      for (int slice = 0; slice < 6; slice++) begin
        int stream = stream_of(slice, local_stream);
        bit [31:0] first = model.view[stream].next_out;
        for (int offset = 0; offset < slots; offset++)
          if (model.view[stream].state_of(first + offset) != STORED) begin
            push_message(link, stream, first + offset);
            link = (link + 1) % 3;
          end
      end
    quiesce("bank storm");
    for (int slice = 0; slice < 6; slice++) begin
      longint now [3];
      read_drops(slice, now[0], now[1], now[2]);
      if (now[0] != base[slice][0] || now[1] != base[slice][1] || now[2] != base[slice][2])
        fail($sformatf("bank %0d storm: slice %0d counted window %0d late %0d duplicate %0d, expected none", bank, slice,
                       now[0] - base[slice][0], now[1] - base[slice][1], now[2] - base[slice][2]));
      for (int local_stream = 0; local_stream < streams; local_stream++)
        if (model.view[stream_of(slice, local_stream)].state_of(model.view[stream_of(slice, local_stream)].next_out) != EMPTY)
          fail($sformatf("bank %0d storm: stream %0d did not release everything", bank, stream_of(slice, local_stream)));
    end
  endtask

  // The filler's out-of-order inserts on the bank, then copies of stored messages that queue up behind them while
  // the write buffer is full
  task automatic push_burst_inserts(int row, int bank, bit [31:0] filler_next [3], bit [31:0] head [3][32]);
    for (int column = 0; column < 3; column++) begin
      for (int index = slots / 2 + 1; index < slots; index++)
        if (filler_next[column][1:0] + index[1:0] == bank[1:0])
          push_message(column, stream_of(column + 3 * row, streams - 1), filler_next[column] + index);
      for (int local_stream = 0; local_stream < streams - 1; local_stream++)
        push_message(column, stream_of(column + 3 * row, local_stream), head[column][local_stream] + slots - 1);
    end
  endtask

  // One row of slices: a filler stream fills the output path while egress stalls, the other streams gather heads
  // on one bank behind it, and when egress resumes their releases run on that bank while the filler's own inserts
  // on the same bank arrive at a swept offset
  task automatic bank_burst(int row, int bank, int offset);
    bit [31:0] head [3][32];
    bit [31:0] filler_next [3];
    int filler = streams - 1;
    int link = 0;

    $display("window: row %0d, bank %0d, inserts %0d cycles from the resume", row, bank, offset);
    for (int column = 0; column < 3; column++) begin
      int slice = column + 3 * row;
      for (int local_stream = 0; local_stream < filler; local_stream++) begin
        int stream = stream_of(slice, local_stream);
        bit [31:0] first = model.view[stream].next_out;
        while (first[1:0] != bank[1:0]) begin
          push_message(link, stream, first);
          link = (link + 1) % 3;
          first++;
        end
        head[column][local_stream] = first;
      end
    end
    quiesce("bank burst");
    for (int column = 0; column < 3; column++)
      for (int local_stream = 0; local_stream < filler; local_stream++)
        for (int later_slot = 1; later_slot < slots; later_slot++) begin
          push_message(link, stream_of(column + 3 * row, local_stream), head[column][local_stream] + later_slot);
          link = (link + 1) % 3;
        end
    quiesce("bank burst");

    // The filler's in-order messages fill the output path, then the heads arrive behind them
    foreach (stall_until[egress])
      stall_until[egress] = cycle + 1000000;
    for (int column = 0; column < 3; column++) begin
      int stream = stream_of(column + 3 * row, filler);
      filler_next[column] = model.view[stream].next_out;
      for (int index = 0; index < slots / 2; index++)
        push_message(column, stream, filler_next[column] + index);
    end
    wait_cycles(40);
    for (int local_stream = 0; local_stream < filler; local_stream++)
      for (int column = 0; column < 3; column++)
        push_message(column, stream_of(column + 3 * row, local_stream), head[column][local_stream]);
    wait_cycles(40);

    // Resume, with the filler's out-of-order inserts on the bank placed against it
    if (offset < 0) begin
      push_burst_inserts(row, bank, filler_next, head);
      wait_cycles(-offset);
      foreach (stall_until[egress])
        stall_until[egress] = 0;
    end else begin
      foreach (stall_until[egress])
        stall_until[egress] = 0;
      wait_cycles(offset);
      push_burst_inserts(row, bank, filler_next, head);
    end
    quiesce("bank burst");

    // Close the filler's gap and check
    for (int column = 0; column < 3; column++) begin
      int stream = stream_of(column + 3 * row, filler);
      for (int index = 0; index < slots; index++)
        if (model.view[stream].state_of(model.view[stream].next_out + index) != STORED
            && model.view[stream].next_out + index - filler_next[column] < slots)
          push_message(column, stream, model.view[stream].next_out + index);
    end
    quiesce("bank burst");
    for (int column = 0; column < 3; column++)
      for (int local_stream = 0; local_stream < streams; local_stream++) begin
        int stream = stream_of(column + 3 * row, local_stream);
        if (model.view[stream].state_of(model.view[stream].next_out) != EMPTY || model.view[stream].reach() != model.view[stream].next_out)
          fail($sformatf("bank burst: stream %0d still holds messages", stream));
      end
  endtask

  // Push in-order messages of a stream until its head lies on the bank
  function automatic bit [31:0] head_to_bank(int link, int stream, int bank);
    bit [31:0] first = model.view[stream].next_out;
    while (first[1:0] != bank[1:0]) begin
      push_message(link, stream, first);
      first++;
    end
    return first;
  endfunction

  // Send every missing message of a stream up to the last one it holds
  function automatic void complete_stream(int link, int stream);
    bit [31:0] first = model.view[stream].next_out;
    int last = -1;
    for (int offset = 0; offset < slots; offset++)
      if (model.view[stream].state_of(first + offset) != EMPTY)
        last = offset;
    for (int offset = 0; offset < last; offset++)
      if (model.view[stream].state_of(first + offset) == EMPTY)
        push_message(link, stream, first + offset);
  endfunction

  // One row of slices, each fed by its own link. Every stream but the first holds its whole window except the slots
  // on one bank, with its head on that bank, and the first stream holds nothing. When egress resumes, the releases
  // run in rounds of one bank while the missing slots on that bank arrive one a cycle, so that inserts keep meeting
  // releases or older waiting inserts on the bank. The write buffer then fills until the input queue stops and fills
  // too. The first stream's head arrives after two groups, behind the waiting inserts. The last groups, as many as
  // paced gives, are each sent only when the streams are about to reach them, so that many are released while they
  // still wait to be written. The heads of the streams up to late arrive after group late_group instead of during
  // the stall, so that they land behind a part-filled write buffer and wait there for their turn.
  task automatic write_buffer_storm(int row, int bank, int paced, int late, int late_group);
    bit [31:0] head [3][32];
    longint base [3][3];
    int group [3];
    longint start;
    int filler = 0;

    $display("window: row %0d, releases and inserts on bank %0d", row, bank);
    for (int column = 0; column < 3; column++)
      read_drops(column + 3 * row, base[column][0], base[column][1], base[column][2]);

    // Move every head onto the bank
    for (int column = 0; column < 3; column++)
      for (int local_stream = 0; local_stream < streams; local_stream++)
        head[column][local_stream] = head_to_bank(column, stream_of(column + 3 * row, local_stream), bank);
    quiesce("write buffer storm");

    // Store every slot off the bank behind the heads
    for (int column = 0; column < 3; column++)
      for (int local_stream = 1; local_stream < streams; local_stream++)
        for (int offset = 1; offset < slots; offset++)
          if (offset % 4 != 0)
            push_message(column, stream_of(column + 3 * row, local_stream), head[column][local_stream] + offset);
    quiesce("write buffer storm");

    // Send the heads while egress is stalled
    foreach (stall_until[egress])
      stall_until[egress] = cycle + 1000000;
    for (int column = 0; column < 3; column++)
      for (int local_stream = 1; local_stream < streams; local_stream++)
        if (local_stream > late)
          push_message(column, stream_of(column + 3 * row, local_stream), head[column][local_stream]);
    wait_cycles(40);

    // Send the first stream's later slots, then the missing slots one bank round after another
    foreach (stall_until[egress])
      stall_until[egress] = 0;
    for (int column = 0; column < 3; column++) begin
      int slice = column + 3 * row;
      for (int offset = 4; offset < slots; offset += 4)
        push_message(column, stream_of(slice, filler), head[column][filler] + offset);
      for (int offset = 4; offset < slots - 4 * paced; offset += 4) begin
        for (int local_stream = 1; local_stream < streams; local_stream++)
          push_message(column, stream_of(slice, local_stream), head[column][local_stream] + offset);
        if (offset == 8)
          push_message(column, stream_of(slice, filler), head[column][filler]);
        if (offset == 4 * late_group)
          for (int local_stream = 1; local_stream <= late; local_stream++)
            push_message(column, stream_of(slice, local_stream), head[column][local_stream]);
      end
      group[column] = slots / 4 - paced;
    end

    // Send each later group once the second stream has released the slot before it
    start = cycle;
    while (group[0] < slots / 4 || group[1] < slots / 4 || group[2] < slots / 4) begin
      @(posedge clk);
      for (int column = 0; column < 3; column++) begin
        int slice = column + 3 * row;
        if (group[column] < slots / 4 && model.view[stream_of(slice, 1)].next_out - head[column][1] >= 4 * group[column]) begin
          for (int local_stream = 1; local_stream < streams; local_stream++)
            push_message(column, stream_of(slice, local_stream), head[column][local_stream] + 4 * group[column]);
          group[column]++;
        end
      end
      if (cycle - start > 4000) begin
        fail($sformatf("write buffer storm on bank %0d: row %0d stopped releasing", bank, row));
        break;
      end
    end
    quiesce("write buffer storm");

    // Close the first stream's gaps and check every stream of the row
    for (int column = 0; column < 3; column++)
      complete_stream(column, stream_of(column + 3 * row, filler));
    quiesce("write buffer storm");
    for (int column = 0; column < 3; column++) begin
      longint now [3];
      int slice = column + 3 * row;
      read_drops(slice, now[0], now[1], now[2]);
      if (now[0] != base[column][0] || now[1] != base[column][1] || now[2] != base[column][2])
        fail($sformatf("write buffer storm on bank %0d: slice %0d counted window %0d late %0d duplicate %0d, expected none", bank,
                       slice, now[0] - base[column][0], now[1] - base[column][1], now[2] - base[column][2]));
      for (int local_stream = 0; local_stream < streams; local_stream++) begin
        int stream = stream_of(slice, local_stream);
        if (model.view[stream].state_of(model.view[stream].next_out) != EMPTY || model.view[stream].reach() != model.view[stream].next_out)
          fail($sformatf("write buffer storm on bank %0d: stream %0d still holds messages", bank, stream));
      end
    end
  endtask

  // Each link of the window alone feeds its slice, so every credit must follow its message at one fixed distance
  task automatic check_credit_timing(string where);
    longint distance = -1;
    int index;
    for (int link = 0; link < 3; link++) begin
      index = 0;
      foreach (order_log[entry])
        if (order_log[entry].link == link) begin
          if (index >= order_pulses[link].size()) begin
            fail($sformatf("%s: link %0d returned %0d credits for more messages", where, link, order_pulses[link].size()));
            break;
          end
          if (distance < 0)
            distance = order_pulses[link][index] - order_log[entry].arrive;
          if (order_pulses[link][index] - order_log[entry].arrive != distance) begin
            fail($sformatf("%s: link %0d returned the credit of its message of cycle %0d in cycle %0d, %0d cycles after it, where earlier ones took %0d",
                           where, link, order_log[entry].arrive, order_pulses[link][index],
                           order_pulses[link][index] - order_log[entry].arrive, distance));
            break;
          end
          index++;
        end
    end
    $display("%s: %0d messages, every credit %0d cycles after its message", where, order_log.size(), distance);
  endtask

  // Send one message of a stream that is next in sequence, to be timed from its link to the egress pins
  function automatic void send_probe(int link, int stream, bit [31:0] seq);
    probe_sent[{8'(stream), seq}] = -1;
    push_message(link, stream, seq);
  endfunction

  // One row of slices, each fed by its own link. Six streams release their messages from behind stalled egress, so
  // that their third messages form a run of six releases on the bank. In each of two rounds one of the two other
  // streams, which keeps its head missing, sends five inserts on the bank into that run. The write buffer then holds
  // at most five entries, one below the stop, so the slice must take every message at once. Every credit must
  // return at the same distance from its message, and in the second round the head of that stream and the two
  // messages behind it, sent at once after the five, must reach the pins as fast as a message into an idle slice.
  task automatic write_buffer_capacity(int row, int bank, int offset);
    bit [31:0] gap_head [3][2];
    int extra [8] = '{1, 2, 5, 6, 9, 10, 13, 14};
    longint idle_latency [3];
    string where = $sformatf("write buffer capacity, row %0d, bank %0d", row, bank);

    $display("%s: five inserts %0d cycles after egress resumes", where, offset);
    probe_sent.delete();
    probe_latency.delete();
    for (int column = 0; column < 3; column++) begin
      int stream = stream_of(column + 3 * row, 0);
      send_probe(column, stream, model.view[stream].next_out);
    end
    quiesce(where);
    for (int column = 0; column < 3; column++) begin
      int stream = stream_of(column + 3 * row, 0);
      idle_latency[column] = probe_latency[{8'(stream), model.view[stream].next_out - 1}];
    end
    for (int column = 0; column < 3; column++) begin
      for (int local_stream = 0; local_stream < 6; local_stream++)
        void'(head_to_bank(column, stream_of(column + 3 * row, local_stream), (bank + 2) % 4));
      for (int gap = 0; gap < 2; gap++)
        gap_head[column][gap] = head_to_bank(column, stream_of(column + 3 * row, 6 + gap), (bank + 1) % 4);
    end
    quiesce(where);

    order_log.delete();
    order_of.delete();
    foreach (order_pulses[link])
      order_pulses[link].delete();
    order_track = 1;
    for (int round = 0; round < 2; round++) begin
      foreach (stall_until[egress])
        stall_until[egress] = cycle + 1000000;

      // The second round ends its releases with the run on the bank, so that nothing competes with the timed messages
      for (int column = 0; column < 3; column++)
        for (int index = 0; index < 4 - round; index++)
          for (int local_stream = 0; local_stream < 6; local_stream++) begin
            int stream = stream_of(column + 3 * row, local_stream);
            push_message(column, stream, model.view[stream].next_out + index);
          end
      wait_cycles(60);
      foreach (stall_until[egress])
        stall_until[egress] = 0;
      wait_cycles(offset);
      // Inserts on the bank, then eight on banks that nothing reads or the timed messages
      for (int column = 0; column < 3; column++) begin
        int stream = stream_of(column + 3 * row, 6 + round);
        for (int index = 0; index < 5; index++)
          push_message(column, stream, gap_head[column][round] + 3 + 4 * index);
        if (round == 0)
          foreach (extra[index])
            push_message(column, stream, gap_head[column][round] + extra[index]);
        else
          for (int index = 0; index < 3; index++)
            send_probe(column, stream, gap_head[column][round] + index);
      end
      quiesce(where);
    end
    order_track = 0;
    check_credit_timing(where);
    for (int column = 0; column < 3; column++) begin
      int stream = stream_of(column + 3 * row, 7);
      for (int index = 0; index < 3; index++)
        if (probe_latency[{8'(stream), gap_head[column][1] + index}] != idle_latency[column])
          fail($sformatf("%s: stream %0d seq 0x%08h took %0d cycles to the pins, against %0d into an idle slice", where,
                         stream, gap_head[column][1] + index, probe_latency[{8'(stream), gap_head[column][1] + index}],
                         idle_latency[column]));
    end

    // Close the gaps and check that the row is empty
    for (int column = 0; column < 3; column++)
      for (int gap = 0; gap < 2; gap++)
        complete_stream(column, stream_of(column + 3 * row, 6 + gap));
    quiesce(where);
    for (int column = 0; column < 3; column++)
      for (int local_stream = 0; local_stream < streams; local_stream++) begin
        int stream = stream_of(column + 3 * row, local_stream);
        if (model.view[stream].state_of(model.view[stream].next_out) != EMPTY || model.view[stream].reach() != model.view[stream].next_out)
          fail($sformatf("%s: stream %0d still holds messages", where, stream));
      end
    probe_sent.delete();
  endtask

  // One row of slices, each fed by its own link. Seven streams hold four messages each behind stalled egress, with
  // their heads on bank 1, so that their third messages form a run of seven releases on bank 3. The other stream,
  // the one that the capacity check's first round uses, keeps its head missing and sends seven inserts on bank 3 into
  // that run, which fill the write buffer up to its seventh entry. Every waiting insert must then be written to its
  // bank while that head stays missing, so that the capacity check finds the buffer empty.
  task automatic fill_write_buffer(int row, int offset);
    int gap_stream = 6;
    bit [31:0] gap_head [3];
    string where = $sformatf("write buffer fill, row %0d", row);

    $display("%s: seven inserts on bank 3 %0d cycles after egress resumes", where, offset);
    for (int column = 0; column < 3; column++)
      for (int local_stream = 0; local_stream < streams; local_stream++)
        if (local_stream == gap_stream)
          gap_head[column] = head_to_bank(column, stream_of(column + 3 * row, local_stream), 0);
        else
          void'(head_to_bank(column, stream_of(column + 3 * row, local_stream), 1));
    quiesce(where);

    // Releases held back behind the stall
    foreach (stall_until[egress])
      stall_until[egress] = cycle + 1000000;
    for (int column = 0; column < 3; column++)
      for (int index = 0; index < 4; index++)
        for (int local_stream = 0; local_stream < streams; local_stream++) begin
          int stream = stream_of(column + 3 * row, local_stream);
          if (local_stream != gap_stream)
            push_message(column, stream, model.view[stream].next_out + index);
        end
    wait_cycles(60);
    foreach (stall_until[egress])
      stall_until[egress] = 0;
    wait_cycles(offset);

    // Inserts on bank 3 behind the missing head
    for (int column = 0; column < 3; column++)
      for (int index = 0; index < 7; index++)
        push_message(column, stream_of(column + 3 * row, gap_stream), gap_head[column] + 3 + 4 * index);
    quiesce(where);
    for (int column = 0; column < 3; column++)
      for (int local_stream = 0; local_stream < streams; local_stream++) begin
        int stream = stream_of(column + 3 * row, local_stream);
        if (model.view[stream].state_of(model.view[stream].next_out) != EMPTY
            || local_stream != gap_stream && model.view[stream].reach() != model.view[stream].next_out)
          fail($sformatf("%s: stream %0d holds messages at 0x%08h", where, stream, model.view[stream].next_out));
      end
  endtask

  task automatic run_window();
    int late_streams [4] = '{3, 3, 4, 2};
    int late_groups [4] = '{5, 4, 5, 5};
    longint base [3];
    longint now [3];
    int stream;
    int order [$];
    bit [31:0] start;
    bit [31:0] seq;

    // Offsets at the window edges
    stream = stream_of(1, 0);
    read_drops(1, base[0], base[1], base[2]);
    $display("window: offsets SLOTS-1, SLOTS, 2^31-1, 2^31 and -1");
    send_directed(0, stream, slots - 1, ACCEPT, "window edge");
    send_directed(1, stream, slots, WINDOW, "window edge");
    send_directed(2, stream, HALF - 1, WINDOW, "window edge");
    send_directed(0, stream, HALF, LATE, "window edge");
    send_directed(1, stream, 32'hFFFF_FFFF, LATE, "window edge");
    expect_drops(1, "window edges", 2, 2, 0, base);
    for (int index = slots - 2; index >= 0; index--)
      push_message(index % 3, stream, index);
    quiesce("window edge");
    if (model.view[stream].next_out != slots)
      fail($sformatf("window: stream %0d released up to %0d, expected %0d", stream, model.view[stream].next_out, slots));
    expect_drops(1, "window fill", 0, 0, 0, base);

    // Sequence numbers across 2^32
    stream = stream_of(1, 1);
    start = 32'hFFFF_FFFF - (slots / 2) + 1;
    $display("window: stream %0d restarted at 0x%08h, across the wrap", stream, start);
    restart_stream(stream, start);
    send_directed(0, stream, start + slots - 1, ACCEPT, "wrap");
    send_directed(1, stream, start + slots, WINDOW, "wrap");
    send_directed(2, stream, start - 1, LATE, "wrap");
    send_directed(0, stream, start + HALF - 1, WINDOW, "wrap");
    send_directed(1, stream, start + HALF, LATE, "wrap");
    expect_drops(1, "wrap edges", 2, 2, 0, base);
    for (int offset = 0; offset < slots - 1; offset++)
      order.push_back(offset);
    for (int index = order.size() - 1; index > 0; index--) begin
      int other = rng.below(index + 1);
      int swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
    foreach (order[index])
      push_message(index % 3, stream, start + order[index]);
    quiesce("wrap");
    send_in_order(stream, start + slots, 2 * slots);
    quiesce("wrap");
    if (model.view[stream].next_out != start + 3 * slots)
      fail($sformatf("window: stream %0d released up to 0x%08h across the wrap", stream, model.view[stream].next_out));
    expect_drops(1, "wrap fill", 0, 0, 0, base);

    // Copies behind a stored original, on two links or one
    stream = stream_of(2, 0);
    read_drops(2, base[0], base[1], base[2]);
    $display("window: copies 0, 1 and 2 cycles behind a stored original");
    foreach (copy_cases[index]) begin
      seq = 3 + index;
      @(posedge clk);
      push_message(copy_cases[index].first_link, stream, seq);
      wait_cycles(copy_cases[index].spacing);
      push_message(copy_cases[index].second_link, stream, seq);
      wait_cycles(1);
      quiesce("stored copies");
      expect_drops(2, $sformatf("copy %0d cycles behind a stored original, links %0d and %0d", copy_cases[index].spacing,
                                copy_cases[index].first_link, copy_cases[index].second_link), 0, 0, 1, base);
    end
    push_message(0, stream, 2);
    push_message(1, stream, 1);
    push_message(2, stream, 0);
    quiesce("stored copies");
    if (model.view[stream].next_out != 3 + $size(copy_cases))
      fail($sformatf("window: stream %0d released up to %0d after the stored copies", stream, model.view[stream].next_out));

    // Copies behind an original that is released at once; two cycles apart either outcome is allowed
    $display("window: copies 0, 1 and 2 cycles behind an original at the head");
    foreach (copy_cases[index]) begin
      seq = model.view[stream].next_out;
      @(posedge clk);
      push_message(copy_cases[index].first_link, stream, seq);
      wait_cycles(copy_cases[index].spacing);
      push_message(copy_cases[index].second_link, stream, seq);
      wait_cycles(1);
      quiesce("head copies");
      read_drops(2, now[0], now[1], now[2]);
      if (now[0] != base[0] || now[1] + now[2] != base[1] + base[2] + 1)
        fail($sformatf("head copy case %0d: counted window %0d late %0d duplicate %0d, expected one late or duplicate", index,
                       now[0] - base[0], now[1] - base[1], now[2] - base[2]));
      else if (copy_cases[index].exact && now[2] != base[2] + 1)
        fail($sformatf("head copy %0d cycles behind, links %0d and %0d: a late drop, expected a duplicate", copy_cases[index].spacing,
                       copy_cases[index].first_link, copy_cases[index].second_link));
      else
        $display("window: copy %0d cycles behind at the head, links %0d and %0d: %s", copy_cases[index].spacing,
                 copy_cases[index].first_link, copy_cases[index].second_link, choose(now[2] != base[2], "duplicate", "late drop"));
      base = now;
    end

    // Reuse every slot of the stream after the copies
    send_in_order(stream, model.view[stream].next_out, 4 * slots);
    quiesce("slot reuse");
    expect_drops(2, "slot reuse", 0, 0, 0, base);

    // Copies at full rate while the stream releases
    $display("window: copies at full rate");
    start = model.view[stream].next_out;
    for (int index = 0; index < 3 * slots; index++) begin
      seq = start + index;
      @(posedge clk);
      while (seq - model.view[stream].next_out >= slots)
        @(posedge clk);
      push_message(0, stream, seq);
      push_message(1 + index % 2, stream, seq);
    end
    quiesce("copies at full rate");

    // Every slice: half the streams release from one bank in turn while the others insert into it
    for (int bank = 0; bank < 4; bank += 2)
      bank_storm(bank);

    // Fill the write buffer and the input queue of one row at a time, on every bank
    for (int trial = 0; trial < 24; trial++)
      case (trial / 8)
        0: write_buffer_storm(trial % 2, trial / 2 % 4, 0, 0, 0);
        1: write_buffer_storm(trial % 2, trial / 2 % 4, slots / 8, 0, 0);
        default: write_buffer_storm(trial % 2, trial / 2 % 4, 0, late_streams[trial / 2 % 4], late_groups[trial / 2 % 4]);
      endcase

    // One row at a time: a run of releases on one bank meets inserts on that bank at a swept offset
    for (int trial = 0; trial < 12; trial++)
      bank_burst(trial % 2, trial / 2 % 4, trial / 2 - 2);

    // One row at a time: the write buffer held one entry below the stop while a stream keeps a gap. Sent three
    // cycles after egress resumes, the five inserts meet the last five releases of the run on the bank.
    for (int trial = 0; trial < 8; trial++)
      write_buffer_capacity(trial % 2, trial / 2, 3);

    // One row at a time: the same check after the write buffer has filled to its seventh entry on bank 3, which the
    // inserts reach when they follow the resumed egress by five or six cycles. An entry left waiting there would take
    // the second round's five inserts to the stop and delay its timed messages.
    for (int trial = 0; trial < 4; trial++) begin
      fill_write_buffer(trial % 2, 5 + trial / 2);
      write_buffer_capacity(trial % 2, 3, 3);
    end

    // Every stream restarts below 2^32 and crosses it
    $display("window: every stream restarted at 0x%08h and sent across 2^32", 32'hFFFF_FFFF - slots + 1);
    read_drops(0, base[0], base[1], base[2]);
    reg_write(RESTART_SEQ, 32'hFFFF_FFFF - slots + 1);
    for (stream = 0; stream < global_streams; stream++) begin
      model.restart_begin(stream, 32'hFFFF_FFFF - slots + 1, cycle);
      reg_write(RESTART, stream);
      model.restart_end(stream);
    end
    quiesce("all streams wrap");
    for (int offset = 0; offset < 2 * slots; offset++) begin
      for (stream = 0; stream < global_streams; stream++)
        push_message(stream % 3, stream, 32'hFFFF_FFFF - slots + 1 + offset);
      if (offset == slots - 1)
        quiesce("all streams wrap");
    end
    quiesce("all streams wrap");
    for (stream = 0; stream < global_streams; stream++)
      if (model.view[stream].next_out != slots)
        fail($sformatf("window: stream %0d released up to 0x%08h across 2^32, expected 0x%08h", stream, model.view[stream].next_out,
                       slots));

    // Bank conflicts: each slice in turn takes an insert every cycle while it releases, with order probes on one stream
    $display("window: one slice at a time with random banks, an insert every cycle");
    reorder = 12;
    for (int slice = 0; slice < 6; slice++) begin
      hot_slice = 5 - slice;
      probe_stream = stream_of(hot_slice, streams - 1);
      traffic = ONE_SLICE;
      wait_cycles(450);
    end
    probe_stream = -1;
    $display("window: %0d order probes sent", probes_sent);
    drain("bank conflicts");
    check_counters("window");
  endtask

  //==========================================================================
  // gaps
  //==========================================================================
  typedef struct {
    int stream;
    bit [31:0] first;
    int count;
  } range_t;

  // Requests of the listed ranges, each exactly once, and none other
  task automatic expect_requests(ref range_t ranges [$], input int from_request, input string where);
    int seen;
    for (int index = from_request; index < model.requests.size(); index++) begin
      seen = 0;
      foreach (ranges[position])
        if (ranges[position].stream == model.requests[index].stream && ranges[position].first == model.requests[index].first
            && ranges[position].count == model.requests[index].count)
          seen = 1;
      if (!seen)
        fail($sformatf("%s: unexpected request stream %0d first 0x%08h count %0d", where, model.requests[index].stream,
                       model.requests[index].first, model.requests[index].count));
    end
    foreach (ranges[position]) begin
      seen = 0;
      for (int index = from_request; index < model.requests.size(); index++)
        if (ranges[position].stream == model.requests[index].stream && ranges[position].first == model.requests[index].first
            && ranges[position].count == model.requests[index].count)
          seen++;
      if (seen != 1)
        fail($sformatf("%s: request stream %0d first 0x%08h count %0d seen %0d times", where, ranges[position].stream,
                       ranges[position].first, ranges[position].count, seen));
    end
  endtask

  // Record the request that each listed stream must send
  function automatic void predict(int stream, ref range_t ranges [$]);
    range_t range;
    bit certain;
    range.stream = stream;
    if (!model.expected_request(stream, range.first, range.count, certain) || !certain)
      fail($sformatf("gaps: no certain request predicted for stream %0d", stream));
    ranges.push_back(range);
  endfunction

  task automatic request_times(int from_request, longint earliest, longint latest, string where);
    for (int index = from_request; index < model.requests.size(); index++)
      if (model.requests[index].cycle < earliest || model.requests[index].cycle > latest)
        fail($sformatf("%s: request of stream %0d in cycle %0d, outside %0d to %0d", where, model.requests[index].stream,
                       model.requests[index].cycle, earliest, latest));
  endtask

  // Two streams of each listed slice time out while rtx_ready is low. The output stage then holds the first two
  // requests moved, and the stall is long enough for every listed slice to hold its next request in its holding
  // register. Once rtx_ready rises, each move must take the first listed slice after the one moved last, so the
  // listed slices follow the second request in exactly one rotation. Repeated timeouts add at most the one request
  // that a stream can queue after its first has left the slice.
  task automatic stalled_link(int listed [$]);
    int stalled_locals [2] = '{3, 7};
    bit [31:0] stalled_first [int];
    int timeout = 40;
    int first_request;
    int order [$];
    int expected [$];
    int per_stream [int];
    bit listed_slice [6] = '{default: 0};

    foreach (listed[position])
      listed_slice[listed[position]] = 1;
    reg_write(GAP_TIMEOUT, timeout);
    $display("gaps: retransmit link stalled while two streams of slices %p reach the gap limit", listed);
    first_request = model.requests.size();
    rtx_ready_percent = 0;
    @(posedge clk);
    foreach (listed[position])
      foreach (stalled_locals[local_index]) begin
        int stream = stream_of(listed[position], stalled_locals[local_index]);
        stalled_first[stream] = model.view[stream].next_out;
        push_message(listed[position] % 3, stream, stalled_first[stream] + 1);
        lose_message(stream, stalled_first[stream]);
      end
    wait_cycles(6 * timeout);
    if (model.requests.size() != first_request)
      fail("gaps: a request moved while rtx_ready was low");
    rtx_ready_percent = 100;
    wait_cycles(4 * timeout);
    quiesce("stalled link");

    // Collect the requests in the order they left, each for its stream's one lost message
    for (int index = first_request; index < model.requests.size(); index++) begin
      int stream = model.requests[index].stream;
      order.push_back(model.slice_of(stream));
      if (!per_stream.exists(stream))
        per_stream[stream] = 0;
      per_stream[stream]++;
      if (!stalled_first.exists(stream))
        fail($sformatf("gaps: stalled link: request of stream %0d, which had no gap", stream));
      else if (model.requests[index].first != stalled_first[stream] || model.requests[index].count != 1)
        fail($sformatf("gaps: stalled link: stream %0d requested 0x%08h count %0d, expected 0x%08h count 1", stream,
                       model.requests[index].first, model.requests[index].count, stalled_first[stream]));
    end
    $display("gaps: after the stall the slices were served in the order %p", order);

    // Expect one rotation of the listed slices after the last request that the stall left in the output stage
    if (order.size() >= 2) begin
      for (int step = 1; step <= 6; step++)
        if (listed_slice[(order[1] + step) % 6])
          expected.push_back((order[1] + step) % 6);
    end
    if (order.size() < expected.size() + 2)
      fail($sformatf("gaps: stalled link: %0d requests left, expected at least %0d", order.size(), expected.size() + 2));
    else
      foreach (expected[position])
        if (order[position + 2] != expected[position]) begin
          fail($sformatf("gaps: after the stall the slices were served in the order %p; after slice %0d the next moves must be slices %p",
                         order, order[1], expected));
          break;
        end

    foreach (stalled_first[stream]) begin
      if (!per_stream.exists(stream) || per_stream[stream] > 2)
        fail($sformatf("gaps: stalled link: stream %0d sent %0d requests, expected 1 or 2", stream,
                       per_stream.exists(stream) ? per_stream[stream] : 0));
      if (model.view[stream].next_out != stalled_first[stream] + 2)
        fail($sformatf("gaps: stalled link: stream %0d released up to %0d, expected %0d", stream, model.view[stream].next_out,
                       stalled_first[stream] + 2));
    end
  endtask

  task automatic run_gaps();
    range_t ranges [$];
    int first_request;
    int timeout;
    longint sent;
    longint earliest;
    longint latest;
    int stream;
    int probe;
    int stall_stream;
    bit [31:0] dropped;
    bit [31:0] seq;
    longint base [3];
    longint now [3];
    longint stall_base [3];
    bit [31:0] value;
    longint stall_start;
    int stall_count;
    bit [31:0] stall_released;
    bit [31:0] overrun_first [32];
    bit [31:0] overrun_end [32];
    bit overrun_done;

    nic_replay = 1;

    // One gap in each of two streams
    timeout = 100;
    reg_write(GAP_TIMEOUT, timeout);
    $display("gaps: two streams with a gap, gap limit %0d cycles", timeout);
    first_request = model.requests.size();
    ranges.delete();
    @(posedge clk);
    push_message(0, stream_of(0, 2), 1);
    push_message(1, stream_of(0, 2), 2);
    push_message(2, stream_of(2, 5), 5);
    lose_message(stream_of(0, 2), 0);
    for (int seq = 0; seq < 5; seq++)
      lose_message(stream_of(2, 5), seq);
    sent = cycle + 1;
    wait_cycles(1);
    push_message(0, stream_of(0, 2), 3);
    quiesce("gaps");
    predict(stream_of(0, 2), ranges);
    predict(stream_of(2, 5), ranges);
    wait_cycles(timeout + 150);
    quiesce("gaps");
    expect_requests(ranges, first_request, "two gaps");
    request_times(first_request, sent + timeout, sent + timeout + 40, "two gaps");

    // Timers that start together when the timeout is written
    reg_write(GAP_TIMEOUT, 0);
    $display("gaps: five streams reach the gap limit in the same cycle");
    first_request = model.requests.size();
    ranges.delete();
    push_message(0, stream_of(1, 3), 1);
    push_message(1, stream_of(1, 7), 3);
    push_message(1, stream_of(1, 7), 4);
    push_message(2, stream_of(4, 0), 4);
    push_message(0, stream_of(5, 6), slots - 1);
    push_message(1, stream_of(3, 1), 2);
    lose_message(stream_of(1, 3), 0);
    for (int seq = 0; seq < 3; seq++)
      lose_message(stream_of(1, 7), seq);
    for (int seq = 0; seq < 4; seq++)
      lose_message(stream_of(4, 0), seq);
    for (int seq = 0; seq < slots - 1; seq++)
      lose_message(stream_of(5, 6), seq);
    for (int seq = 0; seq < 2; seq++)
      lose_message(stream_of(3, 1), seq);
    quiesce("same cycle");
    predict(stream_of(1, 3), ranges);
    predict(stream_of(1, 7), ranges);
    predict(stream_of(4, 0), ranges);
    predict(stream_of(5, 6), ranges);
    predict(stream_of(3, 1), ranges);
    timeout = 60;
    reg_write(GAP_TIMEOUT, timeout);
    earliest = apb_start_cycle + timeout;
    latest = apb_end_cycle + timeout + 40;
    wait_cycles(timeout + 200);
    quiesce("same cycle");
    expect_requests(ranges, first_request, "same cycle");
    request_times(first_request, earliest, latest, "same cycle");

    // The first request of each slice leaves in one burst, one a cycle, when every slice starts its timers together
    begin
      longint first_of [6] = '{-1, -1, -1, -1, -1, -1};
      longint low = -1;
      longint high = -1;
      for (int index = first_request; index < model.requests.size(); index++) begin
        int slice = model.slice_of(model.requests[index].stream);
        if (first_of[slice] < 0)
          first_of[slice] = model.requests[index].cycle;
      end
      foreach (first_of[slice])
        if (first_of[slice] >= 0) begin
          if (low < 0 || first_of[slice] < low)
            low = first_of[slice];
          if (first_of[slice] > high)
            high = first_of[slice];
        end
      $display("gaps: first requests of four slices left in cycles %0d to %0d", low, high);
      if (high - low > 3)
        fail($sformatf("gaps: first requests of four slices spread over cycles %0d to %0d, expected four consecutive cycles", low, high));
    end

    // Two slices time out in consecutive cycles
    $display("gaps: two slices reach the gap limit in consecutive cycles");
    first_request = model.requests.size();
    ranges.delete();
    @(posedge clk);
    push_message(0, stream_of(0, 4), 1);
    @(posedge clk);
    push_message(1, stream_of(5, 4), 1);
    lose_message(stream_of(0, 4), 0);
    lose_message(stream_of(5, 4), 0);
    sent = cycle + 1;
    wait_cycles(1);
    quiesce("consecutive");
    predict(stream_of(0, 4), ranges);
    predict(stream_of(5, 4), ranges);
    wait_cycles(timeout + 150);
    quiesce("consecutive");
    expect_requests(ranges, first_request, "consecutive");
    request_times(first_request, sent - 1 + timeout, sent + timeout + 40, "consecutive");

    // Egress stall of 2,000 cycles while one stream overruns its window and another drops exactly one message
    timeout = 150;
    reg_write(GAP_TIMEOUT, timeout);
    stream = stream_of(1, 2);
    stall_stream = stream_of(3, 5);
    read_drops(1, base[0], base[1], base[2]);
    read_drops(3, stall_base[0], stall_base[1], stall_base[2]);
    $display("gaps: egress stalled for 2000 cycles, stream %0d sends 100 messages, stream %0d stops at its first drop", stream,
             stall_stream);
    first_request = model.requests.size();
    stall_start = cycle;
    foreach (stall_until[link])
      stall_until[link] = cycle + 1000000;
    for (int index = 0; index < 100; index++)
      push_message(0, stream, index);

    // Overrun every window of slice 0 as well, then send a late copy and a duplicate of a stored message of its
    // first stream, which must leave that stream's drop record as it was
    $display("gaps: every stream of slice 0 overruns its window in the stall");
    for (int local_stream = 0; local_stream < streams; local_stream++) begin
      int overrun = stream_of(0, local_stream);
      overrun_first[local_stream] = model.view[overrun].next_out;
      overrun_end[local_stream] = overrun_first[local_stream] + slots + 12 + 2 * local_stream;
      for (bit [31:0] seq = overrun_first[local_stream]; seq != overrun_end[local_stream]; seq++)
        push_message(1, overrun, seq);
    end
    while (link_queue[1].size() > 0)
      wait_cycles(1);
    wait_cycles(20);
    push_message(1, stream_of(0, 0), overrun_first[0] - 1);
    push_message(1, stream_of(0, 0), overrun_first[0] + slots / 2);
    dropped = 32'hFFFF_FFFF;
    for (probe = 0; probe < 4 * slots + 16; probe++) begin
      @(posedge clk);
      push_message(2, stall_stream, probe);
      wait_cycles(16);
      reg_read(WINDOW_DROPS + 12'(3 * 16), value);
      if (value != stall_base[0]) begin
        dropped = probe;
        break;
      end
    end
    if (dropped == 32'hFFFF_FFFF)
      fail("gaps: stream of slice 3 never dropped a message beyond its window during the stall");
    else
      $display("gaps: stream %0d dropped seq %0d beyond its window after %0d cycles of stall", stall_stream, dropped,
               cycle - stall_start);
    if (model.requests.size() != first_request)
      fail("gaps: a request left while the egress links were stalled");
    while (cycle < stall_start + 2000)
      wait_cycles(10);
    settle_requests[stream] = 1;
    settle_requests[stall_stream] = 1;
    for (int local_stream = 0; local_stream < streams; local_stream++)
      settle_requests[stream_of(0, local_stream)] = 1;
    wait_cycles(timeout);
    stall_released = model.view[stream].next_out;
    foreach (stall_until[link])
      stall_until[link] = 0;

    // Each request covers the window after the released messages; no copy is in flight when it arrives
    for (int wait_round = 0; wait_round < 400; wait_round++) begin
      wait_cycles(20);
      overrun_done = 1;
      for (int local_stream = 0; local_stream < streams; local_stream++)
        if (model.view[stream_of(0, local_stream)].next_out != overrun_end[local_stream])
          overrun_done = 0;
      if (model.view[stream].next_out == 100 && dropped != 32'hFFFF_FFFF && model.view[stall_stream].next_out == dropped + 1
          && overrun_done)
        break;
    end
    quiesce("stall");
    settle_requests[stream] = 0;
    settle_requests[stall_stream] = 0;
    for (int local_stream = 0; local_stream < streams; local_stream++) begin
      int overrun = stream_of(0, local_stream);
      settle_requests[overrun] = 0;
      if (model.view[overrun].next_out != overrun_end[local_stream])
        fail($sformatf("gaps: stream %0d released up to 0x%08h after the stall, expected 0x%08h", overrun,
                       model.view[overrun].next_out, overrun_end[local_stream]));
    end

    // Once a stream has released its highest dropped number and holds nothing, its timer stays at zero
    stall_count = model.requests.size();
    wait_cycles(3 * timeout);
    for (int index = stall_count; index < model.requests.size(); index++)
      fail($sformatf("gaps: stream %0d requested 0x%08h count %0d after it recovered from the stall", model.requests[index].stream,
                     model.requests[index].first, model.requests[index].count));
    if (model.view[stream].next_out != 100)
      fail($sformatf("gaps: stream %0d released up to %0d of 100 after the stall", stream, model.view[stream].next_out));
    if (dropped != 32'hFFFF_FFFF && model.view[stall_stream].next_out != dropped + 1)
      fail($sformatf("gaps: stream %0d released up to %0d after the stall, expected %0d", stall_stream,
                     model.view[stall_stream].next_out, dropped + 1));

    // Every range once; the stream that stopped asks for its one dropped message over a whole window
    for (int index = first_request; index < model.requests.size(); index++)
      for (int other = first_request; other < index; other++)
        if (model.requests[index].stream == model.requests[other].stream && model.requests[index].first == model.requests[other].first)
          fail($sformatf("gaps: stream %0d requested 0x%08h twice", model.requests[index].stream, model.requests[index].first));
    ranges.delete();
    for (int index = first_request; index < model.requests.size(); index++)
      if (model.requests[index].stream == stall_stream)
        ranges.push_back('{stall_stream, model.requests[index].first, model.requests[index].count});
    if (ranges.size() != 1 || ranges[0].first != dropped || ranges[0].count != slots)
      fail($sformatf("gaps: stream %0d sent %0d requests after the stall, expected one for 0x%08h count %0d", stall_stream,
                     ranges.size(), dropped, slots));
    stall_count = 0;
    for (int index = first_request; index < model.requests.size(); index++)
      if (model.requests[index].stream == stream)
        stall_count++;
    $display("gaps: stream %0d recovered with %0d requests after releasing %0d messages", stream, stall_count, stall_released);
    read_drops(3, now[0], now[1], now[2]);
    if (dropped != 32'hFFFF_FFFF && (now[0] - stall_base[0] != 1 || now[1] != stall_base[1] || now[2] != stall_base[2]))
      fail($sformatf("gaps: slice 3 counted window %0d late %0d duplicate %0d in the stall, expected 1 0 0",
                     now[0] - stall_base[0], now[1] - stall_base[1], now[2] - stall_base[2]));

    // Stall the retransmit link while every slice times out, then while three slices alone do
    stalled_link('{0, 1, 2, 3, 4, 5});
    stalled_link('{1, 3, 4});

    // Open a gap of one to three messages before a stored slot in every stream, with no drop beyond its window, and
    // start the timers together by writing the timeout
    reg_write(GAP_TIMEOUT, 0);
    $display("gaps: every stream waits on a gap before a stored message");
    first_request = model.requests.size();
    ranges.delete();
    for (stream = 0; stream < global_streams; stream++) begin
      bit [31:0] first = model.view[stream].next_out;
      for (int offset = 0; offset <= stream % 3; offset++)
        lose_message(stream, first + offset);
      push_message(stream % 3, stream, first + stream % 3 + 1);
    end
    quiesce("every stream");
    for (stream = 0; stream < global_streams; stream++)
      predict(stream, ranges);
    timeout = 300;
    reg_write(GAP_TIMEOUT, timeout);
    earliest = apb_start_cycle + timeout;
    wait_cycles(timeout + 200);
    quiesce("every stream");
    reg_write(GAP_TIMEOUT, 0);
    expect_requests(ranges, first_request, "every stream");
    request_times(first_request, earliest, apb_end_cycle + timeout + 200, "every stream");

    // Gaps of every length in every slice, each closed by one stored message that lies in the upper half of the slot
    // numbers in even slices and in the lower half in odd ones
    for (int round = 0; round < 4; round++) begin
      int length [256];
      $display("gaps: gap lengths %0d to %0d in every slice", 1 + 8 * round, 8 * round + streams);
      first_request = model.requests.size();
      ranges.delete();
      for (stream = 0; stream < global_streams; stream++) begin
        int local_stream = stream % streams;
        int stored = (local_stream + 5 * round) % (slots / 2) + (model.slice_of(stream) % 2 == 0 ? slots / 2 : 0);
        bit [31:0] head = model.view[stream].next_out;
        length[stream] = 1 + (8 * round + local_stream) % (slots - 1);
        while (int'(head % slots) != (stored - length[stream] + slots) % slots) begin
          push_message(stream % 3, stream, head);
          head++;
        end
      end
      quiesce("gap lengths");
      for (stream = 0; stream < global_streams; stream++)
        push_message(stream % 3, stream, model.view[stream].next_out + length[stream]);
      quiesce("gap lengths");
      for (stream = 0; stream < global_streams; stream++)
        predict(stream, ranges);

      // The NIC replays nothing here, so the timers are stopped before they expire again and the gaps are closed after
      timeout = 300;
      reg_write(GAP_TIMEOUT, timeout);
      earliest = apb_start_cycle + timeout;
      latest = apb_end_cycle + timeout + 100;
      wait_cycles(timeout + 150);
      reg_write(GAP_TIMEOUT, 0);
      for (stream = 0; stream < global_streams; stream++)
        complete_stream(stream % 3, stream);
      quiesce("gap lengths");
      expect_requests(ranges, first_request, "gap lengths");
      request_times(first_request, earliest, latest, "gap lengths");
    end

    // The last stream of every slice requests alone, so that each slice's search for the next request starts again
    // from stream 0. Two streams of every slice then time out together, and the timers stop before they could time
    // out again, so each request that they queued must still be sent, exactly once.
    $display("gaps: the last stream of every slice times out alone, then two streams of every slice together");
    for (int step = 0; step < 2; step++) begin
      int waiting [$];
      first_request = model.requests.size();
      ranges.delete();
      waiting.delete();
      if (step == 1)
        waiting.push_back(streams - 3);
      waiting.push_back(streams - 1);
      for (int slice = 0; slice < 6; slice++)
        foreach (waiting[position]) begin
          bit [31:0] first;
          stream = stream_of(slice, waiting[position]);
          first = model.view[stream].next_out;
          for (int offset = 0; offset <= position; offset++)
            lose_message(stream, first + offset);
          push_message(slice % 3, stream, first + position + 1);
        end
      quiesce("two streams together");
      for (int slice = 0; slice < 6; slice++)
        foreach (waiting[position])
          predict(stream_of(slice, waiting[position]), ranges);
      timeout = 300;
      reg_write(GAP_TIMEOUT, timeout);
      earliest = apb_start_cycle + timeout;
      wait_cycles(timeout + 100);
      reg_write(GAP_TIMEOUT, 0);
      wait_cycles(200);
      quiesce("two streams together");
      expect_requests(ranges, first_request, step == 0 ? "last stream alone" : "two streams together");
      request_times(first_request, earliest, earliest + 200, step == 0 ? "last stream alone" : "two streams together");
    end
    check_counters("gaps");
  endtask

  //==========================================================================
  // restart
  //==========================================================================
  // A restart meets an insert of its stream that is judged in the cycle before R, while two other streams of the
  // slice, held back behind a full output path, release from the same bank in R and R+1. The restart sets the
  // expected number to that insert's own sequence number, and a copy with another payload follows one cycle behind,
  // so the first copy must be discarded and only the second may leave. aim places R and lead places the resumed
  // egress against the start of the RESTART access.
  task automatic restart_meets_write(int slice, int bank, int aim, int lead);
    int link = slice % 3;
    int filler = stream_of(slice, streams - 1);
    int first = stream_of(slice, 0);
    int second = stream_of(slice, 1);
    int target = stream_of(slice, 2);
    bit [31:0] first_head;
    bit [31:0] second_head;
    bit [31:0] seq;
    bit [255:0] old_copy;
    longint previous_start;
    longint access;

    // Move the heads onto the bank and fill the windows behind the two releasing streams
    first_head = head_to_bank(link, first, bank);
    second_head = head_to_bank(link, second, bank);
    seq = head_to_bank(link, target, bank) + 4;
    quiesce("restart against a write");
    for (int offset = 1; offset < slots; offset++) begin
      push_message(link, first, first_head + offset);
      push_message(link, second, second_head + offset);
    end
    quiesce("restart against a write");

    // Fill the output path from a third stream while egress is stalled, then hold the two heads behind it
    foreach (stall_until[egress])
      stall_until[egress] = cycle + 1000000;
    for (int offset = 0; offset < 8; offset++)
      push_message(link, filler, model.view[filler].next_out + offset);
    wait_cycles(30);
    push_message(link, first, first_head);
    push_message(link, second, second_head);
    wait_cycles(20);

    // Place the two copies and the resumed egress against the RESTART access
    reg_write(RESTART_SEQ, seq);
    old_copy = model.message(target, seq);
    previous_start = apb_start_cycle;
    model.restart_begin(target, seq, cycle);
    fork
      reg_write(RESTART, target);
      begin
        while (apb_start_cycle == previous_start)
          @(posedge clk);
        access = apb_start_cycle;
        for (int step = 0; step < 40; step++) begin
          if (cycle == access + aim - 4) begin
            link_queue[link].push_back(old_copy);
            sent_set[sent_key(target, seq)] = 1;
          end
          if (cycle == access + aim - 3)
            push_message(link, target, seq);
          if (cycle == access + aim - lead)
            foreach (stall_until[egress])
              stall_until[egress] = 0;
          @(posedge clk);
        end
      end
    join
    model.restart_end(target);
    foreach (stall_until[egress])
      stall_until[egress] = 0;
    quiesce("restart against a write");

    // Fill the restarted stream's new window and release it
    for (int offset = 0; offset < slots; offset++)
      if (model.view[target].state_of(seq + offset) == EMPTY && seq + offset - model.view[target].next_out < slots)
        push_message(link, target, seq + offset);
    quiesce("restart against a write");
    if (model.view[target].next_out != seq + slots)
      fail($sformatf("restart against a write: stream %0d released up to 0x%08h after the restart at 0x%08h", target,
                     model.view[target].next_out, seq));
  endtask

  // A restart meets the stream's own request while the slice prepares it. A gap opens, and after a swept delay the
  // RESTART access starts while one link sends a copy of the new expected number in every cycle, each copy with a
  // payload of its own. Only the copy judged in cycle R is accepted, so the copy that leaves places R against the gap
  // to the cycle. The returned distance is that of the accepted copy's send cycle from the gap's.
  task automatic restart_meets_request(int trial, int delay, int pclk_cycles, output longint distance, output bit requested);
    int slice = trial % 6;
    int link = slice % 3;
    int stream = stream_of(slice, (4 + trial / 6) % streams);
    bit [31:0] old_next = model.view[stream].next_out;
    bit [31:0] start = old_next + 32'h1000;
    int first_request = model.requests.size();
    int first_copy = model.copies.size();
    int first_delivery = model.deliveries.size();
    longint previous_start;
    longint gap_sent = -1;
    longint accepted_sent = -1;
    bit restart_done = 0;
    int copies_sent = 0;
    int tail = 0;

    // Open the gap a swept number of clk cycles after a pclk edge, and start the access a fixed number of pclk cycles
    // after that edge, so that the access moves against the gap one clk cycle at a time
    reg_write(RESTART_SEQ, start);
    previous_start = apb_start_cycle;
    @(negedge pclk);
    fork
      begin
        wait_cycles(delay);
        push_message(link, stream, old_next + 2);
      end
      repeat (pclk_cycles)
        @(negedge pclk);
    join
    fork
      begin
        model.restart_begin(stream, start, cycle - 16);
        reg_write(RESTART, stream);
        restart_done = 1;
      end
      begin
        while (apb_start_cycle == previous_start)
          @(posedge clk);
        while (tail < 8) begin
          link_queue[link].push_back(make_message(stream, start, model.generation[stream] + 5000 + copies_sent, seed));
          copies_sent++;
          @(posedge clk);
          if (restart_done)
            tail++;
        end
      end
    join
    model.restart_end(stream);
    quiesce("restart against a request");

    // Find the gap, the accepted copy and the request
    for (int index = first_copy; index < model.copies.size(); index++)
      if (model.copies[index].stream == stream && model.copies[index].seq == old_next + 2 && gap_sent < 0)
        gap_sent = model.copies[index].sent;
    for (int index = first_delivery; index < model.deliveries.size(); index++)
      if (model.deliveries[index].stream == stream && model.deliveries[index].seq == start)
        accepted_sent = model.copies[model.deliveries[index].cand[0]].sent;
    requested = 0;
    for (int index = first_request; index < model.requests.size(); index++) begin
      if (model.requests[index].stream != stream)
        continue;
      if (requested || model.requests[index].first != old_next || model.requests[index].count != 2)
        fail($sformatf("restart against a request, trial %0d: stream %0d requested 0x%08h count %0d, expected at most one request for 0x%08h count 2",
                       trial, stream, model.requests[index].first, model.requests[index].count, old_next));
      requested = 1;
    end
    if (gap_sent < 0 || accepted_sent < 0) begin
      fail($sformatf("restart against a request, trial %0d: stream %0d released no copy of 0x%08h", trial, stream, start));
      distance = -1;
    end else begin
      distance = accepted_sent - gap_sent;
    end
  endtask

  task automatic run_restart();
    int stream;
    bit [31:0] start;
    bit [31:0] old_next;
    bit [31:0] late_before;
    bit [31:0] late_after;
    longint delivered_before;
    int first_request;
    int outcome [4][3];
    int outcome_index;
    int delay;
    int slice;
    int kind;
    longint access_start;
    longint access_end;
    bit restart_done;
    string names [4] = '{"insert", "release", "buffered write", "pending request"};

    nic_replay = 0;
    foreach (outcome[kind_index, result])
      outcome[kind_index][result] = 0;
    for (kind = 0; kind < 4; kind++) begin
      $display("restart: against %s", names[kind]);
      if (kind == 3)
        reg_write(GAP_TIMEOUT, 30);
      for (int trial = 0; trial < 18; trial++) begin
        slice = (trial + kind) % 6;
        stream = stream_of(slice, (trial / 6 + 3 * kind) % streams);
        old_next = model.view[stream].next_out;
        start = kind == 2 ? old_next + slots / 2 : old_next + 32'h1000;
        reg_write(RESTART_SEQ, start);
        reg_read(LATE_DROPS + 12'(slice * 16), late_before);
        delivered_before = model.delivered_total;
        first_request = model.requests.size();

        // Stored messages of the stream that release in a burst when the head arrives
        if (kind == 2) begin
          for (int offset = slots - 1; offset > 0; offset--)
            push_message(offset % 3, stream, old_next + offset);
          wait_cycles(30);
        end

        // The gap opens so that the timeout falls near the restart
        if (kind == 3) begin
          push_message(0, stream, old_next + 2);
          wait_cycles(trial * 3);
        end

        // The restart and the event meet at a swept offset; the burst of kind 2 lasts twelve cycles
        delay = kind == 2 ? 2 * trial : 3 * trial;
        restart_done = 0;
        fork
          begin
            model.restart_begin(stream, start, cycle - 16);
            reg_write(RESTART, stream);
            access_start = apb_start_cycle;
            access_end = apb_end_cycle;
            restart_done = 1;
          end
          begin
            wait_cycles(delay);
            case (kind)
              0: push_message(0, stream, old_next + 3);
              1: push_message(1, stream, old_next);
              2: begin
                push_message(2, stream, old_next);

                // Shift the inserts against the releases so that their banks meet in some trials
                wait_cycles(trial % 4);
                for (int offset = slots; offset < slots + 12; offset++) begin
                  @(posedge clk);
                  push_message(offset % 3, stream, old_next + offset);
                end
              end
              default: ;
            endcase
          end
        join
        model.restart_end(stream);
        wait_cycles(60);
        quiesce("restart");

        // What the trial showed at the pins
        reg_read(LATE_DROPS + 12'(slice * 16), late_after);
        if (kind == 2) begin
          outcome[kind][0] += model.delivered_total - delivered_before;
          outcome[kind][1] += late_after - late_before;
        end
        if (kind < 2) begin
          int delivered = model.delivered_total != delivered_before;
          int late = late_after - late_before;
          if (delivered + late > 1)
            fail($sformatf("restart %s trial %0d: the message both left the block and was counted late", names[kind], trial));
          outcome_index = delivered ? 0 : late ? 1 : 2;
          outcome[kind][outcome_index]++;
        end
        if (kind == 3) begin
          for (int index = first_request; index < model.requests.size(); index++) begin
            if (model.requests[index].stream != stream)
              continue;
            if (model.requests[index].first != old_next || model.requests[index].count != 2)
              fail($sformatf("restart trial %0d: request 0x%08h count %0d, expected 0x%08h count 2", trial,
                             model.requests[index].first, model.requests[index].count, old_next));
            if (model.requests[index].cycle > access_end + 40)
              fail($sformatf("restart trial %0d: request of stream %0d in cycle %0d, after the restart completed in %0d", trial,
                             stream, model.requests[index].cycle, access_end));
          end
          outcome_index = model.requests.size() != first_request ? 0 : 2;
          outcome[kind][outcome_index]++;
        end

        // The restarted stream starts clean at its new number, and moves past any old message dropped after the restart
        for (int offset = slots - 1; offset >= 0; offset--)
          push_message(offset % 3, stream, start + offset);
        quiesce("restart");
        send_in_order(stream, start + slots, slots);
        quiesce("restart");
        if (model.view[stream].next_out != start + 2 * slots)
          fail($sformatf("restart %s trial %0d: stream %0d released up to 0x%08h after the restart at 0x%08h", names[kind], trial,
                         stream, model.view[stream].next_out, start));
      end
      if (kind == 3)
        reg_write(GAP_TIMEOUT, 0);
      if (kind == 2)
        $display("restart: buffered write trials: %0d old messages left, %0d counted late", outcome[kind][0], outcome[kind][1]);
      else
        $display("restart: %s trials: %0d left or requested, %0d counted late, %0d discarded", names[kind], outcome[kind][0],
                 outcome[kind][1], outcome[kind][2]);
    end
    // Restart against an insert about to be written, in every slice and on every bank
    $display("restart: against an insert about to be written");
    for (int trial = 0; trial < 24; trial++)
      restart_meets_write(trial % 6, trial / 6, 7 + trial / 6 % 2, 3 + trial / 12);

    // Restart against the stream's request in preparation. The slice is idle apart from the stream, so its request
    // leaves at a fixed distance from the gap, and a restart can remove it only while R comes early enough. Trials
    // are placed until both outcomes are seen and every distance from two below the last removal to two above the
    // first kept request has one; no removal may lie at or above a kept request.
    $display("restart: against a request in preparation");
    reg_write(GAP_TIMEOUT, 30);
    begin
      bit outcome [longint];
      longint removed_last = -1;
      longint kept_first = -1;
      longint target;
      int delay = 10;
      for (int trial = 0; trial < 24; trial++) begin
        longint distance;
        bit requested;
        restart_meets_request(trial, delay, 5, distance, requested);
        $display("restart: R %0d cycles after the gap: request %s", distance, choose(requested, "sent", "removed"));
        if (distance < 0)
          break;
        if (outcome.exists(distance) && outcome[distance] != requested)
          fail($sformatf("restart against a request: two restarts %0d cycles after the gap, one removed the request and one did not",
                         distance));
        outcome[distance] = requested;
        if (requested && (kept_first < 0 || distance < kept_first))
          kept_first = distance;
        if (!requested && distance > removed_last)
          removed_last = distance;

        // Aim the next trial at the nearest distance still missing
        if (kept_first < 0)
          target = distance + 3;
        else if (removed_last < 0)
          target = distance - 3;
        else begin
          target = -1;
          for (longint place = removed_last - 2; place <= kept_first + 2 && target < 0; place++)
            if (!outcome.exists(place))
              target = place;
          if (target < 0)
            break;
        end
        delay = distance + delay - target;
        if (delay < 0)
          delay = 0;
        if (delay > 30)
          delay = 30;
      end
      if (kept_first < 0 || removed_last < 0)
        fail("restart against a request: the trials did not find both outcomes");
      else if (removed_last >= kept_first)
        fail($sformatf("restart against a request: a restart %0d cycles after the gap removed the request, one %0d cycles after it did not",
                       removed_last, kept_first));
    end
    reg_write(GAP_TIMEOUT, 0);
    check_counters("restart");
  endtask

  //==========================================================================
  // backpressure
  //==========================================================================
  // Both slices of every pair hold a backlog of released messages behind a stalled egress link
  task automatic merge_order(int rounds);
    int stream;

    $display("backpressure: both slices of every pair hold %0d messages behind stalled egress", rounds * streams);
    quiesce("merge order");
    foreach (stall_until[egress])
      stall_until[egress] = cycle + 1000000;
    merge_left = '{default: 0};
    for (int round = 0; round < rounds; round++)
      for (int local_stream = 0; local_stream < streams; local_stream++)
        for (int slice = 0; slice < 6; slice++) begin
          stream = stream_of(slice, local_stream);
          push_message((slice + local_stream) % 3, stream, model.view[stream].next_out + round);
          merge_left[slice]++;
        end
    wait_cycles(40 * rounds + 100);
    merge_last = '{-1, -1, -1};
    merge_runs = 0;
    merge_track = 1;
    foreach (stall_until[egress])
      stall_until[egress] = 0;
    quiesce("merge order");
    merge_track = 0;
    foreach (merge_left[slice])
      if (merge_left[slice] != 0)
        fail($sformatf("merge order: slice %0d kept %0d messages", slice, merge_left[slice]));
    $display("backpressure: %0d successive egress messages checked for alternation", merge_runs);
  endtask

  task automatic run_backpressure();
    bit [31:0] start;

    // Start every stream at its own random number at or above 2^31
    $display("backpressure: every stream restarted at a random number at or above 2^31");
    for (int stream = 0; stream < global_streams; stream++) begin
      start = rng.next() | HALF;
      reg_write(RESTART_SEQ, start);
      model.restart_begin(stream, start, cycle);
      reg_write(RESTART, stream);
      model.restart_end(stream);
      producer_next[stream] = start;
    end
    quiesce("backpressure");

    nic_replay = 1;
    nic_delay = 12;
    reg_write(GAP_TIMEOUT, 80);
    traffic = MIXED;
    reorder = 6;
    lose_percent = 2;
    copy_percent = 3;
    unknown_percent = 4;
    ready_percent = '{60, 75, 45};
    stall_random = 1;
    rtx_ready_percent = 30;
    $display("backpressure: random egress ready, stalls, unknown streams, lost and copied messages");
    wait_cycles(6000);
    lose_percent = 0;
    copy_percent = 0;
    unknown_percent = 0;
    $display("backpressure: draining at cycle %0d", cycle);
    for (int round = 0; round < 6; round++) begin
      drain("backpressure");
      wait_cycles(200);
    end
    quiesce("backpressure");
    reg_write(GAP_TIMEOUT, 0);
    merge_order(4);
    check_counters("backpressure");
    $display("backpressure: %0d messages in, %0d out, %0d requests", sent_total[0] + sent_total[1] + sent_total[2],
             egress_total[0] + egress_total[1] + egress_total[2], model.requests.size());
  endtask

  //==========================================================================
  // apb
  //==========================================================================
  // Write GAP_TIMEOUT and read back the value that it then holds
  task automatic write_gap_timeout(bit [31:0] value, ref bit [15:0] timeout);
    $display("apb: GAP_TIMEOUT written with 0x%08h", value);
    if (gap_timeout_refused(value)) begin
      reg_refused(1, GAP_TIMEOUT, value);
    end else begin
      reg_write(GAP_TIMEOUT, value);
      timeout = value[15:0];
    end
    reg_expect(GAP_TIMEOUT, timeout);
  endtask

  // Write GAP_TIMEOUT and check its value at the pins: a one-message gap opened in one stream of every slice is
  // requested once that many cycles have passed since it opened, and not before. The write comes before the gaps
  // open, or 100 cycles after while the timers run.
  task automatic gap_timeout_edge(bit [31:0] value, ref bit [15:0] timeout, input bit running);
    range_t ranges [$];
    bit [31:0] head [6];
    int first_request;
    longint sent;
    bit awaited;

    if (!running)
      write_gap_timeout(value, timeout);

    // Open the gaps
    first_request = model.requests.size();
    @(posedge clk);
    sent = cycle + 1;
    for (int slice = 0; slice < 6; slice++) begin
      int stream = stream_of(slice, 3);
      head[slice] = model.view[stream].next_out;
      lose_message(stream, head[slice]);
      push_message(slice % 3, stream, head[slice] + 1);
    end
    if (running) begin
      wait_cycles(100);
      write_gap_timeout(value, timeout);
    end
    awaited = timeout != 0 && timeout <= 5000;
    if (awaited)
      for (int slice = 0; slice < 6; slice++)
        ranges.push_back('{stream_of(slice, 3), head[slice], 1});
    while (cycle < sent + (awaited ? timeout : 600) + 100)
      wait_cycles(1);

    // Close the gaps that the timers leave open
    if (!awaited)
      for (int slice = 0; slice < 6; slice++)
        push_message(slice % 3, stream_of(slice, 3), head[slice]);
    quiesce("GAP_TIMEOUT edge");
    if (model.requests.size() > first_request)
      $display("apb: GAP_TIMEOUT holds 0x%04h, %0d requests from %0d to %0d cycles after the gaps opened", timeout,
               model.requests.size() - first_request, model.requests[first_request].cycle - sent,
               model.requests[model.requests.size() - 1].cycle - sent);
    else
      $display("apb: GAP_TIMEOUT holds 0x%04h, no request", timeout);
    expect_requests(ranges, first_request, $sformatf("GAP_TIMEOUT 0x%08h", value));
    request_times(first_request, sent + timeout, sent + timeout + 50, $sformatf("GAP_TIMEOUT 0x%08h", value));
    for (int slice = 0; slice < 6; slice++)
      if (model.view[stream_of(slice, 3)].next_out != head[slice] + 2)
        fail($sformatf("apb: GAP_TIMEOUT 0x%08h: stream %0d released up to 0x%08h, expected 0x%08h", value,
                       stream_of(slice, 3), model.view[stream_of(slice, 3)].next_out, head[slice] + 2));
  endtask

  // Write RESTART while a stream holds a stored message behind its missing head. A write that is taken restarts the
  // stream of bits 7:0 at start and discards that message, and a refused one leaves every stream where it was.
  task automatic restart_edge(int stream, bit [31:0] value, bit [31:0] start);
    bit [31:0] head = model.view[stream].next_out;
    int target = restart_refused(value) ? -1 : int'(value[7:0]);

    $display("apb: RESTART written with 0x%08h", value);
    push_message(0, stream, head + 1);
    quiesce("RESTART edge");
    reg_write(RESTART_SEQ, start);
    if (target < 0) begin
      reg_refused(1, RESTART, value);
    end else begin
      model.restart_begin(target, start, cycle);
      reg_write(RESTART, value);
      model.restart_end(target);
    end
    reg_expect(RESTART, 0);

    // Send the missing head, the restarted stream's new number and every other stream's next message
    push_message(1, stream, head);
    if (target >= 0)
      push_message(2, target, start);
    for (int other = 0; other < global_streams; other++)
      if (other != stream && other != target)
        push_message(other % 3, other, model.view[other].next_out);
    quiesce("RESTART edge");
    if (target == stream && model.view[stream].next_out != start + 1)
      fail($sformatf("apb: RESTART 0x%08h: stream %0d released up to 0x%08h, expected a restart at 0x%08h", value, stream,
                     model.view[stream].next_out, start));
    if (target != stream && model.view[stream].next_out != head + 2)
      fail($sformatf("apb: RESTART 0x%08h: stream %0d released up to 0x%08h, expected 0x%08h", value, stream,
                     model.view[stream].next_out, head + 2));
  endtask

  // Add an access to a back-to-back list, with the data written or the data that a read must return
  function automatic void add_access(ref access_t accesses [$], input bit write, input bit [11:0] addr,
                                     input bit [31:0] data, input bit refused = 0);
    access_t access;
    access.write = write;
    access.addr = addr;
    access.data = data;
    access.refused = refused;
    accesses.push_back(access);
  endfunction

  // Issue accesses with no idle cycle between them and check every response
  task automatic apb_back_to_back(access_t accesses [$], string where);
    bit [31:0] rdata;
    bit error;
    bit done;
    int started = back_to_back_started;
    int setups = back_to_back_setups;

    foreach (accesses[index]) begin
      apb_access(accesses[index].write, accesses[index].addr, accesses[index].write ? accesses[index].data : 32'h0,
                 rdata, error, done, index < accesses.size() - 1);
      if (!done)
        fail($sformatf("%s: back-to-back %s of 0x%03h did not complete", where,
                       choose(accesses[index].write, "write", "read"), accesses[index].addr));
      else if (error != accesses[index].refused)
        fail($sformatf("%s: back-to-back %s of 0x%03h %s", where, choose(accesses[index].write, "write", "read"),
                       accesses[index].addr, choose(error, "was refused", "was not refused")));
      else if (!accesses[index].write && rdata != accesses[index].data)
        fail($sformatf("%s: back-to-back read of 0x%03h returned 0x%08h, expected 0x%08h", where, accesses[index].addr,
                       rdata, accesses[index].data));
    end

    // Check that every access after the first began in the cycle after a completion
    if (back_to_back_started - started != accesses.size() - 1 || back_to_back_setups - setups != accesses.size() - 1)
      fail($sformatf("%s: %0d back-to-back accesses started and %0d setup phases seen after a completion, expected %0d",
                     where, back_to_back_started - started, back_to_back_setups - setups, accesses.size() - 1));
  endtask

  task automatic run_apb();
    bit [11:0] counters [$];
    bit [11:0] unmapped [$] = '{12'h01C, 12'h020, 12'h0F0, 12'h0FC, 12'h160, 12'h16C, 12'h200, 12'h800, 12'hFFC};
    bit [31:0] data;
    longint sent_start;
    longint sent_end;
    int stream;
    int drop_stream;
    bit [31:0] drop_seq;
    longint start_cycle;
    longint end_cycle;
    longint drop_sends [$];
    bit [31:0] patterns [4] = '{32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hFFFF_FFFF, 32'h0000_0000};
    bit [31:0] timeout_edges [6] = '{32'h0000_0180, 32'h0001_1170, 32'h8000_0100, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'hA5A5_0000};
    bit [15:0] timeout;

    for (int slice = 0; slice < 6; slice++) begin
      counters.push_back(WINDOW_DROPS + 12'(slice * 16));
      counters.push_back(LATE_DROPS + 12'(slice * 16));
      counters.push_back(DUPLICATES + 12'(slice * 16));
      counters.push_back(RETRANSMITS + 12'(slice * 16));
    end

    // Reset values
    $display("apb: reset values");
    reg_expect(ID, {16'h5E0A, 8'd6, 8'(streams)});
    reg_expect(CTRL, 1);
    reg_expect(GAP_TIMEOUT, 0);
    reg_expect(RESTART_SEQ, 0);
    reg_expect(RESTART, 0);
    reg_expect(UNKNOWN_DROPS, 0);
    reg_expect(REVISION, FUNCTION_REVISION);
    foreach (counters[index])
      reg_expect(counters[index], 0);

    // Byte address bits are ignored
    reg_expect(ID + 1, {16'h5E0A, 8'd6, 8'(streams)});
    reg_expect(REVISION + 2, FUNCTION_REVISION);
    reg_expect(ID + 3, {16'h5E0A, 8'd6, 8'(streams)});
    reg_write(GAP_TIMEOUT + 2, 32'h0000_1234);
    reg_expect(GAP_TIMEOUT, 32'h0000_1234);

    // Read and write registers
    $display("apb: read-write registers");
    reg_write(CTRL, 32'hFFFF_FFFD);
    reg_expect(CTRL, 1);
    reg_write(CTRL, 0);
    reg_expect(CTRL, 0);
    reg_write(CTRL, 2);
    reg_expect(CTRL, 0);
    reg_write(CTRL, 1);
    reg_expect(CTRL, 1);
    reg_write(GAP_TIMEOUT, 32'h0000_ABCD);
    reg_expect(GAP_TIMEOUT, 32'h0000_ABCD);
    reg_write(GAP_TIMEOUT, 0);
    reg_expect(GAP_TIMEOUT, 0);
    foreach (patterns[index]) begin
      reg_write(RESTART_SEQ, patterns[index]);
      reg_expect(RESTART_SEQ, patterns[index]);
    end

    // Back-to-back accesses, each setup phase in the cycle after the previous completion
    $display("apb: back-to-back accesses");
    for (int round = 0; round < 4; round++) begin
      access_t accesses [$];
      bit [31:0] seq_value;
      bit [15:0] timeout_value;

      seq_value = rng.next();
      timeout_value = 16'(rng.next());
      add_access(accesses, 1, RESTART_SEQ, seq_value);
      add_access(accesses, 0, RESTART_SEQ, seq_value);
      add_access(accesses, 1, GAP_TIMEOUT, {16'h0, timeout_value});
      add_access(accesses, 0, ID, {16'h5E0A, 8'd6, 8'(streams)});
      add_access(accesses, 0, GAP_TIMEOUT, {16'h0, timeout_value});
      add_access(accesses, 1, RESTART_SEQ, ~seq_value);
      add_access(accesses, 0, REVISION, FUNCTION_REVISION);
      add_access(accesses, 0, RESTART_SEQ, ~seq_value);
      add_access(accesses, 0, unmapped[round], 0, 1);
      add_access(accesses, 1, ID, 32'hFFFF_FFFF, 1);
      add_access(accesses, 0, CTRL, 1);
      add_access(accesses, 0, RESTART, 0);
      add_access(accesses, 1, GAP_TIMEOUT, 0);
      add_access(accesses, 0, GAP_TIMEOUT, 0);
      add_access(accesses, 1, RESTART_SEQ, 0);
      add_access(accesses, 0, RESTART_SEQ, 0);
      apb_back_to_back(accesses, $sformatf("apb: back-to-back round %0d", round));
    end

    // Require the bound's last cycle to be reached
    if (!near(period_ns, RATED_CLK_NS) || !near(pclk_period_ns, RATED_PCLK_NS)) begin
      $display("apb: back-to-back accesses not held to the completion bound at these clocks");
    end else begin
      if (back_to_back_checked > 0)
        $display("apb: %0d back-to-back accesses held to the bound, pready in cycles %0d to %0d, %0d in cycle %0d",
                 back_to_back_checked, back_to_back_earliest, back_to_back_latest, back_to_back_in_last, READY_LAST);
      if (back_to_back_in_last == 0)
        fail($sformatf("apb: no back-to-back access completed in pclk cycle %0d, %0d held to the completion bound",
                       READY_LAST, back_to_back_checked));
    end

    // Refused accesses change nothing
    $display("apb: refused accesses");
    foreach (unmapped[index]) begin
      reg_refused(0, unmapped[index], 0);
      reg_refused(1, unmapped[index], 32'hFFFF_FFFF);
    end
    reg_refused(1, ID, 32'h0);
    reg_refused(1, UNKNOWN_DROPS, 32'h1234_5678);
    reg_refused(1, REVISION, 32'hFFFF_FFFF);
    reg_refused(1, REVISION, 32'h0000_0001);
    foreach (counters[index])
      reg_refused(1, counters[index], 32'hFFFF_FFFF);
    reg_expect(ID, {16'h5E0A, 8'd6, 8'(streams)});
    reg_expect(CTRL, 1);
    reg_expect(GAP_TIMEOUT, 0);
    reg_expect(RESTART_SEQ, 0);
    reg_expect(UNKNOWN_DROPS, 0);
    reg_expect(REVISION, FUNCTION_REVISION);
    foreach (counters[index])
      reg_expect(counters[index], 0);

    // Bits above the GAP_TIMEOUT field, written before the gaps open and then while the timers run
    timeout = 0;
    foreach (timeout_edges[index])
      gap_timeout_edge(timeout_edges[index], timeout, 0);
    write_gap_timeout(32'h0000_0180, timeout);
    gap_timeout_edge(32'h8000_0100, timeout, 1);
    reg_write(GAP_TIMEOUT, 0);
    reg_expect(GAP_TIMEOUT, 0);

    // A restart of an unknown stream is refused and restarts nothing
    $display("apb: restart commands");
    stream = stream_of(0, 0);
    for (int seq = 0; seq < 4; seq++)
      push_message(seq % 3, stream, seq);
    quiesce("apb restart");
    reg_write(RESTART_SEQ, 32'h100);
    reg_refused(1, RESTART, global_streams);
    reg_refused(1, RESTART, 255);
    reg_refused(1, RESTART, global_streams + 5);
    push_message(0, stream, 4);
    quiesce("apb restart");
    if (model.view[stream].next_out != 5)
      fail("apb: a refused restart changed stream 0");

    // Bits above the RESTART field
    reg_refused(1, RESTART, 32'hFFFF_FF00 | global_streams);
    restart_edge(stream_of(0, 6), 32'h0000_0100 | stream_of(0, 6), 32'h1000);
    restart_edge(stream_of(3, 5), 32'h0000_0100 | stream_of(3, 5), 32'h0000_0400);
    restart_edge(stream_of(5, streams - 1), 32'h8000_0000 | stream_of(5, streams - 1), 32'h7FFF_FFF0);
    restart_edge(stream_of(2, 1), 32'hFFFF_FF00 | stream_of(2, 1), 32'h0100_0000);
    restart_edge(stream_of(1, 2), 32'hFFFF_FFFF, 32'h2000);

    // Counting stops while count_enable is 0
    $display("apb: count_enable");
    drop_stream = stream_of(2, 0);
    reg_write(CTRL, 0);
    for (int index = 0; index < 10; index++)
      push_message(index % 3, drop_stream, 32'h1000 + index);
    for (int index = 0; index < 3; index++)
      push_unknown(index);
    quiesce("count_enable");
    reg_expect(WINDOW_DROPS + 12'(2 * 16), 0);
    reg_expect(UNKNOWN_DROPS, 0);
    reg_write(CTRL, 1);
    for (int index = 0; index < 5; index++)
      push_message(index % 3, drop_stream, 32'h2000 + index);
    push_unknown(0);
    quiesce("count_enable");
    reg_expect(WINDOW_DROPS + 12'(2 * 16), 5);
    reg_expect(UNKNOWN_DROPS, 1);

    // A read while events are counted sees a value between the events before and after the access
    $display("apb: counter read and clear against events");
    drop_seq = 32'h3000;
    fork
      begin
        for (int index = 0; index < 900; index++) begin
          @(posedge clk);
          if (index % 2 == 0) begin
            push_message(0, drop_stream, drop_seq);
            drop_sends.push_back(cycle + 1);
            drop_seq++;
          end
        end
      end
      begin
        wait_cycles(100);
        reg_read(WINDOW_DROPS + 12'(2 * 16), data);
        sent_start = 0;
        sent_end = 0;
        foreach (drop_sends[index]) begin
          if (drop_sends[index] < apb_start_cycle - 20)
            sent_start++;
          if (drop_sends[index] <= apb_end_cycle)
            sent_end++;
        end
        if (data < 5 + sent_start || data > 5 + sent_end)
          fail($sformatf("apb: WINDOW_DROPS_2 read %0d during events, expected %0d to %0d", data, 5 + sent_start, 5 + sent_end));

        // Clear while events arrive; events of the clear's cycle are lost
        wait_cycles(200);
        reg_write(CTRL, 3);
        start_cycle = apb_start_cycle;
        end_cycle = apb_end_cycle;
      end
    join
    quiesce("count_clear");
    reg_read(WINDOW_DROPS + 12'(2 * 16), data);
    sent_start = 0;
    sent_end = 0;
    foreach (drop_sends[index]) begin
      if (drop_sends[index] >= start_cycle - 20)
        sent_start++;
      if (drop_sends[index] > end_cycle)
        sent_end++;
    end
    if (data < sent_end || data > sent_start)
      fail($sformatf("apb: WINDOW_DROPS_2 counted %0d after a clear during events, expected %0d to %0d", data, sent_end, sent_start));
    $display("apb: %0d events counted after the clear, bounds %0d to %0d", data, sent_end, sent_start);
    reg_expect(UNKNOWN_DROPS, 0);
    reg_expect(CTRL, 1);

    // A clear with nothing in flight
    reg_write(CTRL, 3);
    model.clear_counts();
    foreach (counters[index])
      reg_expect(counters[index], 0);
    traffic = WORKLOAD;
    unknown_percent = 3;
    wait_cycles(800);
    unknown_percent = 0;
    drain("apb");
    check_counters("apb");
  endtask

  //==========================================================================
  // reset_core
  //==========================================================================

  // A write that waits across a core reset; returns the register and value written
  task automatic write_across_core_reset(int round, int phase, output bit [11:0] addr, output bit [31:0] value,
                                         output bit exact);
    bit [31:0] unused;
    bit error;
    bit done;
    bit [11:0] targets [3] = '{RESTART_SEQ, GAP_TIMEOUT, CTRL};

    addr = targets[round % 3];
    value = addr == CTRL ? 32'h0 : addr == GAP_TIMEOUT ? 32'(16'h0100 + round) : 32'hC0DE_0000 + round;
    exact = 1;
    fork
      begin
        // Before rst_n falls the write may be performed and then cleared by the reset
        if (phase < 4)
          exact = 0;
        wait_cycles(phase < 0 ? 0 : phase);
        apb_access(1, addr, value, unused, error, done);
        if (!done || error)
          fail($sformatf("reset_core: write of 0x%03h across the core reset did not complete", addr));
      end
      begin
        wait_cycles(phase < 0 ? -phase : 0);
        core_reset("reset_core");
      end
    join
  endtask

  // One access with a minimum-length core reset that starts offset clk cycles after psel rises
  task automatic access_across_core_reset(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input int offset,
                                          output bit [31:0] rdata, output bit error, output bit done,
                                          output realtime ready_time, output realtime start_time,
                                          output realtime leave_time);
    ready_time = 0;
    fork
      begin
        apb_access(write, addr, wdata, rdata, error, done);
        ready_time = apb_ready_time;
      end
      begin
        @(posedge psel);
        repeat (offset)
          @(posedge clk);
        start_time = $realtime;
        core_reset_now();
        model.core_reset();
        reset_producers();

        // Note the edge at which the core leaves reset, 4 cycles after the first edge that samples rst_n high
        repeat (5)
          @(posedge clk);
        leave_time = $realtime;
        check_initial_credits();
        sender_hold = 0;
      end
    join
  endtask

  // Sweep the core reset over every clk cycle of a read or a write, from psel rising until the handshake is idle
  // again. The access is performed either before the reset or after it, and nothing else may be seen.
  task automatic sweep_core_reset(bit write);
    bit [11:0] addr = write ? GAP_TIMEOUT : RESTART_SEQ;
    string kind = write ? "write of GAP_TIMEOUT" : "read of RESTART_SEQ";
    bit [31:0] value;
    bit [31:0] data;
    bit error;
    bit done;
    bit early_ready;
    bit shows_before;
    realtime ready_time;
    realtime start_time;
    realtime leave_time;
    int performed_before = 0;
    int performed_after = 0;
    int ready_early = 0;
    int offset;

    traffic = IDLE;
    for (offset = 0; offset < 100; offset++) begin
      value = write ? 32'h0000_0200 + offset : 32'h5A00_0000 + offset;
      if (!write)
        reg_write(addr, value);
      access_across_core_reset(write, addr, value, offset, data, error, done, ready_time, start_time, leave_time);
      if (!done || error)
        fail($sformatf("reset_core: %s with the core reset %0d cycles after psel did not complete or was refused (done %b, pslverr %b)",
                       kind, offset, done, error));

      // A write's effect shows in the first read after the reset
      if (write)
        reg_read(addr, data);

      // An access performed after the reset raises its acknowledge no earlier than the edge at which the core leaves
      // reset, and the acknowledge then needs two pclk edges to cross. pready within one pclk period of that edge
      // therefore comes from a performance before the reset.
      early_ready = ready_time < leave_time + 10.0;
      shows_before = write ? data == 0 : data == value;
      if (data != value && data != 0)
        fail($sformatf("reset_core: %s with the core reset %0d cycles after psel gave 0x%08h, expected 0x%08h or 0",
                       kind, offset, data, value));
      else if (early_ready && !shows_before)
        fail($sformatf("reset_core: %s with the core reset %0d cycles after psel completed %.1f ns after the core left reset but gave 0x%08h, the value of a performance after the reset",
                       kind, offset, ready_time - leave_time, data));
      performed_before += shows_before;
      performed_after += !shows_before;
      ready_early += early_ready;
      $display("reset_core: %s, core reset %2d cycles after psel, pready %6.1f ns after the core left reset: performed %s",
               kind, offset, ready_time - leave_time, choose(shows_before, "before the reset", "after the reset"));

      // Stop once the reset starts 4 cycles after the handshake has returned to idle: the completing pclk cycle, the
      // request's fall through two clk edges, the acknowledge's fall and its two pclk edges back
      if (start_time >= ready_time + 30.0 + 7 * period_ns)
        break;
    end
    if (offset == 100)
      fail($sformatf("reset_core: the %s sweep did not pass the end of the access", kind));
    $display("reset_core: %s over %0d reset phases: %0d performed before the reset, %0d after, %0d with pready too early for a performance after it",
             kind, offset + 1, performed_before, performed_after, ready_early);
  endtask

  // Move every RW register off its reset value while traffic flows, then reset the core alone with the APB bus idle.
  // Every register must then read its reset value, and a RESTART write without a new RESTART_SEQ must restart its
  // stream at 0.
  task automatic core_reset_values();
    string where = "reset_core: reset values";
    bit [31:0] start = 32'h9E37_79B9;
    bit [15:0] timeout = 16'h8001;
    bit [11:0] addresses [$];
    bit [31:0] values [$];
    bit [31:0] data;
    int restarted [3];

    // Write the RW registers and read them back
    $display("%s: CTRL 0x00000000, GAP_TIMEOUT 0x%04h, RESTART_SEQ 0x%08h written while traffic flows", where, timeout,
             start);
    traffic = WORKLOAD;
    reorder = 4;
    wait_cycles(200);
    reg_write(CTRL, 0);
    reg_write(GAP_TIMEOUT, 32'(timeout));
    reg_write(RESTART_SEQ, start);
    reg_expect(CTRL, 0);
    reg_expect(GAP_TIMEOUT, 32'(timeout));
    reg_expect(RESTART_SEQ, start);

    // Reset the core alone once the handshake is idle, and keep the links quiet after it
    repeat (4)
      @(posedge pclk);
    traffic = IDLE;
    core_reset(where);

    // Read every register
    addresses = '{ID, CTRL, GAP_TIMEOUT, RESTART_SEQ, RESTART, UNKNOWN_DROPS, REVISION};
    values = '{{16'h5E0A, 8'd6, 8'(streams)}, 32'd1, 32'd0, 32'd0, 32'd0, 32'd0, FUNCTION_REVISION};
    for (int slice = 0; slice < 6; slice++)
      for (int counter = 0; counter < 4; counter++) begin
        addresses.push_back(WINDOW_DROPS + 12'(slice * 16 + counter * 4));
        values.push_back(0);
      end
    foreach (addresses[index]) begin
      reg_read(addresses[index], data);
      if (data != values[index])
        fail($sformatf("%s: %s reads 0x%08h after a core reset alone, expected its reset value 0x%08h", where,
                       register_name(addresses[index]), data, values[index]));
    end
    $display("%s: %0d registers read after the core reset", where, addresses.size());

    // Restart a stream of each slice by RESTART alone, one row while the other row takes traffic
    quiesce(where);
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 3; column++) begin
        order_slices[column] = column + 3 * (1 - row);
        restarted[column] = stream_of(column + 3 * row, (column + 3 * row + 1) % streams);
      end
      traffic = ORDER;
      $display("%s: streams %0d %0d %0d restarted at 0 while slices %0d %0d %0d take traffic", where, restarted[0],
               restarted[1], restarted[2], order_slices[0], order_slices[1], order_slices[2]);

      // Move each stream on from where it stands
      foreach (restarted[column]) begin
        int stream = restarted[column];
        for (int offset = 0; offset < 4; offset++)
          push_message(offset % 3, stream, producer_next[stream] + offset);
        producer_next[stream] += 4;
      end
      foreach (restarted[column])
        wait_release(restarted[column], producer_next[restarted[column]] - 1, 2000, where);

      // Restart each without writing RESTART_SEQ
      foreach (restarted[column]) begin
        model.restart_begin(restarted[column], 0, cycle);
        reg_write(RESTART, restarted[column]);
        model.restart_end(restarted[column]);
      end

      // Send a whole window of each from 0
      for (int offset = 0; offset < slots; offset++)
        foreach (restarted[column])
          push_message((offset + column) % 3, restarted[column], offset);
      foreach (restarted[column]) begin
        int stream = restarted[column];
        wait_release(stream, slots - 1, 2000, where);
        if (model.view[stream].next_out != slots)
          fail($sformatf("%s: stream %0d released up to 0x%08h after a restart by RESTART alone, expected 0x%08h", where,
                         stream, model.view[stream].next_out, slots));
        producer_next[stream] = slots;
      end
      traffic = IDLE;
      quiesce(where);
    end
    order_slices = '{0, 1, 2};
  endtask

  task automatic run_reset_core();
    bit [11:0] addr;
    bit [31:0] value;
    bit [31:0] data;
    bit exact;
    int phases [8] = '{-6, 0, 2, 4, 6, 7, 8, 9};

    sweep_core_reset(0);
    sweep_core_reset(1);

    nic_replay = 1;
    for (int round = 0; round < 8; round++) begin
      traffic = WORKLOAD;
      reorder = 4;
      ready_percent = '{80, 90, 70};
      stall_random = 1;
      wait_cycles(300 + 37 * round);
      $display("reset_core: round %0d, write starts %0d cycles after rst_n falls", round, phases[round]);
      write_across_core_reset(round, phases[round], addr, value, exact);

      // The first access after the reset ends
      reg_read(addr, data);
      if (exact && data != value)
        fail($sformatf("reset_core: register 0x%03h reads 0x%08h after a write waiting across the core reset, expected 0x%08h", addr,
                       data, value));
      if (!exact && data != value && data != (addr == CTRL ? 1 : 0))
        fail($sformatf("reset_core: register 0x%03h reads 0x%08h after a write across the core reset", addr, data));
      if (!exact)
        $display("reset_core: a write that may have been performed before the reset left 0x%08h", data);
      if (addr == CTRL)
        reg_write(CTRL, 1);
      if (addr == GAP_TIMEOUT)
        reg_write(GAP_TIMEOUT, 50);
      traffic = WORKLOAD;
      wait_cycles(200);
    end
    core_reset_values();
    drain("reset_core");
    reg_write(GAP_TIMEOUT, 0);
    quiesce("reset_core");
    check_counters("reset_core");
  endtask

  //==========================================================================
  // reset_apb
  //==========================================================================
  task automatic run_reset_apb();
    bit [31:0] prior_seq = 0;
    bit [31:0] prior_timeout = 0;
    bit [31:0] value;
    bit [31:0] data;
    bit [31:0] unused;
    bit [11:0] addr;
    bit error;
    bit done;

    traffic = WORKLOAD;
    reorder = 4;
    ready_percent = '{85, 85, 85};
    nic_replay = 1;
    for (int round = 0; round < 18; round++) begin
      int position = round % 9;
      addr = round < 9 ? RESTART_SEQ : GAP_TIMEOUT;
      value = addr == RESTART_SEQ ? ~prior_seq : {16'h0, ~prior_timeout[15:0]};
      $display("reset_apb: round %0d, APB reset %0d pclk cycles into a write of 0x%03h", round, position, addr);
      fork
        begin
          apb_access(1, addr, value, unused, error, done);
        end
        begin
          @(negedge pclk);
          repeat (position)
            @(posedge pclk);
          apb_reset_pulse();
        end
      join
      if (done && error)
        fail("reset_apb: write refused");

      // The first cycle after the reset ends
      apb_access(0, addr, 0, data, error, done);
      if (!done || error)
        fail("reset_apb: read in the first cycle after the APB reset did not complete");
      if (addr == RESTART_SEQ) begin
        if (data != prior_seq && data != value)
          fail($sformatf("reset_apb: RESTART_SEQ reads 0x%08h, expected 0x%08h or 0x%08h", data, prior_seq, value));
        prior_seq = data;
      end else begin
        if (data[15:0] != prior_timeout[15:0] && data[15:0] != value[15:0])
          fail($sformatf("reset_apb: GAP_TIMEOUT reads 0x%08h, expected 0x%04h or 0x%04h", data, prior_timeout[15:0], value[15:0]));
        prior_timeout = data;
      end
      $display("reset_apb: the write was %s", choose(data == value || data[15:0] == value[15:0] && addr == GAP_TIMEOUT, "performed", "not performed"));

      // Other registers keep their values
      reg_expect(CTRL, 1);
      reg_expect(addr == RESTART_SEQ ? GAP_TIMEOUT : RESTART_SEQ, addr == RESTART_SEQ ? prior_timeout : prior_seq,
                 addr == RESTART_SEQ ? 32'h0000_FFFF : 32'hFFFF_FFFF);
    end

    // Long gap timeouts from the last round do not matter once every stream is complete
    reg_write(GAP_TIMEOUT, 0);
    drain("reset_apb");
    check_counters("reset_apb");
  endtask

  //==========================================================================
  // reset_both
  //==========================================================================
  task automatic run_reset_both();
    bit [31:0] data;
    bit [31:0] unused;
    bit error;
    bit done;
    int saved;

    nic_replay = 1;
    for (int round = 0; round < 3; round++) begin
      traffic = WORKLOAD;
      reorder = 4;
      ready_percent = '{90, 70, 80};
      reg_write(GAP_TIMEOUT, 40);
      reg_write(RESTART_SEQ, 32'h1234_5678);
      wait_cycles(400);
      $display("reset_both: round %0d", round);
      saved = traffic;
      fork
        begin
          apb_access(1, RESTART_SEQ, 32'hFFFF_0000, unused, error, done);
        end
        begin
          @(posedge pclk);
          while (psel !== 1'b1)
            @(posedge pclk);
          repeat (round)
            @(posedge pclk);
          case (round)
            0: begin
              // Together
              fork
                apb_reset_pulse();
                begin
                  traffic = IDLE;
                  core_reset_pulse();
                end
              join
            end
            1: begin
              // APB first, core released last
              fork
                apb_reset_pulse();
                begin
                  #35ns;
                  traffic = IDLE;
                  core_reset_pulse();
                end
              join
            end
            default: begin
              // Core first, APB asserted while the core is in reset
              fork
                begin
                  traffic = IDLE;
                  core_reset_pulse();
                end
                begin
                  #4ns;
                  apb_reset_pulse();
                end
              join
            end
          endcase
        end
      join
      model.core_reset();
      reset_producers();

      // The first access after both resets end; the write in flight was performed once or not at all
      reg_read(RESTART_SEQ, data);
      if (data != 0 && data != 32'hFFFF_0000)
        fail($sformatf("reset_both: RESTART_SEQ reads 0x%08h after both resets", data));
      $display("reset_both: the write in flight was %s", choose(data == 0, "lost or cleared", "performed after the resets"));
      check_initial_credits();
      sender_hold = 0;
      reg_expect(GAP_TIMEOUT, 0);
      reg_expect(CTRL, 1);
      reg_expect(WINDOW_DROPS, 0);
      traffic = saved;
      wait_cycles(300);
    end
    drain("reset_both");
    check_counters("reset_both");
  endtask

  //==========================================================================
  // far_edge
  //==========================================================================
  // One round in every slice at once: a stream holds every slot of its window but the head, the head arrives on
  // link 0 and the message SLOTS ahead of it follows on link 1 after the given spacing. From a spacing of two the
  // slice judges that message in the cycle in which it releases the head, and must accept it into the freed slot.
  // With buffered set, another stream's head on the same bank arrives on link 2 a cycle before the head, so that its
  // release holds the bank when the head is committed and the head is released from the write buffer.
  task automatic far_edge_round(int round, int spacing, bit buffered, ref longint base [6][3]);
    int stream [6];
    int other [6];
    bit [31:0] head [6];
    int met_before [6];
    int buffered_before [6];
    int met;
    int from_buffer;
    string where = $sformatf("far edge, spacing %0d%s", spacing, choose(buffered, ", head from the write buffer", ""));

    $display("far_edge: round %0d, spacing %0d%s", round, spacing, choose(buffered, ", head from the write buffer", ""));

    // Move the heads onto a bank that changes with the round and the slice, then store the rest of each window
    for (int slice = 0; slice < 6; slice++) begin
      int bank = (round + slice) % 4;
      stream[slice] = stream_of(slice, round % streams);
      other[slice] = stream_of(slice, (round + 1) % streams);
      head[slice] = head_to_bank(slice % 3, stream[slice], bank);
      if (buffered)
        void'(head_to_bank(slice % 3, other[slice], bank));
    end
    quiesce(where);
    for (int slice = 0; slice < 6; slice++)
      for (int offset = 1; offset < slots; offset++)
        push_message((slice + offset) % 3, stream[slice], head[slice] + offset);
    quiesce(where);

    // Start a slice every six cycles
    met_before = far_meets;
    buffered_before = far_buffered_meets;
    for (int step = 0; step < 6 * 6 + 6; step++) begin
      @(posedge clk);
      for (int slice = 0; slice < 6; slice++) begin
        int at = step - 6 * slice - 1;
        if (buffered && at == -1)
          push_message(2, other[slice], model.view[other[slice]].next_out);
        if (at == 0)
          push_message(0, stream[slice], head[slice]);
        if (at == spacing)
          push_message(1, stream[slice], head[slice] + slots);
      end
    end
    wait_cycles(1);
    quiesce(where);

    // Expect a drop beyond the window below a spacing of two, and otherwise a release after the rest of the window
    for (int slice = 0; slice < 6; slice++) begin
      bit dropped = spacing < 2;
      bit [31:0] reached = model.view[stream[slice]].next_out;
      longint counted [3] = base[slice];
      if (reached != head[slice] + slots + !dropped)
        fail($sformatf("%s: stream %0d released up to 0x%08h, expected 0x%08h", where, stream[slice], reached,
                       head[slice] + slots + !dropped));
      expect_drops(slice, where, dropped, 0, 0, counted);
      base[slice] = counted;
    end

`ifdef SEQ_TB_PROBES
    // Confirm that a spacing of two met the head's release, with the head from the write buffer when buffered
    met = 0;
    from_buffer = 0;
    for (int slice = 0; slice < 6; slice++) begin
      met += far_meets[slice] - met_before[slice];
      from_buffer += far_buffered_meets[slice] - buffered_before[slice];
      if (far_meets[slice] - met_before[slice] != (spacing == 2))
        fail($sformatf("%s: slice %0d judged the message SLOTS ahead in the head's release %0d times, expected %0d", where,
                       slice, far_meets[slice] - met_before[slice], spacing == 2));
      else if (spacing == 2 && far_buffered_meets[slice] - buffered_before[slice] != buffered)
        fail($sformatf("%s: slice %0d released the head %s the write buffer", where, slice,
                       choose(buffered, "without", "from")));
    end
    $display("far_edge: spacing %0d: judged in the head's release in %0d of 6 slices, %0d with the head from the write buffer",
             spacing, met, from_buffer);
`endif

    // Expect the drop flag to start the gap timer, whose request covers the whole window from the dropped message
    if (spacing < 2) begin
      range_t ranges [$];
      int first_request = model.requests.size();
      for (int slice = 0; slice < 6; slice++)
        ranges.push_back('{stream[slice], head[slice] + slots, slots});
      reg_write(GAP_TIMEOUT, 100);
      wait_cycles(300);
      reg_write(GAP_TIMEOUT, 0);
      quiesce(where);
      expect_requests(ranges, first_request, where);
      for (int slice = 0; slice < 6; slice++)
        if (model.view[stream[slice]].next_out != head[slice] + slots + 1)
          fail($sformatf("%s: stream %0d released up to 0x%08h after the request, expected 0x%08h", where, stream[slice],
                         model.view[stream[slice]].next_out, head[slice] + slots + 1));
    end
  endtask

  task automatic run_far_edge();
    longint base [6][3];

`ifndef SEQ_TB_PROBES
    $display("far_edge: this build does not see inside the slices, so only the outcomes are checked");
`endif
    nic_replay = 1;
    for (int slice = 0; slice < 6; slice++)
      read_drops(slice, base[slice][0], base[slice][1], base[slice][2]);
    for (int round = 0; round < 10; round++)
      far_edge_round(round, round % 5, round >= 5, base);
    check_counters("far_edge");
  endtask

  //==========================================================================
  // reset_powerup
  //==========================================================================
  // Read the registers' reset values after both resets, then check that the counters count
  task automatic check_power_up(string where);
    bit [31:0] id;

    $display("reset_powerup: %s: reading the registers", where);
    reg_read(ID, id);
    if (id != {16'h5E0A, 8'd6, 8'(streams)})
      fail($sformatf("%s: ID reads 0x%08h", where, id));
    reg_expect(CTRL, 1);
    reg_expect(GAP_TIMEOUT, 0);
    reg_expect(RESTART_SEQ, 0);
    reg_expect(RESTART, 0);
    reg_expect(REVISION, FUNCTION_REVISION);

    // Send a duplicate, a drop beyond the window and a late drop to every slice
    for (int slice = 0; slice < 6; slice++) begin
      int stream = stream_of(slice, 1);
      bit [31:0] head = model.view[stream].next_out;
      push_message(slice % 3, stream, head + 1);
      push_message(slice % 3, stream, head + 1);
      push_message(slice % 3, stream, head + slots);
    end
    quiesce(where);
    for (int slice = 0; slice < 6; slice++) begin
      int stream = stream_of(slice, 1);
      push_message(slice % 3, stream, model.view[stream].next_out);
    end
    quiesce(where);
    for (int slice = 0; slice < 6; slice++) begin
      int stream = stream_of(slice, 1);
      push_message(slice % 3, stream, model.view[stream].next_out - 1);
    end
    quiesce(where);
    check_counters(where);
  endtask

  // Assert both resets, the core's first so that its logic is in reset as it is at power-up, then force the state
  // of a power-up and release the resets after their minimum lengths from that point. With apb_first, presetn rises
  // first and rst_n is held for its minimum length after it.
  task automatic power_up_round(bit [11:0] addr, bit [31:0] value, bit apb_first);
    string where = $sformatf("%s, %s released first", choose(design_unknown, "state unknown",
                             $sformatf("a write of 0x%08h to 0x%03h held", value, addr)), choose(apb_first, "presetn", "rst_n"));
    longint unreleased = 64'h1 << 40;

    $display("reset_powerup: %s", where);
    traffic = IDLE;
    @(posedge clk);
    rst_n <= 0;
    sender_hold = 1;
    @(posedge clk);
    first_low = cycle + 1;
    quiet_from = first_low + 6;
    quiet_to = unreleased;
    protocol_off_to = unreleased;
    wait_cycles(6);

    @(posedge pclk);
    presetn <= 0;
    pfirst_low = pcycle + 2;
    pfirst_high = unreleased;
`ifdef SEQ_TB_PROBES
    if (!design_unknown) begin
      power_up_addr = addr;
      power_up_value = value;
    end
    hold_power_up_state(0);
`endif
    fork
      begin
        repeat (4)
          @(posedge pclk);
        presetn <= 1;
        pfirst_high = pcycle + 2;
      end
      begin
        if (apb_first) begin
          @(posedge pclk);
          while (presetn !== 1'b1)
            @(posedge pclk);
        end
        repeat (8)
          @(posedge clk);
        rst_n <= 1;
        first_high = cycle + 2;
        quiet_to = first_high + 3;
        protocol_off_to = first_high + 4;
      end
    join
    model.core_reset();
    reset_producers();

    // Wait until both domains are out of reset before the first access
    repeat (3)
      @(posedge pclk);
    check_initial_credits();
    sender_hold = 0;
    check_power_up(where);
  endtask

  task automatic run_reset_powerup();
    bit [11:0] addresses [3] = '{CTRL, GAP_TIMEOUT, RESTART_SEQ};
    bit [31:0] values [3] = '{32'h0, 32'h0000_0123, 32'hC0DE_0001};

    if (design_unknown)
      $display("reset_powerup: the design started unknown, and the forced state is unknown too");
    check_power_up(choose(design_unknown, "power-up, state unknown, rst_n released first",
                          "power-up, a write of 0x00000000 to 0x004 held, rst_n released first"));
    nic_replay = 1;
    for (int round = 1; round < 6; round++) begin
      traffic = WORKLOAD;
      reorder = 4;
      wait_cycles(300);
      power_up_round(addresses[round % 3], values[round % 3], round >= 3);
    end
    drain("reset_powerup");
    check_counters("reset_powerup");
    if (design_unknown)
      $display("reset_powerup: the access strobe was unknown in %0d cycles after the core left reset", perform_unknown);
  endtask

  //==========================================================================
  // Run
  //==========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    rng = new(seed);

    // Dynamic arrays of queues, because the simulator mishandles queue methods on fixed arrays indexed by a variable
    link_queue = new[3];
    credit_pulses = new[3];
    order_pulses = new[3];
    slice_plan = new[3];
    producer_pool = new[256];
    pclk_phase_ns = 0.1 + (seed * 3.7) - 10.0 * $floor((seed * 3.7) / 10.0);
    foreach (ing_valid[link]) begin
      ing_valid[link] = 0;
      ing_data[link] = 0;
      egr_ready[link] = 1;
    end
    $display("run %s: seed %0d, clk %.3f ns, pclk 10 ns from %.2f ns", test_name, seed, period_ns, pclk_phase_ns);

`ifdef SEQ_TB_PROBES
    // The four-state simulator starts every flop unknown, and the power-up forces of later rounds then hold X too
    design_unknown = $isunknown(dut.u_apb.req);
    if (design_unknown) begin
      power_up_high = 1'bx;
      power_up_low = 1'bx;
      power_up_addr = 'x;
      power_up_value = 'x;
    end

    // Power up with a write of 0 to CTRL held in the APB front end
    if (test_name == "reset_powerup" && !design_unknown) begin
      power_up_addr = CTRL;
      power_up_value = 0;
      hold_power_up_state(1);
    end
`endif
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_phase_ns);
        forever #5.0 pclk = ~pclk;
      end
    join_none
  end

  initial begin
    bit [31:0] id;
    bit [31:0] unused;
    bit error;
    bit done;

    // Both resets at their minimum length
    fork
      begin
        repeat (8)
          @(posedge clk);
        rst_n <= 1;
        first_high = cycle + 2;
        quiet_from = 7;
        quiet_to = first_high + 3;
        monitor_from = first_high + 4;
        protocol_off_to = first_high + 4;
      end
      begin
        repeat (4)
          @(posedge pclk);
        presetn <= 1;
        pfirst_high = pcycle + 2;
      end
    join

    // Keep the power-up run from any access until both domains are out of reset
    if (test_name == "reset_powerup")
      repeat (3)
        @(posedge pclk);

    // The first access after the reset reads the sizes
    apb_access(0, ID, 0, id, error, done);
    if (!done || error || id[31:8] != 24'h5E0A06 || !(id[7:0] inside {8'd8, 8'd16, 8'd32})) begin
      fail($sformatf("ID reads 0x%08h", id));
      $display("BENCH FAIL: no usable ID register");
      $finish;
    end
    streams = id[7:0];
    slots = 256 / streams;
    global_streams = 6 * streams;
    model = new(streams, seed);
    $display("run %s: STREAMS %0d, SLOTS %0d", test_name, streams, slots);
    check_initial_credits();
    reset_producers();
    sender_hold = 0;

    case (test_name)
      "workload": run_workload();
      "pairs": run_pairs();
      "latency": run_latency();
      "window": run_window();
      "gaps": run_gaps();
      "restart": run_restart();
      "backpressure": run_backpressure();
      "apb": run_apb();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      "far_edge": run_far_edge();
      "reset_powerup": run_reset_powerup();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase

    $display("run %s: %0d messages in, %0d out, %0d cycles", test_name, sent_total[0] + sent_total[1] + sent_total[2],
             egress_total[0] + egress_total[1] + egress_total[2], cycle);

    // Report the APB completion bound
    if (!near(period_ns, RATED_CLK_NS) || !near(pclk_period_ns, RATED_PCLK_NS))
      $display("run %s: APB completion bound not checked, clk %.3f ns and pclk %.3f ns are not both rated", test_name,
               period_ns, pclk_period_ns);
    else if (ready_checked == 0)
      fail($sformatf("no APB access was held to the completion bound, %0d exempt", ready_exempt));
    else
      $display("run %s: %0d APB accesses held to the completion bound, pready in cycles %0d to %0d, %0d exempt for a reset",
               test_name, ready_checked, ready_earliest, ready_latest, ready_exempt);

    if (errors + model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors + model.errors);
    end
    $finish;
  end

endmodule
