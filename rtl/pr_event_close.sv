// Event numbering, close timers and the close field of the broadcast word.
module pr_event_close (
    input  logic       clk,
    input  logic       reset_n,

    input  logic       event_end,          // end-of-event hit in the input stage
    input  logic       marker_end,         // the same hit in the filter stage
    input  logic [6:0] close_delay,

    output logic [7:0] event_number,
    output logic       close_valid,
    output logic [7:0] next_close_event,   // event of close_valid
    output logic       open_empty
);

    localparam int MAX_DELAY = 96;

    // DELAY IN USE

    // An event counts as open up to and including the cycle of its close, so
    // a marker in that cycle keeps the held delay and never closes in the
    // same word as the older event. A delay of 0 acts as 1, so that a close
    // always travels in a word behind the last hit of its event.
    logic [MAX_DELAY-1:0] pending;              // bit i: a close is due in i cycles
    logic [6:0]           held_delay;
    logic [6:0]           delay;
    logic                 insert;

    assign open_empty = pending == '0;
    assign delay = !open_empty ? held_delay
                 : close_delay == 7'd0 ? 7'd1
                 : close_delay;
    assign insert = marker_end;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            held_delay <= 7'd0;
        end else if (marker_end) begin
            held_delay <= delay;
        end
    end

    // CLOSE TIMERS

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pending <= '0;
        end else begin
            for (int i = 0; i < MAX_DELAY - 1; i++) begin
                pending[i] <= pending[i + 1] | (insert && delay == 7'(i + 1));
            end
            pending[MAX_DELAY - 1] <= insert && delay == 7'(MAX_DELAY);
        end
    end

    assign close_valid = pending[0];

    // COUNTERS

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            event_number <= 8'd0;
            next_close_event <= 8'd0;
        end else begin
            event_number <= event_number + {7'd0, event_end};
            next_close_event <= next_close_event + {7'd0, close_valid};
        end
    end

endmodule
