// Sequencer reference model

package seq_model_pkg;

  // Outcome classes of one message copy, as a mask of the classes still possible
  localparam bit [4:0] ACCEPT = 5'b00001;
  localparam bit [4:0] WINDOW = 5'b00010;
  localparam bit [4:0] LATE = 5'b00100;
  localparam bit [4:0] DUPLICATE = 5'b01000;
  localparam bit [4:0] LOST = 5'b10000;

  // Slot states
  localparam byte EMPTY = 0;
  localparam byte STORED = 1;
  localparam byte MAYBE = 2;

  localparam bit [31:0] HALF = 32'h8000_0000;

  // Random numbers that every simulator repeats
  class seq_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = (seed + 1) * 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      return limit <= 1 ? 0 : int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  function automatic longint unsigned mix(longint unsigned value);
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  // Message of a stream; copies of one message carry the same bits
  function automatic bit [255:0] make_message(int stream, bit [31:0] seq, int generation, int salt);
    bit [255:0] data = 0;
    longint unsigned key;

    key = {16'(salt), 16'(generation), 32'(stream)} ^ {32'(seq), 32'h5EC0_0000};
    for (int word = 0; word < 4; word++)
      data[word*64 +: 64] = mix(key + 64'(word) * 64'h9E37_79B9_7F4A_7C15);
    data[31:0] = seq;
    data[39:32] = 8'(stream);
    return data;
  endfunction

  // One message as it crossed the ingress pins
  typedef struct {
    int stream;
    bit [31:0] seq;
    bit [255:0] data;
    longint sent;
    int link;
    bit [4:0] mask;
  } copy_t;

  // One release seen at the egress pins
  typedef struct {
    int stream;
    bit [31:0] seq;
    longint cycle;
    int cand[$];
  } delivery_t;

  // One retransmit request seen at the pins
  typedef struct {
    int stream;
    bit [31:0] first;
    int count;
    longint cycle;
  } request_t;

  class seq_slot;
    byte state = 0;
    int cand[$];
  endclass

  // What the bench knows of one stream's window
  class seq_view;
    bit [31:0] next_out = 0;
    seq_slot slot[bit [31:0]];
    bit drop_seen = 0;
    bit drop_maybe = 0;
    bit [31:0] drop_high = 0;

    function new(bit [31:0] start);
      next_out = start;
    endfunction

    function byte state_of(bit [31:0] seq);
      return slot.exists(seq) ? slot[seq].state : EMPTY;
    endfunction

    // Highest expected number that a release may have reached
    function bit [31:0] reach();
      bit [31:0] seq = next_out;
      while (slot.exists(seq))
        seq++;
      return seq;
    endfunction
  endclass

  class seq_model;
    int streams = 0;
    int slots = 0;
    int global_streams = 0;
    int salt = 0;

    copy_t copies[$];
    delivery_t deliveries[$];
    request_t requests[$];
    int epoch_copy = 0;
    int epoch_delivery = 0;
    int epoch_request = 0;
    longint unknown_count = 0;

    seq_view view[];
    seq_view old[];
    bit dual[];
    int generation[];

    int errors = 0;
    int shown = 0;
    longint delivered_total = 0;
    longint last_sent = 0;
    longint last_request [6] = '{-1, -1, -1, -1, -1, -1};

    function new(int streams_per_slice, int run_salt);
      streams = streams_per_slice;
      slots = 256 / streams;
      global_streams = 6 * streams;
      salt = run_salt;
      view = new[global_streams];
      old = new[global_streams];
      dual = new[global_streams];
      generation = new[global_streams];
      foreach (view[stream]) begin
        view[stream] = new(0);
        old[stream] = null;
        dual[stream] = 0;
        generation[stream] = 0;
      end
    endfunction

    function void fail(string text);
      errors++;
      if (shown < 40) begin
        shown++;
        $display("ERROR: %s", text);
      end
    endfunction

    function int slice_of(int stream);
      return stream / streams;
    endfunction

    function bit [255:0] message(int stream, bit [31:0] seq);
      return make_message(stream, seq, generation[stream], salt);
    endfunction

    // Judge a copy against one view, as the slice would with any expected number the view allows
    function bit [4:0] judge_view(seq_view target, bit [31:0] seq);
      bit [31:0] low = target.next_out;
      bit [31:0] high;
      bit [31:0] from_low = seq - low;
      bit [31:0] from_high;
      byte state;
      bit [4:0] mask = 0;

      if (from_low >= HALF)
        return LATE;
      high = target.reach();
      from_high = seq - high;
      state = target.state_of(seq);

      // Stored or maybe stored, and maybe already released
      if (from_low < high - low) begin
        if (state == STORED)
          return DUPLICATE | LATE;
        mask = DUPLICATE | LATE | ACCEPT;
        if (from_low >= slots)
          mask |= WINDOW;
        return mask;
      end

      // Not released; the offset lies between from_high and from_low
      if (from_high < slots) begin
        if (state == STORED)
          mask |= DUPLICATE;
        else if (state == MAYBE)
          mask |= DUPLICATE | ACCEPT;
        else
          mask |= ACCEPT;
      end
      if (from_low >= slots)
        mask |= WINDOW;
      return mask;
    endfunction

    // Record what a copy did to a view
    function void apply_view(seq_view target, int index, bit [4:0] mask, bit certain);
      bit [31:0] seq = copies[index].seq;
      seq_slot entry;

      if (mask & ACCEPT) begin
        if (!target.slot.exists(seq)) begin
          entry = new;
          entry.state = MAYBE;
          target.slot[seq] = entry;
        end
        entry = target.slot[seq];
        entry.cand.push_back(index);

        // At least one copy is in the slot once a copy could only be accepted or a duplicate
        if (certain && (mask & (WINDOW | LATE | LOST)) == 0)
          entry.state = STORED;
      end

      if (mask & WINDOW) begin
        if (mask == WINDOW && certain) begin
          if (!target.drop_seen || seq - target.drop_high < HALF)
            target.drop_high = seq;
          target.drop_seen = 1;
        end else begin
          target.drop_maybe = 1;
        end
      end
    endfunction

    // A copy crosses the ingress pins
    function bit [4:0] judge(int stream, bit [255:0] data, longint cycle, int link);
      copy_t copy;
      bit [4:0] mask;
      bit [4:0] old_mask;
      int index;

      copy.stream = stream;
      copy.seq = data[31:0];
      copy.data = data;
      copy.sent = cycle;
      copy.link = link;

      if (stream >= global_streams) begin
        unknown_count++;
        copy.mask = 0;
        copies.push_back(copy);
        return 0;
      end

      // Once a message of the restarted stream has left, the restart has taken effect and every later copy meets it
      mask = judge_view(view[stream], copy.seq);
      if (dual[stream] && old[stream] != null) begin
        // Judged before the restart in the old view, where an accepted copy may be discarded
        old_mask = judge_view(old[stream], copy.seq);
        if (old_mask & ACCEPT)
          old_mask |= LOST;
        copy.mask = mask | old_mask;
        copies.push_back(copy);
        index = copies.size() - 1;
        apply_view(old[stream], index, old_mask, 0);
        apply_view(view[stream], index, mask, 0);
      end else begin
        copy.mask = mask;
        copies.push_back(copy);
        index = copies.size() - 1;
        apply_view(view[stream], index, mask, 1);
      end
      return copy.mask;
    endfunction

    // Release from one view if the message fits it
    function bit deliver_view(seq_view target, int stream, bit [255:0] data, longint cycle, bit report);
      bit [31:0] seq = data[31:0];
      delivery_t delivery;
      seq_slot entry;

      if (seq != target.next_out) begin
        if (report)
          fail($sformatf("stream %0d: egress seq 0x%08h at cycle %0d, expected 0x%08h", stream, seq, cycle, target.next_out));
        return 0;
      end
      if (!target.slot.exists(seq)) begin
        if (report)
          fail($sformatf("stream %0d: seq 0x%08h left at cycle %0d but no copy of it can have been accepted", stream, seq, cycle));
        return 0;
      end
      entry = target.slot[seq];
      foreach (entry.cand[position])
        if (copies[entry.cand[position]].data == data)
          delivery.cand.push_back(entry.cand[position]);
      if (delivery.cand.size() == 0) begin
        if (report)
          fail($sformatf("stream %0d: seq 0x%08h left at cycle %0d with a payload that no accepted copy carried", stream, seq, cycle));
        return 0;
      end

      // Candidates that do not match were not accepted
      foreach (entry.cand[position])
        if (copies[entry.cand[position]].data != data)
          copies[entry.cand[position]].mask &= ~ACCEPT;

      last_sent = copies[delivery.cand[0]].sent;
      foreach (delivery.cand[position])
        if (copies[delivery.cand[position]].sent < last_sent)
          last_sent = copies[delivery.cand[position]].sent;
      delivery.stream = stream;
      delivery.seq = seq;
      delivery.cycle = cycle;
      deliveries.push_back(delivery);
      target.slot.delete(seq);
      target.next_out++;

      // Releasing the highest number dropped beyond the window clears the drop flag
      if (target.drop_seen && seq == target.drop_high)
        target.drop_seen = 0;
      delivered_total++;
      return 1;
    endfunction

    // A message moves on egress link
    function void egress(int link, bit [255:0] data, longint cycle);
      int stream = data[39:32];

      if (stream >= global_streams) begin
        fail($sformatf("egress link %0d: unknown stream %0d left at cycle %0d", link, stream, cycle));
        return;
      end
      if (slice_of(stream) % 3 != link) begin
        fail($sformatf("egress link %0d: stream %0d of slice %0d left on the wrong link at cycle %0d", link, stream, slice_of(stream), cycle));
        return;
      end
      if (old[stream] != null) begin
        if (deliver_view(old[stream], stream, data, cycle, 0))
          return;
        if (deliver_view(view[stream], stream, data, cycle, 0)) begin
          old[stream] = null;
          return;
        end
        fail($sformatf("stream %0d: seq 0x%08h at cycle %0d fits neither the stream before its restart (next 0x%08h) nor after it (next 0x%08h)",
                       stream, data[31:0], cycle, old[stream].next_out, view[stream].next_out));
        return;
      end
      void'(deliver_view(view[stream], stream, data, cycle, 1));
    endfunction

    // Drop a maybe slot at the head; nothing is stored there once the block is idle
    function void settle_view(seq_view target, int stream);
      seq_slot entry;

      if (!target.slot.exists(target.next_out))
        return;
      entry = target.slot[target.next_out];
      if (entry.state == STORED) begin
        fail($sformatf("stream %0d: seq 0x%08h is stored at the head but did not leave", stream, target.next_out));
        return;
      end
      foreach (entry.cand[position])
        copies[entry.cand[position]].mask &= ~ACCEPT;
      target.slot.delete(target.next_out);
    endfunction

    // The block is idle with every egress link ready
    function void settle();
      foreach (view[stream]) begin
        if (dual[stream])
          continue;
        old[stream] = null;
        settle_view(view[stream], stream);
      end
    endfunction

    // Maybe slots in a requested range were empty; no copy of the stream may be in flight
    function void settle_range(int stream, bit [31:0] first, int count);
      seq_view target = view[stream];
      seq_slot entry;
      bit [31:0] seq;

      for (int offset = 0; offset < count; offset++) begin
        seq = first + offset;
        if (!target.slot.exists(seq))
          continue;
        entry = target.slot[seq];
        if (entry.state == STORED) begin
          fail($sformatf("stream %0d: request covers stored seq 0x%08h", stream, seq));
          continue;
        end
        foreach (entry.cand[position])
          copies[entry.cand[position]].mask &= ~ACCEPT;
        target.slot.delete(seq);
      end
    endfunction

    // The request that the block must send next for a stream, when it is certain
    function bit expected_request(int stream, output bit [31:0] first, output int count, output bit certain);
      seq_view target = view[stream];
      byte state;

      first = target.next_out;
      count = 0;
      certain = 1;
      state = target.state_of(first);
      if (state != EMPTY) begin
        certain = state == STORED;
        return 0;
      end
      for (int offset = 1; offset < slots; offset++) begin
        state = target.state_of(first + offset);
        if (state == MAYBE)
          certain = 0;
        if (state == STORED) begin
          count = offset;
          return 1;
        end
      end
      if (target.drop_maybe)
        certain = 0;
      if (target.drop_seen && target.drop_high - first < HALF) begin
        count = slots;
        return 1;
      end
      return 0;
    endfunction

    // A request crosses the retransmit pins
    function void request(bit [63:0] word, longint cycle);
      request_t entry;
      seq_view target;
      bit [31:0] high;

      entry.stream = word[39:32];
      entry.first = word[31:0];
      entry.count = word[47:40];
      entry.cycle = cycle;
      if (word[63:48] != 0)
        fail($sformatf("retransmit word 0x%016h at cycle %0d: bits 63:48 are not zero", word, cycle));
      if (entry.stream >= global_streams) begin
        fail($sformatf("retransmit word 0x%016h at cycle %0d: unknown stream", word, cycle));
        return;
      end
      if (entry.count < 1 || entry.count > slots)
        fail($sformatf("retransmit word 0x%016h at cycle %0d: count %0d outside 1 to %0d", word, cycle, entry.count, slots));

      // The first missing number is an expected number the stream can have held
      target = view[entry.stream];
      high = target.reach();
      if (entry.first - high < HALF && entry.first != high && old[entry.stream] == null && !dual[entry.stream])
        fail($sformatf("stream %0d: request for 0x%08h at cycle %0d is ahead of every expected number it can have had (0x%08h)",
                       entry.stream, entry.first, cycle, high));
      // Slots the request calls empty were not filled before the slice could have computed it, which is after the
      // slice's previous request reached the pins, less a margin for the range search and the output stage
      if (old[entry.stream] == null && !dual[entry.stream] && last_request[slice_of(entry.stream)] >= 0)
        for (int offset = 0; offset < entry.count && offset < slots; offset++) begin
          bit [31:0] seq = entry.first + offset;
          if (target.state_of(seq) == STORED)
            foreach (target.slot[seq].cand[position])
              if (copies[target.slot[seq].cand[position]].sent + 64 < last_request[slice_of(entry.stream)]) begin
                fail($sformatf("stream %0d: request at cycle %0d for 0x%08h count %0d covers seq 0x%08h, stored since cycle %0d",
                               entry.stream, cycle, entry.first, entry.count, seq, copies[target.slot[seq].cand[position]].sent));
                break;
              end
        end
      last_request[slice_of(entry.stream)] = cycle;
      requests.push_back(entry);
    endfunction

    // The restart command of a stream is on its way; copies sent from the cycle 'since' on may meet it
    function void restart_begin(int stream, bit [31:0] start, longint since);
      seq_view previous = view[stream];

      // Anything not yet out may be discarded
      foreach (previous.slot[seq]) begin
        seq_slot entry = previous.slot[seq];
        entry.state = MAYBE;
        foreach (entry.cand[position])
          copies[entry.cand[position]].mask |= LOST;
      end

      old[stream] = previous;
      view[stream] = new(start);
      dual[stream] = 1;
      generation[stream]++;

      // Copies still in flight may be judged after the restart
      for (int index = copies.size() - 1; index >= epoch_copy; index--) begin
        if (copies[index].sent < since)
          break;
      end
      foreach (copies[index]) begin
        bit [4:0] mask;
        if (index < epoch_copy || copies[index].stream != stream || copies[index].sent < since)
          continue;
        mask = judge_view(view[stream], copies[index].seq);
        copies[index].mask |= mask;
        apply_view(view[stream], index, mask, 0);
      end
    endfunction

    // The restart access has completed
    function void restart_end(int stream);
      dual[stream] = 0;
    endfunction

    // The core leaves reset: every stream expects 0 and the counters are clear
    function void core_reset();
      foreach (view[stream]) begin
        view[stream] = new(0);
        old[stream] = null;
        dual[stream] = 0;
        generation[stream]++;
      end
      clear_counts();
    endfunction

    // The counters are cleared while the block is idle
    function void clear_counts();
      epoch_copy = copies.size();
      epoch_delivery = deliveries.size();
      epoch_request = requests.size();
      unknown_count = 0;
    endfunction

    // Copies of one slice that no counter holds, as masks over window, late, duplicate and uncounted
    function void drop_units(int slice, ref bit [3:0] units[$]);
      bit handled[int];
      bit [4:0] mask;
      int members[$];

      // Releases: exactly one candidate was accepted
      for (int index = epoch_delivery; index < deliveries.size(); index++) begin
        if (slice_of(deliveries[index].stream) != slice)
          continue;
        members.delete();
        foreach (deliveries[index].cand[position])
          if (deliveries[index].cand[position] >= epoch_copy)
            members.push_back(deliveries[index].cand[position]);
        foreach (members[position])
          handled[members[position]] = 1;
        if (members.size() != deliveries[index].cand.size())
          continue;
        group_units(members, units);
      end

      // Stored slots still hold one accepted candidate
      for (int stream = slice * streams; stream < (slice + 1) * streams; stream++)
        foreach (view[stream].slot[seq]) begin
          seq_slot entry = view[stream].slot[seq];
          members.delete();
          foreach (entry.cand[position])
            if (entry.cand[position] >= epoch_copy)
              members.push_back(entry.cand[position]);
          foreach (members[position])
            handled[members[position]] = 1;
          if (entry.state == STORED && members.size() == entry.cand.size())
            group_units(members, units);
          else
            foreach (members[position])
              units.push_back(copies[members[position]].mask[4:1] | 4'b1000);
        end

      // Every other copy was dropped or discarded
      for (int index = epoch_copy; index < copies.size(); index++) begin
        if (copies[index].stream >= global_streams || slice_of(copies[index].stream) != slice || handled.exists(index))
          continue;
        mask = copies[index].mask & ~ACCEPT;
        if (mask == 0)
          fail($sformatf("stream %0d: seq 0x%08h sent at cycle %0d on link %0d was accepted but never left the block",
                         copies[index].stream, copies[index].seq, copies[index].sent, copies[index].link));
        else
          units.push_back(mask[4:1]);
      end
    endfunction

    // A group of candidates of which one was accepted
    function void group_units(ref int members[$], ref bit [3:0] units[$]);
      int definite[$];
      bit [4:0] joined = 0;

      foreach (members[position])
        if (copies[members[position]].mask == ACCEPT)
          definite.push_back(members[position]);
      if (definite.size() > 1)
        fail($sformatf("stream %0d: seq 0x%08h has %0d copies that can only have been accepted",
                       copies[members[0]].stream, copies[members[0]].seq, definite.size()));
      if (definite.size() == 1) begin
        foreach (members[position])
          if (members[position] != definite[0])
            units.push_back(copies[members[position]].mask[4:1]);
        return;
      end
      foreach (members[position])
        joined |= copies[members[position]].mask & ~ACCEPT;
      for (int extra = 1; extra < members.size(); extra++)
        units.push_back(joined[4:1]);
    endfunction

    // Compare one slice's drop counters with every assignment of copies to outcomes
    function bit check_drops(int slice, longint window_drops, longint late_drops, longint duplicates, string where);
      bit [3:0] units[$];
      longint capacity[4];
      longint need;
      longint room;
      longint lowest[3];
      longint highest[3];
      bit good = 1;

      drop_units(slice, units);
      capacity[0] = window_drops;
      capacity[1] = late_drops;
      capacity[2] = duplicates;
      capacity[3] = units.size() - window_drops - late_drops - duplicates;
      if (capacity[3] < 0)
        good = 0;

      // Hall's condition over the classes
      for (int classes = 1; classes < 16; classes++) begin
        need = 0;
        room = 0;
        foreach (units[position])
          if (units[position] != 0 && (units[position] & ~4'(classes)) == 0)
            need++;
        for (int bit_index = 0; bit_index < 4; bit_index++)
          if (classes[bit_index])
            room += capacity[bit_index];
        if (need > room)
          good = 0;
      end

      if (!good) begin
        foreach (lowest[kind]) begin
          lowest[kind] = 0;
          highest[kind] = 0;
          foreach (units[position]) begin
            if (units[position] == 4'(1 << kind))
              lowest[kind]++;
            if (units[position][kind])
              highest[kind]++;
          end
        end
        fail($sformatf("%s: slice %0d counts window %0d late %0d duplicate %0d; the copies allow window %0d..%0d late %0d..%0d duplicate %0d..%0d of %0d drops",
                       where, slice, window_drops, late_drops, duplicates, lowest[0], highest[0], lowest[1], highest[1],
                       lowest[2], highest[2], units.size()));
      end
      return good;
    endfunction

    // Cycle from which one slice has surely held a message at a stream head, or -1
    function longint head_held_since(int slice);
      longint since = -1;
      longint accepted;
      seq_slot entry;
      for (int stream = slice * streams; stream < (slice + 1) * streams; stream++) begin
        if (view[stream].state_of(view[stream].next_out) != STORED || dual[stream] || old[stream] != null)
          continue;
        entry = view[stream].slot[view[stream].next_out];
        accepted = 0;
        foreach (entry.cand[position])
          if (copies[entry.cand[position]].sent > accepted)
            accepted = copies[entry.cand[position]].sent;
        if (since < 0 || accepted < since)
          since = accepted;
      end
      return since;
    endfunction

    // Age of the oldest message that one slice holds at a stream head, or -1
    function longint oldest_head(int slice, longint cycle);
      longint oldest = -1;
      seq_slot entry;
      for (int stream = slice * streams; stream < (slice + 1) * streams; stream++) begin
        if (view[stream].state_of(view[stream].next_out) != STORED || dual[stream] || old[stream] != null)
          continue;
        entry = view[stream].slot[view[stream].next_out];
        foreach (entry.cand[position])
          if (cycle - copies[entry.cand[position]].sent > oldest)
            oldest = cycle - copies[entry.cand[position]].sent;
      end
      return oldest;
    endfunction

    // Requests sent by one slice since the counters were cleared
    function longint requests_of(int slice);
      longint count = 0;
      for (int index = epoch_request; index < requests.size(); index++)
        if (slice_of(requests[index].stream) == slice)
          count++;
      return count;
    endfunction
  endclass

endpackage
