// West hit input registers and the layer window filter.
module pr_hit_filter (
    input  logic         clk,
    input  logic         reset_n,

    input  logic         hit_valid,
    input  logic [15:0]  hit_superstrip,
    input  logic [2:0]   hit_layer,
    input  logic         hit_eoe,

    input  logic         run,
    input  logic [127:0] window_base,      // layer L in bits 16L+15:16L
    input  logic [7:0]   event_number,

    output logic         event_end,        // accepted end-of-event hit in the input stage
    output logic         filter_valid,
    output logic [2:0]   filter_layer,
    output logic [7:0]   filter_offset,
    output logic         filter_eoe,
    output logic [7:0]   filter_event,
    output logic         filter_empty,
    output logic         stopped          // a cleared run has taken effect
);

    // WEST INPUT

    logic        input_valid;
    logic [15:0] input_superstrip;
    logic [2:0]  input_layer;
    logic        input_eoe;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= hit_valid;
        end
    end

    always_ff @(posedge clk) begin
        input_superstrip <= hit_superstrip;
        input_layer <= hit_layer;
        input_eoe <= hit_eoe;
    end

    // EVENT BOUNDARIES AND RUN

    // The pins are followed whether or not the engine runs, so a change of
    // run takes effect between events and never splits one.
    logic at_boundary;
    logic taking;
    logic accepting;

    assign accepting = at_boundary ? run : taking;
    assign stopped = !run & (at_boundary | !taking);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            at_boundary <= 1'b1;
            taking <= 1'b0;
        end else if (input_valid) begin
            at_boundary <= input_eoe;
            taking <= accepting;
        end
    end

    // WINDOW FILTER

    logic        accepted;
    logic [15:0] base;
    logic [15:0] difference;
    logic        in_window;

    assign accepted = input_valid & accepting;
    assign base = window_base[16 * input_layer +: 16];
    assign difference = input_superstrip - base;
    assign in_window = difference[15:8] == 8'd0;
    assign event_end = accepted & input_eoe;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            filter_valid <= 1'b0;
            filter_eoe <= 1'b0;
        end else begin
            filter_valid <= accepted & in_window;
            filter_eoe <= event_end;
        end
    end

    always_ff @(posedge clk) begin
        filter_layer <= input_layer;
        filter_offset <= difference[7:0];
        filter_event <= event_number;
    end

    assign filter_empty = !filter_valid & !filter_eoe;

endmodule
