module pr_engine_tb;

  import pr_model_pkg::*;

  // CLOCKS, RESETS AND PORTS
  real period_ns = 0.888888;
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;

  logic hit_valid = 1'b0;
  logic [15:0] hit_superstrip = '0;
  logic [2:0] hit_layer = '0;
  logic hit_eoe = 1'b0;

  logic road_valid;
  logic [31:0] road_data;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [18:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [18:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  pr_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_aclk       (axi_aclk),
    .axi_aresetn    (axi_aresetn),
    .hit_valid      (hit_valid),
    .hit_superstrip (hit_superstrip),
    .hit_layer      (hit_layer),
    .hit_eoe        (hit_eoe),
    .road_valid     (road_valid),
    .road_data      (road_data),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // axi_aclk rises on every other rising edge of clk, from the same process,
  // so both domains see their edges in the same time step.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_aclk = !axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // BENCH STATE
  pr_model model = new();
  string test_list = "workload";
  string test_name = "workload";
  bit trace = 1'b0;
  int edge_count = 0;
  int failures = 0;
  int test_start_edge = 0;
  int watchdog_edges = 20000;      // from test_start_edge
  bit checking = 1'b0;
  bit predictable = 1'b1;          // each bank drains alone, so dropped counts are predicted
  bit exact_latency = 1'b0;
  bit exact_close = 1'b0;          // every end-of-event word exactly CLOSE_TO_WORD cycles after its close
  int close_to_word_limit = 40;    // cycles from a close to its end-of-event word, 0 for no limit
  int reuse_seen = 0;              // roads sent eight or more events after their own event began
  logic [3:0] rst_n_history = 4'b0000;  // bit i is rst_n as sampled i edges ago

  // Last handshakes, for the reset tests
  int last_ar_edge = 0;
  int last_aw_edge = 0;
  int last_w_edge = 0;
  int writes_open = 0;
  int reads_open = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL: edge %0d: %s", edge_count, message);
  endfunction

  // HIT STIMULUS
  // Every hit carries the edge that is to sample it, so test code can queue
  // whole events ahead and place single hits on exact edges.
  typedef struct {
    int at_edge;
    logic [15:0] superstrip;
    logic [2:0] layer;
    bit eoe;
  } hit_word;

  hit_word hit_queue[$];
  int next_hit_edge = 0;

  function automatic int queue_hit(logic [15:0] superstrip, int layer, bit eoe);
    hit_word hit;
    if (next_hit_edge < edge_count + 3)
      next_hit_edge = edge_count + 3;
    hit.at_edge = next_hit_edge;
    hit.superstrip = superstrip;
    hit.layer = 3'(layer);
    hit.eoe = eoe;
    hit_queue.push_back(hit);
    next_hit_edge++;
    return hit.at_edge;
  endfunction

  function automatic void queue_gap(int cycles);
    if (next_hit_edge < edge_count + 3)
      next_hit_edge = edge_count + 3;
    next_hit_edge += cycles;
  endfunction

  function automatic void queue_hit_at(int at_edge, logic [15:0] superstrip, int layer, bit eoe);
    hit_word hit;
    int place = hit_queue.size();
    hit.at_edge = at_edge;
    hit.superstrip = superstrip;
    hit.layer = 3'(layer);
    hit.eoe = eoe;
    for (int i = 0; i < hit_queue.size(); i++)
      if (hit_queue[i].at_edge == at_edge)
        fail($sformatf("two hits queued for edge %0d", at_edge));
      else if (hit_queue[i].at_edge > at_edge && place == hit_queue.size())
        place = i;
    hit_queue.insert(place, hit);
    if (next_hit_edge <= at_edge)
      next_hit_edge = at_edge + 1;
  endfunction

  always @(negedge clk) begin : drive_hits
    hit_word hit;
    hit_valid = 1'b0;
    hit_eoe = 1'b0;
    while (hit_queue.size() > 0 && hit_queue[0].at_edge <= edge_count) begin
      fail($sformatf("hit queued for edge %0d was not driven in time", hit_queue[0].at_edge));
      void'(hit_queue.pop_front());
    end
    if (hit_queue.size() > 0 && hit_queue[0].at_edge == edge_count + 1) begin
      hit = hit_queue.pop_front();
      hit_valid = 1'b1;
      hit_superstrip = hit.superstrip;
      hit_layer = hit.layer;
      hit_eoe = hit.eoe;
    end
  end

  task automatic wait_hits_sent();
    while (hit_queue.size() > 0 || edge_count < next_hit_edge)
      @(negedge clk);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // MODEL STEP
  // Inputs are read on the rising edge, where the bench holds them steady.
  // The model resets the core two edges after rst_n is sampled low, once the
  // lane monitor has judged every word still in flight, and once more a cycle
  // later to cover the stretch of a one-cycle pulse.
  always @(posedge clk) begin
    edge_count++;
    rst_n_history = {rst_n_history[2:0], rst_n};
    if (!rst_n)
      model.run = 0;
    if (!rst_n_history[2] || !rst_n_history[3])
      model.core_reset();
    model.step(edge_count, hit_valid, hit_superstrip, hit_layer, hit_eoe);
    if (edge_count - test_start_edge > watchdog_edges) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_edges));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ROAD LANE MONITOR
  // Outputs are read on the falling edge: the value seen here is the one
  // sampled by the next rising edge, edge_count + 1.
  always @(negedge clk) begin
    if (checking && road_valid) begin
      string message;
      bit order_broken;
      pr_event closed_event;
      message = model.check_word(edge_count + 1, road_data, predictable, exact_latency, order_broken);
      assert (!order_broken)
      else $error("road lane order broken at edge %0d: %s", edge_count + 1, message);
      if (message != "")
        fail(message);
      else if (road_data[31:30] == 2'b10) begin
        closed_event = model.events[model.first_unfinished - 1];
        if (close_to_word_limit > 0 && edge_count + 1 - closed_event.close_edge > close_to_word_limit)
          fail($sformatf("end-of-event word of event %0d came %0d cycles after its close",
                         closed_event.number, edge_count + 1 - closed_event.close_edge));
        if (exact_close && edge_count + 1 != closed_event.close_edge + CLOSE_TO_WORD)
          fail($sformatf("end-of-event word of event %0d at edge %0d, expected %0d (hit at %0d, delay %0d)",
                         closed_event.number, edge_count + 1, closed_event.close_edge + CLOSE_TO_WORD,
                         closed_event.end_edge, closed_event.delay));
      end else if (8'(model.event_register() - int'(road_data[23:16])) >= 8)
        reuse_seen++;
    end
    if (trace && checking)
      $display("TRACE %0d %b %h %b %b %b %b %b %b %h %b",
               edge_count + 1, road_valid, road_valid ? road_data : 32'h0,
               s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bvalid ? s_axi_bresp : 2'b00,
               s_axi_arready, s_axi_rvalid, s_axi_rvalid ? s_axi_rdata : 32'h0,
               s_axi_rvalid ? s_axi_rresp : 2'b00);
  end

  // AXI4-LITE MASTER
  // Signals change at the falling clk edge just after an axi_aclk edge and
  // are judged at the falling clk edge just before the next one.
  task automatic axi_after_edge();
    do @(negedge clk); while (!axi_aclk);
  endtask

  task automatic axi_before_edge();
    do @(negedge clk); while (axi_aclk);
  endtask

  // Waits for the drive point whose requests the first axi_aclk edge at or
  // after target samples; the tasks then run with aligned set.
  task automatic axi_align_before(int target);
    do @(negedge clk); while (!(axi_aclk && edge_count + 2 >= target));
  endtask

  // A response with no request behind it
  always @(negedge clk) begin
    if (checking && !axi_aclk) begin
      if (s_axi_bvalid && writes_open == 0)
        fail("write response with no write outstanding");
      if (s_axi_rvalid && reads_open == 0)
        fail("read response with no read outstanding");
    end
  end

  // No response at an edge that follows one that samples axi_aresetn low
  bit axi_reset_sampled = 1'b0;

  always @(posedge axi_aclk)
    axi_reset_sampled = !axi_aresetn;

  always @(negedge clk) begin
    if (checking && !axi_aclk && axi_reset_sampled && (s_axi_bvalid || s_axi_rvalid))
      fail($sformatf("bvalid %b and rvalid %b at the edge after one that sampled axi_aresetn low",
                     s_axi_bvalid, s_axi_rvalid));
  end

  task automatic axi_write(input logic [18:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input bit aligned = 1'b0);
    bit address_taken;
    bit data_taken;
    int waited = 0;

    if (!aligned)
      axi_after_edge();
    writes_open++;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_bready = 1'b1;

    while (s_axi_awvalid || s_axi_wvalid) begin
      axi_before_edge();
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      if (address_taken)
        last_aw_edge = edge_count + 1;
      if (data_taken)
        last_w_edge = edge_count + 1;
      axi_after_edge();
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
      if (++waited > 400) begin
        fail($sformatf("write to %h never accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
    end

    waited = 0;
    forever begin
      axi_before_edge();
      if (s_axi_bvalid)
        break;
      if (++waited > 400) begin
        fail($sformatf("write to %h never answered", address));
        break;
      end
    end
    response = s_axi_bresp;
    axi_after_edge();
    s_axi_bready = 1'b0;
    writes_open--;
  endtask

  task automatic axi_read(input logic [18:0] address, output logic [1:0] response, output logic [31:0] data,
                          input bit aligned = 1'b0);
    bit address_taken;
    int waited = 0;

    if (!aligned)
      axi_after_edge();
    reads_open++;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;

    while (s_axi_arvalid) begin
      axi_before_edge();
      address_taken = s_axi_arready;
      if (address_taken)
        last_ar_edge = edge_count + 1;
      axi_after_edge();
      if (address_taken)
        s_axi_arvalid = 1'b0;
      if (++waited > 400) begin
        fail($sformatf("read of %h never accepted", address));
        s_axi_arvalid = 1'b0;
      end
    end

    waited = 0;
    forever begin
      axi_before_edge();
      if (s_axi_rvalid)
        break;
      if (++waited > 400) begin
        fail($sformatf("read of %h never answered", address));
        break;
      end
    end
    response = s_axi_rresp;
    data = s_axi_rdata;
    axi_after_edge();
    s_axi_rready = 1'b0;
    reads_open--;
  endtask

  // CHECKED ACCESSES
  function automatic string response_name(logic [1:0] response);
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      DECERR: return "DECERR";
      default: return "EXOKAY";
    endcase
  endfunction

  task automatic write_check(logic [18:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                             bit idle = 1'b1, bit aligned = 1'b0);
    logic [1:0] response;
    logic [1:0] expected;
    axi_write(address, data, strobe, response, aligned);
    expected = model.write(address, data, strobe, idle);
    if (response !== expected)
      fail($sformatf("write %h to %h (strobe %b): %s, expected %s",
                     data, address, strobe, response_name(response), response_name(expected)));
  endtask

  task automatic read_check(logic [18:0] address, bit idle = 1'b1, bit aligned = 1'b0);
    logic [1:0] response;
    logic [31:0] data;
    logic [1:0] expected;
    logic [31:0] expected_data;
    if (address[18] && !model.index_lane_known(address))
      fail($sformatf("bench reads index lane %h that was never loaded", address));
    axi_read(address, response, data, aligned);
    expected = model.read(address, idle, expected_data);
    if (response !== expected || data !== expected_data)
      fail($sformatf("read of %h: %s %h, expected %s %h",
                     address, response_name(response), data, response_name(expected), expected_data));
  endtask

  task automatic load_word(int bank, int layer, int word, logic [127:0] value);
    for (int lane = 0; lane < 4; lane++)
      write_check(addr_index(bank, layer, word, lane), value[32 * lane +: 32]);
  endtask

  task automatic set_quorum(int bank, int value);
    write_check(addr_quorum(bank), 32'(value));
  endtask

  task automatic set_all_quorums(int value);
    for (int b = 0; b < BANKS; b++)
      set_quorum(b, value);
  endtask

  task automatic start_engine();
    write_check(ADDR_CTRL, 32'h1, 4'hF, 1'b0);
  endtask

  task automatic wait_events_finished(int limit = 2000);
    int waited = 0;
    while (!model.all_finished()) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("events still without an end-of-event word after %0d cycles", limit));
        break;
      end
    end
  endtask

  // Stops hits, waits for every end-of-event word and for STATUS.idle.
  task automatic stop_engine();
    logic [1:0] response;
    logic [31:0] data;
    int polls = 0;
    wait_hits_sent();
    write_check(ADDR_CTRL, 32'h0, 4'hF, 1'b0);
    wait_events_finished();
    do begin
      axi_read(ADDR_STATUS, response, data);
      if (response !== OKAY)
        fail($sformatf("STATUS read: %s", response_name(response)));
      if (++polls > 100) begin
        fail("STATUS.idle never returned");
        break;
      end
    end while (data[0] !== 1'b1);
  endtask

  task automatic check_counters();
    read_check(ADDR_EVENT);
    read_check(ADDR_FORCED_CLOSES);
    for (int b = 0; b < BANKS; b++)
      read_check(addr_parity_errors(b));
  endtask

  // INDEX WORDS
  function automatic logic [127:0] single_field(int slot, logic [7:0] mask, int word);
    logic [127:0] value = '0;
    value[16 * slot +: 16] = index_field(mask, 7'(word));
    return value;
  endfunction

  // Loads a word in every bank; banks other than the one named get an empty word.
  task automatic load_for_bank(int layer, int offset, int bank, logic [127:0] value);
    for (int b = 0; b < BANKS; b++)
      load_word(b, layer, offset, (b == bank) ? value : 128'h0);
  endtask

  // PSEUDO-RANDOM STIMULUS
  // The bench's own generator, because gate simulation reseeds $urandom and
  // the recorded traces must not move.
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  // Superstrip that the window of this layer drops.
  function automatic logic [15:0] outside_window(int layer);
    return 16'(model.window_base[layer] + 256 + random_below(1024));
  endfunction

  // WORKLOAD
  // Realistic events at one hit per cycle; the power window is the hit window.
  task automatic test_workload();
    int offsets[LAYERS][2];
    int first_edge = -1;
    int last_edge;
    int hits = 0;
    int event_count = 0;
    real start_ns;
    real end_ns;

    watchdog_edges = 40000;
    predictable = 1'b0;

    for (int l = 0; l < LAYERS; l++) begin
      write_check(addr_window_base(l), 32'h0800 * l + 32'h0100);
      offsets[l][0] = 16 * l + 5;
      offsets[l][1] = 255 - 16 * l;
    end

    for (int b = 0; b < BANKS; b++)
      set_quorum(b, 5 + b % 2);

    // Fields name two bitmap words per slot with four random pattern bits,
    // which fires about nine roads in an event of 32 hits.
    for (int l = 0; l < LAYERS; l++)
      for (int o = 0; o < 2; o++)
        for (int b = 0; b < BANKS; b++) begin
          logic [127:0] value = '0;
          for (int k = 0; k < SLOTS; k++) begin
            logic [7:0] mask = '0;
            int word = random_below(2);
            int choice = random_below(16);
            for (int i = 0; i < 4; i++)
              mask |= 8'(1 << random_below(8));
            if (choice == 0)
              value[16 * k +: 16] = bad_field(mask, 7'(word));
            else if (choice < 11)
              value[16 * k +: 16] = index_field(mask, 7'(word));
          end
          load_word(b, l, offsets[l][o], value);
        end

    start_engine();

    while (hits < 3000) begin
      int size = 17 + random_below(32);
      for (int i = 0; i < size; i++) begin
        int layer = random_below(LAYERS);
        bit last = (i == size - 1);
        int at_edge;
        if (random_below(8) == 0)
          at_edge = queue_hit(outside_window(layer), layer, last);
        else
          at_edge = queue_hit(16'(model.window_base[layer] + offsets[layer][random_below(2)]), layer, last);
        if (first_edge < 0)
          first_edge = at_edge;
        hits++;
      end
      event_count++;
    end
    last_edge = next_hit_edge - 1;

    while (edge_count < first_edge)
      @(negedge clk);
    start_ns = $realtime;
    wait_hits_sent();
    end_ns = $realtime;

    stop_engine();
    check_counters();

    if (model.hits_accepted != hits)
      fail($sformatf("model accepted %0d hits of %0d sent", model.hits_accepted, hits));
    $display("workload: %0d events, %0d hits, %0d roads fired, %0d sent, %0d dropped",
             event_count, hits, model.roads_fired, model.roads_sent, model.roads_dropped);
    $display("FIGURE hits_per_cycle %0.3f", real'(model.hits_accepted) / real'(last_edge - first_edge + 1));
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
  endtask

  // LATENCY
  // Every kept hit fires exactly one road, in the bank numbered as its layer.
  task automatic test_latency();
    int slot[LAYERS];
    int pattern[LAYERS];
    int word[LAYERS];
    int offset = 'h11;

    exact_latency = 1'b1;
    set_all_quorums(1);
    for (int l = 0; l < LAYERS; l++) begin
      slot[l] = (3 * l) % 8;
      pattern[l] = (5 * l + 1) % 8;
      word[l] = 10 + 13 * l;
      load_for_bank(l, offset, l, single_field(slot[l], 8'(1 << pattern[l]), word[l]));
    end
    start_engine();

    // Four one-hit events back to back
    for (int l = 0; l < 4; l++)
      void'(queue_hit(16'(offset), l, 1'b1));
    queue_gap(110);
    for (int l = 4; l < 8; l++)
      void'(queue_hit(16'(offset), l, 1'b1));
    queue_gap(110);

    // Back-to-back one-hit events in one bank, where the second must not wait for the first close
    void'(queue_hit(16'(offset), 5, 1'b1));
    void'(queue_hit(16'(offset), 5, 1'b1));
    void'(queue_hit(16'(offset), 7, 1'b1));
    void'(queue_hit(16'(offset), 0, 1'b1));
    queue_gap(110);

    // One event whose hits fire in turn, closed by a dropped hit
    void'(queue_hit(16'(offset), 1, 1'b0));
    queue_gap(4);
    void'(queue_hit(16'(offset), 6, 1'b0));
    void'(queue_hit(16'(offset), 1, 1'b0));
    queue_gap(2);
    void'(queue_hit(16'(offset), 2, 1'b0));
    void'(queue_hit(16'h0200, 3, 1'b1));

    stop_engine();
    check_counters();
    if (model.roads_sent != 15)
      fail($sformatf("%0d roads seen, expected 15", model.roads_sent));
    $display("FIGURE latency_cycles %0d", model.max_latency);
  endtask

  // EVENT BOUNDARY
  // All layers at offset 0x40 + layer name word 40 of slot 2 in bank 4, so
  // every hit reads and writes the same bitmap word.
  task automatic queue_layers(int first, int last, bit eoe_on_last);
    for (int l = first; l <= last; l++)
      void'(queue_hit(16'('h40 + l), l, eoe_on_last && l == last));
  endtask

  task automatic test_boundary();
    logic [7:0] masks[LAYERS] = '{8'h49, 8'h4A, 8'h4C, 8'h49, 8'h4A, 8'h4C, 8'h68, 8'hC8};

    for (int l = 0; l < LAYERS; l++) begin
      logic [127:0] value = single_field(2, masks[l], 40);
      value[16 * 5 +: 16] = index_field(8'h01 << (l % 4), 7'd41);
      load_for_bank(l, 'h40 + l, 4, value);
    end

    // A pattern filled in one event and partly hit in the next
    set_quorum(4, 6);
    start_engine();
    for (int gap = 0; gap < 4; gap++) begin
      queue_layers(0, 3, 1'b1);
      queue_gap(gap);
      queue_layers(5, 6, 1'b1);
      queue_gap(30);
    end
    queue_layers(0, 3, 1'b1);
    void'(queue_hit(16'h0045, 5, 1'b0));
    queue_gap(6);
    void'(queue_hit(16'h0046, 6, 1'b0));
    queue_gap(10);
    void'(queue_hit(16'h0047, 7, 1'b1));
    queue_gap(120);
    stop_engine();

    // Quorum reached by the last hit of an event, then the same word at the start of the next
    set_quorum(4, 4);
    start_engine();
    for (int gap = 0; gap < 4; gap++) begin
      queue_layers(0, 3, 1'b1);
      queue_gap(gap);
      queue_layers(4, 7, 1'b1);
      queue_gap(30);
    end
    queue_gap(120);
    stop_engine();

    // Quorum 1: the same pattern fires in consecutive events
    set_quorum(4, 1);
    start_engine();
    for (int gap = 0; gap < 4; gap++) begin
      void'(queue_hit(16'h0040, 0, 1'b1));
      queue_gap(gap);
      void'(queue_hit(16'h0040, 0, 1'b1));
      queue_gap(40);
    end
    queue_gap(120);
    stop_engine();

    // An event ended by a dropped hit, then a repeat hit within one event
    set_quorum(4, 3);
    start_engine();
    for (int gap = 0; gap < 4; gap++) begin
      void'(queue_hit(16'h0040, 0, 1'b0));
      void'(queue_hit(16'h0041, 1, 1'b0));
      void'(queue_hit(16'h0300, 2, 1'b1));
      queue_gap(gap);
      void'(queue_hit(16'h0042, 2, 1'b0));
      void'(queue_hit(16'h0042, 2, 1'b0));
      queue_gap(gap);
      void'(queue_hit(16'h0040, 0, 1'b0));
      void'(queue_hit(16'h0041, 1, 1'b1));
      queue_gap(40);
    end
    queue_gap(120);
    stop_engine();

    // Quorum 8: the same word at distance 1 to 4 within an event, then a
    // full event followed by one that stops a layer short
    set_quorum(4, 8);
    start_engine();
    void'(queue_hit(16'h0040, 0, 1'b0));
    queue_gap(1);
    void'(queue_hit(16'h0041, 1, 1'b0));
    queue_gap(2);
    void'(queue_hit(16'h0042, 2, 1'b0));
    queue_gap(3);
    queue_layers(3, 7, 1'b1);
    queue_layers(0, 7, 1'b1);
    queue_layers(0, 6, 1'b1);
    queue_layers(1, 7, 1'b1);
    queue_gap(120);
    stop_engine();

    check_counters();
    if (model.roads_fired == 0 || model.roads_sent != model.roads_fired)
      fail($sformatf("%0d roads fired, %0d sent", model.roads_fired, model.roads_sent));
  endtask

  // SHORT EVENTS
  task automatic test_short_events();
    int layers[8] = '{0, 4, 1, 5, 2, 6, 3, 7};

    watchdog_edges = 12000;
    set_all_quorums(1);
    load_for_bank(0, 5, 0, single_field(1, 8'h03, 7));
    load_for_bank(1, 5, 3, single_field(4, 8'h01, 9));
    load_for_bank(2, 5, 6, single_field(7, 8'h10, 100));
    load_for_bank(3, 5, 7, single_field(0, 8'h80, 1));
    start_engine();

    // Twelve events of three to six hits, back to back
    for (int e = 0; e < 12; e++) begin
      int size = 3 + e % 4;
      for (int i = 0; i < size; i++) begin
        int layer = layers[(e + i) % 8];
        void'(queue_hit(16'(5 + (layer >= 4 ? 300 : 0)), layer, i == size - 1));
      end
    end
    queue_gap(100);
    wait_hits_sent();
    wait_events_finished();

    // 300 one-hit events: a close and an end-of-event word every cycle
    predictable = 1'b0;
    for (int e = 0; e < 300; e++)
      void'(queue_hit(16'h0005, e % 4, 1'b1));
    wait_hits_sent();
    wait_events_finished();
    predictable = 1'b1;

    // A few more after the event number has wrapped
    for (int e = 0; e < 6; e++) begin
      void'(queue_hit(16'h0005, e % 4, 1'b0));
      void'(queue_hit(16'h0005, (e + 1) % 4, 1'b1));
      queue_gap(3);
    end
    stop_engine();
    check_counters();
  endtask

  // CLOSE DELAY
  // Bank 5 only; its roads drain one per cycle with nothing else on the lane.
  localparam int ONE_ROAD = 0;
  localparam int THREE_ROADS = 1;
  localparam int TEN_ROADS = 2;
  localparam int FOURTEEN_ROADS = 3;
  localparam int SIXTEEN_ROADS = 4;

  function automatic void queue_close_hit(int layer, bit eoe);
    void'(queue_hit(16'h0020, layer, eoe));
  endfunction

  task automatic set_close_delay(int value);
    wait_hits_sent();
    write_check(ADDR_CLOSE_DELAY, 32'(value));
  endtask

  task automatic load_close_words();
    logic [127:0] value;
    load_for_bank(ONE_ROAD, 'h20, 5, single_field(0, 8'h01, 3));
    load_for_bank(THREE_ROADS, 'h20, 5, single_field(0, 8'h07, 4));
    value = single_field(0, 8'hFF, 5);
    value[31:16] = index_field(8'h03, 7'd5);
    load_for_bank(TEN_ROADS, 'h20, 5, value);
    value = single_field(0, 8'hFF, 6);
    value[31:16] = index_field(8'h3F, 7'd6);
    load_for_bank(FOURTEEN_ROADS, 'h20, 5, value);
    value = single_field(0, 8'hFF, 7);
    value[31:16] = index_field(8'hFF, 7'd7);
    load_for_bank(SIXTEEN_ROADS, 'h20, 5, value);
  endtask

  task automatic test_close();
    watchdog_edges = 12000;
    exact_close = 1'b1;
    set_quorum(5, 1);
    load_close_words();
    start_engine();

    // Delay 0, taken as 1: the roads of the last hit may be discarded
    set_close_delay(0);
    queue_close_hit(ONE_ROAD, 1'b1);
    queue_gap(60);
    queue_close_hit(ONE_ROAD, 1'b0);
    queue_gap(3);
    queue_close_hit(THREE_ROADS, 1'b0);
    queue_gap(3);
    queue_close_hit(TEN_ROADS, 1'b1);
    queue_gap(60);
    void'(queue_hit(16'h0900, 3, 1'b1));
    queue_gap(60);

    // Delay 1
    set_close_delay(1);
    queue_close_hit(ONE_ROAD, 1'b1);
    queue_gap(60);
    queue_close_hit(THREE_ROADS, 1'b1);
    queue_gap(60);

    // Delay 8
    set_close_delay(8);
    queue_close_hit(TEN_ROADS, 1'b1);
    queue_gap(60);
    queue_close_hit(ONE_ROAD, 1'b0);
    queue_close_hit(THREE_ROADS, 1'b1);
    queue_gap(60);

    // Delay 12
    set_close_delay(12);
    queue_close_hit(FOURTEEN_ROADS, 1'b1);
    queue_gap(60);
    queue_close_hit(SIXTEEN_ROADS, 1'b1);
    queue_gap(60);

    // Delay lowered while an event is open: the later event takes the open event's delay
    set_close_delay(CLOSE_DELAY_MAX);
    queue_close_hit(ONE_ROAD, 1'b1);
    set_close_delay(2);
    queue_close_hit(THREE_ROADS, 1'b1);
    queue_gap(120);

    // Delays of 1 and 0 written behind open events wait until none is open
    set_close_delay(CLOSE_DELAY_MAX);
    queue_close_hit(ONE_ROAD, 1'b1);
    void'(queue_hit(16'h0900, 0, 1'b1));
    set_close_delay(1);
    queue_close_hit(THREE_ROADS, 1'b1);
    set_close_delay(0);
    void'(queue_hit(16'h0900, 1, 1'b1));
    queue_gap(150);
    set_close_delay(CLOSE_DELAY_MAX);
    queue_close_hit(ONE_ROAD, 1'b1);
    set_close_delay(1);
    void'(queue_hit(16'h0900, 2, 1'b1));
    queue_gap(150);

    // A marker on the edge at which the older event closes still finds it
    // open and takes its delay. One edge later the register is taken.
    for (int delay = 1; delay >= 0; delay--) begin
      for (int late = 0; late < 2; late++) begin
        int end_edge;
        set_close_delay(CLOSE_DELAY_MAX);
        end_edge = queue_hit(16'h0020, ONE_ROAD, 1'b1);
        set_close_delay(delay);
        queue_hit_at(end_edge + CLOSE_DELAY_MAX + late, 16'h0020, THREE_ROADS, 1'b1);
        queue_gap(CLOSE_DELAY_MAX + 30);
      end
    end

    // Five and more events open at the reset delay, each closed on time
    set_close_delay(CLOSE_DELAY_RESET);
    queue_close_hit(SIXTEEN_ROADS, 1'b1);
    for (int e = 0; e < 4; e++)
      void'(queue_hit(16'h0900, e, 1'b1));
    queue_gap(150);
    queue_close_hit(ONE_ROAD, 1'b1);
    for (int e = 0; e < 4; e++)
      void'(queue_hit(16'h0900, e, 1'b1));
    queue_gap(150);

    stop_engine();
    check_counters();
  endtask

  // BURST
  // Checks that a burst leaves on consecutive cycles once its first road is out.
  // With slot_roads given, the burst is one hit in one bank, which queues all
  // its roads in their slots at once, and the slots must be served round
  // robin: a slot is served again only after every other slot that still
  // holds roads has been served once.
  task automatic watch_burst(int expected_roads, int hit_edge, int slot_roads[SLOTS] = '{SLOTS{0}});
    int first = 0;
    int last = 0;
    int seen = 0;
    int waited = 0;
    int left[SLOTS] = slot_roads;
    bit served[SLOTS];
    bit served_since[SLOTS][SLOTS];
    bit order_checked = 1'b0;

    foreach (slot_roads[k]) begin
      served[k] = 1'b0;
      if (slot_roads[k] > 0)
        order_checked = 1'b1;
      foreach (served_since[k][j])
        served_since[k][j] = 1'b0;
    end

    while (seen < expected_roads && waited < expected_roads + 200) begin
      @(negedge clk);
      waited++;
      if (road_valid && road_data[31:30] == 2'b01) begin
        if (seen == 0)
          first = edge_count + 1;
        last = edge_count + 1;
        seen++;

        // Round robin
        if (order_checked) begin
          int slot = int'(road_data[12:10]);
          if (left[slot] == 0)
            fail($sformatf("burst: road from slot %0d, which had no road left", slot));
          if (served[slot])
            for (int j = 0; j < SLOTS; j++)
              if (j != slot && left[j] > 0 && !served_since[slot][j])
                fail($sformatf("burst: slot %0d served twice while slot %0d waited with %0d roads",
                               slot, j, left[j]));
          served[slot] = 1'b1;
          for (int j = 0; j < SLOTS; j++) begin
            served_since[slot][j] = 1'b0;
            served_since[j][slot] = 1'b1;
          end
          if (left[slot] > 0)
            left[slot]--;
        end
      end
    end
    if (seen != expected_roads)
      fail($sformatf("burst: %0d roads seen, expected %0d", seen, expected_roads));
    else if (last - first + 1 != expected_roads)
      fail($sformatf("burst of %0d roads took %0d cycles on the lane", expected_roads, last - first + 1));
    if (first - hit_edge != LATENCY)
      fail($sformatf("burst: first road after %0d cycles", first - hit_edge));
  endtask

  task automatic test_burst();
    logic [127:0] wide;
    logic [127:0] half;
    logic [127:0] other;
    logic [127:0] spread;
    int hit_edge;

    for (int k = 0; k < SLOTS; k++) begin
      wide[16 * k +: 16] = index_field(8'hFF, 7'(10 + k));
      half[16 * k +: 16] = index_field(8'h0F, 7'(20 + k));
      other[16 * k +: 16] = (k < 4) ? index_field(8'hFF, 7'd30) : 16'h0;
    end
    for (int k = 0; k < SLOTS; k++)
      spread[16 * k +: 16] = index_field(8'(1 << k), 7'(50 + k));
    set_all_quorums(1);
    load_for_bank(0, 'h30, 2, wide);
    load_for_bank(1, 'h30, 2, half);
    load_for_bank(2, 'h30, 6, other);
    for (int l = 3; l < 6; l++)
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < SLOTS; k++)
          spread[16 * k +: 16] = index_field(8'(1 << k), 7'(20 * l - 10 + k));
        load_word(b, l, 'h30, spread);
      end
    start_engine();

    // Each burst is longer than the largest close delay, so its event is
    // ended by a dropped hit once the lane has drained.
    hit_edge = queue_hit(16'h0030, 0, 1'b0);
    watch_burst(64, hit_edge, '{8, 8, 8, 8, 8, 8, 8, 8});
    void'(queue_hit(16'h0900, 0, 1'b1));
    wait_hits_sent();
    wait_events_finished();

    hit_edge = queue_hit(16'h0030, 0, 1'b0);
    void'(queue_hit(16'h0030, 1, 1'b0));
    watch_burst(96, hit_edge);
    void'(queue_hit(16'h0900, 0, 1'b1));
    wait_hits_sent();
    wait_events_finished();

    hit_edge = queue_hit(16'h0030, 2, 1'b0);
    watch_burst(32, hit_edge, '{8, 8, 8, 8, 0, 0, 0, 0});
    void'(queue_hit(16'h0900, 0, 1'b1));
    wait_hits_sent();
    wait_events_finished();

    // Every slot of every bank at once, three hits in a row, so each slot
    // queue uses more than its first entry. The lane needs about 200 cycles.
    for (int l = 3; l < 6; l++) begin
      void'(queue_hit(16'h0030, l, 1'b0));
      queue_gap(2);
    end
    queue_gap(240);
    void'(queue_hit(16'h0900, 0, 1'b1));

    stop_engine();
    check_counters();
    if (model.roads_dropped != 0)
      fail($sformatf("burst: %0d roads dropped", model.roads_dropped));
  endtask

  // TOP MERGE
  // Roads of one event from several banks. Bank b has bank_roads[b] roads
  // from a hit sampled at bank_hit_edge[b], so it requests the top merge for
  // lane edge bank_hit_edge[b] + LATENCY on. Once the merge has granted bank
  // b, every other bank requesting from the next lane edge on must be
  // granted before b is granted again. The lane carries a road on every edge
  // from the first road to the last.
  task automatic watch_merge(int bank_roads[BANKS], int bank_hit_edge[BANKS]);
    int left[BANKS] = bank_roads;
    int sent[BANKS];
    int last_grant[BANKS];
    int expected_roads = 0;
    int first_hit_edge = 0;
    int first = 0;
    int last = 0;
    int seen = 0;
    int waited = 0;
    int idle_edges = 0;
    int contended = 0;
    int violations = 0;
    string order = "";

    foreach (bank_roads[b]) begin
      expected_roads += bank_roads[b];
      sent[b] = 0;
      last_grant[b] = -1;
      if (bank_roads[b] > 0 && (first_hit_edge == 0 || bank_hit_edge[b] < first_hit_edge))
        first_hit_edge = bank_hit_edge[b];
    end

    while (seen < expected_roads && waited < expected_roads + 300) begin
      @(negedge clk);
      waited++;
      if (road_valid && road_data[31:30] == 2'b10)
        break;
      if (road_valid && road_data[31:30] == 2'b01) begin
        int lane_edge = edge_count + 1;
        int bank = int'(road_data[15:13]);
        bit others_waiting = 1'b0;

        if (seen == 0)
          first = lane_edge;
        else if (lane_edge - last > 1)
          idle_edges += lane_edge - last - 1;
        last = lane_edge;
        seen++;
        if (seen <= 24)
          order = {order, $sformatf("%0d", bank)};

        // Round robin
        if (left[bank] == 0)
          fail($sformatf("merge: road of bank %0d, which had no road left", bank));
        for (int j = 0; j < BANKS; j++)
          if (j != bank && left[j] > 0 && bank_hit_edge[j] + LATENCY <= lane_edge)
            others_waiting = 1'b1;
        if (others_waiting)
          contended++;
        if (last_grant[bank] >= 0)
          for (int j = 0; j < BANKS; j++)
            if (j != bank && left[j] > 0 && bank_hit_edge[j] + LATENCY <= last_grant[bank] + 1
                && last_grant[j] < last_grant[bank]) begin
              if (violations == 0)
                fail($sformatf("merge: bank %0d granted at lane edges %0d and %0d while bank %0d waited with %0d roads",
                               bank, last_grant[bank], lane_edge, j, left[j]));
              violations++;
            end
        last_grant[bank] = lane_edge;
        sent[bank]++;
        if (left[bank] > 0)
          left[bank]--;
      end
    end

    $display("merge: %0d of %0d roads on the lane from edge %0d to %0d, %0d of them contended, banks in order %s...",
             seen, expected_roads, first, last, contended, order);
    foreach (bank_roads[b])
      if (bank_roads[b] > 0)
        $display("merge: bank %0d sent %0d of %0d roads", b, sent[b], bank_roads[b]);
    if (violations > 0)
      fail($sformatf("merge: %0d grants went to a bank that had been granted since another bank began waiting",
                     violations));
    if (idle_edges > 0)
      fail($sformatf("merge: the lane was idle on %0d edges between the first road and the last", idle_edges));
    if (contended == 0)
      fail("merge: no grant was contended, so the round robin was not exercised");
    foreach (bank_roads[b])
      if (bank_roads[b] > 0 && sent[b] == 0)
        fail($sformatf("merge: no road of bank %0d reached the lane", b));
    if (first - first_hit_edge != LATENCY)
      fail($sformatf("merge: first road after %0d cycles", first - first_hit_edge));
  endtask

  function automatic logic [127:0] full_word(int word);
    logic [127:0] value;
    for (int k = 0; k < SLOTS; k++)
      value[16 * k +: 16] = index_field(8'hFF, 7'(word));
    return value;
  endfunction

  // Banks 1 and 3 fire 64 roads each from one end-of-event hit sampled at
  // edge n. The lane carries one word per cycle from edge n + 13, and the
  // end-of-event word comes at edge n + 96 + 20, so at least 25 roads are
  // discarded at the close, shared between the two banks.
  task automatic test_merge_rotation();
    int hit_edge;

    predictable = 1'b0;
    for (int b = 0; b < BANKS; b++)
      load_word(b, 0, 'h00, (b == 1 || b == 3) ? full_word(12) : 128'h0);
    set_quorum(1, 1);
    set_quorum(3, 1);
    write_check(ADDR_CLOSE_DELAY, 32'(CLOSE_DELAY_MAX));
    write_check(addr_window_base(0), 32'h0);
    start_engine();

    hit_edge = queue_hit(16'h0000, 0, 1'b1);
    watch_merge('{0, 64, 0, 64, 0, 0, 0, 0}, '{BANKS{hit_edge}});
    stop_engine();
    check_counters();
  endtask

  // Bank 6 fires 64 roads, and bank 1 fires 64 from a hit six cycles later,
  // so bank 1 is below the bank last granted when its roads arrive. A
  // dropped hit ends the event once the lane has drained, so no road is
  // dropped.
  task automatic test_merge_late_lower();
    int bank_hit_edge[BANKS] = '{BANKS{0}};

    load_for_bank(0, 'h01, 6, full_word(40));
    load_for_bank(0, 'h02, 1, full_word(41));
    set_quorum(1, 1);
    set_quorum(6, 1);
    write_check(ADDR_CLOSE_DELAY, 32'(CLOSE_DELAY_MAX));
    write_check(addr_window_base(0), 32'h0);
    start_engine();

    bank_hit_edge[6] = queue_hit(16'h0001, 0, 1'b0);
    queue_gap(5);
    bank_hit_edge[1] = queue_hit(16'h0002, 0, 1'b0);
    queue_gap(60);
    void'(queue_hit(16'h0900, 0, 1'b1));
    watch_merge('{0, 64, 0, 0, 0, 0, 64, 0}, bank_hit_edge);
    stop_engine();
    check_counters();
    if (model.roads_dropped != 0)
      fail($sformatf("merge: %0d roads dropped", model.roads_dropped));
  endtask

  // CORE RESET
  // Drives rst_n low so that the edge first sampling it low is at_edge.
  task automatic pulse_core_reset(int at_edge, int cycles);
    while (edge_count < at_edge - 1)
      @(negedge clk);
    rst_n = 1'b0;
    $display("rst_n sampled low from edge %0d for %0d cycles", edge_count + 1, cycles);
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic load_reset_words();
    load_word(0, 0, 'h60, single_field(1, 8'h01, 2));
    load_word(7, 0, 'h60, single_field(6, 8'h02, 3));
    for (int b = 1; b < 7; b++)
      load_word(b, 0, 'h60, 128'h0);
    for (int b = 0; b < 7; b++)
      load_word(b, 1, 'h60, 128'h0);
    load_word(7, 1, 'h60, single_field(2, 8'h0C, 4));
  endtask

  task automatic queue_reset_traffic(int events);
    for (int e = 0; e < events; e++) begin
      void'(queue_hit(16'h0060, 0, 1'b0));
      void'(queue_hit(16'h0060 + 16'(e % 2) * 16'h0200, 1, 1'b0));
      void'(queue_hit(16'h0400, 2, 1'b0));
      void'(queue_hit(16'h0060, 1, 1'b1));
      queue_gap(4);
    end
  endtask

  task automatic restart_after_reset(int close_delay);
    set_quorum(0, 1);
    set_quorum(7, 1);
    write_check(ADDR_CLOSE_DELAY, 32'(close_delay));
    start_engine();
  endtask

  // An in-flight read of QUORUM[7] with rst_n falling at a set distance
  // from its address handshake. Returns the response and the data.
  task automatic read_with_reset(int distance, int cycles, output logic [1:0] response, output logic [31:0] data);
    last_ar_edge = 0;
    fork
      axi_read(addr_quorum(7), response, data);
      begin
        while (last_ar_edge == 0)
          @(negedge clk);
        pulse_core_reset(last_ar_edge + distance, cycles);
      end
    join
    wait_cycles(8);
  endtask

  // The same for a write of QUORUM[6].
  task automatic write_with_reset(int distance, int cycles, output logic [1:0] response);
    last_w_edge = 0;
    fork
      axi_write(addr_quorum(6), 32'd2, 4'hF, response);
      begin
        while (last_w_edge == 0)
          @(negedge clk);
        pulse_core_reset(last_w_edge + distance, cycles);
      end
    join
    wait_cycles(8);
  endtask

  task automatic test_reset_core();
    logic [1:0] response;
    logic [31:0] data;
    int read_cycles;
    int write_cycles;
    int reset_edge;
    int release_edge;
    int slverr_seen = 0;

    watchdog_edges = 16000;
    load_reset_words();

    // Staged lanes are cleared by a core reset
    write_check(addr_index(3, 0, 'h61, 0), 32'h1111_0000);
    write_check(addr_index(3, 0, 'h61, 1), 32'h2222_0000);
    write_check(addr_index(3, 0, 'h61, 2), 32'h3333_0000);

    // Reset in mid-traffic, with a read presented while the core is in reset
    restart_after_reset(40);
    queue_reset_traffic(12);
    reset_edge = next_hit_edge - 20;
    release_edge = reset_edge + 6;
    fork
      pulse_core_reset(reset_edge, 6);
      begin
        while (edge_count < reset_edge + 4)
          @(negedge clk);
        last_ar_edge = 0;
        read_check(ADDR_CLOSE_DELAY);
        if (last_ar_edge < release_edge + 2)
          fail($sformatf("read accepted at edge %0d while the core was in reset (edges %0d to %0d)",
                         last_ar_edge, reset_edge + 2, release_edge + 1));
      end
    join
    wait_hits_sent();
    write_check(addr_index(3, 0, 'h61, 3), 32'h4444_0000);

    // The index survives, and events count again from 0
    restart_after_reset(40);
    queue_reset_traffic(3);
    stop_engine();
    check_counters();

    // A hit and accesses in the first cycle after the reset ends
    restart_after_reset(44);
    queue_reset_traffic(4);
    reset_edge = next_hit_edge - 6;
    release_edge = reset_edge + 5;
    fork
      pulse_core_reset(reset_edge, 5);
      begin
        queue_hit_at(release_edge + 1, 16'h0060, 0, 1'b1);
        queue_hit_at(release_edge + 2, 16'h0060, 0, 1'b1);
        axi_align_before(release_edge + 2);
        fork
          write_check(ADDR_CTRL, 32'h1, 4'hF, 1'b0, 1'b1);
          read_check(ADDR_CLOSE_DELAY, 1'b1, 1'b1);
        join
      end
    join
    read_check(ADDR_EVENT);
    set_quorum(0, 1);
    set_quorum(7, 1);
    queue_reset_traffic(2);
    stop_engine();
    check_counters();

    // Length of an undisturbed bank register read
    set_quorum(7, 3);
    last_ar_edge = 0;
    axi_read(addr_quorum(7), response, data);
    read_cycles = edge_count - last_ar_edge;
    if (response !== OKAY || data !== 32'd3)
      fail($sformatf("QUORUM[7] read: %s %h", response_name(response), data));

    // rst_n falls halfway through the read, so the core is in reset while it is forwarded
    set_quorum(7, 3);
    read_with_reset(read_cycles / 2 - 2, 4, response, data);
    if (response !== SLVERR || data !== 32'h0)
      fail($sformatf("read in flight at a core reset: %s %h, expected SLVERR 0", response_name(response), data));

    // The same with one-cycle pulses, on both phases of axi_aclk
    for (int phase = 0; phase < 2; phase++) begin
      restart_after_reset(36);
      set_quorum(7, 3);
      queue_reset_traffic(6);
      read_with_reset(read_cycles / 2 - 2 + phase, 1, response, data);
      if (response !== SLVERR || data !== 32'h0)
        fail($sformatf("read in flight at a one-cycle reset pulse: %s %h, expected SLVERR 0",
                       response_name(response), data));
      read_check(ADDR_CTRL);
      read_check(ADDR_CLOSE_DELAY);
      read_check(ADDR_EVENT);
      wait_hits_sent();
    end

    // A write in flight at a core reset is answered with SLVERR
    last_w_edge = 0;
    write_check(addr_quorum(6), 32'd4);
    write_cycles = edge_count - last_w_edge;
    write_with_reset(write_cycles / 2 - 2, 4, response);
    if (response !== SLVERR)
      fail($sformatf("write in flight at a core reset: %s, expected SLVERR", response_name(response)));
    read_check(addr_quorum(6));

    // Every distance across the read: any answer is legal but must be consistent
    for (int distance = -2; distance < read_cycles + 2; distance++) begin
      set_quorum(7, 3);
      read_with_reset(distance, 3, response, data);
      if (response === SLVERR)
        slverr_seen++;
      if (!((response === SLVERR && data === 32'h0) || (response === OKAY && (data === 32'd3 || data === 32'd7))))
        fail($sformatf("read with rst_n falling %0d cycles after its handshake: %s %h",
                       distance, response_name(response), data));
    end
    if (slverr_seen == 0)
      fail("no read was caught in flight by a core reset");

    restart_after_reset(48);
    queue_reset_traffic(3);
    stop_engine();
    check_counters();
  endtask

  // FIRST ACCESS AFTER A CORE RESET
  // rst_n is first sampled low at low_edge and high again at release_edge,
  // which is low_edge + 2 after a one-cycle pulse because the core stretches
  // it. A write and a read first sampled at the first axi_aclk edge at or
  // after release_edge + 2 must be taken exactly at the axi_aclk edge after
  // that one. With held set they are presented from the first axi_aclk edge
  // at or after low_edge instead, and must be taken at the same edge.
  task automatic access_after_core_reset(int cycles, bit release_on_axi_edge, bit held, int number);
    logic [18:0] write_address = addr_quorum(number % BANKS);
    logic [18:0] read_address = addr_quorum((number + 1) % BANKS);
    logic [31:0] value = 32'(number % 6 + 1);
    int low_edge = edge_count + 8;
    int release_edge;
    int sample_edge;
    int first_sample = 0;
    string accesses = held ? "held write and read" : "write and read";

    // axi_aclk rises at odd edges
    release_edge = low_edge + (cycles == 1 ? 2 : cycles);
    if ((release_edge % 2 == 1) != release_on_axi_edge) begin
      low_edge++;
      release_edge++;
    end
    sample_edge = (release_edge + 2) | 1;

    fork
      pulse_core_reset(low_edge, cycles);
      begin
        axi_align_before(held ? low_edge : release_edge + 2);
        first_sample = edge_count + 2;
        last_aw_edge = 0;
        last_w_edge = 0;
        last_ar_edge = 0;
        fork
          write_check(write_address, value, 4'hF, 1'b1, 1'b1);
          read_check(read_address, 1'b1, 1'b1);
        join
      end
    join

    if (!held && first_sample != sample_edge)
      fail($sformatf("bench presented the first access at edge %0d, not %0d", first_sample, sample_edge));
    if (last_aw_edge != sample_edge + 2 || last_w_edge != sample_edge + 2 || last_ar_edge != sample_edge + 2)
      fail($sformatf("rst_n low at edge %0d for %0d cycles, %s from edge %0d: AW, W and AR taken at %0d, %0d and %0d, expected %0d",
                     low_edge, cycles, accesses, first_sample,
                     last_aw_edge, last_w_edge, last_ar_edge, sample_edge + 2));
  endtask

  task automatic test_reset_core_release();
    int number = 0;

    for (int cycles = 1; cycles <= 4; cycles++)
      for (int on_edge = 0; on_edge < 2; on_edge++)
        for (int held = 0; held < 2; held++)
          access_after_core_reset(cycles, on_edge == 1, held == 1, number++);
  endtask

  // AXI RESET
  // Drives axi_aresetn low at the falling clk edge before the axi_aclk edge
  // at_edge, so that edge is the first to sample it low.
  task automatic pulse_axi_reset(int at_edge, int axi_cycles, output int release_edge);
    while (!(edge_count >= at_edge - 1 && axi_aclk == 1'b0))
      @(negedge clk);
    axi_aresetn = 1'b0;
    $display("axi_aresetn sampled low from edge %0d for %0d axi_aclk cycles", edge_count + 1, axi_cycles);
    repeat (axi_cycles) axi_before_edge();
    axi_aresetn = 1'b1;
    release_edge = edge_count + 1;
  endtask

  task automatic test_reset_axi();
    logic [1:0] response;
    int write_cycles;
    int low_edge;
    int release_edge;
    int first_axi_edge;
    int stale = 0;

    watchdog_edges = 12000;
    load_reset_words();
    restart_after_reset(40);
    queue_reset_traffic(150);

    // Length of an undisturbed bank register write
    last_w_edge = 0;
    write_check(addr_quorum(2), 32'd3, 4'hF, 1'b0);
    write_cycles = edge_count - last_w_edge;

    // Reset halfway through a forwarded write: it still takes effect, and its answer is lost
    axi_after_edge();
    writes_open++;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr_quorum(2);
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'd5;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      bit address_taken;
      bit data_taken;
      axi_before_edge();
      address_taken = s_axi_awready;
      data_taken = s_axi_wready;
      if (data_taken)
        last_w_edge = edge_count + 1;
      axi_after_edge();
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
    end
    low_edge = last_w_edge + write_cycles / 2 - 2;
    while (edge_count < low_edge - 1) begin
      @(negedge clk);
      if (s_axi_bvalid)
        fail("write answered before half its usual time; the reset case was not reached");
    end
    pulse_axi_reset(low_edge, 4, release_edge);
    writes_open--;
    void'(model.write(addr_quorum(2), 32'd5, 4'hF, 1'b0));

    // Nothing answers until new requests come
    repeat (8) begin
      axi_before_edge();
      if (s_axi_bvalid || s_axi_rvalid)
        stale++;
    end
    s_axi_bready = 1'b0;
    if (stale != 0)
      fail("a response came out of the AXI port after its reset");
    read_check(addr_quorum(2));

    // Requests waiting through a reset are taken only after it ends
    first_axi_edge = (edge_count + 12) | 1;
    release_edge = first_axi_edge + 2 * 5;
    fork
      pulse_axi_reset(first_axi_edge, 5, release_edge);
      begin
        axi_align_before(first_axi_edge + 4);
        last_aw_edge = 0;
        last_ar_edge = 0;
        fork
          write_check(ADDR_CLOSE_DELAY, 32'd30, 4'hF, 1'b0, 1'b1);
          read_check(ADDR_CTRL, 1'b0, 1'b1);
        join
        if (last_aw_edge < release_edge + 2 || last_ar_edge < release_edge + 2)
          fail($sformatf("AXI took requests at edges %0d and %0d, before the reset ended at %0d",
                         last_aw_edge, last_ar_edge, release_edge));
      end
    join

    // Requests first sampled by the first edge that samples axi_aresetn high
    first_axi_edge = (edge_count + 12) | 1;
    release_edge = first_axi_edge + 2 * 3;
    fork
      pulse_axi_reset(first_axi_edge, 3, release_edge);
      begin
        axi_align_before(release_edge);
        last_aw_edge = 0;
        last_ar_edge = 0;
        fork
          write_check(ADDR_CLOSE_DELAY, 32'd44, 4'hF, 1'b0, 1'b1);
          read_check(ADDR_CTRL, 1'b0, 1'b1);
        join
        if (last_aw_edge < release_edge + 2 || last_ar_edge < release_edge + 2)
          fail($sformatf("AXI took requests at edges %0d and %0d, on the edge that ended its reset (%0d)",
                         last_aw_edge, last_ar_edge, release_edge));
      end
    join
    read_check(ADDR_CLOSE_DELAY, 1'b0);

    stop_engine();
    check_counters();
    read_check(addr_quorum(2));
  endtask

  // AXI
  task automatic check_reset_values();
    read_check(ADDR_CTRL);
    read_check(ADDR_STATUS);
    read_check(ADDR_CLOSE_DELAY);
    read_check(ADDR_EVENT);
    read_check(ADDR_FORCED_CLOSES);
    for (int l = 0; l < LAYERS; l++)
      read_check(addr_window_base(l));
    for (int b = 0; b < BANKS; b++) begin
      read_check(addr_quorum(b));
      read_check(addr_parity_errors(b));
    end
  endtask

  task automatic write_and_read_together(logic [18:0] address, logic [31:0] data);
    axi_after_edge();
    fork
      write_check(address, data, 4'hF, 1'b1, 1'b1);
      begin
        logic [1:0] response;
        logic [31:0] read_data;
        axi_read(address, response, read_data, 1'b1);
        if (response !== OKAY || read_data !== data)
          fail($sformatf("read of %h beside a write of %h: %s %h",
                         address, data, response_name(response), read_data));
      end
    join
  endtask

  task automatic test_axi();
    logic [18:0] bad_addresses[8] = '{19'h00014, 19'h0003C, 19'h00060, 19'h00FFC,
                                      19'h01008, 19'h010FC, 19'h01800, 19'h3FFFC};
    logic [31:0] delay_writes[10] = '{32'd0, 32'd95, 32'd96, 32'd97, 32'd100, 32'd127, 32'h0000_00A0,
                                      32'h0000_0100, 32'h8000_0010, 32'd1};
    logic [127:0] value;
    logic [1:0] response;
    logic [31:0] data;

    watchdog_edges = 16000;
    check_reset_values();

    // Register widths
    write_check(ADDR_CLOSE_DELAY, 32'hFFFF_FFFF);
    write_check(addr_window_base(3), 32'hFFFF_FFFF);
    write_check(addr_quorum(5), 32'hFFFF_FFFF);
    write_check(ADDR_CTRL, 32'hFFFF_FFFE);
    check_reset_values();
    write_check(ADDR_CLOSE_DELAY, 32'(CLOSE_DELAY_RESET));
    write_check(addr_window_base(3), 32'h0);
    write_check(addr_quorum(5), 32'h7);

    // CLOSE_DELAY compares the whole written word with its largest value
    foreach (delay_writes[i]) begin
      write_check(ADDR_CLOSE_DELAY, delay_writes[i]);
      read_check(ADDR_CLOSE_DELAY);
    end
    write_check(ADDR_CLOSE_DELAY, 32'(CLOSE_DELAY_RESET));

    // Read-only registers ignore writes
    write_check(ADDR_STATUS, 32'h0);
    write_check(ADDR_EVENT, 32'hFFFF_FFFF);
    write_check(ADDR_FORCED_CLOSES, 32'hFFFF_FFFF);
    write_check(addr_parity_errors(2), 32'hFFFF_FFFF);
    read_check(ADDR_FORCED_CLOSES);

    // Addresses outside the map
    foreach (bad_addresses[i])
      read_check(bad_addresses[i]);
    write_check(19'h00020, 32'h1);
    write_check(19'h01808, 32'h1);
    write_check(19'h0110C, 32'h1);

    // Partial strobes
    write_check(ADDR_CTRL, 32'h1, 4'b0001);
    write_check(ADDR_CLOSE_DELAY, 32'h5, 4'b0111);
    write_check(addr_quorum(1), 32'h2, 4'b1110);
    check_reset_values();

    // Index load and read-back
    value = {32'hDEAD_BEEF, 32'h0123_4567, 32'h89AB_CDEF, 32'h0F1E_2D3C};
    load_word(0, 0, 0, value);
    load_word(7, 7, 255, ~value);
    load_word(3, 4, 128, {value[63:0], value[127:64]});
    for (int lane = 0; lane < 4; lane++) begin
      read_check(addr_index(0, 0, 0, lane));
      read_check(addr_index(7, 7, 255, lane));
      read_check(addr_index(3, 4, 128, lane));
    end

    // A partial strobe marks no lane
    write_check(addr_index(1, 2, 9, 0), 32'hAAAA_0000, 4'b1011);
    write_check(addr_index(1, 2, 9, 1), 32'hAAAA_0001);
    write_check(addr_index(1, 2, 9, 2), 32'hAAAA_0002);
    write_check(addr_index(1, 2, 9, 3), 32'hAAAA_0003);
    write_check(addr_index(1, 2, 9, 0), 32'hAAAA_0000);
    write_check(addr_index(1, 2, 9, 3), 32'hAAAA_0003);
    for (int lane = 0; lane < 4; lane++)
      read_check(addr_index(1, 2, 9, lane));

    // Lanes staged from other words commit at the lane-3 address
    write_check(addr_index(2, 1, 5, 0), 32'hB000_0000);
    write_check(addr_index(2, 2, 6, 1), 32'hB000_0001);
    write_check(addr_index(2, 3, 7, 2), 32'hB000_0002);
    write_check(addr_index(2, 4, 8, 3), 32'hB000_0003);
    for (int lane = 0; lane < 4; lane++)
      read_check(addr_index(2, 4, 8, lane));

    // Staging is per bank, and a commit clears it
    write_check(addr_index(2, 4, 8, 3), 32'hB000_0013);
    write_check(addr_index(4, 0, 1, 0), 32'hC000_0000);
    write_check(addr_index(4, 0, 1, 1), 32'hC000_0001);
    write_check(addr_index(4, 0, 1, 2), 32'hC000_0002);
    write_check(addr_index(5, 0, 1, 3), 32'hC000_0003);
    write_check(addr_index(4, 0, 1, 3), 32'hC000_0003);
    for (int lane = 0; lane < 4; lane++)
      read_check(addr_index(4, 0, 1, lane));

    // Write and read of one address in the same cycle: the write goes first
    write_and_read_together(ADDR_CLOSE_DELAY, 32'h0000_0021);
    write_and_read_together(addr_quorum(3), 32'h0000_0002);
    write_check(addr_index(6, 5, 77, 0), 32'hD000_0000);
    write_check(addr_index(6, 5, 77, 1), 32'hD000_0001);
    write_check(addr_index(6, 5, 77, 2), 32'hD000_0002);
    write_and_read_together(addr_index(6, 5, 77, 3), 32'hD000_0003);
    write_check(ADDR_CLOSE_DELAY, 32'(CLOSE_DELAY_RESET));
    write_check(addr_quorum(3), 32'd7);

    // Traffic for the busy periods: bank 0 fires on layer 0 offset 1
    set_quorum(0, 1);
    load_for_bank(0, 1, 0, single_field(3, 8'h21, 17));
    value = {32'h5555_0003, 32'h5555_0002, 32'h5555_0001, 32'h5555_0000};
    load_word(1, 2, 20, value);

    // Lanes 0 and 1 staged while idle, lane 2 refused while busy, then lane 3 refused while idle
    write_check(addr_index(1, 2, 20, 0), 32'h6666_0000);
    write_check(addr_index(1, 2, 20, 1), 32'h6666_0001);
    start_engine();
    read_check(ADDR_STATUS, 1'b0);
    write_check(addr_index(1, 2, 20, 2), 32'h6666_0002, 4'hF, 1'b0);
    read_check(addr_index(1, 2, 20, 0), 1'b0);
    void'(queue_hit(16'h0001, 0, 1'b0));
    void'(queue_hit(16'h0400, 1, 1'b1));
    wait_hits_sent();
    write_check(ADDR_CTRL, 32'h0, 4'hF, 1'b0);
    read_check(ADDR_STATUS, 1'b0);
    write_check(addr_index(1, 2, 20, 0), 32'h7777_0000, 4'hF, 1'b0);
    stop_engine();
    write_check(addr_index(1, 2, 20, 3), 32'h6666_0003);
    for (int lane = 0; lane < 4; lane++)
      read_check(addr_index(1, 2, 20, lane));
    write_check(addr_index(1, 2, 20, 2), 32'h6666_0002);
    write_check(addr_index(1, 2, 20, 3), 32'h6666_0003);
    for (int lane = 0; lane < 4; lane++)
      read_check(addr_index(1, 2, 20, lane));

    // A run write beside an index read: the write goes first, so the read is refused
    axi_after_edge();
    fork
      write_check(ADDR_CTRL, 32'h1, 4'hF, 1'b0, 1'b1);
      begin
        axi_read(addr_index(1, 2, 20, 1), response, data, 1'b1);
        if (response !== SLVERR || data !== 32'h0)
          fail($sformatf("index read beside a run write: %s %h, expected SLVERR 0", response_name(response), data));
      end
    join
    stop_engine();

    // An index read issued before a run write completes first
    axi_after_edge();
    fork
      read_check(addr_index(1, 2, 20, 1), 1'b1, 1'b1);
      begin
        axi_after_edge();
        axi_after_edge();
        write_check(ADDR_CTRL, 32'h1, 4'hF, 1'b0, 1'b1);
      end
    join

    // A stop in mid-event waits for the event's last hit, and the engine is
    // busy until then
    void'(queue_hit(16'h0001, 0, 1'b0));
    void'(queue_hit(16'h0400, 3, 1'b0));
    wait_hits_sent();
    write_check(ADDR_CTRL, 32'h0, 4'hF, 1'b0);
    wait_cycles(40);
    read_check(ADDR_STATUS, 1'b0);
    read_check(ADDR_CTRL, 1'b0);
    read_check(addr_index(1, 2, 20, 1), 1'b0);
    void'(queue_hit(16'h0400, 1, 1'b1));
    stop_engine();
    read_check(ADDR_STATUS, 1'b1);
    start_engine();
    void'(queue_hit(16'h0400, 1, 1'b1));
    stop_engine();
    check_counters();
  endtask

  // WINDOW
  // Every kept lookup fires a road of its own in bank 1, bank 2 collects all
  // layers at quorum 8, and the other banks hold quorums that never fire.
  task automatic test_window();
    int layer_of[11] = '{0, 0, 0, 0, 1, 2, 3, 4, 5, 6, 7};
    int offset_of[11] = '{'h00, 'h7F, 'h80, 'hFF, 'h10, 'h10, 'h10, 'h10, 'h10, 'h10, 'h10};
    int quorums[8] = '{0, 1, 8, 9, 10, 11, 12, 13};

    watchdog_edges = 16000;
    for (int i = 0; i < 11; i++)
      for (int b = 0; b < BANKS; b++) begin
        logic [127:0] value = single_field(0, 8'h01, 9);
        if (b == 1) begin
          value = single_field(i % 8, 8'(1 << ((3 * i) % 8)), 50 + i);
          value[16 * ((i + 1) % 8) +: 16] = bad_field(8'h80, 7'd99);
        end
        if (b == 5) begin
          value[16 * 6 +: 16] = bad_field('h11, 12);
          value[16 * 7 +: 16] = bad_field(8'hFF, 7'd13);
        end
        if (b == 6)
          value[16 * 3 +: 16] = bad_field(8'h00, 7'd0);
        load_word(b, layer_of[i], offset_of[i], value);
      end

    for (int b = 0; b < BANKS; b++)
      set_quorum(b, quorums[b]);
    write_check(addr_window_base(0), 32'hFF80);
    for (int l = 1; l < LAYERS; l++)
      write_check(addr_window_base(l), 32'h1000 * l + 32'h0123);
    start_engine();

    // Both edges of a window that wraps past 65535, and drops on the other layers
    void'(queue_hit(16'hFF7F, 0, 1'b0));
    void'(queue_hit(16'hFF80, 0, 1'b0));
    void'(queue_hit(16'hFFFF, 0, 1'b0));
    void'(queue_hit(16'h0000, 0, 1'b0));
    void'(queue_hit(16'h007F, 0, 1'b0));
    void'(queue_hit(16'h0080, 0, 1'b0));
    for (int l = 1; l < LAYERS; l++)
      void'(queue_hit(16'(32'h1000 * l + 32'h0133), l, 1'b0));
    void'(queue_hit(16'(32'h1000 + 32'h0123 + 32'h0100), 1, 1'b0));
    void'(queue_hit(16'(32'h2000 + 32'h0123 - 1), 2, 1'b1));
    queue_gap(20);

    // An event of dropped hits only, then one a layer short of quorum 8
    void'(queue_hit(16'h0100, 0, 1'b0));
    void'(queue_hit(16'h0000, 3, 1'b1));
    queue_gap(20);
    void'(queue_hit(16'hFF80, 0, 1'b0));
    for (int l = 1; l < LAYERS - 1; l++)
      void'(queue_hit(16'(32'h1000 * l + 32'h0133), l, 1'b0));
    void'(queue_hit(16'h0000, 7, 1'b1));
    stop_engine();

    // Quorums 14 and 15, and 8 in another bank
    set_quorum(3, 14);
    set_quorum(4, 15);
    set_quorum(7, 8);
    write_check(addr_quorum(0), 32'hFFFF_FFF0);
    read_check(addr_quorum(0));
    start_engine();
    void'(queue_hit(16'hFF80, 0, 1'b0));
    for (int l = 1; l < LAYERS; l++)
      void'(queue_hit(16'(32'h1000 * l + 32'h0133), l, l == LAYERS - 1));
    stop_engine();

    // Windows starting at 0 and at 65535
    write_check(addr_window_base(0), 32'h0000);
    start_engine();
    void'(queue_hit(16'h00FF, 0, 1'b0));
    void'(queue_hit(16'h0100, 0, 1'b0));
    void'(queue_hit(16'hFFFF, 0, 1'b0));
    void'(queue_hit(16'h0000, 0, 1'b1));
    stop_engine();
    write_check(addr_window_base(0), 32'hFFFF);
    start_engine();
    void'(queue_hit(16'hFFFF, 0, 1'b0));
    void'(queue_hit(16'h00FE, 0, 1'b0));
    void'(queue_hit(16'h00FF, 0, 1'b0));
    void'(queue_hit(16'hFFFE, 0, 1'b1));
    stop_engine();

    check_counters();
    if (model.parity_errors[5] == 0 || model.parity_errors[6] == 0)
      fail("the window run made no parity errors");
  endtask

  // SLOT QUEUE OVERFLOW
  task automatic test_overflow();
    int dropped_before;

    watchdog_edges = 12000;
    predictable = 1'b0;
    set_quorum(3, 1);
    set_quorum(6, 1);
    for (int l = 0; l < LAYERS; l++) begin
      logic [127:0] value;
      for (int k = 0; k < SLOTS; k++)
        value[16 * k +: 16] = index_field(8'hFF, 7'(16 * l + k));
      for (int b = 0; b < BANKS; b++)
        load_word(b, l, 'h50, b == 3 ? value : (b == 6 ? single_field(0, 8'h0F, l) : 128'h0));
    end
    write_check(ADDR_CLOSE_DELAY, 32'd48);
    start_engine();

    for (int e = 0; e < 3; e++)
      for (int l = 0; l < LAYERS; l++)
        void'(queue_hit(16'h0050, l, l == LAYERS - 1));
    wait_hits_sent();
    wait_events_finished();
    if (model.roads_dropped == 0)
      fail("no road was dropped, so the slot queues never overflowed");

    // Short delay: drops at fire time and at close in the same events
    dropped_before = model.roads_dropped;
    set_close_delay(20);
    for (int e = 0; e < 2; e++)
      for (int l = 0; l < LAYERS; l++)
        void'(queue_hit(16'h0050, (l + e) % LAYERS, l == LAYERS - 1));
    stop_engine();
    check_counters();
    if (model.roads_dropped == dropped_before)
      fail("no road was dropped with a 20-cycle close delay");
    $display("overflow: %0d roads fired, %0d sent, %0d dropped", model.roads_fired, model.roads_sent,
             model.roads_dropped);
  endtask

  // RANDOM TRAFFIC
  // One bank at a time runs at quorum 5, 4 and 3 while the others wait at 8.
  // Every layer names the same bitmap word of a slot (a second one from
  // layers 0 to 3), so the word is hit at every distance. Only quorum 3
  // overloads the queues, because drops hide a wrong choice of roads.
  task automatic test_random();
    watchdog_edges = 24000;
    predictable = 1'b0;
    set_all_quorums(8);
    for (int l = 0; l < LAYERS; l++)
      for (int o = 0; o < (l < 4 ? 2 : 1); o++)
        for (int b = 0; b < BANKS; b++) begin
          logic [127:0] value = '0;
          for (int k = 0; k < SLOTS; k++) begin
            logic [7:0] mask = 8'(next_random());
            int choice = random_below(16);
            if (choice == 0)
              value[16 * k +: 16] = bad_field(mask, 7'(k + 8 * o));
            else if (choice < 14)
              value[16 * k +: 16] = index_field(mask, 7'(k + 8 * o));
          end
          load_word(b, l, 'h33 + o, value);
        end
    start_engine();

    for (int hot = 0; hot < BANKS; hot++) begin
      int smallest = (hot % 2 == 0) ? 1 : 8;
      int largest = (hot % 2 == 0) ? 20 : 40;
      set_close_delay((hot % 2 == 0) ? CLOSE_DELAY_MAX : 30);
      for (int quorum = 5; quorum >= 3; quorum--) begin
        set_quorum(hot, quorum);
        for (int e = 0; e < 2 * quorum; e++) begin
          int size = smallest + random_below(largest - smallest + 1);
          for (int i = 0; i < size; i++) begin
            int layer = random_below(LAYERS);
            int offset = (layer < 4) ? 'h33 + random_below(2) : 'h33;
            if (random_below(8) == 0)
              void'(queue_hit(outside_window(layer), layer, i == size - 1));
            else
              void'(queue_hit(16'(offset), layer, i == size - 1));
          end
          queue_gap(random_below(4));
        end
        wait_hits_sent();
        wait_cycles(16);
      end
      set_quorum(hot, 8);
      wait_events_finished();
    end

    stop_engine();
    check_counters();
    $display("random: %0d roads fired, %0d sent, %0d dropped", model.roads_fired, model.roads_sent,
             model.roads_dropped);
  endtask

  // TAG REUSE
  // One-hit events in quick succession, each firing two roads in two or
  // three banks, so roads wait in the top buffers while the low bits of
  // their event number come round again. Event i uses hit word i mod 13,
  // so events 8 to 96 apart fire different patterns and a road filed under
  // the wrong event is seen.
  localparam int REUSE_WORDS = 13;

  function automatic void queue_reuse_hit(int word_number);
    void'(queue_hit(16'('h70 + word_number / LAYERS), word_number % LAYERS, 1'b1));
  endfunction

  task automatic test_tag_reuse();
    watchdog_edges = 12000;
    predictable = 1'b0;
    exact_close = 1'b1;
    set_all_quorums(1);
    for (int j = 0; j < REUSE_WORDS; j++)
      for (int b = 0; b < BANKS; b++)
        load_word(b, j % LAYERS, 'h70 + j / LAYERS,
                  (b + j) % 3 == 0 ? single_field((b + j) % SLOTS, 8'(3 << (j % 7)), 40 + j) : 128'h0);
    start_engine();

    // An event every cycle at the reset delay
    for (int e = 0; e < 90; e++)
      queue_reuse_hit(e % REUSE_WORDS);
    wait_hits_sent();
    wait_events_finished();

    // An event every three cycles, about two roads a cycle for the lane
    for (int e = 0; e < 120; e++) begin
      queue_reuse_hit((e + 5) % REUSE_WORDS);
      queue_gap(2);
    end
    wait_hits_sent();
    wait_events_finished();

    // Shorter delay, an event every other cycle
    set_close_delay(24);
    for (int e = 0; e < 80; e++) begin
      queue_reuse_hit((e + 9) % REUSE_WORDS);
      queue_gap(1);
    end
    stop_engine();
    check_counters();

    if (model.roads_dropped == 0 || model.roads_sent == 0)
      fail($sformatf("tag reuse: %0d roads sent and %0d dropped, expected both", model.roads_sent,
                     model.roads_dropped));
    if (reuse_seen == 0)
      fail("tag reuse: no road was sent eight or more events after its own event began");
    $display("tag_reuse: %0d roads sent eight or more events late, largest latency %0d", reuse_seen,
             model.max_latency);
  endtask

  // END-OF-EVENT BACKLOG
  // One-hit events every cycle, each firing one road in the bank numbered
  // as its layer, so end-of-event words take the lane every cycle once the
  // first events close.
  task automatic test_eoe_backlog();
    watchdog_edges = 12000;
    predictable = 1'b0;
    exact_close = 1'b1;
    set_all_quorums(1);
    for (int l = 0; l < LAYERS; l++)
      load_for_bank(l, 'h74, l, single_field((3 * l) % SLOTS, 8'(1 << ((5 * l + 2) % 8)), 60 + l));
    start_engine();

    for (int e = 0; e < 300; e++)
      void'(queue_hit(16'h0074, e % LAYERS, 1'b1));
    wait_hits_sent();
    wait_events_finished();

    set_close_delay(6);
    for (int e = 0; e < 200; e++)
      void'(queue_hit(16'h0074, (e + 3) % LAYERS, 1'b1));
    stop_engine();
    check_counters();

    if (model.events.size() - 1 != 500)
      fail($sformatf("eoe backlog: %0d events, expected 500", model.events.size() - 1));
    if (model.roads_fired != 500 || model.roads_dropped == 0)
      fail($sformatf("eoe backlog: %0d roads fired, %0d dropped", model.roads_fired, model.roads_dropped));
  endtask

  // RUN IN MID-EVENT
  // Pattern P is bank 2, slot 4, word 33, pattern 5, hit by layers 0 to 3
  // at offset 0x78. Layer 4 there names nothing.
  function automatic void queue_p_layers(int first, int last, bit eoe_on_last);
    for (int l = first; l <= last; l++)
      void'(queue_hit(16'h0078, l, eoe_on_last && l == last));
  endfunction

  task automatic test_run_midevent();
    watchdog_edges = 12000;
    set_all_quorums(4);
    for (int l = 0; l < 4; l++)
      load_for_bank(l, 'h78, 2, single_field(4, 8'h20, 33));
    load_for_bank(4, 'h78, 2, 128'h0);
    start_engine();

    // P fires in an ordinary event
    queue_p_layers(0, 3, 1'b1);
    wait_hits_sent();

    // Run cleared with layers 0 to 2 of P hit: the event still ends normally
    queue_p_layers(0, 2, 1'b0);
    wait_hits_sent();
    write_check(ADDR_CTRL, 32'h0, 4'hF, 1'b0);
    wait_cycles(30);
    read_check(ADDR_EVENT);
    read_check(ADDR_STATUS, 1'b0);
    read_check(addr_index(2, 3, 'h78, 0), 1'b0);
    void'(queue_hit(16'h0078, 4, 1'b0));
    void'(queue_hit(16'h0900, 5, 1'b1));
    stop_engine();
    read_check(ADDR_EVENT);

    // An index load while idle, then an event that starts on layer 3 of P
    load_for_bank(4, 'h79, 2, 128'h0);
    start_engine();
    void'(queue_hit(16'h0078, 3, 1'b0));
    void'(queue_hit(16'h0079, 4, 1'b0));
    void'(queue_hit(16'h0900, 6, 1'b1));
    stop_engine();

    // Run set in mid-event: the rest of that event is ignored, its end-of-event hit too
    queue_p_layers(0, 1, 1'b0);
    wait_hits_sent();
    start_engine();
    wait_cycles(30);
    read_check(ADDR_STATUS, 1'b0);
    read_check(addr_index(2, 3, 'h78, 0), 1'b0);
    read_check(ADDR_EVENT, 1'b0);
    queue_p_layers(2, 3, 1'b1);
    queue_p_layers(0, 3, 1'b1);
    wait_hits_sent();

    // Cleared and set again within one event: the engine never stops
    queue_p_layers(0, 1, 1'b0);
    wait_hits_sent();
    write_check(ADDR_CTRL, 32'h0, 4'hF, 1'b0);
    write_check(ADDR_CTRL, 32'h1, 4'hF, 1'b0);
    queue_p_layers(2, 3, 1'b1);
    stop_engine();

    // Set and cleared again within one event: the engine never starts
    queue_p_layers(0, 1, 1'b0);
    wait_hits_sent();
    write_check(ADDR_CTRL, 32'h1, 4'hF, 1'b0);
    write_check(ADDR_CTRL, 32'h0, 4'hF, 1'b0);
    queue_p_layers(2, 3, 1'b1);
    queue_p_layers(0, 3, 1'b1);
    stop_engine();
    read_check(ADDR_STATUS);
    check_counters();

    if (model.events.size() - 1 != 5 || model.roads_fired != 3 || model.roads_sent != 3)
      fail($sformatf("run in mid-event: %0d events, %0d roads fired, %0d sent, expected 5, 3 and 3",
                     model.events.size() - 1, model.roads_fired, model.roads_sent));
  endtask

  // QUORUM WRITTEN IN MID-EVENT
  // Pattern P of bank b is slot b, word 51, pattern 2, hit by layers 2 to 7
  // at offset 0xB0, so every bank runs the same events side by side. Each
  // round of QUORUM writes, one per bank, is made after the event's first
  // hits have passed the update stage and completes before its next hit is
  // sent, so it lands in a gap inside an open event.
  function automatic void queue_quorum_layers(int first, int last, bit eoe_on_last);
    for (int l = first; l <= last; l++)
      void'(queue_hit(16'h00B0, l, eoe_on_last && l == last));
  endfunction

  task automatic write_quorum_midevent(int value);
    wait_hits_sent();
    wait_cycles(10);
    set_all_quorums(value);
    for (int b = 0; b < BANKS; b++)
      read_check(addr_quorum(b));
  endtask

  task automatic test_quorum_midevent();
    int expected[$];

    watchdog_edges = 12000;
    set_all_quorums(5);
    for (int l = 2; l < LAYERS; l++)
      for (int b = 0; b < BANKS; b++)
        load_word(b, l, 'hB0, single_field(b, 8'h04, 51));
    start_engine();

    // Every P fires on layer 6 at quorum 5, then the quorums are raised to 6
    // and layer 7 takes the counts to 6 in the same event
    queue_quorum_layers(2, 6, 1'b0);
    write_quorum_midevent(6);
    queue_quorum_layers(7, 7, 1'b1);
    expected.push_back(BANKS);

    // The next events start one cycle later and are matched against 6
    queue_quorum_layers(2, 6, 1'b1);
    expected.push_back(0);
    queue_quorum_layers(2, 7, 1'b1);
    expected.push_back(BANKS);

    // Quorums lowered to 4 with five layers hit: P still fires at 6
    queue_quorum_layers(2, 6, 1'b0);
    write_quorum_midevent(4);
    queue_quorum_layers(7, 7, 1'b1);
    expected.push_back(BANKS);

    // and at 4 from the next event
    queue_quorum_layers(2, 5, 1'b1);
    expected.push_back(BANKS);
    stop_engine();
    check_counters();

    if (model.events.size() - 1 != expected.size())
      fail($sformatf("quorum in mid-event: %0d events, expected %0d",
                     model.events.size() - 1, expected.size()));
    for (int e = 0; e < model.events.size() - 1 && e < expected.size(); e++)
      if (model.events[e].fired.size() != expected[e] || model.events[e].sent_count != expected[e])
        fail($sformatf("quorum in mid-event: event %0d fired %0d roads and sent %0d, expected %0d",
                       e, model.events[e].fired.size(), model.events[e].sent_count, expected[e]));
  endtask

  // LONG DELAY
  // Events of eight hits back to back at the reset delay, so about eight are
  // open at once. Layers 0 to 6 at offset 0x7A name nothing; layer 7 at
  // 0x7A or 0x7B fires eight roads in every bank.
  function automatic void queue_long_event(int firing);
    for (int l = 0; l < LAYERS - 1; l++)
      void'(queue_hit(16'h007A, l, 1'b0));
    if (firing >= 0)
      void'(queue_hit(16'('h7A + firing % 2), LAYERS - 1, 1'b1));
    else
      void'(queue_hit(16'h0900, LAYERS - 1, 1'b1));
  endfunction

  task automatic test_long_delay();
    int stream_edge;
    int first_short;
    int second_stream;
    int first_restarted;
    logic [1:0] response;
    logic [31:0] data;
    int polls = 0;

    watchdog_edges = 12000;
    predictable = 1'b0;
    exact_close = 1'b1;
    read_check(ADDR_CLOSE_DELAY);

    set_all_quorums(1);
    for (int l = 0; l < LAYERS - 1; l++)
      for (int b = 0; b < BANKS; b++)
        load_word(b, l, 'h7A, 128'h0);
    for (int o = 0; o < 2; o++)
      for (int b = 0; b < BANKS; b++) begin
        logic [127:0] value = single_field((b + o) % SLOTS, 8'h0F, 80 + o);
        value[16 * ((b + o + 4) % SLOTS) +: 16] = index_field(8'hF0, 7'(90 + o));
        load_word(b, LAYERS - 1, 'h7A + o, value);
      end
    start_engine();

    // Every fourth event fires
    for (int e = 0; e < 16; e++)
      queue_long_event(e % 4 == 0 ? e / 4 : -1);
    wait_hits_sent();
    wait_events_finished();

    // A delay written while events are open is taken up once none is open
    stream_edge = (next_hit_edge > edge_count + 3) ? next_hit_edge : edge_count + 3;
    for (int e = 0; e < 16; e++)
      queue_long_event(e % 4 == 0 ? e / 4 : -1);
    while (edge_count < stream_edge + 40)
      @(negedge clk);
    write_check(ADDR_CLOSE_DELAY, 32'd10);
    wait_hits_sent();
    wait_events_finished();
    first_short = model.events.size() - 1;
    for (int e = 0; e < 6; e++)
      queue_long_event(e % 3 == 0 ? e / 3 : -1);
    wait_hits_sent();
    wait_events_finished();

    // The same wait, then the way out for software. The last event ends 60
    // cycles after the one before, so it still takes the delay in use and
    // then stays open alone, which STATUS.idle must not hide. Clearing run
    // and waiting for idle, with ignored hits still coming, lets the next
    // event take the new delay.
    write_check(ADDR_CLOSE_DELAY, 32'(CLOSE_DELAY_RESET));
    second_stream = model.events.size() - 1;
    stream_edge = (next_hit_edge > edge_count + 3) ? next_hit_edge : edge_count + 3;
    for (int e = 0; e < 8; e++)
      queue_long_event(e % 4 == 0 ? e / 4 : -1);
    while (edge_count < stream_edge + 20)
      @(negedge clk);
    write_check(ADDR_CLOSE_DELAY, 32'd20);
    read_check(ADDR_CLOSE_DELAY);
    queue_gap(52);
    queue_long_event(-1);
    wait_hits_sent();
    write_check(ADDR_CTRL, 32'h0, 4'hF, 1'b0);
    for (int e = 0; e < 30; e++)
      queue_long_event(-1);
    do begin
      axi_read(ADDR_STATUS, response, data);
      if (response !== OKAY)
        fail($sformatf("STATUS read: %s", response_name(response)));
      if (data[0] === 1'b1 && !model.all_finished())
        fail("long delay: STATUS.idle read 1 while an event was still open");
      if (++polls > 100) begin
        fail("long delay: STATUS.idle never returned");
        break;
      end
    end while (data[0] !== 1'b1);
    if (hit_queue.size() == 0)
      fail("long delay: the ignored hits ended before STATUS.idle was read");
    wait_hits_sent();
    start_engine();
    first_restarted = model.events.size() - 1;
    for (int e = 0; e < 4; e++)
      queue_long_event(e % 2 == 0 ? e / 2 : -1);
    wait_hits_sent();
    wait_events_finished();
    stop_engine();
    check_counters();
    write_check(ADDR_CLOSE_DELAY, 32'd100);
    read_check(ADDR_CLOSE_DELAY);
    write_check(ADDR_CLOSE_DELAY, 32'h8000_0010);
    read_check(ADDR_CLOSE_DELAY);

    if (model.roads_dropped == 0 || model.roads_sent == 0)
      fail($sformatf("long delay: %0d roads sent and %0d dropped, expected both", model.roads_sent,
                     model.roads_dropped));
    if (model.events.size() - 1 != first_restarted + 4)
      fail($sformatf("long delay: %0d events, expected %0d", model.events.size() - 1, first_restarted + 4));
    for (int e = 0; e < model.events.size() - 1; e++) begin
      int expected = (e >= first_restarted) ? 20
                   : (e >= second_stream) ? CLOSE_DELAY_RESET
                   : (e >= first_short) ? 10
                   : CLOSE_DELAY_RESET;
      if (model.events[e].delay != expected)
        fail($sformatf("long delay: event %0d was given a delay of %0d by the model, expected %0d",
                       e, model.events[e].delay, expected));
    end
  endtask

  // CLOSE AT DELAY 0 AND 1
  // Words of the close run, plus layer 5 at 0x20, which fires four roads in
  // every bank.
  task automatic test_close_zero();
    int stream_edge;
    int last;

    watchdog_edges = 12000;
    exact_close = 1'b1;
    set_all_quorums(1);
    load_close_words();
    for (int b = 0; b < BANKS; b++)
      load_word(b, 5, 'h20, single_field(b, 8'h0F, 9 + b));
    start_engine();

    for (int delay = 0; delay < 2; delay++) begin
      set_close_delay(delay);

      // Events of one hit back to back
      predictable = 1'b1;
      for (int e = 0; e < 20; e++)
        queue_close_hit(e % 3, 1'b1);
      queue_gap(40);

      // Roads of earlier hits leave, those of the last hit may be discarded
      for (int gap = 0; gap < 6; gap++) begin
        queue_close_hit(TEN_ROADS, 1'b0);
        queue_gap(gap);
        queue_close_hit(THREE_ROADS, 1'b1);
        queue_gap(30);
      end
      wait_hits_sent();
      wait_events_finished();

      // Every bank at once
      predictable = 1'b0;
      for (int e = 0; e < 30; e++)
        void'(queue_hit(16'h0020, e % 2 == 0 ? 5 : ONE_ROAD, e % 3 != 1));
      void'(queue_hit(16'h0900, 0, 1'b1));
      wait_hits_sent();
      wait_events_finished();
    end

    // Delay 0 written while events are open: the open events' delay stays
    // in use until none is open, and 0 is then taken as 1
    set_close_delay(CLOSE_DELAY_MAX);
    predictable = 1'b0;
    stream_edge = (next_hit_edge > edge_count + 3) ? next_hit_edge : edge_count + 3;
    for (int e = 0; e < 70; e++)
      queue_close_hit(e % 2 == 0 ? ONE_ROAD : THREE_ROADS, 1'b1);
    while (edge_count < stream_edge + 20)
      @(negedge clk);
    write_check(ADDR_CLOSE_DELAY, 32'd0);
    wait_hits_sent();
    wait_events_finished();
    for (int e = 0; e < 10; e++)
      queue_close_hit(e % 2 == 0 ? ONE_ROAD : THREE_ROADS, 1'b1);
    stop_engine();
    check_counters();

    last = model.events.size() - 2;
    for (int e = last - 79; e <= last; e++)
      if (model.events[e].delay != (e > last - 10 ? 1 : CLOSE_DELAY_MAX))
        fail($sformatf("close zero: event %0d was given a delay of %0d by the model", e, model.events[e].delay));
    if (model.roads_dropped == 0)
      fail("close zero: no road was dropped");
  endtask

  // AXI RESET WITH AN ACCESS FORWARDED
  // An access to a bank register is forwarded to the core when axi_aresetn
  // is low for one axi_aclk cycle, and the next access is presented in the
  // first cycle after the reset. Register A is QUORUM[7] (read) or
  // QUORUM[6] (write), register B is QUORUM[1] or CLOSE_DELAY.
  function automatic void watch_first_answer(bit first_write, logic [18:0] first_address, inout bit answered);
    if (first_write ? s_axi_bvalid : s_axi_rvalid) begin
      answered = 1'b1;
      if (first_write ? s_axi_bresp !== OKAY : (s_axi_rresp !== OKAY || s_axi_rdata !== 32'd3))
        fail($sformatf("access to %h answered around the AXI reset, but not with OKAY and its data", first_address));
    end
  endfunction

  task automatic access_across_axi_reset(int distance, bit first_write, bit second_write, bit second_top,
                                         output bit answered);
    logic [18:0] first_address = first_write ? addr_quorum(6) : addr_quorum(7);
    logic [31:0] first_data = 32'(2 + distance % 5);
    logic [18:0] second_address = second_top ? ADDR_CLOSE_DELAY : addr_quorum(1);
    logic [31:0] second_data = second_top ? 32'(20 + distance % 9) : 32'(3 + distance % 4);
    int handshake_edge = 0;
    int reset_edge;
    int release_edge;

    answered = 1'b0;
    axi_after_edge();
    if (first_write) begin
      writes_open++;
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = first_address;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = first_data;
      s_axi_wstrb = 4'hF;
      s_axi_bready = 1'b1;
    end else begin
      reads_open++;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = first_address;
      s_axi_rready = 1'b1;
    end
    while (handshake_edge == 0 && edge_count - test_start_edge < watchdog_edges) begin
      axi_before_edge();
      if (first_write ? s_axi_wready : s_axi_arready)
        handshake_edge = edge_count + 1;
      axi_after_edge();
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;

    // An answer until the slave is in reset is an ordinary one
    while (!(edge_count >= handshake_edge + distance - 1 && axi_aclk == 1'b0)) begin
      @(negedge clk);
      if (!axi_aclk)
        watch_first_answer(first_write, first_address, answered);
    end
    reset_edge = edge_count + 1;
    release_edge = edge_count + 3;

    // A write taken at the reset edge or at the axi_aclk edge before it is
    // dropped. Interface, Clocks and resets, leaves an earlier write open,
    // but the register path is idle here, so the slave forwards the write at
    // the next axi_aclk edge and the core starts it one clk edge later, ahead
    // of the reset edge. The bench therefore expects every earlier write to
    // take effect.
    if (first_write && handshake_edge < reset_edge - 2)
      void'(model.write(first_address, first_data, 4'hF, 1'b0));

    fork
      begin
        axi_aresetn = 1'b0;
        $display("axi_aresetn sampled low at edge %0d only", reset_edge);
        axi_before_edge();
        watch_first_answer(first_write, first_address, answered);
        axi_aresetn = 1'b1;
        axi_before_edge();
        watch_first_answer(first_write, first_address, answered);
        @(negedge clk);
        if (first_write) begin
          writes_open--;
          if (!second_write)
            s_axi_bready = 1'b0;
        end else begin
          reads_open--;
          if (second_write)
            s_axi_rready = 1'b0;
        end
      end

      // Register B in the first cycle after the reset
      begin
        axi_align_before(release_edge);
        if (second_write) begin
          write_check(second_address, second_data, 4'hF, 1'b0, 1'b1);
          read_check(second_address, 1'b0);
        end else begin
          read_check(second_address, 1'b0, 1'b1);
        end
      end
    join
    read_check(first_address, 1'b0);
  endtask

  task automatic test_axi_reset_forwarded();
    logic [1:0] response;
    logic [31:0] data;
    int read_cycles;
    int write_cycles;
    int unanswered = 0;
    int stale = 0;

    watchdog_edges = 14000;
    load_reset_words();
    restart_after_reset(40);
    set_quorum(7, 3);
    set_quorum(6, 2);
    set_quorum(1, 3);
    queue_reset_traffic(100);

    // Lengths of undisturbed bank register accesses
    last_ar_edge = 0;
    axi_read(addr_quorum(7), response, data);
    read_cycles = edge_count - last_ar_edge;
    last_w_edge = 0;
    write_check(addr_quorum(6), 32'd2, 4'hF, 1'b0);
    write_cycles = edge_count - last_w_edge;

    // Every distance across the access, for each pair of kinds
    for (int kind = 0; kind < 6; kind++) begin
      bit first_write = kind % 2;
      bit second_write = (kind / 2) % 2;
      bit second_top = kind >= 4;
      int length = first_write ? write_cycles : read_cycles;
      for (int distance = 1; distance < length - 2; distance++) begin
        bit answered;
        if (!second_write)
          write_check(second_top ? ADDR_CLOSE_DELAY : addr_quorum(1),
                      second_top ? 32'(20 + distance % 9) : 32'(3 + distance % 4), 4'hF, 1'b0);
        access_across_axi_reset(distance, first_write, second_write, second_top, answered);
        if (!answered)
          unanswered++;
      end
    end
    if (unanswered == 0)
      fail("no access was caught in flight by an AXI reset");

    // Nothing answers after the last access
    repeat (12) begin
      axi_before_edge();
      if (s_axi_bvalid || s_axi_rvalid)
        stale++;
    end
    if (stale != 0)
      fail("a response came out of the AXI port with no access outstanding");
    write_check(ADDR_CLOSE_DELAY, 32'(CLOSE_DELAY_RESET), 4'hF, 1'b0);
    stop_engine();
    check_counters();
    $display("axi_reset_forwarded: read %0d and write %0d cycles, %0d accesses caught by the reset",
             read_cycles, write_cycles, unanswered);
  endtask

  // SHORT AXI RESETS
  // A response held by a low ready when axi_aresetn is low for one or two
  // axi_aclk cycles. The master raises ready with the first edge that
  // samples axi_aresetn high, and the held response must never come back.
  // With present_at 1 or 2, a write and a read are presented so that their
  // valid is first sampled at the first or the second edge that samples
  // axi_aresetn high, and both must complete normally.
  task automatic hold_across_axi_reset(bit held_write, int axi_cycles, int present_at);
    logic [18:0] held_address = held_write ? addr_window_base(0) : ADDR_CLOSE_DELAY;
    logic [31:0] held_data = 32'(20 + 16 * axi_cycles + 4 * present_at);
    logic [31:0] expected_data;
    string held_name = held_write ? "write" : "read";
    int handshake_edge = 0;
    int response_edge = 0;
    int low_edge;
    int release_edge = 0;
    int stale = 0;
    int waited = 0;

    if (!held_write)
      write_check(held_address, held_data, 4'hF, 1'b0);

    // Request with ready low on its response
    axi_after_edge();
    if (held_write) begin
      writes_open++;
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = held_address;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = held_data;
      s_axi_wstrb = 4'hF;
      s_axi_bready = 1'b0;
    end else begin
      reads_open++;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = held_address;
      s_axi_rready = 1'b0;
    end
    while (handshake_edge == 0 && waited < 400) begin
      axi_before_edge();
      if (held_write ? s_axi_wready : s_axi_arready)
        handshake_edge = edge_count + 1;
      axi_after_edge();
      waited++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    if (held_write)
      void'(model.write(held_address, held_data, 4'hF, 1'b0));

    // Held response
    waited = 0;
    while (response_edge == 0 && waited < 400) begin
      axi_before_edge();
      if (held_write ? s_axi_bvalid : s_axi_rvalid)
        response_edge = edge_count + 1;
      waited++;
    end
    void'(model.read(held_address, 1'b0, expected_data));
    if (response_edge == 0)
      fail($sformatf("held %s of %h never answered", held_name, held_address));
    else if (held_write ? s_axi_bresp !== OKAY : (s_axi_rresp !== OKAY || s_axi_rdata !== expected_data))
      fail($sformatf("held %s of %h not answered with OKAY and its data", held_name, held_address));
    repeat (2) begin
      axi_before_edge();
      if (!(held_write ? s_axi_bvalid : s_axi_rvalid))
        fail($sformatf("held %s response dropped before the AXI reset", held_name));
    end
    low_edge = edge_count + 1;
    last_aw_edge = 0;
    last_ar_edge = 0;

    fork
      // Reset pulse, after whose first edge the held transfer is no longer outstanding
      begin
        axi_aresetn = 1'b0;
        axi_after_edge();
        if (held_write)
          writes_open--;
        else
          reads_open--;
        repeat (axi_cycles) axi_before_edge();
        axi_aresetn = 1'b1;
        if (held_write)
          s_axi_bready = 1'b1;
        else
          s_axi_rready = 1'b1;
        release_edge = edge_count + 1;
      end

      // The held response never returns
      begin
        int watched = 0;
        axi_before_edge();
        while (present_at == 0 ? watched < axi_cycles + 8 : last_aw_edge == 0 || last_ar_edge == 0) begin
          if (s_axi_bvalid || s_axi_rvalid) begin
            if (stale == 0)
              fail($sformatf("%s response held across a %0d-cycle AXI reset (low at edge %0d) came back at edge %0d",
                             held_name, axi_cycles, low_edge, edge_count + 1));
            stale++;
          end
          axi_before_edge();
          watched++;
        end
        if (present_at == 0) begin
          s_axi_bready = 1'b0;
          s_axi_rready = 1'b0;
        end
      end

      // A write and a read in the first cycle they can be presented
      if (present_at > 0) begin
        axi_align_before(low_edge + 2 * (axi_cycles + present_at - 1));
        fork
          write_check(addr_window_base(1), held_data + 32'h1, 4'hF, 1'b0, 1'b1);
          read_check(held_address, 1'b0, 1'b1);
        join
      end
    join

    $display("axi_reset_short: %s response held from edge %0d, axi_aresetn low at edges %0d to %0d, high from %0d",
             held_name, response_edge, low_edge, release_edge - 2, release_edge);
    if (present_at > 0) begin
      $display("axi_reset_short: write and read first sampled at edge %0d, taken at edges %0d and %0d",
               low_edge + 2 * (axi_cycles + present_at - 1), last_aw_edge, last_ar_edge);
      if (last_aw_edge != release_edge + 4 || last_ar_edge != release_edge + 4)
        fail($sformatf("write and read after an AXI reset taken at edges %0d and %0d, expected at the third edge that samples axi_aresetn high (%0d)",
                       last_aw_edge, last_ar_edge, release_edge + 4));
    end
    read_check(held_address, 1'b0);
  endtask

  task automatic test_axi_reset_short();
    watchdog_edges = 6000;
    for (int axi_cycles = 1; axi_cycles <= 2; axi_cycles++)
      for (int kind = 0; kind < 2; kind++)
        for (int present_at = 0; present_at <= 2; present_at++)
          hold_across_axi_reset(kind == 0, axi_cycles, present_at);
    read_check(addr_window_base(0), 1'b0);
    read_check(addr_window_base(1), 1'b0);
    read_check(ADDR_CLOSE_DELAY, 1'b0);
  endtask

  // MASKED BITMAP WRITES
  // Every layer at offset 0x90 names word 96 + k of every slot k in every
  // bank with all eight patterns. Hits come three cycles apart, so each
  // lookup after the first reads its word back from the bitmap SRAM, and
  // the bit of every earlier layer must have been written there by the
  // masked write. At quorum 8 all 512 patterns fire on the last layer only.
  task automatic queue_mask_event(int order[LAYERS], int repeat_at);
    foreach (order[i]) begin
      void'(queue_hit(16'h0090, order[i], 1'b0));
      queue_gap(2);
      if (i == repeat_at) begin
        void'(queue_hit(16'h0090, order[i], 1'b0));
        queue_gap(3 + i % 3);
      end
    end
    // The lane needs 512 cycles, longer than the largest close delay, so
    // the event is ended by a dropped hit once it has drained.
    queue_gap(600);
    void'(queue_hit(16'h0900, 0, 1'b1));
    queue_gap(40);
  endtask

  task automatic test_write_mask();
    logic [127:0] value;
    int rising[LAYERS] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int falling[LAYERS] = '{7, 6, 5, 4, 3, 2, 1, 0};
    int mixed[LAYERS] = '{3, 0, 6, 1, 7, 2, 5, 4};

    watchdog_edges = 16000;
    predictable = 1'b0;
    for (int k = 0; k < SLOTS; k++)
      value[16 * k +: 16] = index_field(8'hFF, 7'(96 + k));
    for (int l = 0; l < LAYERS; l++)
      for (int b = 0; b < BANKS; b++)
        load_word(b, l, 'h90, value);
    set_all_quorums(8);
    write_check(ADDR_CLOSE_DELAY, 32'(CLOSE_DELAY_MAX));
    start_engine();

    queue_mask_event(rising, -1);
    queue_mask_event(falling, -1);
    queue_mask_event(mixed, 4);
    stop_engine();
    check_counters();

    if (model.roads_fired != 3 * BANKS * SLOTS * 8 || model.roads_sent != model.roads_fired)
      fail($sformatf("write mask: %0d roads fired and %0d sent, expected %0d", model.roads_fired,
                     model.roads_sent, 3 * BANKS * SLOTS * 8));
  endtask

  // CLOSE DISCARDS IN EVERY SLOT
  // Quorum 1, and every layer at offset 0x98 names a word of its own in every
  // slot of every bank, so each kept hit fires a road for every pattern of
  // its fields. Slot k of bank b fires 1 + (b + l + k) % 8 roads on layer l,
  // so every slot queue is closed with counts from 1 to 32. All eight banks
  // compete for the lane, so most roads are still queued when their short
  // close delay runs out, and each discard count must make up the
  // difference between the roads fired and sent.
  task automatic queue_close_event(int first_layer, int size);
    for (int i = 0; i < size; i++)
      void'(queue_hit(16'h0098, (first_layer + i) % LAYERS, i == size - 1));
  endtask

  task automatic test_close_slots();
    int close_delays[4] = '{1, 4, 12, 30};

    watchdog_edges = 20000;
    predictable = 1'b0;
    for (int l = 0; l < LAYERS; l++)
      for (int b = 0; b < BANKS; b++) begin
        logic [127:0] value;
        for (int k = 0; k < SLOTS; k++) begin
          logic [7:0] mask = '0;
          while (count_ones(mask) < 1 + (b + l + k) % 8)
            mask |= 8'(1 << random_below(8));
          value[16 * k +: 16] = index_field(mask, 7'(16 + 8 * l + k));
        end
        load_word(b, l, 'h98, value);
      end
    set_all_quorums(1);
    start_engine();

    foreach (close_delays[d]) begin
      set_close_delay(close_delays[d]);

      // Events of one to four hits, apart and then back to back
      for (int size = 1; size <= 4; size++) begin
        queue_close_event(size + d, size);
        queue_gap(120);
      end
      for (int e = 0; e < 8; e++)
        queue_close_event(e + 2 * d, 1 + (e + d) % 4);
      queue_gap(300);
      wait_hits_sent();
      wait_events_finished();
    end
    stop_engine();
    check_counters();

    if (model.roads_dropped == 0 || model.roads_sent == 0)
      fail($sformatf("close slots: %0d roads sent and %0d dropped, expected both", model.roads_sent,
                     model.roads_dropped));
  endtask

  // RESET AT EVERY STAGE
  // Pattern Q is bank 3, slot 5, word 20, patterns 0 and 1, on layers 0 to 2
  // at offset 0xA0, at quorum 3. Layer 1 there also fires pattern 2 of word 21
  // in slot 6 of bank 4 at quorum 1. An event hits layers 0 and 1, the second
  // with its end-of-event flag, and the core enters reset when that hit is
  // at each pipeline stage in turn. Nothing of the event may reach the lane
  // afterwards. The next event, a lone layer 2 hit, finds Q's word empty and
  // must not fire it, although the SRAM still holds layers 0 and 1 there.
  task automatic restart_reset_stages(int close_delay);
    set_quorum(3, 3);
    set_quorum(4, 1);
    write_check(ADDR_CLOSE_DELAY, 32'(close_delay));
    start_engine();
  endtask

  task automatic test_reset_stages();
    watchdog_edges = 16000;
    for (int l = 0; l < 3; l++)
      for (int b = 0; b < BANKS; b++)
        load_word(b, l, 'hA0, b == 3 ? single_field(5, 8'h03, 20)
                              : (b == 4 && l == 1 ? single_field(6, 8'h04, 21) : 128'h0));

    for (int stage = -2; stage <= LATENCY + 2; stage++) begin
      int end_edge;

      // A whole event first, so that the SRAM holds layers 0 and 1 of Q
      restart_reset_stages(stage % 2 == 0 ? 2 : 40);
      void'(queue_hit(16'h00A0, 0, 1'b0));
      void'(queue_hit(16'h00A0, 1, 1'b1));
      queue_gap(30);

      void'(queue_hit(16'h00A0, 0, 1'b0));
      end_edge = queue_hit(16'h00A0, 1, 1'b1);
      pulse_core_reset(end_edge + stage - 2, 1 + (stage + 3) % 3);
      wait_hits_sent();
      wait_cycles(4);

      restart_reset_stages(40);
      void'(queue_hit(16'h00A0, 2, 1'b1));
      stop_engine();
    end
    check_counters();
  endtask

  // TESTS
  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "boundary": test_boundary();
      "short_events": test_short_events();
      "close": test_close();
      "burst": test_burst();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_core_release": test_reset_core_release();
      "axi": test_axi();
      "window": test_window();
      "overflow": test_overflow();
      "random": test_random();
      "tag_reuse": test_tag_reuse();
      "eoe_backlog": test_eoe_backlog();
      "run_midevent": test_run_midevent();
      "long_delay": test_long_delay();
      "axi_reset_forwarded": test_axi_reset_forwarded();
      "close_zero": test_close_zero();
      "write_mask": test_write_mask();
      "close_slots": test_close_slots();
      "reset_stages": test_reset_stages();
      "quorum_midevent": test_quorum_midevent();
      "merge_rotation": test_merge_rotation();
      "merge_late_lower": test_merge_late_lower();
      "axi_reset_short": test_axi_reset_short();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  task automatic finish_test();
    wait_events_finished();
    if (model.unloaded_lookups != 0)
      fail($sformatf("%0d lookups read index words that the test never loaded", model.unloaded_lookups));
    $display("%s: %0d cycles, %0d events, %0d roads fired, %0d sent, %0d dropped, largest latency %0d",
             test_name, edge_count - test_start_edge, model.events.size() - 1, model.roads_fired,
             model.roads_sent, model.roads_dropped, model.max_latency);
  endtask

  task automatic reset_between_tests();
    pulse_core_reset(edge_count + 2, 4);
    wait_cycles(8);
    model.clear_statistics();
    test_start_edge = edge_count;
    watchdog_edges = 20000;
    predictable = 1'b1;
    exact_latency = 1'b0;
    exact_close = 1'b0;
    close_to_word_limit = 40;
    reuse_seen = 0;
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("test=%s", test_list));
    trace = $test$plusargs("trace");

    // Both resets act before any output is judged
    repeat (8) @(negedge clk);
    checking = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    repeat (6) @(negedge clk);

    // A run can hold several tests, separated by commas, with a core reset between them
    for (int start = 0; start <= test_list.len(); ) begin
      int stop;
      stop = start;
      while (stop < test_list.len() && test_list[stop] != ",")
        stop++;
      test_name = test_list.substr(start, stop - 1);
      if (start > 0)
        reset_between_tests();
      run_test();
      finish_test();
      start = stop + 1;
    end

    checking = 1'b0;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
