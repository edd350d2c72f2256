// One pattern slot: bitmap update, firing and the road queue.
module pr_bank_slot (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [3:0]  quorum,

    // GATHER STAGE
    input  logic        gather_valid,
    input  logic [15:0] gather_field,

    // BITMAP READ STAGE
    input  logic [2:0]  bitmap_layer,
    input  logic [2:0]  bitmap_tag,           // event number bits 2:0
    input  logic        bitmap_eoe,

    // UPDATE STAGE
    input  logic [2:0]  update_layer,
    input  logic [7:0]  update_event,
    input  logic        update_close,
    input  logic [7:0]  update_close_event,

    // QUEUE STAGE
    input  logic [2:0]  queue_tag,            // event number bits 2:0

    // MERGE
    input  logic        take,
    output logic        request,
    output logic [7:0]  head_event,
    output logic [6:0]  head_word,
    output logic [2:0]  head_pattern,

    // ACCOUNTING
    output logic [3:0]  full_count,           // roads lost at a full queue
    output logic [5:0]  discard_count,        // roads removed by a close
    output logic        discard_taken,        // one of them taken in the same cycle
    output logic        parity_error,
    output logic        busy
);

    function automatic logic [3:0] count_ones(input logic [7:0] bits);
        count_ones = '0;
        for (int i = 0; i < 8; i++) begin
            count_ones = count_ones + {3'b0, bits[i]};
        end
    endfunction

    function automatic logic [63:0] layer_bits(input logic [7:0] patterns, input logic [2:0] layer);
        for (int p = 0; p < 8; p++) begin
            for (int l = 0; l < 8; l++) begin
                layer_bits[8*p + l] = patterns[p] & (layer == l[2:0]);
            end
        end
    endfunction

    // FIELD DECODE
    logic [15:0] field;
    logic        field_parity;
    logic [7:0]  field_mask;
    logic [6:0]  field_word;
    logic        read;

    always_ff @(posedge clk) begin
        field <= gather_field;
    end

    assign field_parity = ^field;
    assign field_mask   = field[14:7];
    assign field_word   = field[6:0];
    assign read         = gather_valid & ~field_parity & (|field_mask);

    // BITMAP READ
    logic        read_valid;
    logic [7:0]  read_mask;
    logic [6:0]  read_word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid   <= 1'b0;
            parity_error <= 1'b0;
        end else begin
            read_valid   <= read;
            parity_error <= gather_valid & field_parity;
        end
        read_mask <= field_mask;
        read_word <= field_word;
    end

    // BITMAP SRAM
    logic [63:0] stored_bits;
    logic        update_valid;
    logic [6:0]  update_word;
    logic [63:0] update_bits;
    logic [7:0]  update_newly;
    logic        update_first;
    logic [63:0] write_mask;

    assign write_mask = update_first ? '1 : layer_bits(update_newly, update_layer);

    pr_sram_bitmap u_bitmap (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (read),
        .read_address  (field_word),
        .read_data     (stored_bits),
        .write_enable  (update_valid),
        .write_address (update_word),
        .write_data    (update_bits),
        .write_mask    (write_mask)
    );

    // WORD VALID FLAGS
    // Cleared as the end-of-event marker enters the update stage, so the next
    // event's first hit, one cycle behind, already sees every word empty.
    logic [127:0] word_valid;

    always_ff @(posedge clk) begin
        if (!rst_n || bitmap_eoe)
            word_valid <= '0;
        else if (read_valid)
            word_valid[read_word] <= 1'b1;
    end

    // UPDATE LOOP
    // The SRAM data only passes an AND-OR and the OR with the new bits. A word
    // written at distance one or two is taken from the update or write stage,
    // because the SRAM does not hold it yet. Those stages are at most two
    // events behind the read, so three bits of the event number tell them apart.
    logic [2:0]  update_tag;
    logic        written_valid;
    logic [6:0]  written_word;
    logic [63:0] written_bits;
    logic        word_live;
    logic        from_update;
    logic        from_write;
    logic        from_sram;
    logic [63:0] hit_bits;
    logic [63:0] old_bits;
    logic [63:0] new_bits;
    logic [7:0]  newly_set;

    assign update_tag  = update_event[2:0];
    assign word_live   = word_valid[read_word];
    assign from_update = update_valid & (update_word == read_word) & (update_tag == bitmap_tag);
    assign from_write  = written_valid & (written_word == read_word) & (queue_tag == bitmap_tag)
                       & ~from_update;
    assign from_sram   = word_live & ~from_update & ~from_write;

    assign old_bits = (stored_bits & {64{from_sram}})
                    | (update_bits & {64{from_update}})
                    | (written_bits & {64{from_write}});
    assign hit_bits = layer_bits(read_mask, bitmap_layer);
    assign new_bits = old_bits | hit_bits;

    for (genvar p = 0; p < 8; p++) begin : g_newly
        assign newly_set[p] = |(hit_bits[8*p +: 8] & ~old_bits[8*p +: 8]);
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            update_valid <= 1'b0;
        else
            update_valid <= read_valid;
        update_word  <= read_word;
        update_bits  <= new_bits;
        update_newly <= newly_set;
        update_first <= ~word_live;
    end

    // WRITE STAGE
    always_ff @(posedge clk) begin
        if (!rst_n)
            written_valid <= 1'b0;
        else
            written_valid <= update_valid;
        written_word <= update_word;
        written_bits <= update_bits;
    end

    // FIRE
    // The compare bits and the fire nets are kept through synthesis, since a
    // change of the firing rule is made on them by ECO.
    (* keep *) logic [7:0] fire;

    for (genvar p = 0; p < 8; p++) begin : g_fire
        (* keep *) logic [3:0] compare;   // count bit xnor quorum bit

        assign compare = ~(count_ones(update_bits[8*p +: 8]) ^ quorum);
        assign fire[p] = update_valid & update_newly[p] & (&compare);
    end

    // ROAD QUEUE
    // The close of an event removes its entries, which are always the oldest.
    logic [3:0]      live;
    logic [1:0]      head;
    logic [1:0]      tail;
    logic [3:0][7:0] entry_mask;
    logic [3:0][6:0] entry_word;
    logic [3:0][7:0] entry_event;
    logic [7:0]      head_mask;
    logic [7:0]      remaining;
    logic            full;
    logic            fill;
    logic            pop;
    logic [3:0]      closed;
    logic [3:0]      removed;
    logic [1:0]      removed_count;

    assign head_mask  = entry_mask[head];
    assign remaining  = head_mask & (head_mask - 8'd1);
    assign full       = live[tail];
    assign fill       = (|fire) & ~full;
    assign pop        = take & (remaining == 8'd0);

    // The tail entry is written whenever a hit may fire, and becomes live only
    // on a fire. Its clock gates then do not wait for the fire nets.
    logic write_tail;

    assign write_tail = update_valid & (|update_newly) & ~full;

    for (genvar i = 0; i < 4; i++) begin : g_entry
        logic       mask_clk;
        logic       data_clk;
        logic       write_here;
        logic       take_here;
        logic [7:0] mask;
        logic [6:0] word;
        logic [7:0] event_number;

        assign write_here = write_tail & (tail == 2'(i));
        assign take_here  = take & (head == 2'(i));
        assign closed[i]  = live[i] & update_close & (entry_event[i] == update_close_event);
        assign removed[i] = (pop & (head == 2'(i))) | closed[i];

        pr_clock_gate u_mask_gate (
            .clk       (clk),
            .enable    (write_here | take_here),
            .scan_en   (scan_en),
            .gated_clk (mask_clk)
        );

        pr_clock_gate u_data_gate (
            .clk       (clk),
            .enable    (write_here),
            .scan_en   (scan_en),
            .gated_clk (data_clk)
        );

        always_ff @(posedge mask_clk) begin
            mask <= take_here ? remaining : fire;
        end

        always_ff @(posedge data_clk) begin
            word         <= update_word;
            event_number <= update_event;
        end

        assign entry_mask[i]  = mask;
        assign entry_word[i]  = word;
        assign entry_event[i] = event_number;
    end

    assign removed_count = {1'b0, removed[0]} + {1'b0, removed[1]} + {1'b0, removed[2]} + {1'b0, removed[3]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            live <= '0;
            head <= '0;
            tail <= '0;
        end else begin
            live <= (live & ~removed) | ({3'b0, fill} << tail);
            head <= head + removed_count;
            tail <= tail + {1'b0, fill};
        end
    end

    // DROP COUNTS
    // A head road taken in the cycle of its close has left, so the bank merge
    // takes it off the count. It is kept apart here because the take comes
    // late from the merge's round robin.
    logic [3:0] fire_total;
    logic [5:0] closed_total;

    always_comb begin
        closed_total = '0;
        for (int i = 0; i < 4; i++) begin
            closed_total = closed_total + {2'b0, count_ones(entry_mask[i] & {8{closed[i]}})};
        end
    end

    assign fire_total = count_ones(fire);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            full_count    <= '0;
            discard_count <= '0;
            discard_taken <= 1'b0;
        end else begin
            full_count    <= full ? fire_total : 4'd0;
            discard_count <= closed_total;
            discard_taken <= take & closed[head];
        end
    end

    // HEAD ROAD
    always_comb begin
        head_pattern = '0;
        for (int p = 7; p >= 0; p--) begin
            if (head_mask[p])
                head_pattern = p[2:0];
        end
    end

    assign request   = live[head];
    assign head_word = entry_word[head];
    assign head_event = entry_event[head];
    assign busy      = read_valid | update_valid | (|live);

endmodule
