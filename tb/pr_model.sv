package pr_model_pkg;

  // SIZES
  localparam int BANKS = 8;
  localparam int SLOTS = 8;
  localparam int LAYERS = 8;
  localparam int INDEX_WORDS = 256;
  localparam int CLOSE_DELAY_MAX = 96;
  localparam int CLOSE_DELAY_RESET = 64;

  // PIPELINE TIMING
  // Edges after the edge that samples a hit: its roads are in the slot queue
  // after QUEUE_EDGE and can leave the bank merge at QUEUE_EDGE + 1.
  localparam int LATENCY = 13;
  localparam int QUEUE_EDGE = 8;
  localparam int CLOSE_TO_WORD = 20;

  // AXI RESPONSES
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // REGISTER ADDRESSES
  localparam logic [18:0] ADDR_CTRL = 19'h00000;
  localparam logic [18:0] ADDR_STATUS = 19'h00004;
  localparam logic [18:0] ADDR_CLOSE_DELAY = 19'h00008;
  localparam logic [18:0] ADDR_EVENT = 19'h0000C;
  localparam logic [18:0] ADDR_FORCED_CLOSES = 19'h00010;   // read-only, always 0

  function automatic logic [18:0] addr_window_base(int layer);
    return 19'h00040 + 19'(4 * layer);
  endfunction

  function automatic logic [18:0] addr_quorum(int bank);
    return 19'h01000 + 19'(32'h100 * bank);
  endfunction

  function automatic logic [18:0] addr_parity_errors(int bank);
    return 19'h01004 + 19'(32'h100 * bank);
  endfunction

  function automatic logic [18:0] addr_index(int bank, int layer, int word, int lane);
    return 19'h40000 + 19'(32'h8000 * bank + 32'h1000 * layer + 32'h10 * word + 4 * lane);
  endfunction

  // WORD FORMATS
  function automatic logic [15:0] index_field(logic [7:0] mask, logic [6:0] word);
    return {^{mask, word}, mask, word};
  endfunction

  function automatic logic [15:0] bad_field(logic [7:0] mask, logic [6:0] word);
    return {~^{mask, word}, mask, word};
  endfunction

  function automatic int pattern_id(int bank, int slot, int word, int pattern);
    return (bank << 13) | (slot << 10) | (word << 3) | pattern;
  endfunction

  function automatic string pattern_name(int id);
    return $sformatf("bank %0d slot %0d word %0d pattern %0d",
                     (id >> 13) & 7, (id >> 10) & 7, (id >> 3) & 127, id & 7);
  endfunction

  function automatic int count_ones(logic [7:0] value);
    int total = 0;
    for (int i = 0; i < 8; i++) total += int'(value[i]);
    return total;
  endfunction

  function automatic int saturate16(int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  // EVENT RECORD
  class pr_event;
    int number;                    // count since core reset, not wrapped
    int end_edge;
    int delay;
    bit closed;
    int close_edge;
    int fired[int];                // pattern ID to the edge of the hit that fired it
    bit sent[int];
    int sent_count;
    int drop_min;
    int drop_max;

    function new(int number);
      this.number = number;
      end_edge = 0;
      delay = 0;
      closed = 0;
      close_edge = 0;
      sent_count = 0;
      drop_min = 0;
      drop_max = 0;
    endfunction
  endclass

  // One road as it would drain through its bank if no other bank competed.
  typedef struct {
    int event_number;
    int ready_edge;
  } pending_road;

  // REFERENCE MODEL
  class pr_model;

    // Registers
    bit run;
    int close_delay;
    int window_base[LAYERS];
    int quorum[BANKS];             // as written and read back
    int parity_errors[BANKS];

    // Input stage
    bit at_boundary;               // the hit pins are between events
    bit accepting;                 // run as taken up at the last boundary
    int delay_in_use;

    // Quorum in use, taken from QUORUM by the first kept hit of each event
    int quorum_in_use[BANKS];
    bit event_started;

    // Index and load staging
    logic [127:0] index[BANKS][LAYERS][INDEX_WORDS];
    bit index_loaded[BANKS][LAYERS][INDEX_WORDS];
    logic [31:0] staging[BANKS][3];
    bit staged[BANKS][3];

    // Events
    pr_event events[$];            // index equals the event number since reset
    int first_unfinished;
    int open_events[$];
    logic [7:0] pattern_bits[int];

    // Drain estimate
    pending_road pending[BANKS][$];
    int closing[int];              // edge at which a close reaches the slot queues, to the event

    // Statistics
    int hits_accepted;
    int roads_fired;
    int roads_sent;
    int roads_dropped;
    int max_latency;
    int unloaded_lookups;

    function new();
      for (int b = 0; b < BANKS; b++)
        for (int l = 0; l < LAYERS; l++)
          for (int w = 0; w < INDEX_WORDS; w++) begin
            index[b][l][w] = '0;
            index_loaded[b][l][w] = 0;
          end
      clear_statistics();
      core_reset();
    endfunction

    function void clear_statistics();
      roads_fired = 0;
      roads_sent = 0;
      roads_dropped = 0;
      max_latency = 0;
      unloaded_lookups = 0;
      hits_accepted = 0;
    endfunction

    // CORE RESET
    // The index survives; everything else returns to its reset value.
    function void core_reset();
      run = 0;
      close_delay = CLOSE_DELAY_RESET;
      at_boundary = 1;
      accepting = 0;
      delay_in_use = CLOSE_DELAY_RESET;
      for (int l = 0; l < LAYERS; l++) window_base[l] = 0;
      for (int b = 0; b < BANKS; b++) begin
        quorum[b] = 7;
        quorum_in_use[b] = 7;
        parity_errors[b] = 0;
        pending[b].delete();
        for (int j = 0; j < 3; j++) begin
          staging[b][j] = '0;
          staged[b][j] = 0;
        end
      end
      events.delete();
      begin
        pr_event first = new(0);
        events.push_back(first);
      end
      event_started = 0;
      first_unfinished = 0;
      open_events.delete();
      pattern_bits.delete();
      closing.delete();
    endfunction

    function pr_event current_event();
      return events[events.size() - 1];
    endfunction

    function int event_register();
      return (events.size() - 1) % 256;
    endfunction

    // ONE EDGE
    // Called once for every rising edge of clk with the hit inputs sampled there.
    // The input stage follows event boundaries whether or not the engine runs,
    // and takes up a change of run only at a boundary.
    function void step(int edge_number, bit valid, logic [15:0] superstrip, logic [2:0] layer, bit eoe);
      drain(edge_number);

      if (at_boundary)
        accepting = run;
      if (valid) begin
        if (accepting)
          accept_hit(edge_number, superstrip, layer, eoe);
        at_boundary = eoe;
      end

      issue_close(edge_number);
    endfunction

    function void accept_hit(int edge_number, logic [15:0] superstrip, logic [2:0] layer, bit eoe);
      pr_event current = current_event();
      logic [15:0] offset = superstrip - 16'(window_base[layer]);

      hits_accepted++;

      // The banks take a QUORUM write into use only between events, so every
      // hit of an event is matched against the quorum that its first kept
      // hit found. The bench keeps its writes clear of that hit.
      if (offset < 256) begin
        if (!event_started)
          for (int b = 0; b < BANKS; b++)
            quorum_in_use[b] = quorum[b];
        event_started = 1;
        for (int b = 0; b < BANKS; b++)
          lookup(edge_number, b, int'(layer), int'(offset[7:0]));
      end

      // A marker that finds an event open, even one closing on this edge,
      // takes the delay that the open events have. A delay of 0 is taken as
      // 1, so a close never shares a broadcast word with its own marker.
      if (eoe) begin
        if (open_events.size() == 0)
          delay_in_use = (close_delay == 0) ? 1 : close_delay;
        current.end_edge = edge_number;
        current.delay = delay_in_use;
        open_events.push_back(current.number);
        pattern_bits.delete();
        event_started = 0;
        begin
          pr_event next = new(events.size());
          events.push_back(next);
        end
      end
    endfunction

    function void lookup(int edge_number, int bank, int layer, int offset);
      logic [127:0] word = index[bank][layer][offset];
      int threshold = quorum_in_use[bank];

      if (!index_loaded[bank][layer][offset])
        unloaded_lookups++;

      for (int k = 0; k < SLOTS; k++) begin
        logic [15:0] field = word[16 * k +: 16];
        logic [7:0] mask = field[14:7];

        if (^field) begin
          parity_errors[bank] = saturate16(parity_errors[bank] + 1);
          continue;
        end

        for (int p = 0; p < 8; p++) begin
          if (mask[p]) begin
            int id = pattern_id(bank, k, int'(field[6:0]), p);
            logic [7:0] previous = pattern_bits.exists(id) ? pattern_bits[id] : 8'h00;
            logic [7:0] updated = previous | (8'h01 << layer);
            pattern_bits[id] = updated;
            if (updated != previous && threshold >= 1 && threshold <= 8
                && count_ones(updated) == threshold)
              fire(edge_number, bank, id);
          end
        end
      end
    endfunction

    function void fire(int edge_number, int bank, int id);
      pr_event current = current_event();
      pending_road road;

      current.fired[id] = edge_number;
      roads_fired++;
      road.event_number = current.number;
      road.ready_edge = edge_number + QUEUE_EDGE + 1;
      pending[bank].push_back(road);
    endfunction

    // CLOSES
    // Every open event has the same delay, so closes come in event order and
    // at most one is due on an edge.
    function void issue_close(int edge_number);
      pr_event oldest;

      if (open_events.size() == 0)
        return;

      oldest = events[open_events[0]];
      if (edge_number >= oldest.end_edge + oldest.delay)
        close_event(edge_number);
    endfunction

    function void close_event(int edge_number);
      pr_event oldest = events[open_events.pop_front()];
      oldest.closed = 1;
      oldest.close_edge = edge_number;
      closing[edge_number + QUEUE_EDGE] = oldest.number;
    endfunction

    // DRAIN ESTIMATE
    // Each bank is taken to send one road per edge in firing order, with the
    // lane free. A road that would leave on the edge at which its close
    // passes the slot queues may go either way, so it widens the expected
    // dropped count by one.
    function void drain(int edge_number);
      bit popped[BANKS];

      for (int b = 0; b < BANKS; b++) popped[b] = 0;

      if (closing.exists(edge_number)) begin
        pr_event closed_event = events[closing[edge_number]];
        for (int b = 0; b < BANKS; b++) begin
          pending_road kept[$];
          for (int i = 0; i < pending[b].size(); i++) begin
            if (pending[b][i].event_number != closed_event.number)
              kept.push_back(pending[b][i]);
            else if (!popped[b] && i == 0 && pending[b][i].ready_edge <= edge_number) begin
              closed_event.drop_max++;
              popped[b] = 1;
            end else begin
              closed_event.drop_min++;
              closed_event.drop_max++;
            end
          end
          pending[b] = kept;
        end
        closing.delete(edge_number);
      end

      for (int b = 0; b < BANKS; b++)
        if (!popped[b] && pending[b].size() > 0 && pending[b][0].ready_edge <= edge_number)
          void'(pending[b].pop_front());
    endfunction

    // ROAD LANE
    // Returns an empty string when the word sampled at this edge is legal.
    // order_broken marks a word that breaks the lane's ordering rules.
    function string check_word(int edge_number, logic [31:0] data, bit predictable, bit exact_latency,
                               output bit order_broken);
      int number = int'(data[23:16]);

      order_broken = 0;
      if (data[29:24] != 0)
        return $sformatf("word %h has bits 29:24 set", data);

      if (data[31:30] == 2'b01) begin
        int id = int'(data[15:0]);
        int latency;
        pr_event owner = null;

        for (int e = first_unfinished; e < events.size(); e++)
          if (e % 256 == number) begin
            owner = events[e];
            break;
          end

        if (owner == null) begin
          order_broken = 1;
          return $sformatf("road of event %0d (%s) belongs to no live event", number, pattern_name(id));
        end

        if (!owner.fired.exists(id))
          return $sformatf("road of event %0d (%s) was never fired", owner.number, pattern_name(id));

        if (owner.sent.exists(id))
          return $sformatf("road of event %0d (%s) sent twice", owner.number, pattern_name(id));

        owner.sent[id] = 1;
        owner.sent_count++;
        roads_sent++;
        latency = edge_number - owner.fired[id];
        if (latency > max_latency)
          max_latency = latency;
        if (latency < LATENCY)
          return $sformatf("road of event %0d (%s) after %0d cycles, earlier than the pipeline allows",
                           owner.number, pattern_name(id), latency);
        if (exact_latency && latency != LATENCY)
          return $sformatf("road of event %0d (%s) after %0d cycles, expected %0d without contention",
                           owner.number, pattern_name(id), latency, LATENCY);
        return "";
      end

      if (data[31:30] == 2'b10) begin
        pr_event expected;
        int dropped = int'(data[15:0]);
        int fired;

        if (first_unfinished >= events.size() - 1) begin
          order_broken = 1;
          return $sformatf("end-of-event word for event %0d, but no ended event is waiting for one", number);
        end

        expected = events[first_unfinished];
        if (number != expected.number % 256) begin
          order_broken = 1;
          return $sformatf("end-of-event word for event %0d, expected event %0d next", number, expected.number);
        end

        if (!expected.closed || expected.close_edge >= edge_number) begin
          order_broken = 1;
          return $sformatf("end-of-event word for event %0d before its close (end-of-event hit at edge %0d, delay %0d)",
                           expected.number, expected.end_edge, expected.delay);
        end

        if (edge_number < expected.close_edge + CLOSE_TO_WORD) begin
          order_broken = 1;
          return $sformatf("end-of-event word for event %0d at edge %0d, %0d cycles after its end-of-event hit, so it was closed before its delay of %0d",
                           expected.number, edge_number, edge_number - expected.end_edge, expected.delay);
        end

        first_unfinished++;
        fired = expected.fired.size();
        roads_dropped += dropped;

        if (dropped != saturate16(fired - expected.sent_count))
          return $sformatf("event %0d: %0d roads fired, %0d sent, but %0d reported dropped",
                           expected.number, fired, expected.sent_count, dropped);

        if (predictable && (dropped < expected.drop_min || dropped > expected.drop_max))
          return $sformatf("event %0d: %0d roads dropped, expected %0d to %0d",
                           expected.number, dropped, expected.drop_min, expected.drop_max);
        return "";
      end

      return $sformatf("word %h has an unknown type", data);
    endfunction

    function bit all_finished();
      return first_unfinished == events.size() - 1;
    endfunction

    // REGISTER FILE
    // Returns the response; the bench says whether the engine is idle when
    // the access reaches the core.
    function logic [1:0] write(logic [18:0] address, logic [31:0] data, logic [3:0] strobe, bit idle);
      if (address[18]) begin
        int bank = int'(address[17:15]);
        int layer = int'(address[14:12]);
        int word = int'(address[11:4]);
        int lane = int'(address[3:2]);

        if (address[1:0] != 0)
          return DECERR;
        if (strobe != 4'hF || !idle)
          return SLVERR;
        if (lane < 3) begin
          staging[bank][lane] = data;
          staged[bank][lane] = 1;
          return OKAY;
        end
        if (!(staged[bank][0] && staged[bank][1] && staged[bank][2]))
          return SLVERR;
        index[bank][layer][word] = {data, staging[bank][2], staging[bank][1], staging[bank][0]};
        index_loaded[bank][layer][word] = 1;
        for (int j = 0; j < 3; j++) staged[bank][j] = 0;
        return OKAY;
      end

      if (!register_exists(address))
        return DECERR;
      if (strobe != 4'hF)
        return SLVERR;

      if (address == ADDR_CTRL)
        run = data[0];
      else if (address == ADDR_CLOSE_DELAY)
        close_delay = (data > 32'(CLOSE_DELAY_MAX)) ? CLOSE_DELAY_MAX : int'(data);
      else if (address >= 19'h00040 && address <= 19'h0005C)
        window_base[int'(address[4:2])] = int'(data[15:0]);
      else if (address[12] && address[7:0] == 8'h00)
        quorum[int'(address[10:8])] = int'(data[3:0]);
      return OKAY;
    endfunction

    function logic [1:0] read(logic [18:0] address, bit idle, output logic [31:0] data);
      data = '0;

      if (address[18]) begin
        int bank = int'(address[17:15]);
        int layer = int'(address[14:12]);
        int word = int'(address[11:4]);
        int lane = int'(address[3:2]);

        if (address[1:0] != 0)
          return DECERR;
        if (!idle)
          return SLVERR;
        data = index[bank][layer][word][32 * lane +: 32];
        return OKAY;
      end

      if (!register_exists(address))
        return DECERR;

      if (address == ADDR_CTRL)
        data = {31'b0, run};
      else if (address == ADDR_STATUS)
        data = {31'b0, idle};
      else if (address == ADDR_CLOSE_DELAY)
        data = 32'(close_delay);
      else if (address == ADDR_EVENT)
        data = 32'(event_register());
      else if (address >= 19'h00040 && address <= 19'h0005C)
        data = 32'(window_base[int'(address[4:2])]);
      else if (address[12] && address[7:0] == 8'h00)
        data = 32'(quorum[int'(address[10:8])]);
      else if (address[12])
        data = 32'(parity_errors[int'(address[10:8])]);
      return OKAY;
    endfunction

    function bit register_exists(logic [18:0] address);
      if (address <= ADDR_FORCED_CLOSES && address[1:0] == 0)
        return 1;
      if (address >= 19'h00040 && address <= 19'h0005C && address[1:0] == 0)
        return 1;
      if (address[18:12] == 7'h01 && address[11] == 0 && (address[7:0] == 8'h00 || address[7:0] == 8'h04))
        return 1;
      return 0;
    endfunction

    function bit index_lane_known(logic [18:0] address);
      return index_loaded[address[17:15]][address[14:12]][address[11:4]];
    endfunction

  endclass

endpackage
